signoff-2: whole sign-off run on the final database
===================================================

``signoff run signoff/ksip.toml -j 12 --record`` on the database, GDS and netlists of ``route-1``
(commit ``72db9e6``; the scripts of ``7ee91f5`` change only the own checks and the Makefile), both
modes (``func``, ``shift``), SS, TT and FF, every group. The slice is one flat level, so there is no
hierarchy to time flat (``levels`` is N/A).

First pass
----------

The first pass judged every check and found no miss in the design: each of its 23 failing checks
failed only on its row of the old pending list, which the tool refuses once nothing fails under a
row::

    FAIL  electrical   13 of 14 items passed, 299 s
            fail pending/*: nothing fails under the pending row ksip:electrical: remove the row
    ...
    SIGNOFF FAIL ksip (not signed off): 7 passed; failed: gatesim, equiv, rtl, structure, ...

Its figures were written to ``runs/signoff.csv`` (``--record``). The pending list was then emptied
and the run repeated in full.

Second pass
-----------

With the pending list empty, every check passed (``signoff-2/summary.txt`` has each line)::

    PASS  slack        36 of 36 items passed, 416 s
    PASS  clocks       16 of 16 items passed, 887 s
    PASS  lvs          7 of 7 items passed, 485 s
    PASS  drc          3 of 3 items passed, 1139 s
    PASS  routing      6 of 6 items passed, 1046 s
    PASS  ir           2 of 2 items passed, 1117 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ksip: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``antenna`` is N/A because the kit has no antenna rules; ``frozen``, ``faults`` and ``rebuilt`` because
the configuration lists no frozen design, planted fault or committed view; ``levels`` because the
slice is one level; ``record`` because this run wrote ``runs/signoff.csv`` rather than comparing
with it. The run took 19 minutes on twelve cores.

Figures
-------

From ``build/signoff/ksip/report.json`` of the first pass; the second pass read the same database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, ``func``, SS / TT / FF
     - +7.2 / +209.6 / +289.3 ps
   * - Hold slack, ``func``, SS / TT / FF
     - +38.2 / +24.3 / +11.1 ps
   * - Setup slack, ``shift``, SS
     - +310.9 ps
   * - Clock-pin slew at TT (limit 60 ps), clock skew, port-register skew
     - 54.9 ps, 65.3 ps, 27.3 ps
   * - Mean ``clk`` arrival at the registers, SS / TT / FF
     - 305.0 / 239.6 / 205.5 ps
   * - Power at the workload (TT), of which leakage, clock, macros
     - 68.9 mW; 0.93 mW, 9.2 mW, 37.4 mW
   * - Static IR drop
     - 1.08%, 7.6 mV (limit 2%)
   * - Router violations, DRC violations (stock markers apart), LVS
     - 0, 0 (74,863 stock markers), pass
   * - Placed cells, utilization, wire length
     - 66,425, 60.2%, 335,330 um on M2 to M7
   * - Line and branch coverage
     - 97.9%, 98.3%
   * - Mutants caught, over all modules and in control logic
     - 90% of 30, 100% of 20
   * - ``bench_limb_cycles``, ``bench_result_latency``
     - 1,536, 17

Notes the tool printed and that stand as written: timing on paths through the SRAM and register-file
macros rests on their typical-only views (with the 10% derate), and power and IR drop on the macro
power that the specification assumes, so those figures are estimates; activity comes from the
workload bench run without cell delays, so glitch power is left out; the kit has no antenna rules;
``crossings`` searched the functional mode only, since the shift mode only shifts the chains.

Own checks
----------

``make signoff`` runs the project's own checks after the command. On this database all pass (run
``route-1`` has their lines): the scan shift through all nine chains of the final netlist, the
four-state reset simulation of the final netlist, the Vt mix (SLVT 6.1%, RVT 38.5%), the floorplan
and utilization check, and the clock check at SS, TT and FF in both modes (worst tree-pin slew
58.1 ps at SS; ``clk`` skew 78.7 ps and insertion up to 362.6 ps at SS).
