signoff-20: make signoff from a clean checkout of the release 1.5 commit
========================================================================

A fresh clone of ``862e0cb`` in the work area, with an empty build folder, ran a plain ``make
signoff`` at the flow's eight threads from 06:25 to 09:24 (3 h 0 min). It rebuilt release 1.2 from
synthesis to its views, release 1.3 from the patched sources to its views, release 1.4 from release
1.3's final database to its views and release 1.5 from its patched sources and release 1.4's final
database to its views, ran the four sign-off configurations, the own checks of all four databases
and the counter's formal proof, and ended with ``EXIT 0``. The same checkout then ran ``signoff run
signoff/ksip_eco3.toml --release -j 14`` over that build folder (run ``release-8``), which ended with
rc=0.

The clone lay where the sign-off command finds the locked copies, so ``lock`` compared them in
every run here (3 of 3).

Stage times
-----------

From the files' write times in the build folder and the log:

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Stage
     - Minutes
   * - Synthesis
     - 2
   * - Floorplan (outline, macros, pins, taps, grid)
     - 1
   * - Scan swap and stitching, placement
     - 8
   * - Clock trees, repair, balancing and restitching
     - 5
   * - Global routing
     - 4
   * - Detailed routing
     - 27
   * - Release 1.2's ECO stage
     - 23
   * - Release 1.2's recovery, finishing and views
     - 7
   * - ECO 1's stage, recovery and finishing, beside release 1.2's sign-off (17 minutes)
     - 26.5
   * - ECO 1's views
     - 2.5
   * - ECO 2's passes and finishing, beside ECO 1's sign-off
     - 27
   * - ECO 2's views
     - 2.5
   * - ECO 3's stage, recovery and finishing, beside ECO 2's sign-off (16.5 minutes)
     - 22.5
   * - ECO 3's views
     - 3
   * - ECO 3's sign-off (fourteen threads)
     - 10
   * - Own checks of ECO 3
     - 6.5

Against signoff-17, signoff-19 and eco3-3
-----------------------------------------

``signoff-20/databases_check.txt`` holds the comparisons:

- Releases 1.2 and 1.3: every file of ``runs/signoff-17/databases.sha256`` compared equal, 25 of 25.
- Release 1.4: every file of ``runs/signoff-19/eco2_databases.sha256`` compared equal, 7 of 7.
- Release 1.5: of the 13 files of ``runs/eco3-3/databases.sha256``, 9 compared equal: the patch,
  the recovered and final databases, the final netlist and DEF, the abstract and the three Liberty
  views. The other four differ, for these reasons:

  - ``1_synth.v`` holds the path of the build folder in its ``src`` attributes. With this build's
    path replaced by ``eco3-3``'s, its hash equals ``eco3-3``'s.
  - The two mode SDCs that ``flow/scripts/views.tcl`` writes from the final database hold the same
    lines in another order: ``write_sdc`` wrote the two ``set_timing_derate`` lines of
    ``fakeregfile_128x64`` two lines earlier in a second session on this build's final database,
    whose output equals ``eco3-3``'s hashes. Sorted, the lines of both pairs are equal. These files
    are not committed and sign-off does not read them.
  - ``6_final.gds`` holds the time at which it was streamed in its header (09:03:38 here). Its
    sources, ``6_final.odb`` and ``6_final.def``, equal ``eco3-3``'s. Whether the two GDS files
    differ in their dates alone was not checked, since ``eco3-3``'s GDS is not kept; sign-off's
    ``drc``, ``lvs`` and ``rebuilt`` checks ran on this one and passed.

  ``signoff-20/eco3_databases.sha256`` holds this build's hashes of the same 13 files. The layout
  picture of ``eco3-3`` (``runs/eco3-3/layout.png``) was drawn from a final database equal to this
  build's.

Results
-------

``signoff-20/summary.txt`` holds the verdict lines of ``make signoff``:

- ``ksip``: SIGNOFF PASS, 30 passed; not applicable: ``frozen``, ``antenna``, ``levels``,
  ``faults``. Figures as ``signoff-19``'s: setup +31.999 ps, hold +5.817 ps, 68.73 mW.
- ``ksip_eco1``: SIGNOFF PASS, 31 passed; not applicable: ``antenna``, ``levels``, ``faults``.
  Figures as ``signoff-19``'s: setup +30.453 ps, hold +5.835 ps, 68.643 mW.
- ``ksip_eco2``: SIGNOFF PASS, 31 passed; not applicable: ``antenna``, ``levels``, ``faults``.
  Figures as ``signoff-19``'s: setup +26.013 ps, hold +6.820 ps, 66.304 mW.
- ``ksip_eco3``: SIGNOFF PASS, 31 passed (``lock`` 3 of 3, ``rebuilt`` 4 of 4, ``frozen`` 7 of 7,
  ``goals`` 9 of 9, ``record`` 17 of 17); not applicable: ``antenna``, ``levels``, ``faults``. Its
  figures line equals ``eco3-3``'s rows in ``runs/signoff.csv``: setup +25.707 ps, hold +6.820 ps,
  power 66.316 mW, 59,267 synthesized cells, 8,991.8 um2 of cell area.

``signoff-20/release_summary.txt`` holds ``release-8`` (09:27 to 09:39, 12 minutes at fourteen
threads): SIGNOFF PASS, 31 passed, with the same figures, and nothing open (``signoff/pending``
holds no row).

``signoff-20/own_checks.txt`` holds the command and verdict lines of ``make signoff-own-eco3``, all
PASS: the four-state reset, the Vt mix by class, the floorplan, the clock check at SS, TT and FF in
both modes, the scan shift through all nine chains and the view review.
``signoff-20/release15_targets.txt`` holds the release 1.5 targets table, 39 rows, every one PASS,
with the same figures as ``eco3-3``'s (``runs/eco3-3/own_checks.txt``): among them the ``clk`` slew
of 59.5 ps at ``u_datapath.u_result_queue.result_stall``'s clock pin against 60 ps, setup +25.7 ps
against +25 ps and the longest chain at 1,097 flops. The own checks of releases 1.2 to 1.4 and the
counter's proof passed in the same run; the log holds no FAIL line and ``make signoff`` wrote no
failure mark.
