eco2-1: the leakage ECO stage on release 1.3's final database
=============================================================

The stage (``flow/scripts/eco2.py``, ``doc/plan.rst``, Leakage ECO 2) ran on a copy of
``signoff-17``'s build folder, whose release 1.2 and 1.3 databases are ``signoff-17``'s
(``sha256sum -c runs/signoff-17/databases.sha256`` passes there), with the scripts of ``aa6d589``.
It was followed by the finishing stage, ``make eco2-views``, ``make eco2-views-commit``,
``make signoff-record-eco2 THREADS=14`` and ``make signoff-own-eco2``. The views, the ``ksip_eco2``
rows of ``runs/signoff.csv`` and the declared mean of ``signoff/interface_shift_eco2.txt`` are the
committed ones.

Two earlier runs of the stage were stopped. In the first, the recovery session counted the slew,
capacitance and fanout misses of the whole block after every round of every batch, and took 24
minutes. In the second, the blame of failing paths compared the database's names of flops (with
escaped bus brackets) with the timer's, so no flop was ever blamed and flop batches fell back to
halving. Both were fixed before this run. After it, the order and width of the summary table in
``eco2.py`` changed; the stage's decisions do not depend on them, so its outputs were kept rather
than built again.

Stage
-----

165 OpenROAD sessions, about 32 minutes beside a flow run at eight threads. The slack tables come
from fresh sessions, each corner and mode alone (``build/eco2/flow/reports/eco2_summary.txt``):

::

    start, fresh sessions
    corner mode    setup (ps)  hold (ps)  slew cap fanout | clk earliest latest  skew  slew (ps)
    SS     func         30.5       25.7     0   0      0 |        319.4  356.7  37.3  55.1
    FF     func        288.5        5.8     0   0      0 |        205.8  239.5  33.7  47.6

    after the clock pass, fresh sessions
    SS     func         26.9       19.7     0   0      0 |        339.3  380.9  41.6  59.9
    FF     func        283.4        2.7     0   0      0 |        208.6  246.3  37.7  46.9

    final, fresh sessions
    SS     func         26.0       25.2     0   0      0 |        339.1  380.8  41.7  59.4
    SS     shift       183.9       25.2     0   0      0 |        339.1  380.8  41.7  59.4
    FF     func        276.6        6.8     0   0      0 |        208.6  246.2  37.6  46.9
    FF     shift       546.1        6.8     0   0      0 |        208.6  246.2  37.6  46.9

The shift mode read the same hold and clock figures as the functional mode at every step.

Clock pass: 16 trials. The tree builder's 525 loads went to RVT, then SLVT buffers to LVT by height
above the sinks. Heights 1 to 5 (834, 136, 54, 30 and 21 buffers) passed whole. Height 6 failed
setup at SS, as did its subtrees of 16 and 15; of its halves, 8 and two single buffers passed and 7
were refused. Heights 7 and 8 passed, and height 9 (3 buffers) failed setup. The trial limit left
heights 10 to 14 (6 buffers near the root) untried. Each level moved the latest sink by about 4 ps
at SS; the FF hold fell from 5.8 to 2.7 ps on the way, and the recovery of data cells then raised it
to 6.8 ps.

Flops and logic, in one session on the final tree:

::

    guards: setup 26.0 ps at SS, hold 1.0 ps at SS and FF, limit misses slew 0 capacitance 0 fanout 0
    candidates for RVT: 35000
    to_rvt          35000 candidates,  29653 kept,   5347 refused; setup 26.0 ps at SS, hold 6.8 ps at FF
    SLVT cells for LVT: 638
    slvt_to_lvt       638 candidates,    131 kept,    507 refused; setup 26.0 ps at SS, hold 6.8 ps at FF

The fresh sessions of the final database found no failing path, so no swap went back.

Swaps kept and refused by pass and class, with the check that refused them ("setup estimate" is a
cell whose slack, less its added delay with the late derate, was already below the guard, so it was
never tried):

.. list-table::
   :header-rows: 1

   * - Pass
     - Class
     - Candidates
     - Kept
     - Refused by
   * - Loads to RVT
     - clock
     - 525
     - 525
     -
   * - SLVT tree and latency buffers to LVT, heights 1 to 14
     - clock
     - 1,116
     - 1,100
     - setup at SS 10, trial limit 6
   * - To RVT
     - flop
     - 8,631
     - 7,631
     - setup 113, setup estimate 884, slew 3
   * - To RVT
     - logic
     - 26,369
     - 22,022
     - setup 2,185, setup estimate 2,162
   * - SLVT refused RVT, to LVT
     - flop
     - 3
     - 0
     - setup estimate 3
   * - SLVT refused RVT, to LVT
     - logic
     - 635
     - 131
     - setup 117, setup estimate 387

31,409 masters changed: 1,625 clock cells (1,100 SLVT to LVT, 289 SLVT and 236 LVT loads to RVT),
7,631 flops (LVT to RVT) and 22,153 logic cells (20,185 LVT and 1,837 SLVT to RVT, 131 SLVT to LVT).
The finishing stage placed 0 filler instances, and its extraction equals release 1.3's except for
the masters named in the SPEF's connection lines.

Sign-off and own checks
-----------------------

- ``ksip_eco2``: SIGNOFF PASS, 30 passed; ``record`` written, not compared. ``frozen`` 24 of 24:
  ports, pins, pin order, outline, placement and logic kept, and M1 to M9 and V1 to V9 unchanged,
  with 0 cells added, removed or moved, 0 nets routed again and 31,409 cells resized. ``equiv``
  6 of 6, ``rebuilt`` 4 of 4, goals 10 of 10, DRC 0, LVS pass.
- Setup +26.0 ps at SS (+190.5 TT, +276.6 FF); hold +6.8 ps at FF, +14.4 at TT and +25.2 at SS, the
  same in both modes. Power 66.304 mW (68.643 in release 1.3), static IR drop 1.09%.
- Sign-off's mean ``clk`` arrival: 335.41 ps at SS, 255.40 at TT and 211.10 at FF, moved by +22.35,
  +13.20 and +6.89 ps, declared in ``signoff/interface_shift_eco2.txt``.
- Own checks (``make signoff-own-eco2``): all passed. Scan shift through all nine chains and the
  four-state reset on the final netlist, the clock check at SS, TT and FF in both modes (``clk``
  339.1 to 380.8 ps at SS, skew 41.7 ps, worst tree slew 59.4 ps), the floorplan, the view review and
  all 69 rows of the release 1.4 targets.
- Leakage at SS (``make vt-report``): standard cells 1.012 mW before and 0.242 mW after (flops 0.228
  to 0.056, logic 0.361 to 0.112, clock network 0.423 to 0.074); macros 0.773 mW from their typical
  views. Vt mix: LVT 55.1% to 10.6%, SLVT 6.4% to 0.9%, RVT 38.5% to 88.6% of 60,243 cells.

Not run here: the release run (``--release``) of ``ksip_eco2``, and ``make signoff`` from a clean
checkout.
