signoff-21: release 1.6, the clock driver stage of ECO 3, and the clock driver check of every release
=====================================================================================================

A clone of ``d3a6488`` in the work area, with an empty build folder, started a plain ``make
signoff`` at the flow's eight threads. It built release 1.2 from synthesis to its final database and
was stopped in ECO 1's stage. The working tree then took the new own check
``scripts/clock_driver_check.tcl`` and the clock driver stage ``flow/scripts/clock_drivers.tcl``,
with ``eco3.tcl`` writing ``5_2_eco.odb``, and ``make signoff`` ran again over the same build folder
from 19:11 to 21:07 (the first pass). ``4edd0a8`` commits those files as the pass read them, except
that the targets scripts' common driver parser and the Makefile's ``clock-drivers`` target (in
``5bf4173``) changed during the pass; no stage script changed. No stage script of release 1.2
differs from ``d3a6488``'s, so make kept release 1.2's databases and rebuilt ECO 1, ECO 2 and ECO 3
with the new stage, then ran all four sign-off configurations and their own checks.

The first pass ended with ``ksip_eco3`` SIGNOFF FAIL on ``frozen`` alone (``clock_tree``: the two
buffers' masters changed, at the same place and on the same nets), and without the targets checks
of releases 1.2 and 1.3, which make skipped after their failed clock driver checks. ``5bf4173``
lists both buffers under ``[frozen]`` ``except`` and lets the targets checks run after a driver check
that misses. ``make signoff`` then ran a second time over the same build folder, from 21:09 to
22:49 (the second pass). It started at ``5bf4173``; ``ff41e70``, which commits release 1.6's Liberty
views from this build and changes nothing else, was committed before its ``ksip_eco3`` sign-off
began, so every file that the pass read was ``ff41e70``'s. Every stage was up to date by content,
so it ran the four sign-off configurations, every own check, the release targets and the counter
proof again. The figures below are the second pass's; the first pass's figures of the same checks
were equal.

The clone lay where the sign-off command finds the locked copies, so ``lock`` compared them in
every run here (3 of 3). A clean-checkout ``make signoff`` of ``ff41e70`` was not run.

Databases
---------

``signoff-21/databases_check.txt`` holds the comparisons, and ``signoff-21/eco3_databases.sha256``
the hashes of release 1.6's stage and final files.

- Releases 1.2 to 1.4: every file of ``runs/signoff-17/databases.sha256`` (25) and
  ``runs/signoff-19/eco2_databases.sha256`` (7) compared equal, so these are the signed-off
  databases.
- ECO 3's stage wrote ``5_2_eco.odb`` with the hash of release 1.5's ``5_recover.odb`` in
  ``runs/eco3-3/databases.sha256`` (``3e466ffc...``): the patch, placement, routing and hold repair
  are release 1.5's, and the clock driver stage is the only change.

Clock driver stage
------------------

``build/eco3/flow/reports/eco3_drivers.txt`` (``signoff-21/eco3_drivers.txt``):

- ``macro_clock_buffer_1``: ``BUFx12f_ASAP7_75t_L`` to ``BUFx12f_ASAP7_75t_SL``, 63.8 to 56.1 ps
  at SS.
- ``macro_clock_buffer_0``: the same, 63.7 to 56.0 ps.

Each drives the ``rclk`` and ``wclk`` of one key FIFO register file
(``gen_key_fifo[0]`` and ``[1]``). The stage's slack tables before and after the swap, in the flow
session with the functional constraints (whose figures are not sign-off's; setup reads +11.3 ps at
SS there), are equal at both corners, and its worst clock driver after
the swap is 58.7 ps. The same stage on release 1.2's final database, tried in a scratch folder
before the build, swapped the same two cells with the same figures.

Clock driver check
------------------

``scripts/clock_driver_check.tcl`` at SS, TT and FF in both modes (``signoff-21/own_checks.txt``):

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - Release (configuration)
     - SS, both modes
     - TT
     - FF
   * - 1.2 (``ksip``), 1.3 (``ksip_eco1``), 1.4 (``ksip_eco2``)
     - FAIL: 63.8 ps at ``macro_clock_buffer_1/Y``, 63.7 ps at ``macro_clock_buffer_0/Y``
     - 43.9 ps, pass
     - 33.1 ps, pass
   * - 1.6 (``ksip_eco3``)
     - 58.7 ps at ``macro_clock_buffer_4/Y``, pass
     - 40.0 ps, pass
     - 31.0 ps, pass

``cfg_clk``'s worst driver is its port, 20.5 ps at SS, in every release. The check counts 1,510
``clk`` drivers in release 1.2 and 1,515 in releases 1.3 to 1.6, and 25 ``cfg_clk`` drivers.

Results
-------

``signoff-21/summary.txt`` holds the verdict lines of the second pass:

- ``ksip``: SIGNOFF PASS, 30 passed; not applicable: ``frozen``, ``antenna``, ``levels``,
  ``faults``.
- ``ksip_eco1``: SIGNOFF PASS, 31 passed; not applicable: ``antenna``, ``levels``, ``faults``.
- ``ksip_eco2``: SIGNOFF PASS, 31 passed; not applicable: ``antenna``, ``levels``, ``faults``.
- ``ksip_eco3``: SIGNOFF PASS, 31 passed (``frozen`` 7 of 7, ``goals`` 9 of 9, ``record`` 17 of
  17, ``rebuilt`` 4 of 4); not applicable: ``antenna``, ``levels``, ``faults``. A separate run of
  the same configuration at seven threads, with its own output folder, during the pass gave the
  same verdict.
- ``make signoff`` ended with ``sign-off failed: ksip-own ksip_eco1-own ksip_eco2-own`` and exit
  status 2: the own checks of releases 1.2 to 1.4 fail the clock driver check at SS in both modes and
  their targets checks miss the clock slew row (``signoff-21/own_checks.txt``). Every other own check
  of theirs passed, and every own check of release 1.6 and the counter proof passed.

Release 1.6 targets (``signoff-21/release16_targets.txt``): all 40 rows pass, among them ``frozen``
7 of 7, 2 resized cells against the stage's 2, setup +25.7 ps, hold +6.8 ps at FF, ``clk`` skew
45.7 ps and latest sink 381.4 ps at SS, the clock slew at all pins 59.5 ps (the tree's input pins;
58.7 ps at the drivers), 66.317 mW, 0.242 mW of leakage, RVT 88.6%, SLVT 0.9%, 1.10% of IR drop and
the longest chain at 1,097 flops.

The release 1.6 targets check refused sixteen faulty copies of its inputs and passed the unchanged
copy (run ``targets-faults-3``, ``signoff-21/targets_faults.txt``), among them a driver slew of
60.6 ps in the FF functional-mode driver check and one resized cell more than the stage's list.

The release 1.2, 1.3 and 1.4 targets each miss one row, the clock slew at all pins, with 63.8 ps
against at most 60 ps (``signoff-21/release12_14_targets.txt``); every other row of theirs passes.

Release run
-----------

``signoff run signoff/ksip_eco3.toml --release -j 7`` on this build folder at ``63384dc``, whose
design files are ``ff41e70``'s (run ``release-9``, 22:51 to 23:13, beside a CI run), ended
``SIGNOFF PASS ksip_eco3: 31 passed`` with nothing open (``signoff-21/release_summary.txt``).

Layout
------

``signoff-21/layout.png`` is the finishing stage's picture of release 1.6's final database,
reduced with ImageMagick. It matches release 1.5's (``runs/eco3-3/layout.png``), since no cell or
wire moved.
