eco3-3: the repair ECO with both start flops keeping their names (release 1.5)
===========================================================================

Where and from what
-------------------

The build folder of ``eco3-2`` (releases 1.2 to 1.4 built by a clean clone of ``a9c11c8``, whose
databases equal ``signoff-19``'s) was brought to ``db6d68e`` with ``git pull``; make rebuilt ECO 3
from its patched sources, since only those inputs changed. The stage ran at the flow's eight
threads, and sign-off at seven, beside another clone's ``make signoff``.

What changed from ``eco3-2``
----------------------------

In ``eco3-2`` the RTL patch widened ``u_reset_sync.stages`` to nine bits, so the new second flop
took the name ``stages[1]`` and the start flop that drives the core reset tree was renamed
``stages[8]`` to keep its place. Sign-off reads cells by name and counted that as one move
(``goals:cells_moved`` = 1). Now ``ksip_reset_sync`` keeps ``stages[0]`` as the flop that takes the
pin and ``stages[1]`` as the flop that drives the reset, and a synchronizer of more than two stages
puts its other flops, ``gen_delay.delay[0]`` to ``[STAGES-3]``, between them. No start cell is
renamed, so the rename step of ``eco3.tcl`` and ``eco3_patch.py --rename`` are gone; the derivation
finds that the new cone of ``stages[1]`` reaches an added flop and rewires its D pin alone.

Stage
-----

``runs/eco3-3/stage.txt`` holds the excerpt.

- Patch: 9 new registers (the seven delay flops and both flops of ``u_pin_reset_sync``), 39 logic
  cells and 10 rewired register inputs.
- 73 cells added (bound 78), 37 start cells removed (listed in the ``[frozen]`` exceptions), 118 nets
  of the patch routed again (bound 141).
- Detailed routing stopped once with DRT-1231 at
  ``u_datapath.u_result_queue.gen_entry[2].data[51]$_DFF_P_/SE``, as in ``eco3-2``; the five nets of
  that cell were routed again and the route closed. The rule check after the route found the same
  242 markers as before it and no short.

Sign-off of the build
---------------------

With the build's views committed (``cc5dade``), ``signoff run signoff/ksip_eco3.toml -j 7 --record``
ended ``SIGNOFF PASS ksip_eco3: 30 passed; not applicable: antenna, levels, faults, record``, with
``signoff/pending`` empty (``runs/eco3-3/signoff.txt``). ``frozen`` passed 7 of 7 (placement: the
37 removed cells; clock tree: the 9 new flops), and ``goals`` 9 of 9: ``cells_moved`` 0,
``cells_added`` 73 of 78, ``nets_rerouted`` 158 of 1,141, setup slack +25.7 ps against +25 ps, hold
+6.8 ps, workload power 66.316 mW against 66.354. Its figures are the ``ksip_eco3`` rows of
``runs/signoff.csv``. The database hashes are in ``runs/eco3-3/databases.sha256``.

Own checks of the build
-----------------------

``make signoff-own-eco3`` passed (``runs/eco3-3/own_checks.txt``): scan shift through all nine chains
(8,640 flops, the longest 1,097), the four-state reset simulation of the final netlist, the own
clock check at SS, TT and FF in both modes, the Vt report (RVT 88.6%, SLVT 0.9%) and standard-cell
leakage at SS (0.242 mW), and every row of the release 1.5 targets check.

The own clock check's worst ``clk`` slew is 59.5 ps, at
``u_datapath.u_result_queue.result_stall$_SDFF_PP0_/CLK``, against the 60 ps target (59.4 ps in
release 1.4). In ``eco3-2`` it was 60.0 ps at the same pin, a miss. The SPEF of the two builds gives
the cause: its leaf net ``clknet_leaf_10_clk_regs`` had 14.44 fF in ``eco3-2`` against 14.22 fF in
release 1.4, of which 0.33 fF was coupling to ``net6000``, a start net that gains a pin from the
patch (the new ``sweep_active`` logic) and that the router had taken beside the leaf. In this build
``net6000`` took another path, the leaf has 14.29 fF and no coupling to it. The margin of 0.5 ps
therefore rests on where the router takes the nets that the patch touches; the stage does not keep
them away from clock leaves.

``tests/release15_targets/faults.sh`` on the same build folder (run ``targets-faults-2``,
``runs/eco3-3/targets_faults.txt``): the unchanged copy passed, and each of the fourteen faulty
copies (a failed verdict, setup, hold, cells added and removed, nets, power, mean arrival, leakage,
the release 1.4 hashes, slew, chain length, frozen placement and a missing report) was refused.
