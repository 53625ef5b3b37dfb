signoff-7 and signoff-8: two clean builds that repeat each other, release 1.1
=============================================================================

Two fresh clones, each with an empty build folder, built the design side by side at the flow's
eight threads: ``signoff-7`` (folder E), whose views and figures are committed, and ``signoff-8``
(folder F), which repeats it. After each stage the two databases were compared byte for byte
(``md5sum`` of the ``.odb`` files).

How the builds went
-------------------

Both clones started at commit ``2f938a9``, which takes ``optimize_mirroring`` out of the placement
and tree repair stages (the cause found in ``runs/signoff-5.rst``).

1. Synthesis, floorplan and placement gave equal databases in E and F. The tree stage's
   databases differed, though its logs and reports were equal: the ten macro clock buffers had the
   same places in both but other names (``macro_clock_buffer_0`` of E was ``macro_clock_buffer_4``
   of F). ``flow/scripts/cts.tcl`` numbered the macros in the order of their database handles,
   which follow memory addresses. Commit ``92e73f8`` numbers them by instance name. Both folders
   moved to it, and their content stamps reran the tree stage and every stage after it. The
   ``signoff-3`` and ``signoff-5`` builds had happened to give the same order (their tree
   databases are equal), so this cause had not shown before.
2. From the tree stage on, E and F gave equal databases at every stage: tree (4_1_tree, 4_cts),
   global route, detailed route, ECO, leakage recovery and the final database.
3. On the detailed route's extraction, the ECO stage's log read 63.2 ps of clock slew at SS on one
   accumulator leaf net whose driver is a BUFx24 already, over 80 um to one far load, which the
   ECO's stronger-driver repair of ``49868fe`` cannot cure. Commit ``4c9253f``
   moved far loads to copies of the driver fed from its input; built in both folders from the ECO
   stage on, the copies' inputs slewed 78.8 and 74.3 ps at SS in the final database, since the long
   wire had only moved up one level. That attempt was stopped before its sign-off run.
4. Commit ``89145bb`` puts a BUFx16f repeater halfway between the driver and each group of loads
   more than 50 um away. Both folders moved to it and reran the ECO stage and every stage after it;
   again every database of E equalled F's, and the flow's own report of the final database read
   54.3 ps as the worst clock-tree slew at SS. The sign-off run in F then stopped in ``crossings``
   and ``equiv``: each repeater and its output net were both named ``clock_repeater_N``, and Yosys
   refuses such a netlist. No other pair of names clashes in that netlist (a scan of its wire and
   instance names).
5. Commit ``4b8fc19`` names the repeaters' nets ``clock_repeater_net_N``. Both folders moved to it
   and reran the ECO stage and every stage after it.

The later commits changed only ``flow/scripts/cts.tcl`` and ``flow/scripts/eco.tcl`` among the
flow's sources, and the Makefile's content stamps rerun the stage that reads a changed script and
every stage after it. So each folder's databases are those that a fresh clone of ``4b8fc19`` builds:
the stages up to placement ran at ``2f938a9``, the tree stage to detailed routing at ``92e73f8``,
and the rest at ``4b8fc19``, with the same sources in each case.

Both folders, equal
-------------------

At ``4b8fc19`` every database of E equals F's byte for byte: ``3_place``, ``4_1_tree``, ``4_cts``,
``5_1_global_route``, ``5_route``, ``5_2_eco``, ``5_recover`` and ``6_final``. So do the hand-off
views (the abstract, the three Liberty views, the two constraint files) and the final netlist. The
GDS files differ in 175 records, every one a library or structure header, which carries the time
of writing (a record-by-record comparison), and the SPEF files in their ``*DATE`` line alone.

signoff-7: views, record and own checks (folder E)
--------------------------------------------------

``make views``, then ``make views-commit``, then ``signoff run signoff/ksip.toml --record`` beside
``make -k signoff-own`` (``signoff-7/summary.txt`` holds the command's lines, the ``lock`` line left
out)::

    PASS  rebuilt      4 of 4 items passed, 1 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ksip: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    signoff-own rc=0

Every own check passed: scan shift through all nine chains, the four-state reset, the Vt mix, the
floorplan, the view review and the clock check at SS, TT and FF in both modes
(``signoff-7/clock_SS_func.txt``). The views and the record were committed as ``1170c52``. An earlier
try, on the ``89145bb`` build, ran the recording run and the own checks as two ``make`` commands in
the folder at once; both rewrote the same content stamp, and the recording run stopped before it
began. Here the sign-off command was called directly, so that only one ``make`` worked in the
folder.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``signoff-3`` (release 1.0)
     - ``signoff-7``
   * - Setup slack at SS (sign-off)
     - +8.8 ps
     - +12.3 ps
   * - Hold slack at FF (sign-off)
     - +12.0 ps
     - +9.6 ps
   * - Worst clock-tree slew at SS (own check)
     - 59.9 ps
     - 54.3 ps
   * - ``clk`` at SS (own check)
     - 282.9 to 360.6 ps, skew 77.8
     - 289.5 to 387.9 ps, skew 98.3
   * - Placed cells (sign-off count)
     - 66,424
     - 66,344
   * - Wire length
     - 335,398 um
     - 335,187 um
   * - Power at TT, workload
     - 68.72 mW
     - 68.77 mW
   * - RVT after recovery
     - 38.5%
     - 38.4%

The two repeaters put one accumulator subtree later: its latest sink, the component 1
accumulator's ``a_final`` flop, reads 387.9 ps at SS, and the skew 98.3 ps, within the 400 and
100 ps limits by 12.1 and 1.7 ps. The worst setup path is again ``m3_select[0]`` to ``sum[119]`` of
the component 0 accumulator.

Release run on the second build (folder F, release-2)
-----------------------------------------------------

Folder F moved to ``1170c52``, which changes no flow input, and ran ``signoff run
signoff/ksip.toml --release`` beside ``make -k signoff-own`` (``signoff-7/release_summary.txt``)::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  mutants      4 of 4 items passed, 1277 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ksip: 29 passed; not applicable: lock, frozen, antenna, levels, faults

``rebuilt`` holds F's views equal to the committed ones from E, and ``record`` F's figures to
E's record. Every own check passed in F as well (``own rc=0``). Nothing is open. A plain
``make signoff`` at ``1170c52`` was not run in F; the release run and the own checks are what it runs,
with the release bars in place of the record's.
