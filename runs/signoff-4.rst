signoff-4: the release build, its record and the release run
=============================================================

The release adds to the design of ``signoff-3`` the pin probes of the bench, the committed hand-off
views, the view review and the shift-mode clock check. None of these is an input of the flow, so the
clean-checkout build of ``signoff-3`` serves the release unchanged: its checkout was moved to commit
``9198a48``, and ``make signoff`` rebuilt only the views (their generator now tags them) before the
sign-off command and the own checks.

make signoff at 9198a48
-----------------------

::

    PASS  rebuilt      4 of 4 items passed
    PASS  mutants      4 of 4 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS ksip: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    make signoff rc=0

``rebuilt`` holds the committed LEF and Liberty views equal to those just built, and ``record`` the
figures within 2% of the record of ``signoff-2``. The mutant check catches 30 of 30 and 20 of 20
with the pin probes. Every own check passed, the view review among them
(``signoff-4/view_review_lef.txt``, ``signoff-4/view_review_SS.txt``): 235 south pins on M5 and 99
west pins on M4 in plan order, obstructions over M1 to M9, the supply strips on M9, and the Liberty
view at SS within 7.3 ps of the block's own timing without derates (with the derates the block's
figures are 23 to 35 ps worse, as ``runs/views-1.rst`` explains). ``signoff-4/summary.txt`` holds the command's lines (the ``lock`` line left out).

Record
------

``signoff run --record`` on the same build and commit (a run of its own, since a release run may not
record) gave SIGNOFF PASS and wrote ``runs/signoff.csv``, committed as ``71ba386``: setup +8.8 ps at
SS, hold +12.0 ps at FF, 68.72 mW (the bench's idle tail lowers the workload's power from 68.94 mW),
66,424 placed cells by the command's count and 335,398 um of wire.

Release run
-----------

``signoff run signoff/ksip.toml --release`` at ``71ba386`` on the same build
(``signoff-4/release_summary.txt``)::

    SIGNOFF PASS ksip: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    release rc=0

Nothing is open. At a release the pin-probe bench does not count, and the design's own bench catches
27 of 30 mutants (bar 85%) and 20 of 20 in control logic (bar 70%); the three that it misses are the
survivors 11, 17 and 18 that the probes catch.

What was not run: a fresh clone of the release commit built from synthesis. Its flow inputs are those
of ``d445663``, whose fresh clone ``signoff-3`` built and signed off.
