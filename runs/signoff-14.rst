signoff-14: make signoff from a clean checkout of the release 1.2 commit
========================================================================

A fresh clone of the repository at the release commit ``126291a``, with an empty build folder, ran
a plain ``make signoff`` at the flow's eight threads. It rebuilt the design from synthesis to the
hand-off views, ran the sign-off command (compared with the committed views, ``rebuilt``, and with
the committed ``runs/signoff.csv``, ``record``) and then every own check. It ended with ``make
signoff rc=0`` after 117 minutes 48 seconds. A second checkout of ``126291a``, over the same build
folder, then ran ``signoff run signoff/ksip.toml --release`` (run ``release-4``).

The clone lay outside the work area, where the sign-off command finds no locked copies to compare,
so its ``lock`` check was not applicable in ``make signoff``; the release run's checkout lay where
the command finds them, and its ``lock`` check compared them.

Stage times
-----------

From the files' write times in the build folder:

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Stage
     - Minutes
   * - Synthesis
     - 3
   * - Floorplan (outline, macros, pins, taps, grid)
     - 1.5
   * - Scan swap and stitching, placement
     - 11
   * - Clock trees, then slew repair, balancing, restitching and timing repair
     - 7
   * - Global routing
     - 6
   * - Detailed routing
     - 28
   * - ECO stage (two pins without access, each routed again with its cell's nets)
     - 22
   * - Leakage recovery and finishing
     - 5
   * - Hand-off views
     - 3
   * - Sign-off run
     - 23
   * - Own checks
     - 10

Against signoff-13
------------------

Every database of ``signoff-14`` equals byte for byte that of ``signoff-13`` (``cmp``), from the
floorplan to ``6_final.odb``, and so do the final netlist and all six views. The synthesized netlist
differs only in the source paths of its attributes, which name the checkout's folder; the SPEF only
in its ``*DATE`` line; the GDS only in its time stamps, and KLayout's layout compare finds the two
layouts equal. The ECO stage repeated ``signoff-13``'s: DRT-1231 at the same two ``SE`` pins, each
cleared with its five nets, and no rule-check marker added.

Results
-------

``summary.txt`` holds the verdicts: SIGNOFF PASS, 29 passed, with ``rebuilt`` 4 of 4 and ``record``
17 of 17. ``own_checks.txt`` holds the own checks and the release 1.2 targets table, every row
PASS: 1,031 hold delay cells, 60,031 placed standard cells, no SLVT balancing, split or repeater
buffer, ``clk`` skew 37.3 ps and latest sink 356.8 ps at SS in both modes, port-register means of
313.0, 242.2 and 204.2 ps, setup +32.0 ps at SS, hold +5.8 ps at FF, clock slew 51.1 ps, power
68.730 mW, leakage 1.783 mW at SS, RVT 38.4% and SLVT 6.4% after recovery. These equal
``signoff-13``'s, whose record gives the rest (``runs/signoff-13.rst``).
