dup-1: the accumulator's forwarding select duplicated, judged at global routing
==============================================================================

The worst setup path of the signed-off design (``signoff-3``, +8.8 ps at SS) runs from
``m3_select[0]`` to ``sum[119]`` of the component 0 accumulator, and spends about 400 ps of its data
path in the select register, an inverter and three placement buffers that fan the select out to the
128 multiplexer bits (``doc/plan.rst``, RTL freeze). Commit ``322e5e5`` (on a branch, not on main)
makes only that change on top of ``349dcab`` (``dup-1/322e5e5.patch``): each accumulator keeps four
copies of the 4-bit select, one for each 32 operand bits (24 flops more), and the floorplan keeps
the 423-row outline of the RTL freeze so that the die goal holds. The flow scripts are those of the
signed-off design.

``make signoff`` ran on a fresh clone of ``322e5e5`` with an empty build folder at the flow's eight
threads, beside the clean build of ``349dcab`` (``signoff-5``), also at eight threads. It was
stopped in detailed routing once the figures below were read; nothing was signed off.

Figures
-------

From the flow's slack tables (``dup-1/slack_tables.txt``: estimated wires, the flow's SDC, worst
slack in ps) and the tree stage's clock report:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - ``349dcab`` (``signoff-5``)
     - ``322e5e5`` (``dup-1``)
   * - Synthesized cells (with the six macros)
     - 59,478
     - 59,827
   * - Setup at SS after the tree stage
     - +37.5
     - +17.2
   * - Setup at SS at global routing, before and after repair
     - +7.0, +6.2
     - -14.2, +0.7
   * - Hold at FF at global routing, after repair
     - +11.5
     - +9.7
   * - Hold buffers of the tree stage
     - 7,531
     - 2,129
   * - ``clk`` latency at SS after the tree stage (estimate)
     - 256.0 to 376.5 ps (120.5 skew)
     - 275.1 to 406.9 ps (131.8 skew)

Reading the worst path
----------------------

``dup-1/path_SS_global_route.txt`` holds the worst path at SS, with global routing repeated on the
``5_1_global_route`` database at four threads (+1.7 ps there, against the flow's +0.7). It now starts
at a copy of the select, ``gen_add[0].gen_half[0].select[2]`` of the component 1 accumulator, and
ends at ``sum[60]``:

- the select's part of the path fell as intended: 211 ps from the clock pin to the first
  multiplexer gate through two buffers (fan-outs 8, 20 and 7), against about 400 ps through an
  inverter and three buffers in ``signoff-3``;
- the adder behind it was mapped anew by synthesis, with 16 gates from the multiplexer to the
  register, 658 ps;
- the copies sit on the latest leaves of the tree: launched at 375.8 ps and captured at 297.7 ps,
  the path pays 78.1 ps of skew less 25.0 ps of reconvergence credit. The latest ``clk`` sink of the
  whole tree after the tree stage is another copy of the select (406.9 ps).

The change took the fan-out out of the path, but the margin fell by 20 ps after the tree stage and
by 5.5 ps at global routing, since the tree clocked the new registers late. The path is bound by the
skew it pays and by the adder, not by the select's fan-out. The duplication is not kept. The next
change that the reading calls for is in the tree: the accumulator's select and sum registers on
leaves whose arrivals do not lengthen the path (``tree-1.rst`` gives the tree's structure).

The tree stage also placed 2,129 hold buffers on this build against 7,531 on ``349dcab``, with the
same tree scripts: the hold cell count depends on how the tree and the scan order fall on a given
placement, and was not traced further here.
