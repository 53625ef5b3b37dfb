shift-1: scan hops behind the clock gates in the shift mode
============================================================

The clock check of ``route-1`` found that in the shift mode no clock edge passed a clock gate, so
8,372 of 8,604 flops had no clock arrival there. This run asked whether the sign-off timing sees the
same, which would leave the shift-mode hold of most scan hops unchecked. It was run on the
``route-1`` database (``build/flow/6_final.odb`` and ``6_final.spef``) at commit ``d445663``.

Cause
-----

The kit's clock gates carry a condition on their ``CLK`` to ``GCLK`` arcs::

    timing () {
      related_pin : "CLK";
      timing_type : combinational_fall;
      when : "(ENA) + (!ENA * SE)";

In the shift mode ``scan_en`` is held at 1 by case analysis, so ``SE`` is 1 at every gate and
``ENA`` is unknown. OpenSTA then disables the arc, although the condition is true whatever ``ENA``
is, and the gated clock stops at the gate. A session on the kit's Liberty with
``constraints/ksip_shift.sdc`` at FF shows it (``shift-1/clock_FF_shift_kit_liberty.txt``)::

    8372 register clock pins have no clock arrival in this mode
    scan hops: 8598 flop scan inputs, 8487 with no hold check
    FAIL: 40 misses

The same session reading the sequential libraries without that one condition on the gates' clock
arcs clocks every flop, and every scan input has a hold check (``shift-1/clock_FF_shift.txt``)::

    0 register clock pins have no clock arrival in this mode
    scan hops: 8598 flop scan inputs, 0 with no hold check
    worst hold slack into a scan input: 11.1 ps at u_datapath.gen_lane[1].u_lane.u_mul_k0.stage2_sum[15]$_DFF_P_/SI

What the sign-off run sees
--------------------------

The sign-off run ``signoff-2`` times the shift mode on its own copy of the sequential libraries, and
its reports show every scan hop timed. Its ``constrained`` check gives "0 register clock pins have no
clock" and "0 endpoints are unconstrained" in the shift mode, its clock tree item counts 8,604 clock
pins in both modes, and its worst shift-mode hold path at FF is the scan hop above, from
``key0[8]`` behind the gate ``u_gate_key0`` into ``stage2_sum[15]`` behind ``u_gate_stage2``, at
+11.1 ps (``shift-1/signoff2_hold_FF_shift.txt``). The fault was in our own clock check, not in the
sign-off command or the constraints, so no pending row is needed and the gates stay as they are.

Fix
---

- ``scripts/corner_liberty.tcl`` reads the sequential libraries from a copy written at run time
  under the build folder, in which only that condition on the clock gates' clock arcs is dropped.
  The clock check and the hand-off views read it.
- ``scripts/clock_check.tcl`` now misses any flop or macro clock pin without a clock in either mode,
  judges insertion delay and skew over every sink at SS in both modes, and in the shift mode counts
  the scan inputs with no hold check and reports the worst hold path into one.

With the kit's Liberty the new check fails as shown above, and with the copy it passes.
