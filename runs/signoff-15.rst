signoff-15: the release 1.3 ECO build, its sign-off and its record
=================================================================

The build started from a copy of ``signoff-14``'s build folder, so release 1.2's databases are
those of ``signoff-14`` (``runs/signoff-14/databases.sha256``, which the release 1.3 targets check
compares). At commit ``4737484`` it synthesized the patched RTL, derived the patch, ran the ECO stage
(attempt a11 of ``runs/eco1-1.rst``), the ECO's recovery and finishing at eight threads, and then
``make eco1-views``, ``make eco1-views-commit``, ``make signoff-record-eco1`` (at 14 threads) and
``make signoff-own-eco1``. ``signoff run signoff/ksip.toml`` ran again at the same commit on release
1.2's databases.

Sign-off
--------

- ``ksip_eco1``: SIGNOFF PASS, 30 passed, with ``frozen`` 7 of 7, ``equiv`` 6 of 6, ``rebuilt`` 4 of 4, ``lock`` 3 of 3, router 0, DRC 0 and LVS pass, and every goal met (9 of 9) (``signoff-15/summary.txt``). ``record`` wrote the 15 figures of
  ``ksip_eco1`` to ``runs/signoff.csv`` and was not compared, since this run wrote them.
- ``ksip``: SIGNOFF PASS, 30 passed, with ``rebuilt`` 4 of 4 against ``views/`` and ``record`` 17 of 17.
- Own checks on the ECO's final database: every one passed: scan shift through all nine chains, the four-state reset, the Vt mix, the floorplan, the clock check at SS, TT and FF in both modes and the view review at SS, TT and FF (``signoff-15/own_checks.txt``).
- Release 1.3 targets (``scripts/release13_targets.py``): 33 of 33 rows passed (``signoff-15/release13_targets.txt``).

The ECO stage
-------------

The stage's own lines (``build/eco1/flow/logs/5_2_eco.log``):

::

    rule check before: all 242 Short 0 {Metal Spacing} 33 Lef58EolKeepOut 143 {Corner Spacing} 40 Lef58SpacingEndOfLine 17 {Min Width} 9
    ECO: event flop on leaf clknet_leaf_10_clk_regs, 326.7 ps at SS
    ECO: 34 new loads of _020893_ behind eco1_fanout_0
    ECO: 32 new loads of net4478 behind eco1_fanout_1
    ECO: 201 cells from the patch, 199 new nets
    ECO scan: counter flops between u_regs.prime_q\[17\]$_DFF_P_ and u_regs.prime_q\[24\]$_DFF_P_
    ECO scan: event flop between u_datapath.u_result_queue.credit_return$_SDFF_PP0_ and u_sequencer.credits\[0\]$_SDFF_PP0_
    [INFO RSZ-0038] Inserted 4 buffers in 1 nets.
    [INFO RSZ-0094] Found 5 endpoints with setup violations.
    [INFO RSZ-0040] Inserted 1 buffers.
    [INFO RSZ-0051] Resized 17 instances: 5 up, 0 up match, 0 down, 12 VT
    ECO: 212 cells added, 262 nets of the patch to route
    u_datapath.u_result_queue.gen_entry\[2\].data\[51\]$_DFF_P_/SE without access: 5 nets of its cell to route again
    rule check after the ECO, round 1: 8 markers added
    rule check after the ECO, round 2: 4 markers added
    1 nets of the added markers and 113 nets near repeated ones to route again
    rule check after the ECO, round 3: 5 markers added
    rule check after the ECO, round 4: 0 markers added
    ECO cells: 172 logic candidates, 153 moved to RVT

Rule check before and after, whole block (``drt::check_drc``), with the markers that each round
added against the check before:

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 12 24

   * - Check
     - Markers
     - Metal Spacing
     - EOL keep-out
     - Corner Spacing
     - EOL spacing, min width
     - Added against before
   * - before
     - 242
     - 33
     - 143
     - 40
     - 17, 9
     -
   * - after round 1
     - 250
     - 35
     - 149
     - 40
     - 17, 9
     - 8 (two nets: the read leg's ``core_rdata[5]`` input and a counter net)
   * - after round 2
     - 246
     - 34
     - 146
     - 40
     - 17, 9
     - 4 (the ``core_rdata[5]`` input again, so 113 nets within 2 um went too)
   * - after round 3
     - 247
     - 34
     - 147
     - 40
     - 17, 9
     - 5 (one unchanged net beside that input, 36 nm from the earlier marker)
   * - after round 4
     - 242
     - 33
     - 143
     - 40
     - 17, 9
     - 0

No short was found in any round. The 242 markers that the check reads before the ECO are those of
release 1.2's final database, which sign-off's ``routing`` and ``drc`` checks pass.

Frozen figures (sign-off's ``frozen`` check against ``build/flow/6_final.odb``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - ports, pins, pin order, outline, placement, clock tree
     - 0 changes each (the exceptions are the new sinks and clock cells)
   * - cells added, removed, resized, moved
     - 212, 0, 0, 0
   * - nets routed again
     - 440: 262 of the patch, 114 taken by the stage's rip-ups (``eco1_neighbours.txt``), and 64
       more whose wires the router moved

Figures of the ECO's final database (sign-off and ``make handoff-figures-eco1``): setup +32.0 ps at
SS (release 1.2's path, ``m3_select[2]`` to ``sum[127]``), hold +5.8 ps at FF and +25.7 ps at SS,
the mean ``clk`` arrival 313.07, 242.21 and 204.22 ps at SS, TT and FF, ``clk`` sinks 319.4 to
356.7 ps at SS (skew 37.3 ps), clock slew at most 55.5 ps (the event flop's clock pin at SS),
power 68.643 mW, IR drop 1.09%, 60,243 placed cells (38.5% RVT, 6.4% SLVT), 1,033 hold delay cells,
leakage at SS 1.787 mW, coverage 97.9% of lines and 98.3% of branches, mutants 30 of 30 and 20 of
20 with the pin probes (90.0% and 95.0% by the bench alone), and chains of up to 1,097 flops.
