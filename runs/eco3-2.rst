eco3-2: the repair ECO stage completes (release 1.5)
====================================================

Where and from what
-------------------

A fresh clone of ``a9c11c8`` in the work area, with an empty build folder, ran ``make signoff`` at
the flow's eight threads. It rebuilt releases 1.2 to 1.4 and signed them off (``SIGNOFF PASS`` for
``ksip``, ``ksip_eco1`` and ``ksip_eco2``, with their own checks), and its ECO 3 stage, with the
start rule check in a session of its own (``eco3_rules.tcl``), routed with no open net. Its
``ksip_eco3`` sign-off then failed ``lvs`` (ten M2 stubs of the database missing from the GDS) and
``rebuilt`` (no committed views yet); the run stopped during ``drc``. The same clone was then brought
to each commit below with ``git pull``, and make rebuilt only the ECO 3 stage and what follows it,
since only their inputs changed. The build folders of releases 1.2 to 1.4 were not touched again.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Run
     - Commit
     - Outcome
   * - clean clone
     - ``a9c11c8``
     - 70 cells added, 35 removed, 116 nets of the patch. Detailed routing stopped once with DRT-1231
       at ``u_datapath.u_result_queue.gen_entry[2].data[51]$_DFF_P_/SE`` (five nets of its cell
       routed again, as in ECO 1's stage) and then closed; the rule check after the route found the
       same 242 markers as before it and no short. Sign-off: ``lvs`` failed on ten M2 wires of the
       database missing from the GDS, at points such as 60.996, 5.517 um. The layout rule deck,
       run apart on the same GDS, failed V1.M2.EN.2 (16,299 markers in its 58 windows), M3.S.6 (1,073),
       M2.S.6 (213) and V1.S.3 (9), rules that release 1.4's sign-off passed.
   * - ``gdsfix``
     - ``cc9b3aa``
     - The GDS written again from a DEF with one path per segment and via: ``lvs`` passed (7 of 7),
       and the deck found the same four rules broken as before, both on that GDS and on the
       previous one, so the stubs were not the rule deck's cause.
   * - ``eco3-2``
     - ``eed753e``, ``8d791fa``
     - The stage with the start flop renamed before the in-session rule check and the database
       written before extraction: 70 cells added, 35 removed, 116 nets of the patch, 5 neighbouring
       nets routed again. DRT-1231 once, as above, then the route closed with no open net, 242
       markers before and after and no short. The final database holds 106,349 RECT patch shapes
       (release 1.4's: 106,262), and KLayout joined no path when it wrote the GDS.

What the runs show
------------------

- The open net of ``eco3-1`` (DRT-0206 on ``u_reset_sync.stages[0]``) came from the rename: the
  router follows edits by cell and net name (OpenROAD ``drt``, ``DesignCallBack.cpp``), and the stage
  renamed the start flop ``stages[1]`` to ``stages[8]`` after the router had read it, then made a
  new flop with the old name. With the rename ahead of the router's first command, as now, and
  with the router reading the edited database fresh, as at ``a9c11c8``, the route closes.
- The stage wrote its database after ``extract_parasitics``, which rewrites every net's wire without
  the router's patch shapes. A copy of the stage with a count of the RECT patches after each step
  (a scratch script outside the repository) read 106,262 at the start, 106,349 after the detailed
  route and the rule checks, and 0 after extraction. Those missing patches are the deck's
  enclosure and corner-spacing markers. The rewritten wires also gave paths whose short last
  segment KLayout's DEF reader joins into the one before ("Joining path ... because of short-edged
  begin or end segments"), which dropped the ten stubs that ``lvs`` found. ``eco1.tcl`` and
  ``eco.tcl`` already wrote their databases before extraction; ``eco3.tcl`` now does the same, and
  the split DEF of ``cc9b3aa`` was taken out again.
- The flow's own extracted report of the stage gives setup at SS +11.3 ps on the input path from
  ``result_ready``, as release 1.4's finishing report gives +11.7 ps on the same path; sign-off,
  with the configuration's port drivers and loads, is what the targets are held to.

Sign-off of the build
---------------------

With the views of the build committed (``8528c5d``), ``signoff run signoff/ksip_eco3.toml -j 14
--record`` gave 29 checks passed, N/A for ``antenna``, ``levels``, ``faults`` and ``record`` (its
figures written to ``runs/signoff.csv``), and ``goals`` failed on ``cells_moved`` = 1 against 0
(``runs/eco3-2/signoff.txt``). Its figures: setup slack +25.8 ps against the goal's +25 ps, hold
+6.8 ps, workload power 66.316 mW against 66.354, 70 cells added against 78, 153 nets routed again
against 1,141. The sign-off reads cells by name (``build/signoff/ksip_eco3/frozen/start.txt`` and
``final.txt``): the start flop ``u_reset_sync.stages[1]`` (``SDFHx1_ASAP7_75t_L`` at 20.088, 28.35,
MX) is ``stages[8]`` at the same place with the same master, and the name ``stages[1]`` is on the
new ``SDFHx1_ASAP7_75t_R`` at 20.25, 27.0 um (R0), which it counts as one move and one resize. The
item is in ``signoff/pending``. A second run without ``--record``, with that row in place, ended
``SIGNOFF OPEN ksip_eco3 (not signed off): 30 passed; open: goals`` (``record`` 17 of 17 against the
figures just written; ``runs/eco3-2/signoff_open.txt``). The database hashes are in ``runs/eco3-2/databases.sha256``.

Own checks of the build
-----------------------

``make signoff-own-eco3`` on the same build: scan shift through all nine chains passed (8,640
flops, chain 3 the longest at 1,097), the four-state reset simulation of the final netlist with the
core synchronizer seven flops longer passed with 0 errors, the Vt report gives RVT 88.6% and SLVT
0.9% of 60,278 placed cells, and standard-cell leakage at SS is 0.242 mW, as in release 1.4. The
own clock check missed at SS in both modes: ``clk`` slew 60.0 ps at
``u_datapath.u_result_queue.result_stall$_SDFF_PP0_/CLK`` against the 60 ps target (59.4 ps in
release 1.4; 49.1 ps at TT and 46.9 ps at FF), with skew 42.1 ps and latest sink 381.4 ps at SS. Its
leaf net ``clknet_leaf_10_clk_regs`` has the same DEF statement, pins and wire, as in release 1.4.
The release 1.5 targets check stops at the first own check that failed, so it printed no table, and
its fault cases (``tests/release15_targets/faults.sh``) were not run.
