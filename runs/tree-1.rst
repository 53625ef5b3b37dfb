tree-1: clock tree and scan order rebuilt for skew and hold
===========================================================

The ``clk`` tree of ``route-1`` spread from 283.9 to 362.6 ps at SS (skew 78.7 ps) over a
233 x 116 um block, the worst setup path paid for that skew, and hold repair placed 7,531 delay
cells. This record reads the tree, gives the cause of each part of the spread, and the fixes that
went into the tree stage. The trials ran the tree stages alone on the ``route-1`` placement at four to
six threads. The whole rebuild, with the duplicated select register of ``doc/plan.rst`` (RTL freeze),
ran as ``make signoff`` from a clean checkout of commit ``c22938f`` and did not finish its sign-off
in this session, so neither change is kept (see the end of this record).

Reading the tree
----------------

The figures below are SS arrivals in the functional mode with the constraints' derates, as the clock
check measures them, from the extracted ``route-1`` database and from the estimated wires of its
``4_1_tree`` and ``4_cts`` databases (``scripts/clock_tree_dump.tcl`` and
``scripts/clock_tree_summary.py``; ``make tree-report`` runs them on the final database). The tree has 118 clock gates, each with a subtree of its own built
by the tree builder, a free-running register tree (``clk_regs``) behind six delay buffers of the
builder's latency balancing, and eight macro clock pins hung on register leaves.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Sinks of ``clk`` (route-1, extracted)
     - Count
     - Mean (ps)
     - Range (ps)
   * - 11 stages from the root
     - 252
     - 311.2
     - 305.8 to 318.1
   * - 12 stages
     - 2,285
     - 319.3
     - 290.7 to 335.6
   * - 13 stages
     - 5,263
     - 332.1
     - 311.2 to 362.6
   * - 14 stages
     - 721
     - 336.9
     - 330.9 to 342.4
   * - Macros
     - 8
     - 319.6
     - 283.9 to 344.5

Three causes stand out:

- The gated subtrees are two to four levels deep, and each level beyond the shallowest clocked its
  flops about 9 ps later, already in the tree builder's own result (``4_1_tree``: 298, 306, 315 and
  318 ps by depth). ``-balance_levels`` is obsolete in this OpenROAD (``CTS-0132``) and changed nothing.
- The clock slew repair gave only the far loads of a slewing net a buffer. Inside the gate
  ``u_accumulator_k1.u_gate_a`` this clocked part of the flops 50 ps after the rest (312.4 to
  362.6 ps), and two such splits on the root wire added about 24 ps to every sink. The mean rose by
  29 ps from ``4_1_tree`` to ``4_cts``, and the spread from 36 to 59 ps among gated flops.
- The scan chains were stitched as a serpentine over the placed flops, blind to the tree, so most hops
  joined flops under different gates. Of the 7,536 delay cells of the final database, 6,530 chains of
  them end on a scan input, 177 on a flop's data input and the rest on logic and macro inputs. The
  hold margin of 20 ps after the tree added a cell to nearly every hop: the hold slack estimated at
  ``4_cts`` and the extracted one differ by 0.2 ps at the median, 3.1 ps at the 95th percentile,
  6.1 ps at the 99th and 18.6 ps at most over the 8,598 scan inputs.

The worst setup path, ``m3_select[0]`` to ``sum[119]`` at +7.2 ps, was launched at 328.4 ps and
captured at 262.4 ps (derated). Its launch went through a delay buffer and a heavily loaded leaf;
its capture through a shallow gated subtree. It also spent 321 ps of its 901 ps data path in the
select register's fan-out to 128 multiplexer bits, which the RTL change of ``doc/plan.rst`` (RTL
freeze) answers.

Fixes
-----

- Slew splits: the loads of a net that still slews with a ``BUFx24`` driver are split into two
  halves across their longer spread, each behind a ``BUFx12f`` halfway from the driver to the half's
  centre, so every load gains the same stage.
- Leaf balancing after the slew repair: each leaf buffer whose sinks are clocked more than 10 ps
  ahead of the 90th percentile of leaf means gets a ``BUFx2`` in front of it, one a round, the target
  fixed in the first round.
- Macros join the net that feeds their nearest flop's leaf buffer, one stage earlier than before.
- Scan order on the built tree: the chains are stitched again in the same number and lengths, the
  flops grouped by clock gate, then by leaf net, each group walked as a serpentine.
- Hold margin after the tree 10 ps, as after global routing. The repairs after global routing and on
  the routed database take the rest.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 34 22 10 14 20

   * - Tree stage (``4_cts``, estimated wires, SS)
     - ``clk`` sinks (ps)
     - sd (ps)
     - Hold cells
     - Setup WNS (ps)
   * - ``route-1`` as built
     - 295.3 to 376.5
     - 10.1
     - 7,531
     - +37.5
   * - Splits at the half centres, balancing, scan order, margin 20 ps
     - 331.3 to 404.0
     - 5.1
     - 6,202
     - +12.2
   * - Splits halfway, macros one stage up, margin 10 ps (kept)
     - 312.0 to 371.9
     - 4.9
     - 1,287
     - +12.1
   * - As kept, balancing to the 98th percentile with 8 ps
     - 315.8 to 384.8
     - 6.8
     - 1,477
     - +2.4

The first balancing trial chased its own target, since each round's buffers moved the percentile;
the target is now set once. Balancing to the 98th percentile delayed most leaves, the launch of the
worst path among them, and left the extremes, so it was dropped. The scan order alone, on the old
tree, cut the scan inputs with a hold miss at FF from 852 to 91 before repair (83 of them the
``cfg_clk`` chain, whose hold uncertainty is 100 ps).

What is left: the latest sinks are the flops of ``u_accumulator_k1.u_gate_a`` placed 65 um from
their gate (up to 357 ps) and the clock pins of the key FIFO 0 register file, 63 um from the branch
that feeds it (372 ps). Delay buffers cannot make them earlier.

Clean-checkout run of the rebuild
---------------------------------

``make signoff`` on a fresh clone of ``c22938f`` (tree fixes and the duplicated select, eight threads)
reached the final database. Its sign-off run was stopped, since the own clock check and the router
had already failed it (below).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``signoff-3`` (``d445663``)
     - ``c22938f``
   * - Hold delay cells inserted (tree, global route, ECO)
     - 7,531, 5, 0
     - 344, 64, 1
   * - Placed standard cells, final
     - 66,280
     - 61,212
   * - Setup WNS after the tree (estimated wires, SS)
     - +37.5 ps
     - +15.6 ps
   * - Setup WNS after recovery (extracted, flow's timing, SS)
     - +8.8 ps (sign-off)
     - +31.2 ps
   * - ``clk`` at SS, own check, final
     - 282.9 to 360.6 ps, skew 77.8 ps
     - 311.7 to 390.5 ps, skew 78.8 ps
   * - Clock-tree pins over 60 ps at SS
     - 0 (worst 59.9 ps)
     - 7 (worst 76.0 ps, at the select copies)
   * - Global route wire length
     - 437,624 um
     - 465,942 um
   * - Router violations after the ECO stage
     - 0
     - 1,397
   * - RVT before and after recovery
     - 11.4% and 38.5%
     - 2.5% and 38.4%

The scan order on the tree and the smaller margin did what they were meant to: 409 hold cells where
the old order needed 7,536, and 5,068 fewer placed cells. The duplicated select reached its bits
through one buffer, and setup after recovery rose to +31.2 ps in the flow's own timing. The skew did
not fall. The balancing held most sinks within a few picoseconds (sd 5.8 ps after the tree), but on
this placement the nearest flop to the component 0 banks sat on the free-running register tree,
behind the tree builder's seven delay buffers, so those banks were clocked last (390.5 ps), while the
earliest flops sat in a lane where the leaf balancing could not reach them. The restitched chains
added 6.5% of wire. The select copies' own subtree came out of the slew repair at up to 76 ps.

The ECO stage stopped three times on pins without access points (``DRT-1231``) beside the six cells
that it changed, each restart of the router taking about ten minutes, and the fourth pass ended
with 1,397 router violations. The attempt is recorded here and the design of ``signoff-3`` stays.
What a next attempt needs:

- macro clock pins hooked by arrival, not by distance, so that no bank lands behind the register
  tree's delay chain;
- the slew repair run again after the leaf balancing, and on subtrees whose flops moved with the
  select copies;
- a router restart in the ECO stage that widens the ripped-up area around a pin without access
  instead of repeating pin access for the whole block, and stops on remaining violations.
