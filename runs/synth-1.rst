synth-1: first synthesis
========================

The full RTL (``LANES`` = 2) was synthesized by ORFS with Yosys at the WC corner, LVT first and SLVT
allowed, the stock adder map off and the flow's speed script for ABC, at commit ``818e20b``.

::

       59478  1.4E+04 cells
      Chip area for module '\ksip': 13961.938340

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells (macros included)
     - 59,478
   * - Flops
     - 8,598
   * - Clock gates
     - 120
   * - Area
     - 13,962 um2, of which the six macros are 6,180 um2
   * - SLVT share
     - 12.6% of cells

The arithmetic dominates. Unit trials before integration mapped each 28x28 multiplier to about
4,400 cells and each Barrett reducer to about 10,600, so the four multipliers and two reducers hold
about 39,000 of the cells.

Lane count
----------

The count is 14% above the planned 52,000. ``LANES`` = 1 would remove two multipliers (about 9,000
cells) and come nearer, but a limb of 1,024 coefficients and three digits would then take 3,072
cycles against the specification's 1,536, and the result and key ports would lose half their use.
``LANES`` = 3 does not fit the 128-bit bank word. We keep ``LANES`` = 2, and the placed count stays
within the sign-off bound of 1.5 times the planned cells.
