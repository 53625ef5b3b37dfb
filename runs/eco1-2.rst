eco1-2: the ECO stage with LVT leaf buffers for the new gate
============================================================

``signoff-15`` drove the 32 counter flops through copies of ``u_gate_stall``'s leaf buffers, SLVT
``BUFx16f``, against the plan's "new cells start LVT". On ``signoff-15``'s final database and its
sign-off parasitics at SS, a session swapped the four leaves' masters and the new gate's and read
the counter flops' clock arrivals (derated late arrival, as the own clock check reads them):

.. list-table::
   :header-rows: 1

   * - Gate, leaf buffers
     - Counter flops' ``clk`` arrival at SS (ps)
     - Note
   * - ICGx5, SLVT ``BUFx16f`` (``signoff-15``)
     - 350.1 to 352.6
     -
   * - ICGx5, LVT ``BUFx16f``
     - 354.9 to 357.5
     -
   * - ICGx5, LVT ``BUFx12f``
     - 351.5 to 354.3
     -
   * - ICGx5, LVT ``BUFx10``
     - 349.7 to 352.2
     -
   * - ICGx5, LVT ``BUFx6f``
     - 345.9 to 348.7
     - 19.0 ps of slew at the flops
   * - ICGx5, LVT ``BUFx4f``
     - 347.8 to 350.9
     - 24.8 ps of slew at the flops
   * - ICGx6p67DC, LVT ``BUFx16f``
     - 347.6 to 350.3
     - the larger gate's clock pin made ``u_gate_stall``'s ``stall_count[19]`` the latest sink,
       360.6 ps (own clock check on the swapped database)

The stage (``flow/scripts/eco1.tcl``) now builds the new gate's leaves as LVT ``BUFx6f`` and keeps the
ICGx5. It ran on a copy of ``signoff-15``'s build folder, whose release 1.2 databases are
``signoff-14``'s, at eight threads, followed by ``make eco1-views``, ``make eco1-views-commit``,
``make signoff-record-eco1 THREADS=7``, ``make signoff-own-eco1`` and ``make eco1-counter-proof``.
The views and the ``ksip_eco1`` rows of ``runs/signoff.csv`` that it wrote are the committed ones.

The stage's own lines (``build/eco1/flow/logs/5_2_eco.log`` and ``5_recover.log``):

::

    rule check before: all 242 Short 0 {Metal Spacing} 33 Lef58EolKeepOut 143 {Corner Spacing} 40 Lef58SpacingEndOfLine 17 {Min Width} 9
    ECO: event flop on leaf clknet_leaf_10_clk_regs, 326.7 ps at SS
    ECO: 34 new loads of _020893_ behind eco1_fanout_0
    ECO: 32 new loads of net4478 behind eco1_fanout_1
    ECO: 201 cells from the patch, 199 new nets
    ECO scan: counter flops between u_regs.prime_q\[17\]$_DFF_P_ and u_regs.prime_q\[24\]$_DFF_P_
    ECO scan: event flop between u_datapath.u_result_queue.credit_return$_SDFF_PP0_ and u_sequencer.credits\[0\]$_SDFF_PP0_
    [INFO RSZ-0038] Inserted 5 buffers in 2 nets.
    [INFO RSZ-0094] Found 5 endpoints with setup violations.
    [INFO RSZ-0051] Resized 20 instances: 7 up, 0 up match, 0 down, 13 VT
    ECO: 212 cells added, 262 nets of the patch to route
    u_datapath.u_result_queue.gen_entry\[2\].data\[51\]$_DFF_P_/SE without access: 5 nets of its cell to route again
    rule check after_1: all 242 Short 0 {Metal Spacing} 33 Lef58EolKeepOut 143 {Corner Spacing} 40 Lef58SpacingEndOfLine 17 {Min Width} 9
    rule check after the ECO, round 1: 0 markers added
    ECO cells: 172 logic candidates, 155 moved to RVT

The rule check after the first round read the same 242 markers as before the ECO, so no second
round ran; ``signoff-15`` needed four (``runs/signoff-15.rst``).

Results:

- ``ksip_eco1``: SIGNOFF PASS, 29 passed; ``lock`` not applicable, since the copy ran outside the
  project checkout, and ``record`` written, not compared. ``frozen`` 7 of 7 with 212 cells added,
  0 removed, resized or moved, and ``nets_rerouted`` 348: 262 of the patch, 5 taken by the stage's
  rip-up (``eco1_neighbours.txt``) and 81 whose wires the router moved. ``equiv`` 6 of 6,
  ``rebuilt`` 4 of 4, goals 9 of 9.
- Setup +30.5 ps at SS, on the counter's carry chain (``result_stall_count[2]`` to ``[31]``) after
  recovery to its 30 ps guard; hold +5.8 ps at FF and +25.7 ps at SS; power 68.643 mW.
- Own checks: every one passed. The clock check read ``clk`` sinks of 319.4 to 356.7 ps at SS
  (skew 37.3 ps, the latest sink release 1.2's ``w1_data[122]``) and at most 55.1 ps of slew (the
  event flop's clock pin). Vt: 55.1% LVT, 6.4% SLVT, 38.5% RVT. The nine chains shift, the longest
  1,097 flops (chain 3).
- Release 1.3 targets: 33 of 33 rows passed; the sign-off mean ``clk`` arrival read 313.1, 242.2 and
  204.2 ps.
- ``make eco1-counter-proof``: the proof passed and all three mutants were refused.
