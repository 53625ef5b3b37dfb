views-1: hand-off views, their review and the integration figures
==================================================================

The hand-off views built from the final database of ``route-1`` (the database that ``signoff-2``
judged), their review as the chip level reads them, and the figures for the integration notes that
no earlier run had measured. Every OpenROAD session ran on two threads. The view scripts were called
directly rather than through ``make views``, because stage scripts changed in the working tree would
have made it rebuild the flow. ``make view-review-lef`` and ``make view-review-SS`` were run last with
``THREADS=2`` and ``-o`` on the four built views, and gave the same reports.

Views
-----

``flow/scripts/views.tcl`` now starts the abstract and each Liberty view with a comment line that
names ``make views``, and writes no date, so the committed copies in ``views/`` can be compared with
a fresh build. The SS view was written twice from the same database and the two files are equal
byte for byte (``cmp``). The views of ``route-1`` were copied with ``make views-commit``, and
``signoff run signoff/ksip.toml --only rebuilt -j 2``, with an output folder of its own, gave::

    PASS  rebuilt      4 of 4 items passed, 1 s

With one pin of the committed abstract moved to the north edge the same check fails::

    FAIL  rebuilt      3 of 4 items passed, 0 s
            fail views/ksip.lef: differs from build/flow/views/ksip.lef

``constraints/ksip_views.sdc``, from which the Liberty views are written, sets no driving cell.

Abstract
--------

``make view-review-lef`` (``scripts/view_review.tcl``) reads the abstract on the kit's technology
LEF::

    abstract build/flow/views/ksip.lef: 232.740 x 116.370 um, class BLOCK
    south edge: 235 of 235 planned pins at the edge, 0 out of plan order
    west edge: 99 of 99 planned pins at the edge, 0 out of plan order
    obstructions on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 M9 RVTN RVTP SLVTN SLVTP
    VDD (POWER): 21 strips on M9, 1.60 um wide, pitch 10.80 um, first at x 6.180, y 1.071 to 115.780
    VSS (GROUND): 22 strips on M9, 1.60 um wide, pitch 10.80 um, first at x 2.980, y 1.071 to 115.299
    PASS

The obstructions on every layer run from the origin to 231.66 x 116.11 um, the extent of the
block's own shapes, which covers the core. The review fails, with exit code 1, on a copy of the
abstract with ``digit_data[0]`` moved to the north edge (``MISS: pin digit_data[0] is not on the south
edge``), on one with ``key_data[0]`` and ``key_data[1]`` swapped (``MISS: pin key_data[1] is out of
order after key_data[0] on the south edge``), and with no abstract at all (``ORD-0001``).

Liberty views against the block
-------------------------------

At each corner ``make view-review-SS`` (and TT, FF) times a one-instance top built from the abstract
and that corner's Liberty view, then the final database with its SPEF and
``constraints/ksip_func.sdc`` at the same corner. Both sessions drive every input through a
``BUFx2_ASAP7_75t_R`` and load every output with 4 fF, so each figure counts from the clock edge at
the input of the clock pin's driver. ``c2q`` is the latest arrival at an output. ``setup`` is the
setup figure at an input: the period less the uncertainty, the slack and the input delay.

The first comparison failed at every probed port, by 23 to 35 ps at SS, and always with the Liberty
view the faster::

    key_ready        clk      c2q        507.5     476.9   -30.6
    MISS: key_ready: c2q 476.871490 in the Liberty view against 507.519684 in the block
    result_ready     clk      setup      127.7      92.5   -35.1
    FAIL (14 misses)

Outputs later and input setup figures larger in the block alike point at the derates, not the clock.
``write_timing_model`` ignores ``set_timing_derate`` by design and leaves derating to the level that
reads the model. With every derate of the block set to 1.0 the two agree within 7.3 ps, the error of
the abstraction (scalar setup without the input slew, and the output pin capacitance that the model
adds to the load). The review now judges the view against the block without derates, within 10 ps
(1% of the core period), and prints the derated figure of the block beside it. The difference
between the two is the share of on-chip variation and macro derate that the chip level has to
carry, and ``doc/integration.rst`` says so.

Figures in ps. ``derated`` is the block as signed off, ``block`` the same database with derates at
1.0, ``diff`` the Liberty view less ``block``.

======  ================  =========  ======  ========  ========  ========  ======
Corner  Port              Clock      Figure   Derated     Block   Liberty    Diff
======  ================  =========  ======  ========  ========  ========  ======
SS      key_valid         clk        setup      -75.4     -99.1    -102.7    -3.6
SS      key_data[0]       clk        setup      -97.8    -120.9    -120.7    +0.3
SS      key_ready         clk        c2q        507.5     483.4     476.9    -6.5
SS      digit_valid       clk        setup      169.8     145.6     143.7    -1.9
SS      digit_data[27]    clk        setup      -77.6    -100.7    -101.7    -1.0
SS      digit_last        clk        setup      -87.7    -110.3    -111.8    -1.5
SS      digit_ready       clk        c2q        550.1     523.9     516.6    -7.3
SS      result_ready      clk        setup      127.7      93.9      92.5    -1.3
SS      result_data[0]    clk        c2q        465.1     442.9     437.4    -5.5
SS      result_valid      clk        c2q        526.5     501.4     495.9    -5.5
SS      reg_req           cfg_clk    setup      324.2     299.8     300.0    +0.2
SS      reg_wdata[0]      cfg_clk    setup      401.2     372.2     371.8    -0.4
SS      reg_ack           cfg_clk    c2q        617.0     587.7     582.1    -5.6
SS      reg_rdata[31]     cfg_clk    c2q        490.3     467.0     461.2    -5.8
TT      key_valid         clk        setup      -81.2     -99.1    -101.4    -2.3
TT      key_data[0]       clk        setup      -97.9    -115.1    -115.2    -0.0
TT      key_ready         clk        c2q        382.1     363.9     359.7    -4.3
TT      digit_valid       clk        setup       95.8      78.1      76.7    -1.4
TT      digit_data[27]    clk        setup      -89.9    -106.9    -107.7    -0.8
TT      digit_last        clk        setup      -96.3    -113.1    -114.2    -1.2
TT      digit_ready       clk        c2q        406.4     387.0     382.1    -4.9
TT      result_ready      clk        setup       52.8      28.4      27.4    -1.0
TT      result_data[0]    clk        c2q        351.8     335.0     331.6    -3.4
TT      result_valid      clk        c2q        391.3     372.7     369.2    -3.4
TT      reg_req           cfg_clk    setup      195.3     178.9     178.8    -0.1
TT      reg_wdata[0]      cfg_clk    setup      243.9     224.5     224.0    -0.5
TT      reg_ack           cfg_clk    c2q        415.4     395.6     392.1    -3.5
TT      reg_rdata[31]     cfg_clk    c2q        334.1     318.2     314.6    -3.7
FF      key_valid         clk        setup      -84.6     -94.8     -96.1    -1.3
FF      key_data[0]       clk        setup     -101.0    -115.0    -115.2    -0.1
FF      key_ready         clk        c2q        313.8     298.9     296.0    -2.9
FF      digit_valid       clk        setup       53.4      39.4      38.5    -0.9
FF      digit_data[27]    clk        setup      -96.6    -110.3    -110.9    -0.6
FF      digit_last        clk        setup     -100.6    -114.1    -114.9    -0.8
FF      digit_ready       clk        c2q        328.4     312.8     308.9    -3.8
FF      result_ready      clk        setup       10.0      -9.4     -10.1    -0.7
FF      result_data[0]    clk        c2q        291.2     277.3     275.1    -2.2
FF      result_valid      clk        c2q        318.9     303.7     301.5    -2.2
FF      reg_req           cfg_clk    setup      125.3     113.2     113.0    -0.2
FF      reg_wdata[0]      cfg_clk    setup      159.2     145.0     144.5    -0.4
FF      reg_ack           cfg_clk    c2q        306.1     291.5     289.2    -2.3
FF      reg_rdata[31]     cfg_clk    c2q        249.6     237.7     235.2    -2.5
======  ================  =========  ======  ========  ========  ========  ======

Clock insertion in the shift mode
---------------------------------

``scripts/clock_check.tcl`` at SS, TT and FF in the shift mode, run again on the final database
after ``scripts/corner_liberty.tcl`` began to pass the clock through gates held open by ``scan_en``
(the reports of ``route-1`` predate that change and counted 8,372 gated flops as unclocked)::

    SS  clk        8521 sinks, insertion 283.9 ps ... to 362.6 ps ..., skew 78.7 ps
    SS  cfg_clk      83 sinks, insertion 118.0 ps ... to 133.0 ps ..., skew 15.0 ps
    TT  clk        8521 sinks, insertion 222.7 ps ... to 288.3 ps ..., skew 65.6 ps
    TT  cfg_clk      83 sinks, insertion 90.9 ps ... to 101.1 ps ..., skew 10.2 ps
    FF  clk        8521 sinks, insertion 189.8 ps ... to 249.5 ps ..., skew 59.7 ps
    FF  cfg_clk      83 sinks, insertion 76.8 ps ... to 84.5 ps ..., skew 7.7 ps
    0 register clock pins have no clock arrival in this mode
    scan hops: 8598 flop scan inputs, 0 with no hold check

Every corner passes, and the figures equal those of the functional mode, so the integration notes give
one set for both modes. The pin's ``BUFx2_ASAP7_75t_R`` driver adds 7.5 ps (early) and 10.2 ps
(late) at SS.

Leakage before and after recovery
---------------------------------

``report_power`` at SS in the functional mode, with the libraries of
``scripts/corner_liberty.tcl``, on ``5_2_eco.odb`` (the input of leakage recovery) and
``5_recover.odb`` (its output), both of ``route-1`` and without fill:

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - ``5_2_eco.odb``
     - ``5_recover.odb``
   * - Combinational
     - 0.524
     - 0.392
   * - Sequential
     - 0.225
     - 0.225
   * - Clock
     - 0.421
     - 0.421
   * - Macro
     - 0.773
     - 0.773
   * - Total
     - 1.94
     - 1.81

The 18,000 swaps of ``route-1`` cut the leakage of the logic by a quarter and that of the standard
cells by 11% (1.17 to 1.04 mW). The flops and the clock tree, whose buffers are SLVT, are not
touched by recovery and now hold 62% of the cells' leakage.

Not checked
-----------

- The views were not read by a chip-level flow. The review stands in for it.
- Hold figures of the Liberty views were not compared.
- No project script reports leakage. The figures above come from a session written for this run
  that reads the SS libraries, the database and ``constraints/ksip_func.sdc`` and calls
  ``report_power``.
- The abstract's M9 obstruction also covers the VDD and VSS strips. No chip-level grid was connected
  to them, so whether a grid generator lands on pins under an obstruction of their own layer is open.
