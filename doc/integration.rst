Integrating the KSIP slice
==========================

The slice is delivered as a hard macro of 232.74 x 116.37 um. It abuts the NTT unit and the NoC
endpoint on its south edge and takes its clocks, resets, register port and scan on its west edge.
Port widths, budgets and every rule at the ports are in the interface document (Interface of the
KSIP slice). These notes collect what the chip level has to provide and what it can rely on.

Figures that come from a run name it. These notes describe release 1.2 (commit ``126291a``). Its
figures are those of the build ``signoff-13``, from which the committed views and the sign-off
record were written, and which gave SIGNOFF PASS with every own check passing
(``runs/signoff-13.rst``). The clean-checkout ``make signoff`` of that commit, ``signoff-14``, gave
databases and views equal byte for byte to those of ``signoff-13``, SIGNOFF PASS with every own
check passing, and its release run ``release-4`` passed with nothing open (``runs/signoff-14.rst``).
Release 1.1 (``1170c52``, clean-checkout run ``signoff-9``) is the previous release; where a figure
of release 1.2 differs from it, both are given. ``make handoff-figures`` prints every figure below
from a build folder. Run ``views-1`` explains the comparison of the hand-off views with the block's
own timing.

Pins
----

Every signal pin is a 0.024 um wide pin at the die edge. The south edge carries the three streams
on M5, west to east as key, digit, result. Each stream begins with its handshake and sideband pins,
then lane 0 and lane 1 data, LSB first. The NTT neighbour and the NoC endpoint must place their pins
in the same order, so that the abutting wires do not cross.

.. list-table::
   :header-rows: 1
   :widths: 14 56 10 20

   * - Stream
     - Pins, west to east
     - Count
     - x (um)
   * - key
     - ``key_valid``, ``key_ready``, ``key_data[0]`` to ``key_data[111]``
     - 114
     - 3.98 to 109.63
   * - digit
     - ``digit_valid``, ``digit_ready``, ``digit_prime[0]`` to ``digit_prime[3]``, ``digit_last``,
       ``digit_data[0]`` to ``digit_data[55]``
     - 63
     - 113.57 to 171.50
   * - result
     - ``result_valid``, ``result_ready``, ``result_data[0]`` to ``result_data[55]``
     - 58
     - 175.44 to 228.72

The pins are 0.935 um apart within a stream, with a further 3 um between streams.

The west edge carries 99 pins on M4, north to south, from ``clk`` at y = 28.22 um to ``scan_out[8]``
at y = 2.06 um, 0.267 um apart. Only the strip below the component 0 accumulator banks is open to this
edge. The order is: ``clk``, ``cfg_clk``, ``rst_n``, ``cfg_rst_n``, ``reg_req``, ``reg_write``,
``reg_addr[0..7]``, ``reg_wdata[0..31]``, ``reg_ack``, ``reg_rdata[0..31]``, ``scan_en``,
``scan_mode``, ``scan_in[0..8]``, ``scan_out[0..8]``.

The north and east edges carry no pins. The abstract blocks M1 to M9 over the whole core, so signals
of the chip level must not cross the slice.

Constraints by mode
-------------------

The block is timed in two modes. ``constraints/ksip_func.sdc`` and ``constraints/ksip_shift.sdc``
build them from shared files, and ``make views`` writes each out in full (``ksip_func.sdc``,
``ksip_shift.sdc``). Budgets count from the mean clock arrival at the port registers, and minimum
delays are 0 ps. Inputs are driven by a ``BUFx2_ASAP7_75t_R`` and outputs carry 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - ``func``
     - ``shift``
   * - ``clk``, ``cfg_clk`` periods
     - 1.0 ns, 4.0 ns, asynchronous
     - 10 ns, 10 ns
   * - Setup and hold uncertainty
     - ``clk`` 30 ps and 8 ps, ``cfg_clk`` 100 ps
     - the same
   * - ``key_*`` in and out
     - 500 ps
     - 500 ps
   * - ``digit_*`` in and out
     - 400 ps
     - 400 ps
   * - ``result_*`` out and in
     - 450 ps
     - 450 ps
   * - ``reg_*`` in and out, on ``cfg_clk``
     - 1.6 ns
     - 1.6 ns
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - ``scan_en`` held at 0, chain ports not timed
     - 3.0 ns, chains 0 to 7 on ``clk``, chain 8 on ``cfg_clk``
   * - ``scan_mode``
     - held at 0
     - held at 1
   * - ``rst_n``, ``cfg_rst_n``
     - at most 1.0 ns to the synchronizers, no hold
     - at most 1.0 ns, straight to the flops
   * - Paths between the clocks
     - at most 1.0 ns, no hold check
     - the same
   * - On-chip variation
     - 5% early and late, 10% on the SRAM and register-file macros
     - the same
   * - Clock-path slew
     - at most 60 ps
     - at most 60 ps

Clock insertion delay
---------------------

The chip's clock tree must balance against the latency from the ``clk`` and ``cfg_clk`` pins to the
registers inside the slice. The port budgets assume that the chip's registers that talk to a port see
the clock at the mean arrival of the slice's port registers, so the chip's tree should reach the
``clk`` pin earlier than those registers by that mean (313.0 ps at SS, see below). The figures
below are from ``scripts/clock_check.tcl`` on the final database with extracted wires, each corner
and mode in a session of its own, with the pin driven by a ``BUFx2_ASAP7_75t_R`` and the derates of
the mode. In the shift mode the clock passes through
the clock gates held open by ``scan_en``.

.. list-table::
   :header-rows: 1
   :widths: 12 14 30 14 30

   * - Corner
     - Clock
     - Earliest to latest sink (ps)
     - Skew (ps)
     - Sinks
   * - SS
     - ``clk``
     - 319.5 to 356.8
     - 37.3
     - 8,521 flops and macros
   * - SS
     - ``cfg_clk``
     - 133.4 to 140.6
     - 7.2
     - 83 flops
   * - TT
     - ``clk``
     - 245.5 to 280.4
     - 34.9
     - 8,521
   * - TT
     - ``cfg_clk``
     - 100.3 to 106.6
     - 6.3
     - 83
   * - FF
     - ``clk``
     - 205.9 to 239.5
     - 33.7
     - 8,521
   * - FF
     - ``cfg_clk``
     - 82.9 to 88.4
     - 5.6
     - 83

The two modes give the same figures at every corner, because both take the same tree and the shift
mode holds every clock gate open (run ``signoff-13``, both modes). At SS the earliest ``clk`` sink is
the ``a_final`` flop of the component 0 accumulator and the latest a ``w1_data`` flop of the same
accumulator; at TT and FF they are a multiplier row flop of lane 0 and an ``a_pair`` flop of the
component 1 accumulator. The pin's driver accounts for about 10 ps of each figure at SS. Release
1.1 read 289.5 to 387.9 ps at SS (skew 98.3 ps); release 1.2 rebuilt the tree stage (``doc/plan.rst``,
Clock trees), and the ECO stage adds no clock buffer.

The mean ``clk`` arrival at the port registers, which the port budgets refer to, is 313.0 ps at SS,
242.2 ps at TT and 204.2 ps at FF (sign-off's ``clocks`` check, ``signoff-13``, 253 port registers in
the functional mode). Against release 1.1 (303.2, 238.1 and 204.1 ps) it moved 9.8 ps later at SS,
4.1 ps at TT and 0.1 ps at FF, within the 10 ps that the release allows without a declared interface
change, so ``signoff/interface_shift.txt`` declares none. A chip tree balanced to release 1.1's
figures still sees the slice's port registers up to 9.8 ps later at SS: that much hold is lost at the
slice's inputs and gained at its outputs, unless the chip tree is balanced to the figures above. The
mean arrival of the ``cfg_clk`` port registers is 124.5, 94.3 and 78.4 ps. The ``cfg_clk`` sinks
read 133.4 to 140.6 ps at SS in the table above, against release 1.1's 117.0 to 132.8 ps.

The Liberty views give the trees without derates and with an ideal pin as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs (rising edge): ``clk`` 273.2 to 323.9 ps at SS, 212.4 to 256.5 ps at TT
and 180.1 to 220.9 ps at FF, and ``cfg_clk`` 104.4 to 118.0, 80.4 to 91.1 and 68.1 to 77.0 ps
(``views/``; release 1.1: ``clk`` 252.5 to 354.6, 199.3 to 282.0 and 172.5 to 244.5 ps).

Resets and the register port
----------------------------

- ``rst_n`` and ``cfg_rst_n`` are active low and may be asserted and released at any time, in any
  order. Each must stay low for at least 32 ns with both clocks running (32 ``clk`` and 8 ``cfg_clk``
  cycles). The interface document derives the figure from the register crossing.
- After ``rst_n`` rises, ``key_ready`` rises two or three cycles after the first ``clk`` edge that
  samples it high, and the slice clears its accumulators for 256 cycles before it takes digit beats.
- A configuration reset alone leaves the core and the streams running. A core reset alone holds any
  register access and serves it afterwards.
- The register port is served in the ``cfg_clk`` domain. Each access crosses to ``clk`` as a request
  level through a two-flop synchronizer, with the write flag, address and data held stable in flops,
  and returns as an acknowledge level through a second two-flop synchronizer, with the read data held
  in core flops. The core reset reaches the ``cfg_clk`` domain through its own synchronizer. The
  chip's master must follow the four-phase handshake and raise ``reg_req`` again only after it has
  seen ``reg_ack`` low.

Programming sequence
--------------------

1. Release both resets.
2. Write the primes the tiles use to ``PRIME[i]``. Each write is acknowledged once its entry has
   committed. Check ``STATUS.prime_refused``.
3. Poll ``STATUS`` until ``sweep_active`` is 0. ``GEOMETRY`` writes are refused during the sweep.
4. Write ``GEOMETRY`` if the tiles differ from the reset geometry (512 pairs, one slot, three digits,
   limb-major), then check ``STATUS.geometry_refused``.
5. Start the streams.

The digit stream should stay idle until step 4 is done, because a beat accepted at the end of the
sweep opens a tile with the geometry then in effect and a later ``GEOMETRY`` write is refused until
that tile completes. A geometry can be changed between tiles at any later time. CONTROL.clear
abandons a tile and restarts the walk after a 256-cycle sweep.

Stream ordering
---------------

- The digit stream follows the walk: in limb-major order all ``D`` digits of a pair back to back, pair
  after pair through the tile's slots; in digit-major order whole passes of the tile. ``digit_last``
  marks digit ``D-1`` and ``digit_prime`` names the pair's prime on that beat.
- The key stream carries one key pair per lane for each digit beat, in the same order. The ``n``-th
  key transfer belongs to the ``n``-th digit beat. A CLEAR keeps key pairs already taken, so after
  CLEAR the key stream continues where it stood and must line up with the restarted walk.
- Digits and keys must be canonical residues of the pair's prime, and a tile has at most 256 digits.
- Results leave in the order of the final beats, two beats each, component 0 then component 1.
  ``result_ready`` may be low for any time. Non-final digit beats keep flowing while results wait.

Latency and throughput
----------------------

- A final beat's results rise 16 and 17 cycles after its acceptance without back-pressure. The bound
  that the scheduler may rely on is 20.
- A 1,024-coefficient limb with three digits in limb-major order takes 1,536 cycles, with keys at one
  transfer a cycle (14 GB/s). The testbench's workload run reports it as ``limb_cycles``.
- Digit-major tiles take ``(D+1)*N + 2`` cycles for an even pair count, because the final pass is
  paced at one beat every two cycles. The interface document lists the other geometries.
- The key FIFOs hold 128 key pairs per lane, enough to ride out NoC gaps of about 128 cycles once
  they have filled.

Scan
----

Every flop of the slice is on one of nine chains. The SRAM and FIFO macros are not scanned.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chains
     - Clock
     - Length (flops)
     - Ports
   * - 0 to 6
     - ``clk``
     - 1,065 each
     - ``scan_in[0..6]`` to ``scan_out[0..6]``
   * - 7
     - ``clk``
     - 1,060
     - ``scan_in[7]`` to ``scan_out[7]``
   * - 8
     - ``cfg_clk``
     - 83
     - ``scan_in[8]`` to ``scan_out[8]``

In test, ``scan_mode`` is held high, which takes both resets straight from their pins instead of
through the synchronizers. ``scan_en`` high selects shift and opens every clock gate. Both clocks
shift at 10 ns, and the scan ports have a 3.0 ns budget in the shift mode. In the functional mode
``scan_en`` and ``scan_mode`` must be tied low. The SDFH scan flops have only an inverted output, so
each chain inverts once per flop: an odd-length chain returns the shifted pattern inverted.

Release 1.2 stitches the chains again on the built clock tree, grouped by clock gate and leaf. Each
chain keeps its clock, its ports and its length, so the table above is that of release 1.1, while
the order of the flops within each chain is new. The build writes the order to
``build/flow/reports/scan_chains.txt``.

Power
-----

The supply pins are vertical M9 strips over the height of the core, 1.6 um wide at a pitch of
10.8 um:

.. list-table::
   :header-rows: 1
   :widths: 12 12 26 25 25

   * - Pin
     - Strips
     - First strip, x (um)
     - Last strip, x (um)
     - y (um)
   * - ``VDD``
     - 21
     - 6.18 to 7.78
     - 222.18 to 223.78
     - 1.071 to 115.780
   * - ``VSS``
     - 22
     - 2.98 to 4.58
     - 229.78 to 231.38
     - 1.071 to 115.299

The chip's grid must land on these strips on M9 or from above. M8 and M9 over the slice carry its own
grid (M8 straps on the same 10.8 um pitch), so chip signals may use neither there. Inside, M7 straps
join M6 to M8, M5 and M6 straps reach the macros' M4 supply pins, and M1 and M2 rails follow the rows.

Static IR drop is 1.09% (7.66 mV) from the M9 pins with ideal supplies, at 68.730 mW for the
workload at TT (``signoff-13``; release 1.1: 1.08% at 68.774 mW). The macros' share rests on the
power that the specification assumes, 3 mW for each of the four ``fakeram_256x128`` banks and
1.5 mW for each of the two ``fakeregfile_128x64`` FIFOs
(15 mW in all, ``power.macro_mw`` of the sign-off limits), and on what their typical-only Liberty
views state. Sign-off counted 37.4 mW for the macros, so both figures are estimates. The chip grid's
own drop to the M9 pins adds to the 1.09%, so the two together must stay within the rail limit.

Vt mix and leakage
------------------

Counted over placed standard cells, without fill, taps or decaps (``make vt-report`` on the
``signoff-13`` databases; release 1.1, ``signoff-9``, had 66,200 cells, 7,437 of them hold delay
cells, and 38.4% RVT and 6.1% SLVT after recovery):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Flavour
     - Before recovery
     - After recovery
     - Limit
   * - LVT
     - 54,516 (90.8%)
     - 33,139 (55.2%)
     -
   * - SLVT
     - 4,484 (7.5%)
     - 3,869 (6.4%)
     - at most 25%
   * - RVT
     - 1,031 (1.7%, the hold delay cells)
     - 23,023 (38.4%)
     - at least 35%
   * - All
     - 60,031
     - 60,031
     -

Clock cells by role: the tree builder's 1,076 buffers and 40 latency buffers are SLVT; the 244
balancing buffers (37 of them at clock gates), 15 split, 2 repeater, 2 root and 11 macro buffers,
the 120 clock gates and 23 other clock cells are LVT; the tree builder's load cells are 271 LVT and
328 SLVT.

Leakage at SS (0.63 V, 100 C), from ``make vt-report`` (``scripts/leakage.tcl``) on the ECO database
and the final database of ``signoff-13``, before and after the recovery stage:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Group
     - Before recovery (mW)
     - After recovery (mW)
   * - Logic
     - 0.523
     - 0.360
   * - Flops
     - 0.226
     - 0.226
   * - Clock tree
     - 0.423
     - 0.423
   * - Standard cells in all
     - 1.172
     - 1.009
   * - SRAM and register-file macros (typical view)
     - 0.773
     - 0.773
   * - Slice
     - 1.947
     - 1.783

Release 1.1 read 1.947 and 1.815 mW (``signoff-9``).

Recovery swaps logic cells only, so the flops and the clock tree keep their leakage. The macro figure
is that of the typical-only views at every corner, and is an estimate.

Hand-off views
--------------

``make views`` builds the hand-off set in ``build/flow/views``:

- the routed GDS (``6_final.gds``), the final netlist (``6_final.v``) and the extracted SPEF
  (``6_final.spef``, one rule set for every corner on ASAP7);
- the abstract LEF (``ksip.lef``);
- a Liberty timing model at SS, TT and FF (``ksip_ss.lib``, ``ksip_tt.lib``, ``ksip_ff.lib``), each
  written in a session with that corner alone, from ``constraints/ksip_views.sdc``, which sets no
  driving cell;
- the ``func`` and ``shift`` constraints written out in full (``ksip_func.sdc``, ``ksip_shift.sdc``).

The abstract and the three Liberty views are committed in ``views/``. ``make views-commit`` copies
them from the build, and the sign-off run holds the committed copies equal to those it has just built
(``rebuilt``). Each begins with a comment line that names the target, and carries no date.

``make view-review`` reads the views as the chip level will (``scripts/view_review.tcl``, reports in
``build/checks/views``). It holds the abstract's pins to the plan above, its obstructions to M1 to M9
and its supply pins to the M9 strips, and at each corner it times a one-instance top built from the
abstract and the Liberty view against the final database, port by port. Run ``views-1`` records the
comparison.

The Liberty views carry no on-chip variation derate, because ``write_timing_model`` leaves derates
to the level that reads the model. Against the block's own timing with the derates of the
constraints, the views are optimistic on the probed ports, output arrivals and input setup figures
alike, by 20.0 to 36.7 ps at SS, 13.8 to 26.3 ps at TT and 10.9 to 20.8 ps at FF (``make
view-review`` on the ``signoff-13`` build; ``views-1`` explains the gap). With the block's derates
at 1.0 the views agree with it within 8.6 ps at SS, 5.7 at TT and 4.3 at FF. The chip level must
therefore apply its own OCV derate to the slice's output arcs and keep that much margin on the input
setup figures, or time its paths to the slice against the port budgets, which the block meets with
its derates.

Estimates
---------

The SRAM and register-file macros have typical timing views only. Every figure that rests on them
(paths through the macros, hold at the macro pins, the Liberty views' arcs through them, power and IR
drop) is an estimate and carries the 10% macro derate in the block's own timing. The Liberty views of
the slice also rest on the SPEF of one rule set at every corner.
