signoff-9: make signoff from a clean checkout of the release 1.1 commit
=======================================================================

A fresh clone of the repository, checked out at the release commit ``1170c52`` with an empty build
folder, ran a plain ``make signoff`` at the flow's eight threads, alone on the machine. It rebuilt
the design from synthesis to the hand-off views, ran the sign-off command (compared with the
committed ``runs/signoff.csv``, the ``record`` check) and then every own check. It ended with
``make signoff rc=0`` after 3 hours 2 minutes. The same folder then ran ``signoff run
signoff/ksip.toml --release`` (run ``release-3``).

Stage times
-----------

From the files' write times in the build folder:

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Stage
     - Minutes
   * - Synthesis
     - 4
   * - Floorplan (outline, macros, pins, taps, grid)
     - 2
   * - Scan swap and stitching, placement
     - 14
   * - Clock trees, then slew repair, leaf balancing and timing repair
     - 8
   * - Global routing
     - 10
   * - Detailed routing
     - 51
   * - ECO on extracted wires
     - 39
   * - Leakage recovery, fill, final database, GDS and SPEF
     - 8
   * - Hand-off views (LEF, Liberty at SS, TT and FF, constraints)
     - 6
   * - Sign-off command
     - 24
   * - Own checks
     - 17

The same databases as signoff-7
-------------------------------

Every database of this build equals the one of ``signoff-7`` byte for byte (``cmp`` of the
``.odb`` files): ``2_floorplan``, ``3_place``, ``4_1_tree``, ``4_cts``, ``5_1_global_route``,
``5_route``, ``5_2_eco``, ``5_recover`` and ``6_final``. So do the final netlist, the abstract LEF,
the Liberty views at SS, TT and FF and the ``func`` and ``shift`` constraint files; the SPEF differs
in its ``*DATE`` line alone. The synthesized netlist differs only in its ``src`` attributes, which
carry the checkout's folder name. ``signoff-7`` was built by two fresh clones moved forward by
the content stamps; this build starts from nothing at the release commit and reaches the same
databases, so the figures of ``signoff-7`` are this build's figures too.

The sign-off command
--------------------

``signoff-9/summary.txt`` holds the command's lines from the log (the ``lock`` line, which
reports that no lock folder lies beside the checkout, left out)::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  mutants      4 of 4 items passed, 1450 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ksip: 29 passed; not applicable: lock, frozen, antenna, levels, faults

``rebuilt`` holds the views just built equal to the committed ones in ``views/``, and ``record``
holds the 17 figures within their bars of ``runs/signoff.csv``.

Own checks
----------

``make signoff`` then ran ``make -k signoff-own``; ``signoff-9/own_checks.txt`` holds the summary
lines of each check, picked from the log by pattern (the timing path listings left out). All
passed:

- scan shift through the nine chains (8,598 flops) of the final netlist, and the four-state reset
  simulation of the final netlist;
- the Vt mix (LVT 55.5%, SLVT 6.1%, RVT 38.4% of 66,200 cells) and the floorplan (utilization
  60.2%, eight chains on ``clk`` and one on ``cfg_clk``);
- the clock check at SS, TT and FF in both modes: worst tree slew 54.3, 49.6 and 49.9 ps; ``clk``
  at SS from 289.5 to 387.9 ps, skew 98.3 ps; ``cfg_clk`` at SS from 117.0 to 132.8 ps; in the
  shift mode every one of the 8,598 scan inputs has a hold check, the worst at +9.6 ps at FF;
- the view review: the LEF's 235 south and 99 west pins at their edges in plan order, and the
  Liberty views at SS, TT and FF against the final database, within 7 ps at every port compared.

Release run (release-3)
-----------------------

In the same folder, after ``make signoff``, ``signoff run signoff/ksip.toml --release -j 8`` ran
on the same database with its own output folder (``signoff-9/release_summary.txt``, the ``lock``
line left out)::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  mutants      4 of 4 items passed, 1353 s
            note: survivor 11 (all): ...
            note: survivor 17 (all): ...
            note: survivor 18 (all): ...
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ksip: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Nothing is open. At a release the mutant bars bind on the bench alone, without the pin probes: it
caught 27 of 30 mutants (bar 85%) and 20 of 20 in control logic (bar 70%). The three survivors are
those of ``runs/signoff-4.rst`` (a clock gate's test enable, a bank's write enable and a key
register file's write clock), which the pin probes catch in the recording runs.

Weakness read from the log
--------------------------

The ``rtl`` check, which compares the RTL with the synthesized netlist, notes that it is not a
full proof: 2 of its 27,152 compare points, row 119 of residue level 4 in each Barrett reducer
(``u_datapath.u_reducer_k0.u_barrett.g_residue_level[4].rows[119]`` and its ``k1`` twin), rest on
20,000 random cycles. The same note stands in the logs of ``signoff-7`` and ``signoff-8``. The check
passes with it; the two points are listed in the README as a weakness.
