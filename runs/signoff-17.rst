signoff-17: make signoff from a clean checkout of the release 1.3 commit
========================================================================

A fresh clone of ``5db7697`` in the work area, with an empty build folder, ran a plain ``make
signoff`` at the flow's eight threads from 14:58 to 17:11 (2 h 13 min). It rebuilt release 1.2 from
synthesis to its views, the ECO from the patched sources to its views, and ran both sign-off
configurations, the own checks of both databases and the counter's formal proof. It ended with
``make signoff rc=0``. The same checkout then ran ``signoff run signoff/ksip_eco1.toml --release``
over that build folder at fourteen threads (run ``release-5``), which ended with rc=0.

The clone lay where the sign-off command finds the locked copies, so ``lock`` compared them in
every run here (3 of 3).

Stage times
-----------

From the files' write times in the build folder:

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
     - 9.5
   * - Clock trees, repair, balancing and restitching
     - 6.5
   * - Global routing
     - 5.5
   * - Detailed routing
     - 28
   * - Release 1.2's ECO stage
     - 21.5
   * - Release 1.2's recovery, finishing and views
     - 7.5
   * - The ECO's stage (``eco1.tcl`` and its route), beside release 1.2's sign-off
     - 20.5
   * - The ECO's recovery, finishing and views
     - 12.5
   * - The ECO's sign-off (fourteen threads; ``ir`` took 664 s)
     - 11
   * - Own checks of the ECO and the counter proof
     - 7
   * - ``--release`` run (fourteen threads)
     - 12

Against signoff-14 and signoff-16
---------------------------------

- Release 1.2: every file of ``runs/signoff-14/databases.sha256`` compared equal, 19 of 19
  (``signoff-17/databases_check.txt``).
- The ECO: the final database, netlist and the four views equal ``signoff-16``'s
  (``signoff-17/eco1_databases_check.txt``, against ``runs/signoff-16/eco1_databases.sha256``).
  The SPEF differs from ``signoff-16``'s only in its ``*DATE`` line (``diff``), and KLayout's
  ``LayoutDiff`` finds the two GDS layouts equal; their bytes differ in timestamps.
- The layout picture (``signoff-17/layout.png``) is pixel-equal to ``eco1-2``'s (ImageMagick
  ``compare -metric AE``: 0).

Results
-------

``signoff-17/summary.txt`` holds the verdict lines of ``make signoff``:

- ``ksip``: SIGNOFF PASS, 30 passed (``lock`` 3 of 3, ``rebuilt`` 4 of 4, ``record`` 17 of 17);
  not applicable: ``frozen``, ``antenna``, ``levels``, ``faults``.
- ``ksip_eco1``: SIGNOFF PASS, 31 passed (``lock`` 3 of 3, ``rebuilt`` 4 of 4, ``frozen`` 7 of 7,
  ``record`` 17 of 17); not applicable: ``antenna``, ``levels``, ``faults``. Its figures line
  equals ``eco1-2``'s: setup +30.453 ps, hold +5.835 ps, power 68.643 mW, cell area 8,986.4 um2.

``signoff-17/release_summary.txt`` holds the release run: SIGNOFF PASS, 31 passed, the same checks
and figures, with nothing open (``signoff/pending`` and ``tb/pending`` hold no row).

``signoff-17/own_checks.txt`` holds the verdict lines of the own checks, all PASS: for both
databases the scan shift through all nine chains, the four-state reset, the floorplan, the clock
check at SS, TT and FF in both modes, the view review and the Vt mix; release 1.2's targets table;
and the counter's proof by k-induction with its three mutants refused. ``signoff-17/
release13_targets.txt`` holds the release 1.3 targets table, 33 rows, every one PASS, with the
figures of ``eco1-2``.

A trial of the release run on ``signoff-16``'s build folder, from a checkout of ``5db7697`` with
the ECO's patched sources made by ``851aef4``'s rules, gave the same verdict (SIGNOFF PASS, 31
passed) before this build reached its views.
