signoff-3: make signoff from a clean checkout, commit d445663
==============================================================

``make signoff`` ran on a fresh clone of commit ``d445663`` with an empty build folder, every flow
stage at eight threads. It rebuilt the design from synthesis to GDS and the hand-off views, ran the
sign-off command without ``--record``, so that the ``record`` check held its figures to
``runs/signoff.csv`` of ``signoff-2``, and then ran every own check. The design is that of
``route-1``: the same RTL, constraints and stage scripts, with the flow's thread count pinned.

The run stopped once, in the tree repair stage, when its OpenROAD process was ended from outside.
``make signoff`` was started again in the same folder and went on from that stage, since every
earlier database was complete. Nothing else was run in the folder.

Result
------

::

    SIGNOFF PASS ksip: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed
    make signoff rc=0

``lock`` is not applicable in a clone outside the project's working folder, and ``rebuilt`` because
commit ``d445663`` committed no views. Every own check passed: scan shift through all nine chains,
the four-state reset, the Vt mix (RVT 38.5%, SLVT 6.1%), the floorplan (60.2%) and the clock check at
SS, TT and FF in both modes (``signoff-3/clock_SS_func.txt``). ``signoff-3/summary.txt`` holds the
command's lines (the ``lock`` line left out) and ``signoff-3/layout.png`` the layout.

The figures repeat those of the stage-by-stage build at twelve threads within the record's bounds:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``signoff-2`` (12 threads, recorded)
     - ``signoff-3`` (8 threads, clean)
   * - Setup slack at SS
     - +7.2 ps
     - +8.8 ps
   * - Hold slack at FF
     - +11.1 ps
     - +12.0 ps
   * - Power
     - 68.95 mW
     - 68.94 mW
   * - Placed cells (sign-off count)
     - 66,425
     - 66,424
   * - Wire length
     - 335,330 um
     - 335,398 um
   * - ``clk`` at SS, own check
     - 283.9 to 362.6 ps, skew 78.7 ps
     - 282.9 to 360.6 ps, skew 77.8 ps
   * - Worst clock-tree slew at SS
     - 58.1 ps
     - 59.9 ps

The worst setup path is again ``m3_select[0]`` to ``sum[119]`` of the component 0 accumulator. The
shift mode is timed at every scan hop: 0 of 8,598 scan inputs without a hold check, the worst at
+12.0 ps at FF.
