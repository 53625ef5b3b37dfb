eco1-1: the ECO stage of release 1.3, from its first run to a routed, timed database
=====================================================================================

The ECO stage (``flow/scripts/eco1.tcl``) applies the patch of ``flow/scripts/eco1_patch.py`` to a
copy of release 1.2's final database. Every attempt below started from the same database, a copy of
``signoff-14``'s build folder, whose databases are listed in ``runs/signoff-14/databases.sha256``, and
ran at eight threads. The patch had 34 registers and clock gates and 94 cells from the resynthesized
netlist, 71 cells of the read leg by hand, and 32 rewired ``core_rdata`` inputs in every attempt. The
derived counts of ``doc/plan.rst`` were first written before a1 and revised with the stage's design,
before a3 (two fanout buffers) and before a7 (no root buffer), so the bounds that the targets check
applies are those written before a7. The figures are the stage's own (``build/eco1/flow/reports/5_2_eco_timing.txt``, the rule checks and
the log), SS for setup and FF for hold, extracted wires.

.. list-table::
   :header-rows: 1
   :widths: 8 44 48

   * - Attempt
     - What the stage did
     - What it showed, and the fix that followed
   * - a1
     - stopped after stitching
     - The chain table's check took ``scan_in[0]`` as a glob pattern and found no port. It now
       compares the name exactly.
   * - a2
     - routed with one added rule-check marker, which the second round removed
     - Setup -197.7 ps on the counter's carry chain (``result_stall_count[0]`` to ``[31]``,
       18 OR gates). Repair had timed the new nets with no parasitics at all and saw one violation.
       The latest ``clk`` sink read 360.1 ps at SS (a counter flop), because the new gate sat away
       from ``u_gate_stall`` and the node they share read 23.4 ps of slew against 11.6. Cells and
       nets of the hand-written read leg shared names (``eco1_read_next_29``), which the SPEF reader
       took as pins (STA-1652) and sign-off's netlist reader refused. New nets now carry a prefix of
       their own, the new gate is placed beside ``u_gate_stall``, every net is estimated from
       placement for repair, and repair holds every start cell and every net with a pin on one.
   * - a3
     - stopped in ``repair_design``
     - ``RSZ-3006``: the resizer could not buffer the scan-enable net that had gained the 32 counter
       flops, because its start loads were held (``ODB-1211``). A start net with more than four new
       loads now hands them to a fanout buffer (two: the inverted reset and that scan enable).
   * - a4
     - stopped in setup repair
     - ``ODB-0372``: a pin swap tried to reconnect a new gate's pin on a held net. Setup repair now
       skips pin swaps and cloning.
   * - a5
     - repaired the counter (setup on estimates from -149.3 to +8.4 ps, 22 cells resized), routed
       with no added marker
     - Setup +16.5 ps from ``result_ready`` into ``u_result_queue.count[1]``. The start gate
       ``_069378_`` (NOR2x1) took 122.2 ps, since it now also drove the stall event's AND gate,
       which the placement had drawn to the reset's fanout buffer near the register block. The
       placement now counts nets of up to eight pins only.
   * - a6
     - repaired the counter to +45.7 ps on estimates, needed three rule-check rounds (a marker on
       the read leg's ``core_rdata[5]`` input repeated once and took 113 neighbouring nets with it),
       then routed clean
     - Setup +12.7 ps, on the counter's carry chain again: the placement estimate read it 33 ps
       better than the routed wires. The counter flops were clocked at 357.8 ps at SS, 2.2 ps under
       the latest sink allowed. Setup is now repaired to 80 ps on estimates, and the new gate drives
       copies of ``u_gate_stall``'s leaf buffers without its root buffer.
   * - a7
     - stopped while repairing, on purpose
     - Setup repair on estimates reached +50.0 ps and stopped there: the worst endpoint was then an
       accumulator sum bit, a start path that it may not change, and the counter's endpoints lay
       behind it. Start endpoints other than the read leg's ``core_rdata`` inputs are now left out of
       setup repair.
   * - a8, a9
     - stopped in repair
     - Script errors: pin names passed to ``get_pins`` as one list kept their escapes (STA-0363),
       and ``reset_path`` is not a command of this OpenSTA (``unset_path_exceptions`` is).
   * - a10
     - repaired the counter to +83.4 ps on estimates and routed it; the rule check found an added
       M3 spacing marker on the read leg's ``core_rdata[5]`` input in rounds 1 and 2, then on the
       unchanged net beside it in round 3, and none in round 4
     - Setup +32.0 ps at SS, the release 1.2 path (``m3_select[2]`` to ``sum[127]``), and hold
       +5.3 ps at FF, on the stage's own extracted timing. Its sign-off run gave SIGNOFF PASS (30
       passed), with the counter's chain at +25.6 ps after leakage recovery had moved 152 of its
       172 logic cells to RVT to a 25 ps guard, and a mean ``clk`` arrival of 313.12 ps at SS. The
       own clock check failed: the ICGx2 of the new gate gave its four leaf buffers 84 ps of slew
       and the counter flops 367.8 ps, where the stage's timing had shown no slew miss. On that
       database an ICGx5 read 42 ps and 351.2 ps, so the new gate is now an ICGx5, and the ECO's
       recovery keeps 30 ps of setup.
   * - a11
     - the stage that built ``signoff-15``
     - See ``runs/signoff-15.rst``.
