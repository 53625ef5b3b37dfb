signoff-18: make signoff of the release 1.4 commit on pre-built release 1.2 and 1.3 stages
=========================================================================================

A fresh clone of ``8b0fd7f`` in the work area, with an empty build folder, ran ``make views
eco1-views`` at the flow's eight threads from 19:58 to 21:59 (2 h 1 min): release 1.2 from
synthesis to its views and release 1.3 from the patched sources to its views. The clone was then
moved to ``412ff2e``, the release 1.4 commit, with ``git pull``, and ran a plain ``make signoff``
from 21:59 to 23:02 (1 h 3 min). That run built ECO 2 (stage, finishing, views), ran the three
sign-off configurations and the own checks of all three databases, and ended with ``make signoff
rc=0``. The same checkout then ran ``signoff run signoff/ksip_eco2.toml --release -j 7`` over that
build folder (run ``release-6``), which ended with rc=0.

This is not a single clean-checkout run of the release commit: the flow stages of releases 1.2 and
1.3 were built by the scripts of ``8b0fd7f``. Release 1.4's commits do not change those scripts,
and the release 1.4 targets check compares every database of both releases with ``signoff-17``'s
hashes, but the run is recorded as what it was.

The clone lay where the sign-off command finds the locked copies, so ``lock`` compared them in
every run here (3 of 3).

Stage times
-----------

From the files' write times in the build folder and the two logs:

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Stage
     - Minutes
   * - Releases 1.2 and 1.3 to their views (``make views eco1-views`` at ``8b0fd7f``)
     - 121
   * - ECO 2's clock pass (``eco2_tree.tsv`` to ``eco2_recover_before.txt``), beside release 1.2's
       sign-off
     - 16.5
   * - ECO 2's flop and logic recovery and its final fresh sessions
     - 11
   * - ECO 2's finishing and views
     - 4.5
   * - Sign-off of ``ksip_eco1`` and ``ksip_eco2`` (seven threads each, two at a time) and the own
       checks
     - 31
   * - ``--release`` run of ``ksip_eco2`` (seven threads)
     - 17

Against signoff-17 and eco2-1
-----------------------------

- Releases 1.2 and 1.3: every file of ``runs/signoff-17/databases.sha256`` compared equal, 25 of 25
  (``signoff-18/databases_check.txt``).
- ECO 2: the final database, netlist, the four committed views and the swap list
  (``signoff-18/eco2_databases.sha256``) are equal to those of the trial build ``eco2-1``
  (``sha256sum -c`` in its build folder: 7 of 7). The stage is deterministic at its pinned thread
  count.
- ``signoff-18/eco2_summary.txt`` is the stage's summary in the table layout of ``412ff2e``;
  ``eco2-1``'s copy has the earlier layout (``runs/eco2-1.rst``) with the same figures.

Results
-------

``signoff-18/summary.txt`` holds the verdict lines of ``make signoff``:

- ``ksip``: SIGNOFF PASS, 30 passed; not applicable: ``frozen``, ``antenna``, ``levels``,
  ``faults``.
- ``ksip_eco1``: SIGNOFF PASS, 31 passed; not applicable: ``antenna``, ``levels``, ``faults``.
- ``ksip_eco2``: SIGNOFF PASS, 31 passed (``lock`` 3 of 3, ``rebuilt`` 4 of 4, ``frozen`` 24 of 24,
  ``goals`` 10 of 10, ``record`` 17 of 17); not applicable: ``antenna``, ``levels``, ``faults``. Its
  figures line: setup +26.013 ps, hold +6.820 ps, power 66.304 mW.

``signoff-18/release_summary.txt`` holds ``release-6``: SIGNOFF PASS, 31 passed, with the same
figures, and nothing open (``signoff/pending`` holds no row).

``signoff-18/own_checks.txt`` holds the verdict and figure lines of ``make signoff-own-eco2``, all
PASS: the four-state reset, the Vt mix by class, the floorplan, the scan shift through all nine
chains, the clock check at SS, TT and FF in both modes and the view review.
``signoff-18/release14_targets.txt`` holds the release 1.4 targets table, 69 rows, every one PASS.
The own checks of releases 1.2 and 1.3 in the same run passed as in ``signoff-17``.
