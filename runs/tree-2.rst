tree-2: the release 1.2 tree stage, judged on the release 1.1 placement
======================================================================

The tree stage of release 1.2 was developed on the placement of release 1.1 (``3_place.odb`` of
``signoff-9``, commit ``1170c52``), which the flow rebuilds byte for byte, so each trial changed the
tree scripts alone. Every trial ran the two tree stages at six or eight threads. The figures are SS in
the functional mode with the sign-off constraints and estimated wires, read from each trial's
``4_cts.odb`` by a short script that is not part of the project (latest rising arrival at every
``clk`` flop and macro clock pin, the mean at the 253 flops that a data port reaches or that reach an
output port, HB delay cells and placed cells). On release 1.1 the estimate read 12.4 ps above the
extracted figure for the earliest sink and 10.6 ps above it for the latest.

.. list-table::
   :header-rows: 1
   :widths: 30 18 8 8 10 8 10 8

   * - Trial
     - ``clk`` sinks (ps)
     - Skew
     - 99th pct.
     - Port mean
     - Hold cells
     - Setup WNS
     - Cells
   * - release 1.1 as built (``signoff-9``)
     - 301.9 to 398.5
     - 96.6
     - 366.9
     - 339.1
     - 7,426
     - +36.0
     - 66,185
   * - t2: three repeaters, balancing, macros by expected arrival
     - 317.6 to 419.3
     - 101.7
     - 371.1
     - 354.9
     - 1,064
     - +3.5
     - 60,309
   * - t3: two repeaters, macros at the nearest node with delay buffers
     - 325.9 to 375.5
     - 49.6
     - 366.4
     - 345.3
     - 735
     - +6.4
     - 59,983
   * - t4: t3, setup repaired to 40 ps, balancing by launch slack
     - 336.9 to 375.5
     - 38.7
     - 366.4
     - 345.3
     - 752
     - +37.1
     - 60,002
   * - t5: t4, split by a copy of the driver
     - 330.3 to 373.2
     - 42.8
     - 370.1
     - 345.2
     - 772
     - +35.9
     - 59,969
   * - t6: t5, ``BUFx24`` pin buffer and repeaters
     - 343.6 to 386.4
     - 42.8
     - 383.3
     - 358.6
     - 774
     - +35.9
     - 59,979
   * - t7: t5, ``BUFx12f`` pin buffer, hold margin 7 ps (kept, ``f214cc4``)
     - 328.5 to 370.6
     - 42.2
     - 368.4
     - 343.3
     - 854
     - +35.9
     - 60,052
   * - t8: t7, ``BUFx4f`` balancing for leaves within 18 ps of the target
     - 328.5 to 370.6
     - 42.2
     - 362.7
     - 342.6
     - 857
     - +35.6
     - 60,053
   * - t10: t8, single-load drivers moved (kept, ``44ab4df``)
     - 328.5 to 366.2
     - 37.7
     - 362.7
     - 342.6
     - 873
     - +35.6
     - 60,065

What each trial showed:

- t2. Restitching the chains on the built tree took the hold cells from 7,426 to 1,064, and the
  register tree no longer trailed the gated one. The macros were chosen by an expected arrival that
  undercounted a long trunk wire, so all six landed on one node up to 229 um away and were clocked at
  404 to 414 ps. The worst setup path, ``m3_select[1]`` to ``sum[125]`` of the component 0
  accumulator, was launched at 369.8 ps and captured at 295.8 ps (derated), because balancing had
  delayed the select's small leaf by a ``BUFx2`` in front of a ``BUFx16f`` (25 ps).
- t3. Two ``BUFx16f`` repeaters at 50 um took about 9 ps off every gated sink. Each macro now takes
  the nearest node ahead of the clock gates and one to six LVT ``BUFx4f`` of about 17 ps each, and
  ended within 8 ps of the flop mean. Setup stayed at +6.4 ps.
- t4. Setup repaired to 40 ps after the tree gave +37.1 ps at the cost of 18 resized cells. Global
  routing of this trial had no overflow on any layer and 468,153 um of wire (release 1.1: 449,003 um,
  the restitched chains are longer). Its setup read -39.4 ps before repair and +30.6 ps after the
  repair to 30 ps, with 398 hold cells added at a margin of 10 ps. The margin at global routing is
  now the tree stage's 7 ps, so that it does not refill the band between the two.
- Delaying no leaf with less than 70 ps of launch slack beyond its delay (t4b) changed one
  balancing buffer of 391, so the rule of 40 ps stays.
- t5. Behind a ``BUFx24``, half of the slewing loads now take a copy of the driver fed from its
  input, instead of two buffers that add a stage to every load. The tail of the component 1
  accumulator's ``a_clk`` subtree (375.5 ps behind a split buffer in t4) went, and the latest sink
  fell to 373.2 ps.
- t6. A ``BUFx24`` at the pin and as repeaters clocked every sink about 13 ps later, since the chip's
  small driver at the pin then sees a large input. Not kept.
- t7. A ``BUFx12f`` pin buffer took 2.6 ps off the latest sink. The hold margin of 7 ps (the 99th
  percentile of release 1.1's estimate to extraction gap, rounded up) added 82 delay cells over 6 ps.

Two more trials followed the clean-checkout build below, which showed that the latest sinks were
leaves that balancing had delayed past its target (a ``BUFx2`` in front of a ``BUFx16f`` leaf buffer
adds 25.2 ps extracted):

- t8: a leaf less than 18 ps ahead of the target gets a ``BUFx4f`` instead of a ``BUFx2``. The 99th
  percentile fell from 368.4 to 362.7 ps and the overshooting leaves of the component 0
  accumulator's ``w1`` and ``w2`` registers went; the extremes stayed at 328.5 and 370.6 ps, the
  latest being the ``a_final`` flop of the component 1 accumulator behind a split buffer (361.9 ps
  extracted in the build below). Port mean 342.6 ps, setup +35.6 ps, 857 hold cells. At global
  routing it had no overflow (468,377 um of wire), -14.3 ps of setup before repair and +32.3 ps after
  it, +7.0 ps of hold at FF and 44 hold cells added.
- t9: t8, with no balancing of the 35 leaves that clock port registers, to hold their mean. The
  port registers then stayed early (from 277.4 ps), the skew rose to 93.2 ps and the port mean fell
  to 328.3 ps. Not kept.

Neither is in the flow of ``f214cc4`` or ``0986640``.

- t10: t8, and a clock buffer whose single load slews over 50 ps moves halfway towards that load
  instead of driving it through a ``BUFx12f`` placed halfway. In t8 the ``a_final`` and
  ``a_pair[1]`` flops of the component 1 accumulator were each the only load of a ``BUFx24`` leaf
  84 and 36 um away, and the buffer put in front of each clocked them about 28 ps after their
  neighbours (342.0 and 343.1 ps at the buffers' inputs, 370.3 and 370.6 ps at the flops). The
  slew repair moved those two drivers in its fifth round. Sinks 328.5 to 366.2 ps, skew 37.7 ps,
  99th percentile 362.7 ps, port mean 342.6 ps, setup +35.6 ps, 873 hold cells, 60,065 placed
  cells. The latest sinks are now ``a_pair[2]`` and ``a_pair[8]`` of the same accumulator behind the
  LVT split copy ``clock_split_11`` (366.2 ps), then the ``w1_data`` flops of the component 0
  accumulator on a leaf 13 stages from the root (364.6 ps). Commit ``44ab4df`` puts t8 and t10 into
  the flow.

Not yet known at the tree stage: whether the latest sink, about 371 ps here and about 360 ps by
release 1.1's offset, holds 360 ps extracted, and how many hold cells global routing and the ECO add.
The clean-checkout build of ``f214cc4`` (``signoff-10``) measures both.

ECO stage trial
---------------

The rewritten ECO stage (commit ``f214cc4``) ran on the routed database of release 1.1 at four
threads, with its 60 ps clock slew limit raised to 70 ps in a scratch copy, since that database
reads 63.2 ps at ``clock_split_54771/A`` (61.5 ps at FF) and the stage stops there as it should. It
changed 17 cells and cleared 937 nets. The first detailed route stopped on the ``SE`` pin of
``u_result_queue.gen_entry[21].data[29]``, without an access point, as in release 1.1. The stage
then cleared the 1,551 nets within 10 um of that pin, and the second route finished. The router
listed 670 markers of its own, which after an incremental route describe its work tiles
(``runs/eco-drc-1.rst``), so the stage judges the router's rule check on the whole block before and
after the ECO instead:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Rule check, whole block
     - Before the ECO
     - After the ECO
   * - All markers
     - 281
     - 276
   * - Shorts
     - 0
     - 0
   * - End-of-line keep-out
     - 162
     - 156
   * - Metal spacing
     - 42
     - 41
   * - Corner spacing
     - 41
     - 41
   * - End-of-line spacing
     - 24
     - 25
   * - Minimum width
     - 12
     - 13

The stage passed in 67 minutes at four threads, each rule check taking about 3.5 minutes. The
check compares the totals and the shorts, so one more end-of-line spacing and one more minimum width
marker after the ECO passed it; they were not traced, and the sign-off ``routing`` and ``drc``
checks judge the final database.

Clean-checkout build of f214cc4 (signoff-10)
--------------------------------------------

A fresh clone of ``f214cc4`` with an empty build folder ran ``make signoff`` at the flow's eight
threads. Its databases up to placement equal those of release 1.1 byte for byte, and its tree
stage's first database equals that of trial t7, so the tree figures above are this build's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage (flow's timing, SS setup and FF hold)
     - ``signoff-9`` (release 1.1)
     - ``signoff-10``
   * - Tree stage, estimated wires
     - +36.0 and +13.1 ps, 7,426 hold cells
     - +35.9 and +3.6 ps, 854 hold cells
   * - Global routing, before and after repair
     - +9.4 and +9.4 ps setup, 449,003 um of wire
     - +7.3 and +30.3 ps setup, +7.0 ps hold, 63 hold cells, 468,334 um, no overflow
   * - Detailed routing, extracted
     - +11.8 and +3.3 ps
     - +26.9 and +2.2 ps

The own clock check (``scripts/clock_check.tcl``) on the routed database with its extracted wires,
which the ECO stage may no longer change, gives the same figures in both modes:

.. list-table::
   :header-rows: 1
   :widths: 16 28 12 22 22

   * - Corner
     - ``clk`` sinks (ps)
     - Skew (ps)
     - Worst tree slew (ps)
     - ``signoff-9``, final
   * - SS
     - 319.9 to 364.5
     - 44.6
     - 51.2
     - 289.5 to 387.9, 98.3
   * - TT
     - 248.5 to 283.9
     - 35.4
     - 49.2
     - 226.5 to 306.5, 80.0
   * - FF
     - 208.8 to 242.3
     - 33.4
     - 51.3
     - 194.2 to 264.0, 69.8

The skew at SS is within the 60 ps of release 1.2 and the slew within 60 ps everywhere, but the
latest sink, a ``w2_data`` flop of the component 0 accumulator behind a balancing buffer, is 4.5 ps
over the 360 ps target (trial t8 above answers that leaf). The ECO stage read 51.2 ps of clock slew
at SS on the routed wires, changed 38 cells and cleared 2,534 nets, and its whole-block rule check
then read 228 markers against 227 before the ECO, with no short. The stage failed on that count, as
it should. Compared by place, 15 markers after the ECO were new, on four nets beside changed cells,
so commit ``0986640`` makes the stage route those nets and their neighbours again and judge the
markers by place. The build went on from the ECO stage in the same folder with that commit.

ECO stage of 0986640 on this build: the first route left the same 15 added markers (228 in all
against 227 before). After the 464 nets around them were routed again, the check read 215 markers
in all, 3 of them new by place; the 241 nets around those were then routed a second time, the
last round that the stage allows. The third check read 216 markers in all, none a short, and 5 of
them new by place, all at one spot on M3 near (113.7, 8.5) um: four end-of-line keep-out markers and
one metal spacing marker. The stage failed there, so this build has no ECO database and nothing
after it: no recovery, views, sign-off run or own checks on the final database.

The marker-by-place comparison does what was asked of it, but each round of rerouting near the added
markers moved some of the router's own end-of-line and spacing markers (15, then 3, then 5 new
places) while the total fell from 228 to 216. Whether those 5 are real violations was not checked:
the sign-off ``routing`` and ``drc`` checks, which judge the database, did not run. The next step is
to route the ECO's changes with a larger cleared area, or further rounds, until no marker is new,
and to check the first such database with sign-off.

ECO stage of 44ab4df on the routed database of signoff-10
---------------------------------------------------------

The ECO stage of ``44ab4df``, whose rule-check rounds route again only the nets named in the added
markers (a marker that is still there in the next round also takes the nets of every cell within
2 um of it) and which allows five rounds, ran at six threads in a scratch folder on
``signoff-10``'s ``5_route.odb`` and ``5_route.spef``. Its first route still cleared the 2 um
neighbourhood of the changed cells, as in ``signoff-10``.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - Rule check, whole block
     - Markers
     - Added by place
     - Routed again after it
   * - Before the ECO
     - 227
     - —
     - 38 cells changed, 2,534 nets cleared
   * - After the first route
     - 228
     - 15
     - the 6 nets of the added markers
   * - Round 2
     - 219
     - 6
     - their 3 nets, and 238 nets of cells within 2 um of the 6 markers that repeated
   * - Round 3
     - 213
     - 0
     - —

No check found a short. Of the 15 markers added by the first route, 13 lay on one net each (end-of-line
keep-out, end-of-line spacing and metal spacing on boxes about 18 by 18 nm, at three places), and 2
were corner spacing between two nets. Routing the 6 nets again alone brought back the markers at one
of the places on ``net3776`` and the corner spacing on M2 between ``_002730_`` and
``u_datapath.u_accumulator_k0.w1_data[125]``; routing their neighbours too cleared them. The stage
passed in 112 minutes, its detailed routes taking about 20 minutes a round of which pin access took 9.
Extracted afterwards: setup +33.0 ps at SS, hold +4.7 ps at FF, worst clock slew 51.2 ps at SS and
51.3 ps at FF. This database went no further; the release build below takes the stage from there.
Commit ``7fc5e03`` then clears only the nets of the changed cells in the first route.

Build signoff-11: the flow of 7fc5e03, and the scan restitch defect
-------------------------------------------------------------------

A clone of ``7fc5e03`` ran ``make signoff`` at eight threads over a build folder that held
``signoff-10``'s databases up to the tree's first stage (``4_1_tree.odb``, unchanged by the later
commits) and trial t10's ``4_cts.odb``, which the same script at the same thread count made from the
same input. It is not a clean-checkout build.

- Global routing: no overflow, 468,504 um of wire, setup +32.2 ps at SS after repair, hold +7.0 ps
  at FF, 51 hold cells added.
- Own clock check on the routed database, extracted, SS, functional mode: ``clk`` sinks 319.7 to
  357.0 ps, skew 37.3 ps.
- ECO stage: 284 rule-check markers before it, 71 cells changed, 148 nets routed again, and after the
  first route 284 markers, none of them new, so no further round ran. Extracted afterwards: setup
  +31.6 ps at SS, hold +1.9 ps at FF, clock slew at most 51.2 ps at SS and 47.9 ps at FF, 35 hold
  cells added.

The sign-off run gave SIGNOFF FAIL, with 24 checks passed and ``gatesim``, ``equiv``, ``rtl``,
``rebuilt`` and ``record`` failed. ``rebuilt`` and ``record`` compare with release 1.1's views and
record, as expected before they are rewritten. The other three failures have one cause: ``equiv``
and ``rtl`` found that the next state of ``u_datapath.u_result_queue.result_data[17]`` differs from
the synthesised netlist and from the RTL, and four gate-level bench runs read bit 17 of a result
beat wrong. Tracing that register's input cone through the stage databases, buffers skipped, showed
the difference first in ``4_cts.odb``: the placement buffer ``place3388``, which buffers the
``QN`` of ``u_result_queue.gen_entry[8].data[17]`` into a result-queue mux and, through
``wire517``, to ``scan_out[1]``, had its input moved to the new last flop of chain 1. The scan
restitch walked back from each ``scan_out`` port through every buffer up to a flop and rewired the
last buffer it met, whether or not that buffer fed logic too. The three pin swaps that the setup
repairs made (``_055879_``, ``_055919_``, ``_055930_``) exchange logically equivalent inputs and
were not the cause. Commit ``2e21e7a`` stops the walk at the first net with another load and rewires
the pin on that net; on the rebuilt tree ``place3388`` keeps its input and ``wire517`` alone takes
the chain end, and the register's cone equals that of the tree's first stage again.

Figures of this build that the defect does not touch: setup +32.0 ps and hold +5.6 ps (sign-off's
worst over modes and corners), the port-register mean 313.7, 242.8 and 204.7 ps at SS, TT and FF,
against 303.2, 238.1 and 204.1 ps in release 1.1, the final ``clk`` sinks 320.0 to 357.0 ps (skew
37.0 ps) at SS, and the workload power 68.804 mW against release 1.1's 68.774 mW. Sign-off's
per-instance power table, grouped by cell role, gives the cause of the power figure:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 16

   * - Group (names and cells)
     - ``signoff-9`` cells
     - ``signoff-9`` mW
     - ``signoff-11`` cells
     - ``signoff-11`` mW
   * - Balancing buffers (``clock_balance*``)
     - 55
     - 0.102
     - 459
     - 0.723
   * - Split and macro clock buffers
     - 20
     - 0.313
     - 49
     - 0.449
   * - Tree builder's buffers
     - 1,717
     - 8.542
     - 1,717
     - 8.303
   * - Flops
     - 8,598
     - 8.669
     - 8,598
     - 8.900
   * - Hold delay cells
     - 7,437
     - 0.704
     - 959
     - 0.102
   * - Clock gates and repeaters
     - 123
     - 0.227
     - 122
     - 0.208
   * - Other cells, fill and tap cells included
     - 368,669
     - 12.815
     - 389,391
     - 12.716
   * - Macros
     - 6
     - 22.402
     - 6
     - 22.402

The table sums to 53.77 and 53.80 mW; the rest of the sign-off totals is power that the check
adds for the macros outside this table. The 6,478 fewer hold cells save 0.60 mW, and the 404 more balancing buffers, each in front of a
``BUFx16f`` leaf, cost 0.62 mW of it back; the flops take 0.23 mW more. The build then misses the
release 1.2 power target ("lower") by 0.03 mW.

Trial t11: balancing at the clock gate
--------------------------------------

Since the balancing buffers cost back the power that the hold cells saved, t11 balances a clock
gate whose every leaf is more than 10 ps ahead of the target with one buffer at the gate's clock
input (``BUFx4f`` under 18 ps, else ``BUFx2``, with the same launch slack rule as a leaf), and only
the other leaves one by one. It ran the tree stage of ``2e21e7a`` with that change, at six threads,
on the same ``4_1_tree.odb``:

- 37 gate buffers and 207 leaf buffers, 244 in all against 459 for t10 (178 ``BUFx4f`` and 66
  ``BUFx2``);
- ``clk`` sinks 328.5 to 366.2 ps, skew 37.7 ps, 99th percentile 362.7 ps, as in t10;
- port-register mean 341.5 ps (t10: 342.6), setup +35.6 ps, 903 hold cells (t10: 873), 59,880
  placed cells (t10: 60,065);
- OpenROAD's ``report_power`` at TT on estimated wires, with the clock's own activity and the
  default for data: clock network 13.921 mW against t10's 14.094 mW, total 0.16 mW lower.

This is an estimate at the tree stage, not the workload power of sign-off. Global routing of t11
(``global_route.tcl`` of ``2e21e7a``, six threads): no overflow, 467,997 um of wire, setup -24.2 ps
at SS before repair and +32.1 ps after it, hold +7.0 ps at FF, and 122 hold cells added (t10: 51),
so about 1,025 hold cells through global routing. t11 is not in the flow of ``2e21e7a``; it is the
next change for the power target, to be judged by a full build.

Build signoff-12: the flow of 2e21e7a (unfinished)
--------------------------------------------------

A clone of ``2e21e7a`` runs ``make views`` at eight threads over a build folder that held
``signoff-11``'s databases up to the tree's first stage, so the tree stage onwards is this commit's
own. It is not a clean-checkout build, and at the time of writing it had not reached sign-off.

- Tree stage: the restitch rewired the nine chain ends at buffers that feed only the scan-out path
  (``wire517`` for chain 1, no longer ``place3388``), and the input cone of
  ``u_result_queue.result_data[17]`` equals that of the tree's first stage, buffers skipped. The
  clock tree equals t10's.
- Global routing: no overflow, 468,426 um of wire, setup +32.2 ps at SS after repair, hold +7.0 ps
  at FF, 52 hold cells added.
- Detailed routing, extracted: setup +29.4 ps at SS, hold -0.2 ps at FF before the ECO.
- ECO stage: 273 rule-check markers before it, 67 cells changed and 140 nets cleared. Without the
  2 um neighbourhood of ``7fc5e03`` the first detailed route stopped on DRT-1231, the ``SE`` pin
  of the untouched flop ``u_result_queue.gen_entry[19].data[28]`` having no access point, as in
  the ECO trial on release 1.1's database; the stage cleared the 1,210 nets within 10 um of that pin
  and routed again. The rule check after that route read 288 markers, 22 of them new by place and
  none a short. Routing their nets again left 278 markers, 12 of them new (round 2), and the stage
  went on to route 3 nets and the 244 nets around the repeated markers; that round had not
  finished.

Clearing the changed cells' nets alone made the first route of ``signoff-11`` clean, but here it
cost a failed route and a ten-micron rip-up. Whether a narrower rip-up on DRT-1231 suffices was not
tried.

The third round did not finish: the run ended with the session, and the machine that held its build
folder was replaced before the next one, so ``signoff-12`` has no database past routing and no
sign-off figures. The restitch fix of ``2e21e7a`` is judged by the next build instead.

Build signoff-13: the flow of 5dc9778, trial t11 in the flow
------------------------------------------------------------

``5dc9778`` puts trial t11 into the tree stage: a clock gate all of whose leaves are to be delayed,
and which clocks no other gate, gets one buffer at its clock input, sized by its least early leaf
(``clock_gate_balance_*``, counted as balancing buffers by ``scripts/vt_mix.tcl``). A fresh clone
of that commit ran ``make views`` at eight threads into an empty build folder.

- Tree stage: balancing put 34 and then 3 gate buffers and 128, 58, 20 and 1 leaf buffers in four
  rounds, 244 in all, as trial t11 did; 903 hold cells; setup +35.6 ps at SS and hold +3.4 ps at FF
  on estimated wires, as in t11.
- Global routing: no overflow, 468,052 um of wire; setup +32.7 ps at SS and hold +7.0 ps at FF after
  repair, 111 hold cells added.
- Detailed routing: no router violation; setup +32.2 ps at SS and hold +0.6 ps at FF on extracted
  wires.
- ECO stage, first run (``5dc9778``): 242 rule-check markers before it; 31 cells added, resized or
  moved and 67 nets cleared. The first route stopped on DRT-1231 at the ``SE`` pin of the untouched
  flop ``u_accumulator_k1.sum[105]`` (its scan-enable net has 28 pins), and after the 1,575 nets
  within 10 um were cleared, again at the ``SE`` pin of ``u_result_queue.gen_entry[2].data[51]``
  (a scan-enable net of 52 pins); clearing 1,706 nets around that one let the route finish. The
  rule check then found 35 markers added, on 11 nets. Routing them again, with the neighbours of the
  repeated ones, left 20, 19 and 19: end-of-line and spacing markers on M3 at x = 185.5 um in the
  result queue and on M2, the same places in rounds 3 and 4. The run was stopped before its fifth
  round, which the same markers would have failed.

So the ten-micron rip-up itself made the markers: every extra net it clears is routed again beside
wires that stay, and a few such routes end in a marker that the router does not count. ``86bf16a``
clears only the nets of the failing pin's own cell at its first failure, so that the router chooses
that cell's access points afresh, and keeps 10 and 20 um for a pin that fails again. The ECO stage
of ``signoff-13`` was run again with it on the same routed database.

- ECO stage, second run (``86bf16a``): the same 31 cells and 67 nets. The first route stopped on
  DRT-1231 at the same two ``SE`` pins, one after the other; each time the five nets of that flop
  were cleared, and the third attempt routed. The rule check then read 242 markers, every one of
  them there before the ECO (round 1, none added, no short). Setup +32.1 ps at SS and hold +1.8 ps
  at FF on extracted wires; worst clock slew 51.1 ps at SS and 47.6 ps at FF; no clock buffer added.
