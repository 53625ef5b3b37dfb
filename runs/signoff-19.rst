signoff-19: make signoff from a clean checkout of the release 1.4 commit
========================================================================

A fresh clone of ``412ff2e`` in the work area, with an empty build folder, ran a plain ``make
signoff`` at the flow's eight threads from 02:31 to 05:41 (3 h 10 min). It rebuilt release 1.2 from
synthesis to its views, release 1.3 from the patched sources to its views and release 1.4 from
release 1.3's final database to its views, ran the three sign-off configurations, the own checks of
all three databases and the counter's formal proof, and ended with ``make signoff rc=0``. The same
checkout then ran ``signoff run signoff/ksip_eco2.toml --release -j 14`` over that build folder (run
``release-7``), which ended with rc=0.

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
     - 10
   * - Clock trees, repair, balancing and restitching
     - 6.5
   * - Global routing
     - 5.5
   * - Detailed routing
     - 30.5
   * - Release 1.2's ECO stage
     - 28.5
   * - Release 1.2's recovery, finishing and views
     - 9.5
   * - ECO 1's stage, recovery and finishing, beside release 1.2's sign-off (20.5 minutes)
     - 32
   * - ECO 1's views
     - 2.5
   * - ECO 2's clock pass, beside ECO 1's sign-off
     - 21
   * - ECO 2's flop and logic recovery and its final fresh sessions
     - 16
   * - ECO 2's finishing and views
     - 3.5
   * - ECO 2's sign-off (seven threads)
     - 13
   * - Own checks of ECO 2 and the counter proof
     - 8.5

Against signoff-17, signoff-18 and eco2-1
-----------------------------------------

- Releases 1.2 and 1.3: every file of ``runs/signoff-17/databases.sha256`` compared equal, 25 of 25
  (``signoff-19/databases_check.txt``).
- ECO 2: the final database, netlist, the four committed views and the swap list
  (``signoff-19/eco2_databases.sha256``) equal ``signoff-18``'s, which equal those of the trial
  build ``eco2-1``, and the stage's summary (``signoff-19/eco2_summary.txt``) is byte-equal to
  ``signoff-18``'s. The layout picture of ``eco2-1`` is therefore that of this build too.

Results
-------

``signoff-19/summary.txt`` holds the verdict lines of ``make signoff``:

- ``ksip``: SIGNOFF PASS, 30 passed; not applicable: ``frozen``, ``antenna``, ``levels``,
  ``faults``. Figures as ``signoff-14``'s: setup +31.999 ps, hold +5.817 ps, 68.73 mW.
- ``ksip_eco1``: SIGNOFF PASS, 31 passed; not applicable: ``antenna``, ``levels``, ``faults``.
  Figures as ``signoff-17``'s: setup +30.453 ps, hold +5.835 ps, 68.643 mW.
- ``ksip_eco2``: SIGNOFF PASS, 31 passed (``lock`` 3 of 3, ``rebuilt`` 4 of 4, ``frozen`` 24 of 24,
  ``goals`` 10 of 10, ``record`` 17 of 17); not applicable: ``antenna``, ``levels``, ``faults``. Its
  figures line: setup +26.013 ps, hold +6.820 ps, power 66.304 mW.

``signoff-19/release_summary.txt`` holds ``release-7`` (05:42 to 05:56, 13 minutes at fourteen
threads): SIGNOFF PASS, 31 passed, with the same figures, and nothing open (``signoff/pending``
holds no row).

``signoff-19/own_checks.txt`` holds the verdict and figure lines of ``make signoff-own-eco2``, all
PASS: the four-state reset, the Vt mix by class, the floorplan, the scan shift through all nine
chains, the clock check at SS, TT and FF in both modes and the view review.
``signoff-19/release14_targets.txt`` holds the release 1.4 targets table, 69 rows, every one PASS.
The own checks of releases 1.2 and 1.3 and the counter's proof passed in the same run; the log
holds no FAIL line and ``make signoff`` wrote no failure mark.
