signoff-13: the release 1.2 build, its views and its record
===========================================================

A fresh clone of ``5dc9778`` (trial t11 in the tree stage) ran ``make views`` at the flow's eight
threads into an empty build folder. Its first ECO stage was stopped unconverged (``runs/tree-2.rst``),
and the same checkout, moved to ``86bf16a``, whose only flow change is that stage's rip-up on a pin
without access, ran the ECO stage and everything after it again from the same routed database. The
inputs of the stages before the ECO are equal in the two commits, so every database of the build is
that of ``86bf16a``. It is not a clean-checkout build of one commit, and the release's own
clean-checkout build is a separate run.

On that build, ``make views-commit`` copied the Liberty views into ``views/`` (the abstract LEF came
out equal to release 1.1's), and the sign-off command ran with ``--record`` (the command that
``make signoff-record`` runs), which rewrote ``runs/signoff.csv``. Both were committed as
``126291a``. Beside it, the own checks ran with ``make -k`` at six threads: scan shift through every
chain and the four-state reset on the final netlist, the Vt and floorplan checks, the clock check at
each corner in each mode, the view review, the Vt report, and then ``make final-targets``.

Files here:

- ``summary.txt``: the sign-off run's verdicts and notes (SIGNOFF PASS, 28 passed; ``record`` wrote
  15 figures and compared none, as a record run does).
- ``own_checks.txt``: the own checks and the release 1.2 targets table, every row PASS.
- ``handoff_figures.txt``: ``make handoff-figures`` on the build folder.
- ``tree_summary.txt``: the head of ``make tree-report``.
- ``layout.png``: the final layout, from ``flow/scripts/report.tcl`` at stage ``6_final``, scaled to
  1,200 pixels wide.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.1 (``signoff-9``)
     - Target
     - ``signoff-13``
   * - Hold delay cells
     - 7,437
     - at most 1,200
     - 1,031 (903 tree stage, 111 global routing, 17 ECO)
   * - Placed standard cells (``make vt-report``)
     - 66,200
     - at most 62,000
     - 60,031
   * - ``clk`` skew at SS, both modes
     - 98.3 ps
     - at most 60 ps
     - 37.3 ps (319.5 to 356.8 ps)
   * - Latest ``clk`` sink at SS
     - 387.9 ps
     - at most 360 ps
     - 356.8 ps
   * - Port-register mean ``clk`` arrival, SS, TT, FF
     - 303.2, 238.1, 204.1 ps
     - within 10 ps, or declared
     - 313.0, 242.2, 204.2 ps (+9.8, +4.1, +0.1)
   * - Setup slack at SS
     - +12.3 ps
     - at least +25 ps
     - +32.0 ps (shift mode +281.3)
   * - Hold slack, FF and SS, both modes
     - +9.6 ps at FF
     - not negative
     - +5.8 ps at FF, +25.7 at SS
   * - Clock-tree slew
     - 54.3 ps
     - at most 60 ps, no clock buffer after routing
     - 51.1 ps at SS, 46.6 at TT, 47.6 at FF; the ECO stage added no clock buffer
   * - Workload power
     - 68.774 mW
     - lower
     - 68.730 mW
   * - SS leakage after recovery
     - 1.815 mW
     - not higher
     - 1.783 mW (1.947 before recovery)
   * - RVT after recovery, SLVT
     - 38.4%, 6.1%
     - at least 35%, at most 25%
     - 38.4%, 6.4% (SLVT 7.5% before recovery)
   * - Router violations, DRC, LVS
     - 0, 0, pass
     - the same
     - 0, 0, pass

Clock cells by role, all LVT except the tree builder's: 244 balancing buffers (37 at clock gates),
15 split, 2 repeater, 2 root and 11 macro buffers; the tree builder's 1,076 buffers and 40 latency
buffers are SLVT, as in release 1.1. Wire 358,181 um, 8,957.3 um2 of cells, 57.8% utilization.

Sign-off's ``equiv``, ``rtl`` and ``gatesim`` passed on this netlist, so the scan restitch of
``2e21e7a`` keeps the logic that ``signoff-11`` had changed; the scan shift simulation passed through
all nine chains at their release 1.1 lengths.
