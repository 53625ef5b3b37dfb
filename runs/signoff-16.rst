signoff-16: clean-checkout make signoff of 4b54ff8
==================================================

``make signoff`` in a fresh clone of ``4b54ff8`` with an empty build folder, at eight flow threads,
from 08:35 to 11:10. It rebuilt release 1.2 and the ECO and then ran both sign-off configurations
and the own checks. It ended with ``make signoff rc=2``.

Rebuilt databases:

- Release 1.2: every file of ``runs/signoff-14/databases.sha256`` compared equal (``sha256sum -c``,
  19 of 19).
- The ECO: the final database, netlist and views equal those of ``eco1-2``
  (``signoff-16/eco1_databases.sha256``). The SPEF differs only in its ``*DATE`` line, and the GDS
  compares equal in geometry (KLayout ``LayoutDiff``), its bytes differing in timestamps.
- The ECO stage's lines equal ``eco1-2``'s, with no rule-check marker added in the first round.

Sign-off (``signoff-16/summary.txt``):

- ``ksip``: SIGNOFF PASS, 29 passed; ``lock`` not applicable, since the clone lay outside the
  project checkout.
- ``ksip_eco1``: SIGNOFF FAIL (21 passed; failed ``design``, ``bench``, ``coverage``, ``mutants``,
  ``gatesim``, ``power``, ``ir``, ``goals``, ``record``), because ``build/eco1/src/tb/ksip_tb.sv``
  and ``build/eco1/src/model/ksip_model.py`` did not exist: the ECO's sign-off target did not depend
  on ``eco-sources``, which only CI's targets had built. ``equiv``, ``frozen``, ``routing``, ``drc``
  and ``lvs`` passed.

Own checks:

- Release 1.2: the view-review rules asked for ``/views/ksip.lef``, because make expanded their
  prerequisites before ``CHECK_FLOW`` was set. Scan shift and the four-state reset passed.
- ECO: every check passed except the release 1.3 targets, which found no ``power_mw`` figure in the
  failed sign-off report. The counter's formal proof passed.

``851aef4`` sets ``CHECK_FLOW`` ahead of every rule and makes the ECO's sign-off depend on
``eco-sources``. A ``make signoff`` of ``851aef4`` over this build folder was started at 14:35,
with every flow stage up to date, and had not finished when this record was written.
