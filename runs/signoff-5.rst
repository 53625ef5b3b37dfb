signoff-5: make signoff from a clean checkout of the release's flow inputs, commit 349dcab
=========================================================================================

``make signoff`` ran on a fresh clone of commit ``349dcab`` with an empty build folder, every flow
stage at eight threads. Its RTL, constraints and flow scripts equal those of ``d445663``, whose
fresh clone ``signoff-3`` built and signed off, and of the release commit ``71ba386``; unlike
``d445663`` it carries the committed views, so ``rebuilt`` compares them with the views it builds.
For its first hour it shared the machine with ``dup-1`` (also eight threads).

Result
------

::

    FAIL  rebuilt      1 of 4 items passed
    SIGNOFF FAIL ksip (not signed off): 28 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, faults
    PASS  record       17 of 17 items passed
    FAIL: 2 misses    (scripts/clock_check.tcl, SS, functional mode; the same in the shift mode)
    make: *** [Makefile:262: signoff] Error 1

``signoff-5/summary.txt`` holds the command's lines (the ``lock`` line left out).

- ``rebuilt``: the committed abstract equals the one built, but the three Liberty views differ from
  those of the ``signoff-3`` build in 54 (FF), 59 (TT) and 90 (SS) entries by more than the 1% that
  the check allows, for instance the ``reg_ack`` pin capacitance (0.7441 against 0.6427 fF) and
  the ``result_ready`` setup figures (about 1.3 ps apart).
- Own checks: scan shift through all nine chains, the four-state reset, the Vt mix (RVT 38.5%), the
  floorplan (60.2%), the view review and the clock check at TT and FF pass. The clock check at SS
  fails in both modes (``signoff-5/clock_SS_func.txt``): two clock pins slew 60.5 and 60.9 ps
  against the 60 ps limit, the inputs of two leaf buffers of the component 1 accumulator's ``w1``
  clock gate, whose 16 leaf buffers hang on one BUFx16f. ``signoff-3`` read 59.9 ps at the same
  pin: the limit held there by 0.1 ps. The sign-off command's own clock slew figure is at TT
  (53.8 ps) and passes.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``signoff-3`` (``d445663``)
     - ``signoff-5`` (``349dcab``)
   * - Setup slack at SS
     - +8.8 ps
     - +12.1 ps
   * - Hold slack at FF
     - +12.0 ps
     - +11.3 ps
   * - Placed cells (sign-off count)
     - 66,424
     - 66,425
   * - Wire length
     - 335,398 um
     - 335,331 um
   * - ``clk`` at SS, own check
     - 282.9 to 360.6 ps, skew 77.8 ps
     - 282.6 to 361.2 ps, skew 78.6 ps
   * - Worst clock-tree slew at SS, own check
     - 59.9 ps
     - 60.9 ps

Why two clean builds differ
---------------------------

The logs of every stage up to the tree (synthesis, floorplan, scan, placement, tree building) are
equal between the two builds, apart from the checkout's path. The first difference is in the tree
repair stage (``4_cts``): ``optimize_mirroring`` mirrored 23,589 cells here and 23,588 in
``signoff-3``, and one hold cell, ``hold8656``, stands in another orientation
(``signoff-5/placement_diff.txt``). Global and detailed routing then take other routes, and the
extracted figures move by up to a few picoseconds and, at single pins, by more than 1%.

OpenROAD's mirroring step orders its nets from a table keyed by object address and sorts them on
length alone, so that nets of equal length are taken in an order that depends on where the
objects lie in memory (OpenROAD pull request 10573, "dpl: make optimize_mirroring deterministic",
which adds a tie-break on the net's id). The installed OpenROAD does not give a repeatable result
here: two repeats of the ``4_cts`` stage at four threads on this build's ``4_1_tree`` database
were equal to each other, and differ from both eight-thread builds, so the variation appears
only from time to time. The flow calls ``optimize_mirroring`` in the placement stage and in the
tree repair stage.

Consequences:

- A fresh clone does not repeat a committed view to 1%, so ``rebuilt`` can pass only on the build
  whose views were committed. The README's statement that the placer and the router repeat their
  results at a fixed thread count does not hold for the whole flow.
- The clock slew limit at SS held in ``signoff-3`` by 0.1 ps and failed here by 0.9 ps. The
  tree stage holds clock nets to 55 ps on estimated wires, and ``repair_design`` does not touch
  clock nets, so nothing repaired a clock net on extracted wires. The ECO stage now does
  (commit ``49868fe``): a clock net whose loads slew above 55 ps on the extracted wires of the
  routed database gets a driver one size stronger (on this build: the BUFx16f above, made BUFx24,
  at 60.9 ps, and one BUFx12f of the ``a`` gate at 56.4 ps).
- The removal of ``optimize_mirroring`` from the flow, or an OpenROAD with the tie-break, is what
  repeatability needs. Neither was built in this session: either changes the placement, so that
  the design is built again from placement and then repeated from a second fresh clone.
