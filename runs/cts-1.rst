cts-1: clock trees and global routing (trial, not routed)
=========================================================

Clock tree synthesis, timing repair and global routing on the ``place-1`` database, eight threads.
This database still carries the ``scan_out`` defect of ``checks-1.rst``, and the trees and routes
must be redone on ``place-2``. The first version of ``cts.tcl`` (commit ``8ac88d8``) built the tree
that was routed. The second version, committed after it, puts a buffer beside each macro's clock
pins and a strong root buffer beside each clock port, and was run through the tree stage only.

Clock tree
----------

Slack in ps, worst and total, on estimated wires:

.. list-table::
   :header-rows: 1

   * - Step
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - tree built, before repair
     - -6.9 / -9.9
     - -106.5 / -17,203
     - +305.9
     - -107.0 / -50,344
   * - after repair, first version
     - +4.0 / 0
     - -5.2 / -23.1
     - +306.2
     - -52.6 / -3,986
   * - after repair, second version
     - +3.8 / 0
     - -3.1 / -3.1
     - +309.5
     - -51.3 / -3,275

Hold repair first stopped at RSZ-0060 with 12,428 buffers against the default cap of 20% of the
design; with a cap of 40% the first version added 15,610 hold buffers and the second 13,837. The
hold misses left at FF are in the register front end (about -52 ps) and on scan hops of up to
-24 ps, where the 100 ps hold uncertainty of ``cfg_clk`` applies. Utilization rose from 56% to 62%.

Insertion delay of ``clk``: 303 to 442 ps at SS (skew 139 ps) with the first version, 247 to 365 ps
(skew 118 ps) with the second. The clock-pin slew limit of 60 ps at SS was missed: 246 ps at the
root buffer's input and 265 ps at a bank's clock pin with the first version, 94 ps and 74 ps with
the second. The tree still needs work before it meets the slew limit.

Global route
------------

No overflow on any layer, 457,463 um of wire over 74,717 nets, signals on M2 to M7 and nothing
above M7. Usage: M2 40%, M3 35%, M4 18%, M5 7%, M6 8%, M7 0.6%. After repair on global-route
wires (1,258 more hold buffers)::

    SS setup +3.3   SS hold +42.5   FF setup +306.7   FF hold +19.2   (no negative total)

Detailed route was started and stopped unfinished: iteration 0 ended with 22,537 violations and
iteration 1 with 5,058, after about 35 minutes. No routed database, GDS or extracted timing exists
yet. ``check_antennas`` reports nothing, but ASAP7 has no antenna rules, so that is no check.
