route-1: clock trees, routing, recovery and finishing
=====================================================

The whole flow from the placed database of ``place-2`` (rebuilt from the same scripts, WNS +74.7 ps
again) through the clock trees, global and detailed routing, leakage recovery and finishing, at
commit ``58a51b1`` and the commits after it named below, twelve threads (``make route
THREADS=12``). The trial trees of ``cts-1`` and the experiments below ran on the same placed
database.

Clock trees: what the first tree missed
---------------------------------------

The tree of ``cts-1`` (second version) missed in three ways, each read from its own reports:

- Hold. Before repair, 8,697 endpoints missed hold at FF, almost every flop: each scan hop is a bare
  flop-to-flop path, and the register port's inputs carry the 100 ps hold uncertainty of ``cfg_clk``
  (worst -106.5 ps, ``reg_wdata[18]`` into ``u_reg_frontend.core_wdata[18]``). The LVT and SLVT
  buffers that repair chose give 10 to 15 ps each, so repair inserted 13,837 of them, ran out of its
  cap and still left -53.6 ps and -3,630 ps of total at FF::

      [WARNING RSZ-0064] Unable to repair all hold checks within margin.
      [INFO RSZ-0032] Inserted 13837 hold buffers.

- Slew. The clock check (``scripts/clock_check.tcl`` on estimated wires) found 33 tree pins over
  60 ps at SS: 93.9 ps at the input of the tree's root buffer, at the end of the 72 um wire from the
  buffer beside the pin; 62 to 63 ps at the macro clock buffers, fed from a leaf net over 36 to 68 um;
  60 to 70 ps at level-4 buffers of the large gated trees; 61 to 64 ps at some accumulator flops.
- Skew. In a tree built with the new hold cells and the resizer's ``repair_clock_nets``, the ``clk``
  registers arrived from 291 to 453 ps at SS. The free-running registers of the register tree
  (``clk_regs``) came 45 to 75 ps ahead of the mean of 364 ps, and the worst setup path started at an
  accumulator forwarding-select flop clocked at 424 ps and ended at a ``sum`` flop at 299 ps (+2.2 ps
  after repair).

Experiments on the tree builder's options, each tree judged before repair: ``-balance_levels`` left
every figure as it was, ``-no_insertion_delay`` spread the registers from 162 to 345 ps, and
``-distance_between_buffers`` of 40 um or 30 um raised the number of slew misses (27 and 15
against 9). None of them was kept.

Clock trees: what changed
-------------------------

``flow/scripts/cts.tcl`` builds the tree and ``flow/scripts/cts_repair.tcl`` repairs it, in two
sessions (the slew repair stopped with ``EST-0104 inconsistent parasitics state`` while its edits
were interleaved with timing queries; it now reads all slews first and edits after).

- Hold takes the RVT delay cells ``HB1xp67`` to ``HB4xp67``, freed for hold repair alone: 7,531 cells
  in place of 13,837, and hold is met at FF with +13.5 ps on estimated wires. These cells count as
  RVT in the Vt mix from this stage on.
- The wire from the pin buffer to the tree root gets a repeater every 40 um (one for ``clk``).
- Each macro gets a buffer beside its clock pins, and a second one beside the driving leaf buffer
  when it is more than 30 um away (the four banks).
- Leaf buffers whose registers arrive more than 20 ps ahead of their clock's mean get a buffer in
  front, a round at a time (31 buffers in six rounds).
- Clock nets that slew above 55 ps get a stronger driver, or, where the driver is already a BUFx24, a
  buffer for the far loads (24 drivers made stronger and 7 nets split in four rounds).
- The resizer's ``repair_clock_nets`` was tried for the root wire and dropped: it also buffered long
  leaf nets, which clocked the accumulator's forwarding-select flops 60 to 90 ps late.

Figures in ps at the clock tree stage, estimated wires, before and after:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cts-1``
     - ``route-1``
   * - SS setup, worst
     - +3.8
     - +37.5
   * - FF hold, worst / total
     - -51.3 / -3,275
     - +13.5 / 0
   * - hold cells added
     - 13,837
     - 7,531
   * - ``clk`` latency at SS from ``report_clock_latency`` (early and late derates, clock gates
       and macros included)
     - 247 to 365, 118
     - 256 to 377, 121
   * - ``clk`` flops and macros, latest arrival at SS (``scripts/clock_check.tcl``)
     - not measured; 291 to 453 in the experiment that used ``repair_clock_nets``
     - 295 to 377, skew 81
   * - worst tree-pin slew at SS
     - 93.9
     - 59.8
   * - utilization
     - 62%
     - 60%

Global route
------------

No overflow on any layer (M2 38.8%, M3 33.3%, M4 17.3%, M5 6.4%, M6 7.8%, M7 0.4%), 437,622 um. Repair
on global-route wires found one slew miss and six hold misses (5 delay cells)::

    corner check     worst (ps)      total (ps)
    ss     setup          6.7             0.0
    ss     hold          38.7             0.0
    ff     setup        279.6             0.0
    ff     hold          11.6             0.0

Detailed route
--------------

``detailed_route`` on twelve threads, about 40 minutes: 20,720 markers after iteration 0, 4,690
after iteration 1, 4,221 after iteration 2, then down to 7 and 0 in the later iterations::

    [INFO DRT-0199]   Number of violations = 0.

On extracted wires (``build/flow/reports/5_route_timing.txt``)::

    ss     setup          6.4             0.0
    ss     hold          38.3             0.0
    ff     setup        287.4             0.0
    ff     hold           6.9             0.0

A first pass through recovery, finishing and a whole sign-off run (``signoff-1``) on this routed
database failed in three ways:

- ``routing``: 15,960 M2 minimum-area markers and about 5,500 corner-spacing markers, and ``lvs``:
  21 M2 shapes of the database missing from the GDS. The recovery stage had extracted parasitics in
  its own session before writing its database, and extraction drops the router's patches. Recovery
  now reads the SPEF of the stage before, and the ECO stage below that of routing.
- ``electrical``: 64 pins over the 320 ps slew limit at SS, up to 352.5 ps, behind two buffers of
  110 and 60 loads (one of them the select of the result queue's read mux, ``read_pointer[1]``).
  Placement estimates had shown none.
- ``structure``: ``reg_wdata[31:28]`` are unread. Writes ignore these bits by the interface
  specification, and they are now listed under ``[[allow]]`` with that reason.

ECO
---

``flow/scripts/eco.tcl`` on the routed database, with the routing stage's SPEF: ``repair_design``
split the two nets (2 buffers), setup and hold needed nothing, and detailed placement moved 19 cells
in all. The router then stopped on a pin of an untouched flop beside a changed cell::

    [ERROR DRT-1231] Pin u_datapath.u_accumulator_k1.w2_data\[61\]$_DFF_P_/SE does not have access point

The stage now also reroutes every net of the cells within 2 um of a changed cell (453 nets), and
after such a stop removes the wires of the named cell's nets and routes again. The second attempt
routed with no violation. On extracted wires after the ECO: SS setup +6.4 ps, FF hold +6.9 ps, no
slew, capacitance or fanout miss.

Leakage recovery
----------------

``flow/scripts/recover.tcl`` swaps logic cells to their RVT twins in batches of 2,000 from the most
setup slack down, undoing a batch that costs setup, hold or an electrical limit. The flavours share
one footprint, so no wire changes. 18,000 cells swapped, none refused (``route-1/vt_mix.txt``)::

    flavour   before     after
    L          54220     36732
    SL          4525      4013
    R           7536     25536
    RVT share 11.4% -> 38.5%

The 11.4% before recovery are the RVT hold delay cells. Setup at SS went from +6.4 to +7.2 ps and
hold at FF from +6.9 to +11.1 ps (the RVT cells load their drivers a little less).

Finishing
---------

Fill in all three flavours, the database, DEF, netlist and GDS (the two macro types stream as empty
cells), and extracted timing (``route-1/worst_setup_ss.txt``, ``route-1/worst_hold_ff.txt``)::

    ss     setup          7.2             0.0
    ss     hold          38.2             0.0
    ff     setup        287.4             0.0
    ff     hold          11.1             0.0

The worst setup path runs from the accumulator's forwarding select ``m3_select[0]`` through its
fan-out to 128 multiplexer bits and the 64-bit add into ``sum[119]``. The worst hold path is a
multiplier stage. Utilization 60.2%, 66,281 placed standard cells. The layout picture is
``route-1/layout.png`` (from ``final.tcl``, reduced to 900 pixels wide with ImageMagick's ``convert
-resize 900x -colors 32``).

Own checks on the final database
--------------------------------

- ``scripts/scan_check.sh``: all nine chains traced (7 x 1,065, 1,060 and 83 flops, 8,598 in all) and
  shifted: ``scan shift PASS``. The first try stopped in the trace on the tree's dummy loads, buffers
  whose output drives nothing; the trace now skips them.
- ``scripts/reset_check.sh``: ``reset PASS, 0 errors``.
- ``scripts/vt_mix.tcl`` with the 35% floor: LVT 55.4%, SLVT 6.1%, RVT 38.5%, PASS. On the placed
  database of ``place-2`` the same check fails, as it should (RVT 0.0%).
- ``scripts/check_floorplan.tcl``: PASS at 60.2% utilization. On the database before macro placement
  it fails, as it should (53.5% and every macro misplaced).
- ``scripts/clock_check.tcl`` at SS, TT and FF in both modes (``route-1/clock_SS_func.txt``): no tree
  pin above 60 ps (worst 58.1 ps at SS, 54.9 at TT, 54.7 at FF); ``clk`` from 283.9 to 362.6 ps at SS,
  skew 78.7 ps; ``cfg_clk`` from 118.0 to 133.0 ps, skew 15.0 ps. In the shift mode OpenSTA passes no
  rising edge through a clock gate whose test enable is held at 1, so 8,372 flops behind clock gates
  have no arrival there; the check counts them and judges the other 232 sinks, and the budgets are
  judged in the functional mode. The first run had a wrong variable name after a refactoring and
  stopped: such a stop counts as a failure in ``make signoff``.
