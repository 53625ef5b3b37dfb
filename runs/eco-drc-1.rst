eco-drc-1: what the router's markers after the ECO stage are
=============================================================

In ``signoff-6`` the ECO stage's detailed route ended with 633 markers of its own (``router
violations: 633`` in its log, 300 of them shorts), while the sign-off command's ``routing`` check
found no short and no rule violation in the finished database, and its ``drc`` check none in the
GDS. This run compares the router's list with a fresh check of the same database.

What was run
------------

OpenROAD's standalone rule check (``drt::check_drc``, three threads, the router's default cell
grid) on two windows of the ``signoff-6`` build, each on the ECO stage's database
(``5_2_eco.odb``) and on the detailed route before the ECO (``5_route.odb``, whose router ended
with 0 markers). The two windows hold 625 of the 633 markers of ``5_2_eco_drc.rpt``. The script,
for each database and window::

    read_db build/flow/5_2_eco.odb
    set block [ord::get_db_block]
    drt::check_drc -box {160000 0 232740 100000} -output_file box2.rpt -marker_name probe
    puts "MARKERS [[$block findMarkerCategory probe] getMarkerCount]"

Result
------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Window (um)
     - Router's markers after the ECO
     - Fresh check, ECO database
     - Fresh check, before the ECO
   * - x 20 to 60, y 5 to 30
     - 167 (74 shorts)
     - 21 (no short)
     - 22 (no short)
   * - x 160 to 232.74, y 0 to 100
     - 458 (223 shorts)
     - 58 (no short)
     - 61 (no short)

The fresh check finds no short in either database, and the same kinds and about the same count
(corner and metal spacing, end-of-line keep-out) before the ECO, where the router itself had
reported none, as after it. The router's list sits on lines 4 um apart in x (27.9, 31.9, 35.9 ...
um), the edges of its work tiles. So the markers that the router leaves after an incremental route
on a routed database describe its tiles' view, not the database: the ECO stage added no short and
no rule violation that this check can see. The fresh check's own markers, alike before and after
the ECO, were not traced one by one; the sign-off command's ``routing`` and ``drc`` checks judge
them, and found none in ``signoff-3`` and ``signoff-6``.

The ECO stage still prints the router's count (``router violations`` in its log); it is not a
sign-off figure.
