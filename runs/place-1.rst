place-1: placement at 1.0 GHz
=============================

Floorplan, pins, power grid, scan swap and stitching, and timing-driven placement on the
synthesized netlist of ``synth-1``, at commit ``1b9f5f8``, eight threads. The layout picture is
``place-1/layout.png`` (from ``make reports``, reduced to 900 pixels wide with ImageMagick's
``convert -resize 900x -colors 32``), the worst setup path ``place-1/worst_setup_ss.txt`` and the worst hold path
``place-1/worst_hold_ff.txt``.

First attempt (place-0)
-----------------------

The first placement reported::

    ss     setup      -2255.8        -17437.0
    Startpoint: scan_in[5] (input port clocked by clk)
    ...  3000.0 3000.0 ^ input external delay

The scan inputs carried their 3 ns shift-mode budget into the functional constraints, and the scan
flops' SI arcs are timed whatever ``scan_en`` holds. The functional mode now has false paths from
``scan_in`` and to ``scan_out`` (the tester drives them in the shift mode only), and the flow's own
constraints leave the scan ports unbudgeted so that hold repair still sees the chain hops.

Result
------

::

    Design area 14680 um^2 56% utilization.
    corner check     worst (ps)      total (ps)
    ss     setup         41.3             0.0
    ss     hold         -80.3         -7160.3
    ff     setup        342.6             0.0
    ff     hold         -92.1        -12200.3

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die, core
     - 232.740 x 116.370 um, 230.580 x 114.210 um (2:1, long edge south)
   * - Utilization
     - 54.1% as sized, 55.7% placed
   * - Placed cells
     - 56,990 standard cells: 94.7% LVT, 5.3% SLVT, no RVT
   * - Scan chains
     - eight on ``clk`` (1,060 to 1,065 flops), one on ``cfg_clk`` (83 flops)
   * - Trial global route
     - no overflow, 16.5% usage, WNS +29.5 ps

The worst setup paths run from the forwarding select of ``u_accumulator_k1`` through the mux and the
64-bit add. One select flop drives about 256 mux bits through four buffer levels, which costs about
250 ps of the cycle. Copying the select for each 64-bit half is the first RTL change to make if the
clock tree and the routed wires take the remaining margin. The next paths are the geometry check in
the register block (+147 ps), the Barrett quotient rows (+160 ps) and the divider (+162 ps).

Power grid
----------

With the first grid (M5 straps at the plan's width, M7 to M9 at a wide pitch) an OpenROAD IR
analysis with default activity at SS, about 185 mW, gave a worst drop of 12%. The M5 straps were
widened and M7 to M9 set to a 10.8 um pitch, and the same analysis gave::

    Percentage drop  : 5.48 %     (VDD)
    Percentage drop  : 5.91 %     (VSS)

That power is more than three times the planned 55 mW, so the drop at the workload's power is
estimated at under 2%. This is an estimate from default activity. The sign-off figure comes from the
workload at TT and has not been run.

Not checked here: hold (no clock tree yet), routing, and the sign-off timing with extracted
parasitics.
