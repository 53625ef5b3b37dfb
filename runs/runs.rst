Runs
====

Every figure below was read from the run's own reports. Slack is in picoseconds at the SS corner for
setup and at the FF corner for hold, in the functional mode, with OCV derates and the specification's
uncertainty. Before the clock tree is built the clocks are ideal and hold is not yet repaired, so the
hold figures of placement runs are not judged.

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 10 9 12 10 8 15

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - ``synth-1``
     - ``818e20b``
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 13,962 (7,782 cells, 6,180 macros)
   * - ``place-0``
     - before ``1b9f5f8``
     - placement
     - -2,255.8
     - -17,437
     - -92.0
     - not routed
     - not routed
     - 14,681
   * - ``place-1``
     - ``1b9f5f8``
     - placement, trial global route
     - +41.3 (+29.5 after trial global route)
     - 0
     - -92.1
     - 0
     - not routed
     - 14,680
   * - ``place-2``
     - ``8ac88d8``
     - placement (CI run)
     - +74.7
     - 0
     - -92.0
     - not routed
     - not routed
     - 14,676
   * - ``cts-1``
     - ``8ac88d8``
     - global route (detailed route stopped at 5,058 violations)
     - +3.3
     - 0
     - +19.2
     - 0
     - 5,058 (unfinished)
     - 16,335
   * - ``signoff-0``
     - ``1b9f5f8``
     - sign-off, function and logic groups only (no routed database)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a

   * - ``route-1``
     - ``58a51b1``, ``72db9e6``
     - GDS: trees, routing, ECO, recovery, fill (``THREADS=12``)
     - +7.2
     - 0
     - +11.1
     - 0
     - 0 (router), see ``signoff-2``
     - 15,863
   * - ``signoff-1``
     - ``58a51b1``
     - whole sign-off run on the first routed database (before the ECO)
     - +7.2
     - 0
     - +11.1
     - 0
     - 15,960 minimum-area and about 5,500 corner-spacing markers (patches lost in recovery)
     - 15,862
   * - ``signoff-2``
     - ``72db9e6``
     - whole sign-off run on the final database, recorded
     - +7.2
     - 0
     - +11.1
     - 0
     - 0; SIGNOFF PASS
     - 15,863
   * - ``shift-1``
     - ``d445663``
     - clock check in the shift mode on the ``route-1`` database
     - n/a
     - n/a
     - +11.1 (shift, FF)
     - n/a
     - n/a
     - n/a
   * - ``tree-1``
     - ``c22938f``
     - tree stage trials on the ``route-1`` placement, then ``make signoff`` from a clean checkout to
       the final database, sign-off stopped (not kept)
     - +31.2 (flow's timing, extracted)
     - 0
     - +8.1 (flow's timing, extracted)
     - 0
     - 1,397 router violations after the ECO
     - 15,335
   * - ``signoff-3``
     - ``d445663``
     - ``make signoff`` from a clean checkout, eight threads: GDS, views, SIGNOFF PASS, own checks pass
     - +8.8
     - 0
     - +12.0
     - 0
     - 0; SIGNOFF PASS
     - 15,863
   * - ``views-1``
     - ``98cb6fc``
     - hand-off views read against the block's own timing (``route-1`` database)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``signoff-4``
     - ``9198a48``
     - ``make signoff`` on the ``signoff-3`` build with the views committed, and the record run
     - +8.8
     - 0
     - +12.0
     - 0
     - 0; SIGNOFF PASS, every own check passes
     - 15,863
   * - ``release-1``
     - ``71ba386``
     - ``signoff run --release`` on the same build
     - +8.8
     - 0
     - +12.0
     - 0
     - 0; SIGNOFF PASS with the release bars, nothing open
     - 15,863
   * - ``signoff-5``
     - ``349dcab``
     - ``make signoff`` from a clean checkout of the release's flow inputs, eight threads: views
       differ from the committed ones (``rebuilt``), clock slew 60.9 ps at SS (own check)
     - +12.1
     - 0
     - +11.3
     - 0
     - 0; SIGNOFF FAIL (``rebuilt``)
     - not read
   * - ``signoff-6``
     - ``49868fe``
     - ``make signoff`` from the ECO stage on, on the ``signoff-5`` routed database: clock slew
       54.8 ps at SS, own checks pass, committed views are release 1.0's (``rebuilt``)
     - +9.5
     - 0
     - +11.4
     - 0
     - 0; SIGNOFF FAIL (``rebuilt`` only)
     - not read
   * - ``dup-1``
     - ``322e5e5`` (patch in ``runs/dup-1/``)
     - ``make signoff`` from a clean checkout, stopped in detailed routing (not kept)
     - +0.7 (flow's timing, global routing)
     - 0
     - +9.7 (flow's timing, global routing)
     - 0
     - not routed
     - not read
   * - ``eco-drc-1``
     - ``49868fe`` (``signoff-6`` databases)
     - rule check of the routed and ECO databases in two windows
     - n/a
     - n/a
     - n/a
     - n/a
     - no short in either; 79 markers after the ECO against 83 before it, where the router had
       listed 625
     - n/a
   * - ``signoff-7``
     - ``4b8fc19`` (views and record ``1170c52``)
     - clean build of a fresh clone, views committed, ``signoff run --record`` and own checks
     - +12.3
     - 0
     - +9.6
     - 0
     - 0; SIGNOFF PASS (recording run), own checks pass
     - 15,761
   * - ``signoff-8``
     - ``4b8fc19``, then ``1170c52``
     - second clean build beside ``signoff-7``: byte-equal databases and views
     - +12.3 (flow's final report)
     - 0
     - +9.6 (flow's final report)
     - 0
     - see ``runs/signoff-7.rst``
     - not read

   * - ``release-2``
     - ``1170c52``
     - ``signoff run --release`` and own checks on the ``signoff-8`` build
     - +12.3
     - 0
     - +9.6
     - 0
     - 0; SIGNOFF PASS with the release bars, nothing open
     - 15,761
   * - ``signoff-9``
     - ``1170c52``
     - ``make signoff`` from a clean checkout: synthesis to views, sign-off and own checks
     - +12.3
     - 0
     - +9.6
     - 0
     - 0; SIGNOFF PASS, ``record`` 17 of 17; databases equal to ``signoff-7``'s
     - 15,761
   * - ``release-3``
     - ``1170c52``
     - ``signoff run --release`` on the ``signoff-9`` build
     - +12.3
     - 0
     - +9.6
     - 0
     - 0; SIGNOFF PASS with the release bars, nothing open
     - 15,761
   * - ``tree-2``
     - ``f214cc4``
     - tree stage trials on the release 1.1 placement (estimated wires), global routing of one trial
     - +35.9 (tree stage, estimated); +30.6 at global routing (trial t4)
     - 0
     - +3.6 (tree stage, estimated)
     - 0 (trial t4)
     - not routed
     - n/a
   * - ``signoff-10``
     - ``f214cc4``, ECO stage ``0986640``
     - ``make signoff`` from a clean checkout to the routed database; the ECO stage failed on rule-check
       markers that it added
     - +26.9 (routed, flow's timing, extracted)
     - 0
     - +2.2 (routed, before the ECO)
     - 0
     - 5 markers new after the ECO (216 in all, 227 before it), no short
     - n/a
   * - ``signoff-11``
     - ``7fc5e03``
     - ``make signoff`` over ``signoff-10``'s databases to the tree's first stage and trial t10's
       tree; SIGNOFF FAIL: ``equiv``, ``rtl`` and ``gatesim`` on a scan restitch defect, and
       ``rebuilt`` and ``record`` against release 1.1
     - +32.0 (sign-off)
     - 0
     - +5.6 (sign-off)
     - 0
     - 0 (``drc``, ``routing``); no rule-check marker added by the ECO
     - 8,967.8
   * - ``signoff-12``
     - ``2e21e7a``
     - ``make views`` over ``signoff-11``'s databases to the tree's first stage; ended in the ECO
       stage's third rule-check round, and its build folder was lost with the machine
     - +29.4 (routed, flow's timing, extracted)
     - 0
     - -0.2 (routed, before the ECO)
     - 0
     - 12 markers new after the second round (278 in all, 273 before the ECO), no short
     - n/a
   * - ``signoff-13``
     - ``5dc9778``, ECO stage and after ``86bf16a``
     - ``make views`` from a fresh clone, the ECO stage run again after the rip-up fix; views and
       record written from it (``126291a``); SIGNOFF PASS, every own check and release 1.2 target met
     - +32.0 (sign-off)
     - 0
     - +5.8 (sign-off)
     - 0
     - 0 (``drc``, ``routing``); no rule-check marker added by the ECO
     - 8,957.3
   * - ``signoff-14``
     - ``126291a``
     - ``make signoff`` from a clean checkout of the release 1.2 commit; SIGNOFF PASS (``rebuilt``
       4 of 4, ``record`` 17 of 17) and every own check; databases equal to ``signoff-13``'s
     - +32.0 (sign-off)
     - 0
     - +5.8 (sign-off)
     - 0
     - 0 (``drc``, ``routing``); no rule-check marker added by the ECO
     - 8,957.3
   * - ``release-4``
     - ``126291a``
     - ``signoff run --release`` on the ``signoff-14`` build
     - +32.0
     - 0
     - +5.8
     - 0
     - 0; SIGNOFF PASS with the release bars, nothing open (30 passed, ``lock`` compared)
     - 8,957.3

   * - ``eco1-1``
     - ``5eb19dd`` to ``4737484``
     - the ECO stage on a copy of ``signoff-14``'s final database, attempts a1 to a10
     - -197.7 (a2) to +32.0 (a10)
     - -724.7 to 0
     - +5.0 to +5.3 (stage's own, FF)
     - n/a
     - 0 markers added after the last rule-check round of a2, a5, a6 and a10
     - 8,987 (a10)
   * - ``signoff-15``
     - ``4737484``
     - ECO stage a11, recovery, finishing, views, ``signoff run --record`` for ``ksip_eco1``, own checks
     - +32.0
     - 0
     - +5.8
     - n/a
     - 0 (``drc``, ``routing``); SIGNOFF PASS for ``ksip_eco1`` and for ``ksip``
     - 8,986.9
   * - ``eco1-2``
     - ``132b6df`` with the LVT ``BUFx6f`` leaf buffers (committed after it)
     - ECO stage, recovery, finishing, views, ``signoff run --record`` for ``ksip_eco1`` (14 threads),
       own checks and the counter proof, on a copy of ``signoff-15``'s build folder
     - +30.5
     - 0
     - +5.8
     - n/a
     - 0 (``drc``, ``routing``); no rule-check marker added in the first round; SIGNOFF PASS for
       ``ksip_eco1`` (``lock`` not applicable outside the project checkout)
     - 8,986.4
   * - ``signoff-16``
     - ``4b54ff8``
     - ``make signoff`` from a clean checkout; databases equal to ``signoff-14``'s and ``eco1-2``'s;
       SIGNOFF PASS for ``ksip``, SIGNOFF FAIL for ``ksip_eco1`` (no patched bench or model copy)
     - +30.5 (``eco1-2``'s database)
     - 0
     - +5.8
     - n/a
     - 0 (``drc``, ``routing``)
     - 8,986.4
   * - ``signoff-17``
     - ``5db7697``
     - ``make signoff`` from a clean checkout of the release 1.3 commit; databases equal to
       ``signoff-14``'s and ``signoff-16``'s; SIGNOFF PASS for ``ksip`` and ``ksip_eco1``
       (``record`` 17 of 17, ``lock`` compared), every own check and the counter proof
     - +30.5
     - 0
     - +5.8
     - n/a
     - 0 (``drc``, ``routing``)
     - 8,986.4
   * - ``release-5``
     - ``5db7697``
     - ``signoff run signoff/ksip_eco1.toml --release`` on the ``signoff-17`` build
     - +30.5
     - 0
     - +5.8
     - n/a
     - 0; SIGNOFF PASS with the release bars, nothing open (31 passed, ``lock`` compared)
     - 8,986.4
   * - ``eco2-1``
     - ``aa6d589``
     - leakage ECO stage (31,409 Vt swaps), finishing, views, ``signoff run --record`` for
       ``ksip_eco2`` (14 threads) and its own checks, on a copy of ``signoff-17``'s build folder
     - +26.0
     - 0
     - +6.8
     - n/a
     - 0 (``drc``, ``routing``); SIGNOFF PASS for ``ksip_eco2``; standard-cell leakage at SS 0.242 mW
     - 8,986.4
   * - ``signoff-18``
     - ``412ff2e`` (releases 1.2 and 1.3 built at ``8b0fd7f``)
     - ``make signoff`` of the release 1.4 commit on a clone whose release 1.2 and 1.3 stages were
       built before it moved to that commit; databases equal to ``signoff-17``'s and ``eco2-1``'s;
       SIGNOFF PASS for ``ksip``, ``ksip_eco1`` and ``ksip_eco2``, every own check and all 69
       release 1.4 target rows
     - +26.0
     - 0
     - +6.8
     - n/a
     - 0 (``drc``, ``routing``)
     - 8,986.4
   * - ``release-6``
     - ``412ff2e``
     - ``signoff run signoff/ksip_eco2.toml --release`` on the ``signoff-18`` build
     - +26.0
     - 0
     - +6.8
     - n/a
     - 0; SIGNOFF PASS with the release bars, nothing open (31 passed, ``lock`` compared)
     - 8,986.4
   * - ``signoff-19``
     - ``412ff2e``
     - ``make signoff`` from a clean checkout of the release 1.4 commit; databases equal to
       ``signoff-17``'s and ``signoff-18``'s; SIGNOFF PASS for ``ksip``, ``ksip_eco1`` and
       ``ksip_eco2``, every own check, the counter proof and all 69 release 1.4 target rows
     - +26.0
     - 0
     - +6.8
     - n/a
     - 0 (``drc``, ``routing``)
     - 8,986.4
   * - ``release-7``
     - ``412ff2e``
     - ``signoff run signoff/ksip_eco2.toml --release`` on the ``signoff-19`` build
     - +26.0
     - 0
     - +6.8
     - n/a
     - 0; SIGNOFF PASS with the release bars, nothing open (31 passed, ``lock`` compared)
     - 8,986.4
   * - ``eco3-2``
     - ``8d791fa``, views ``8528c5d``
     - release 1.5: the repair ECO stage on a clean clone's build of releases 1.2 to 1.4, and
       ``signoff run signoff/ksip_eco3.toml --record``: 29 checks pass, ``goals`` fails on
       ``cells_moved`` = 1 (pending, SIGNOFF OPEN)
     - +25.8
     - 0
     - +6.8
     - n/a
     - 0 (``drc``, ``routing``)
     - 8,991.7
   * - ``targets-faults-1``
     - ``516098e``
     - ``tests/release14_targets/faults.sh`` on the ``eco2-1`` build folder: eleven faulty copies
       of the release 1.4 targets check's inputs refused, the unchanged copy passed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``eco3-3``
     - ``db6d68e``, views ``cc5dade``
     - release 1.5: the repair ECO stage with both start flops of the core reset synchronizer
       keeping their names, on the ``eco3-2`` build of releases 1.2 to 1.4; ``signoff run
       signoff/ksip_eco3.toml --record``: SIGNOFF PASS (30 passed, ``cells_moved`` 0), and every
       own check and release 1.5 target row
     - +25.7
     - 0
     - +6.8
     - n/a
     - 0 (``drc``, ``routing``)
     - 8,991.8
   * - ``targets-faults-2``
     - ``cc5dade``
     - ``tests/release15_targets/faults.sh`` on the ``eco3-3`` build folder: fourteen faulty copies
       of the release 1.5 targets check's inputs refused, the unchanged copy passed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``signoff-20``
     - ``862e0cb``
     - ``make signoff`` from a clean checkout of the release 1.5 commit; release 1.2 to 1.4 databases
       equal to ``signoff-17``'s and ``signoff-19``'s, release 1.5's final database, netlist, DEF
       and views equal to ``eco3-3``'s; SIGNOFF PASS for ``ksip``, ``ksip_eco1``, ``ksip_eco2`` and
       ``ksip_eco3``, every own check, the counter proof and all 39 release 1.5 target rows
     - +25.7
     - 0
     - +6.8
     - n/a
     - 0 (``drc``, ``routing``)
     - 8,991.8
   * - ``release-8``
     - ``862e0cb``
     - ``signoff run signoff/ksip_eco3.toml --release`` on the ``signoff-20`` build
     - +25.7
     - 0
     - +6.8
     - n/a
     - 0; SIGNOFF PASS with the release bars, nothing open (31 passed, ``lock`` compared)
     - 8,991.8
   * - ``signoff-21``
     - ``ff41e70``
     - ``make signoff`` over a build folder of the checkout (stages built at ``4edd0a8``, sign-off
       and own checks again at ``ff41e70``): release 1.6's clock driver stage swapped
       ``macro_clock_buffer_0`` and ``_1`` to SLVT (63.7 and 63.8 to 56.0 and 56.1 ps at SS);
       SIGNOFF PASS for all four configurations, every release 1.6 own check and target; the clock
       driver check and the clock slew target row fail on releases 1.2 to 1.4, whose databases equal
       ``signoff-17``'s and ``signoff-19``'s
     - +25.7
     - 0
     - +6.8
     - n/a
     - 0 (``drc``, ``routing``)
     - 8,991.8
   * - ``release-9``
     - ``63384dc``
     - ``signoff run signoff/ksip_eco3.toml --release`` on the ``signoff-21`` build
     - +25.7
     - 0
     - +6.8
     - n/a
     - 0; SIGNOFF PASS with the release bars, nothing open (31 passed, ``lock`` compared)
     - 8,991.8
   * - ``targets-faults-3``
     - ``ff41e70``
     - ``tests/release15_targets/faults.sh`` on the ``signoff-21`` build: sixteen faulty copies of the
       release 1.6 targets check's inputs refused, the unchanged copy passed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a

Records of the runs that decided something:

- ``synth-1.rst``: first synthesis at full size, cell count and the lane count.
- ``place-1.rst``: first placement at 1.0 GHz, scan port constraints and the power grid.
- ``checks-1.rst``: the scan shift and four-state reset simulations, and the scan_out defect.
- ``place-2.rst``: placement with the fixed scan stitching, from the CI run.
- ``cts-1.rst``: clock trees and global routing on the ``place-1`` database.
- ``signoff-0.rst``: the first whole sign-off run, before routing.
- ``mutants-1.rst``: the first mutant runs and the tests that answered the survivors.
- ``route-1.rst``: the clock trees rebuilt, routing, the ECO stage, leakage recovery and finishing,
  with the first whole sign-off run on a routed database (``signoff-1``) and what it found.
- ``signoff-2.rst``: the whole sign-off run on the final database, recorded in ``signoff.csv``.
- ``shift-1.rst``: whether the scan hops behind the clock gates are timed in the shift mode.
- ``tree-1.rst``: the clock tree read, the tree and scan-order fixes, their trials and the
  clean-checkout attempt that was not kept.
- ``views-1.rst``: the hand-off views read as the chip level reads them.
- ``signoff-3.rst``: ``make signoff`` from a clean checkout, SIGNOFF PASS with every own check.
- ``signoff-4.rst``: the release build, its record run and the release run (``release-1``).
- ``signoff-5.rst``: a second clean build of the release's flow inputs, which does not repeat it, and why.
- ``signoff-6.rst``: the ECO stage's clock slew repair on extracted wires, built on ``signoff-5``.
- ``dup-1.rst``: the forwarding select duplicated alone, judged at global routing and not kept.
- ``eco-drc-1.rst``: the router's markers after the ECO stage against a fresh rule check.
- ``signoff-7.rst``: two clean builds that repeat each other (``signoff-7``, ``signoff-8``), the
  three causes of difference removed, and the views and record of the head.
- ``signoff-9.rst``: ``make signoff`` from a clean checkout of the release 1.1 commit, its release
  run (``release-3``), and its databases against ``signoff-7``'s.
- ``tree-2.rst``: the release 1.2 tree stage, its trials on the release 1.1 placement, the ECO
  stage's rule check, the clean build ``signoff-10``, the build ``signoff-11`` with its scan restitch
  defect and its power by cell role, and trial t11.
- ``signoff-13.rst``: the release 1.2 build, with trial t11 and the ECO stage's narrower rip-up,
  from which the views and the record were written.
- ``signoff-14.rst``: ``make signoff`` from a clean checkout of the release 1.2 commit, its release
  run (``release-4``), and its databases against ``signoff-13``'s.
- ``eco1-1.rst``: the release 1.3 ECO stage, from its first attempt to the one that built
  ``signoff-15``.
- ``signoff-15.rst``: the release 1.3 ECO build, its sign-off, record and own checks, with the
  stage's lines, the rule checks before and after and the frozen figures.
- ``eco1-2.rst``: the ECO stage with LVT leaf buffers for the new gate, whose views and record are
  committed.
- ``signoff-16.rst``: the clean-checkout ``make signoff`` of ``4b54ff8``, which rebuilt every
  database byte for byte and failed on two faults of the Makefile's rules.
- ``signoff-17.rst``: ``make signoff`` from a clean checkout of the release 1.3 commit, its release
  run (``release-5``), and its databases against ``signoff-14``'s and ``signoff-16``'s.
- ``eco2-1.rst``: the release 1.4 leakage ECO stage, its passes and refused swaps by cause, the
  sign-off of ``ksip_eco2`` and its own checks, whose views and record are committed.
- ``signoff-18.rst``: ``make signoff`` of the release 1.4 commit on release 1.2 and 1.3 stages built
  at ``8b0fd7f``, its release run (``release-6``), and its databases against ``signoff-17``'s and
  ``eco2-1``'s.
- ``signoff-19.rst``: ``make signoff`` from a clean checkout of the release 1.4 commit, its release
  run (``release-7``), and its databases against ``signoff-17``'s and ``signoff-18``'s.
- ``eco3-1.rst``: the first runs of the release 1.5 repair ECO stage on a clean clone's rebuild of
  release 1.4 (whose databases equal ``signoff-19``'s), and a trial on release 1.2's database; the
  stage does not complete, since the router leaves the net into the new second flop of the core
  reset synchronizer open (DRT-0206).
- ``eco3-2.rst``: the release 1.5 stage completed, with the causes of the open net and of the lost
  patch shapes, and the ``ksip_eco3`` sign-off of that build (``runs/eco3-2/``: layout picture,
  stage and sign-off excerpts, database hashes).
- ``eco3-3.rst``: the release 1.5 stage with the core synchronizer's new flops named apart, its
  ``ksip_eco3`` sign-off (SIGNOFF PASS), own checks, the cause of ``eco3-2``'s clock slew miss, and
  the release 1.5 targets check's fault cases (``runs/eco3-3/``: layout picture, stage, sign-off and
  own-check excerpts, database hashes).
- ``signoff-20.rst``: ``make signoff`` from a clean checkout of the release 1.5 commit, its release
  run (``release-8``), and its databases against ``signoff-17``'s, ``signoff-19``'s and
  ``eco3-3``'s (``runs/signoff-20/``: verdict lines, own checks, targets table, hashes).
- ``signoff-21.rst``: release 1.6's clock driver stage, the clock driver check on every release, and
  ``make signoff`` over the checkout's build folder (``runs/signoff-21/``: layout picture, verdict
  lines, own checks, targets tables, the stage's report, fault cases, hashes).
