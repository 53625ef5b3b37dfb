signoff-6: the ECO stage's clock slew repair, built on the signoff-5 routed database
===================================================================================

Commit ``49868fe`` adds a clock slew repair on extracted wires to the ECO stage
(``flow/scripts/eco.tcl``, after ``runs/signoff-5.rst``). ``make signoff`` ran in the ``signoff-5``
folder after the checkout moved to ``49868fe``: the content stamps reran the ECO stage and every
stage after it (leakage recovery, finishing, views), then the sign-off run and the own checks.
Every stage up to detailed routing is that of ``signoff-5``, a fresh clone of ``349dcab`` whose
scripts up to routing equal ``49868fe``'s. All at eight threads.

What the ECO stage did
----------------------

::

    clock net clknet_0_u_datapath.u_accumulator_k1.u_gate_w1.gated_clk: 60.9 ps, clkbuf_0_u_datapath.u_accumulator_k1.u_gate_w1.gated_clk made BUFx24_ASAP7_75t_SL
    clock net clknet_4_10_0_u_datapath.u_accumulator_k1.a_clk: 56.4 ps, clkbuf_4_10_0_u_datapath.u_accumulator_k1.a_clk made BUFx16f_ASAP7_75t_SL
    clock slew on extracted wires: 2 drivers made stronger
    ECO: 30 cells added, resized or moved; 751 nets to route again
    router violations: 633

The router stopped twice on a pin without access (DRT-1231), as the stage provides for, and ended
with 633 markers of its own (190 at the same point in ``signoff-3``). The sign-off command's
``routing`` and ``drc`` checks, on the finished GDS, report no router violation and no DRC
violation, as they did in ``signoff-3``; what the router's remaining markers are was not traced.

Result
------

::

    FAIL  rebuilt      1 of 4 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF FAIL ksip (not signed off): 28 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, faults

``signoff-6/summary.txt`` holds the command's lines (the ``lock`` line left out). ``rebuilt``
fails as in ``signoff-5``: the committed views are those of the ``signoff-3`` build. Every other
check of the command passes. Every own check passes: scan shift through all nine chains, the
four-state reset, the Vt mix (RVT 38.5%, SLVT 6.1%), the floorplan (60.2%), the view review, and
the clock check at SS, TT and FF in both modes (``signoff-6/clock_SS_func.txt``).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ``signoff-3``
     - ``signoff-5``
     - ``signoff-6``
   * - Setup slack at SS (sign-off)
     - +8.8 ps
     - +12.1 ps
     - +9.5 ps
   * - Hold slack at FF (sign-off)
     - +12.0 ps
     - +11.3 ps
     - +11.4 ps
   * - Worst clock-tree slew at SS (own check)
     - 59.9 ps
     - 60.9 ps
     - 54.8 ps
   * - ``clk`` at SS (own check)
     - 282.9 to 360.6 ps, skew 77.8
     - 282.6 to 361.2 ps, skew 78.6
     - 282.5 to 360.9 ps, skew 78.4
   * - Wire length
     - 335,398 um
     - 335,331 um
     - 335,327 um

The repair holds the clock slew limit with 5.2 ps to spare at SS, and costs 2.6 ps of setup
against ``signoff-5``. The design of this run is not a release: its views were not committed, and
it was not built from a fresh clone of ``49868fe``.
