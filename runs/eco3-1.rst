eco3-1: first runs of the repair ECO stage (release 1.5)
========================================================

Where and from what
-------------------

A clone of ``9ad841a`` in the work area, with an empty build folder, ran ``make eco2 eco2-views`` at
the flow's eight threads from 01:05 to 03:31. Every file of ``runs/signoff-19/eco2_databases.sha256``
compared equal (7 of 7), and so did the 17 files of ``runs/signoff-17/databases.sha256`` that this
target builds (the other eight are views that ``make signoff`` builds). The clone was then brought to
each commit named below with ``git pull`` and ran ``make eco3 eco3-views``, which rebuilds only the
ECO 3 stage, since its inputs alone changed. Logs are excerpted in ``runs/eco3-1/``.

A trial on release 1.2's final database came first, in a scratch folder outside the repository: the
RTL with the repair patch alone (``eco/eco3/rtl.patch`` without release 1.3's), synthesized with the
flow's settings, and ``flow/scripts/eco3.tcl`` run at six threads on a copy of that build's
``build/flow/6_final.odb``.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Run
     - Commit
     - Outcome
   * - trial
     - ``0731409``
     - Stopped three times while the patch was applied, each mended in ``4ef3f5d``: the renamed
       flop's output net does not exist in the layout (only its QN net does); the new net
       ``u_reg_frontend.start`` has the name of a start net; a port bit's net is named without the
       escapes of a Verilog escaped name (``scan_out[8]``). Then 62 cells added, 35 removed and 109
       nets of the patch; detailed routing stopped with DRT-1231 at
       ``u_datapath.u_result_queue.gen_entry[2].data[51]$_DFF_P_/SE`` (as in ECO 1's stage, and
       mended the same way) and then with DRT-0206: ``u_reset_sync.stages[0] 1 pin not visited``,
       the start inverter's output towards the new ``u_reset_sync.stages[1]``.
   * - ``eco3-1``
     - ``4ef3f5d``
     - 48 cells from the patch, 61 added in all, 35 start cells removed, 107 nets of the patch, the
       seven new ``clk`` flops in chain 4 (1,073 flops) and the two new ``cfg_clk`` flops in chain 8
       (85). Hold repair under placement estimates left -58.0 ps at ``u_sync_ack.sync_out/SI``, the
       hop from the ``cfg_clk`` serpentine into a start flop, whose net repair may not buffer.
       Detailed routing stopped with DRT-0206 on ``u_reset_sync.stages[0]``, twice.
   * - ``eco3-2``
     - ``a039a41``, ``454199b``
     - At ``a039a41`` the stage stopped at once: an edit had cut out its first part
       (``can't read "eco_patch"``), restored in ``454199b``. With hold cells at both hops of each
       serpentine: 67 cells added, 35 removed, 113 nets. Hold repair left -52.1 ps at
       ``u_reg_frontend.state[0]/D``, a rewired pin whose start hold buffer went with the replaced
       logic. DRT-0206 on ``u_reset_sync.stages[0]`` again; moving the new flop ten sites within an
       incremental global route did not close it. Stopped.
   * - ``eco3-3``
     - ``b9b83a9``
     - The nets into the rewired pins freed for hold repair, and the new ``stages[1]`` given a new
       inverter of its own (``--copy-net``): 71 cells added, 36 removed, 122 nets. Hold repair under
       placement estimates left -4.2 ps at ``u_sequencer.beat_key[34]/D``, a start path whose
       extracted hold was +6.8 ps in release 1.4. DRT-0206 on the new inverter's output
       ``eco3_u_reset_sync.stages[0]`` in every retry, after both new cells moved. Stopped in the
       third retry; the inverter copy did not help and was taken out again.

Beside the runs, ``make signoff-eco2-checks`` on the same build folder gave ``SIGNOFF PASS ksip``
(30 passed) and ``SIGNOFF PASS ksip_eco1`` (31 passed); its ``ksip_eco2`` run had not ended when this
record was written.

A last run, ``eco3-diag``, repeated the stage of ``3e6478c`` in a scratch folder on the clone's
release 1.4 database with a dump of the open net at each failure (``runs/eco3-1/open_net_diag.txt``):
70 cells added, 35 removed, 116 nets of the patch, and the same open net. The net has two pins, the
start inverter's ``Y`` (``INVx1_ASAP7_75t_R``, orientation MX) and the new flop's ``D``
(``SDFHx1_ASAP7_75t_R``, R0), one row apart inside the same column of global-route cells. The
router's wire for it is whole: a VIA23 lands on the ``D`` pin's M2 shape, an M3 segment runs up to
a VIA12 on the edge of the inverter's ``Y`` shape. Its connectivity check nevertheless finds every
wire of the net and the inverter's pin cut off from the ``D`` pin, so it does not take the VIA23 on
the M2 shape of ``D`` as a connection. After the flop moved six sites the router made the same kind
of connection to the moved pin, with the same result. The guides stored in the database for the
net were the same four after the move, though the router then counted eight.

What the runs show
------------------

- The cell and net counts stay within the derived bounds (at most 78 cells added, 141 nets of the
  patch) in every run that got as far as routing.
- The open net is the one into the new second flop of the core reset synchronizer, whichever
  inverter drives it. The router reports it at the end of its first iteration, with the driver's
  pin and the wires beside it cut off from the rest of the net. Neither rerouting the net with its
  neighbours nor moving the new cells ended it. In ``eco3-diag`` the router connects the flop's
  ``D`` pin through its M2 shape, which its own connectivity check does not accept; why the router
  takes that access for this pin alone is not known. The stage does not complete, so release 1.5 has
  no layout, views or sign-off yet.
- Hold repair needs a net between new cells at every hop into a start flop, and the rewired pins'
  paths need hold buffers again, since the start database's went with the replaced logic.

Bench without the synchronizer changes
--------------------------------------

``wait_swap_only_bench.txt``: the release 1.5 RTL with the front end's WAIT reordered but the core
synchronizer back at two flops and no pin synchronizer for the front end, with the bench built for
two flops, fails ``reset_ack_race`` (seed 16), ``resets`` (seed 10) and ``reset_crossing`` (seed 11)
with ``reg_ack rose while the core was in reset``. Run with ``signoff run --only bench`` on a
scratch copy outside the repository.
