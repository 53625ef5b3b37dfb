eco1-1: the ECO stage of release 1.3, from its first run to a routed, timed database
=====================================================================================

The ECO stage (``flow/scripts/eco1.tcl``) applies the patch of ``flow/scripts/eco1_patch.py`` to a
copy of release 1.2's final database. Every attempt below started from the same database, a copy of
``signoff-14``'s build folder, whose databases are listed in ``runs/signoff-14/databases.sha256``, and
ran at eight threads. The patch had 34 registers and clock gates and 94 cells from the resynthesized
netlist, 71 cells of the read leg by hand, and 32 rewired ``core_rdata`` inputs in every attempt. The
figures are the stage's own (``build/eco1/flow/reports/5_2_eco_timing.txt``, the rule checks and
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
