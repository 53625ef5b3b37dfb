Integrating the KSIP slice
==========================

The slice is delivered as a hard macro of 232.74 x 116.37 um. It abuts the NTT unit and the NoC
endpoint on its south edge and takes its clocks, resets, register port and scan on its west edge.
Port widths, budgets and every rule at the ports are in the interface document (Interface of the
KSIP slice). These notes collect what the chip level has to provide and what it can rely on.

Figures that come from a run name it. These notes describe releases 1.3 to 1.6, each below. Release
1.3 is the functional ECO that adds ``RESULT_STALL_COUNT`` at 0x1C and reports interface version 0x02 in ``ID`` (Interface of the KSIP
slice). Ports, pins, pin order, outline, budgets and the power pins are those of release 1.2
(commit ``126291a``), and the ``frozen`` check of the ECO's sign-off holds them. The ECO edits a copy
of release 1.2's final database (KSIP slice design, Functional ECO 1), and its figures are those of
the build ``eco1-2`` (``runs/eco1-2.rst``), which wrote the views in ``views/eco1/`` and the
sign-off record. The clean-checkout builds ``signoff-16`` and ``signoff-17`` rebuilt byte-equal
databases and views (``runs/signoff-16.rst``, ``runs/signoff-17.rst``), and ``signoff-17``'s
checkout passed the release run ``release-5`` on its own build. Where a figure of release 1.3 differs from release 1.2's
(``signoff-13`` and its clean-checkout repeat ``signoff-14``), both are given. ``make
handoff-figures-eco1`` prints the ECO's figures from a build folder, and ``make handoff-figures``
those of release 1.2. Run ``views-1`` explains the comparison of the hand-off views with the block's
own timing.

Release 1.3 changes for the chip level:

- One more register, read-only, and ``ID`` = 0x4B530202. The port behaviour is otherwise unchanged.
- 33 more ``clk`` flops, 32 of them behind a new clock gate whose clock pin joins the node of
  ``u_gate_stall``. The clock arrivals below include them.
- Chains 3 and 4 are 32 and 1 flops longer, and chain 4 no longer inverts (Scan).
- The hand-off views of release 1.3 are in ``views/eco1/``. Those in ``views/`` stay release 1.2's.

Release 1.4 is a leakage ECO on release 1.3's final database (KSIP slice design, Leakage ECO 2).
It changes 31,409 cell masters between Vt twins and nothing else: no cell, place, pin, wire, via or
filler, so the function, ports, pins, budgets, chains and power pins are release 1.3's. Its figures
are those of the build ``eco2-1`` (``runs/eco2-1.rst``), whose database, views and swap list
``make signoff`` from a clean checkout of the release 1.4 commit rebuilt byte for byte
(``signoff-19``, ``runs/signoff-19.rst``). Release 1.4 changes for the chip level:

- The mean ``clk`` arrival from which the port budgets count moves to 335.41 ps at SS, 255.40 ps at
  TT and 211.10 ps at FF, declared in ``signoff/interface_shift_eco2.txt`` (Clock insertion delay).
- The standard cells leak 0.242 mW at SS, against 1.012 mW (Vt mix and leakage).
- Workload power is 66.304 mW, against 68.643 mW.
- The hand-off views of release 1.4 are in ``views/eco2/``, built by ``make eco2-views``.

Release 1.5 is a functional ECO on release 1.4's final database that repairs the two faults of
releases 1.2 to 1.4 (Known faults of releases 1.2 to 1.4; KSIP slice design, Repair ECO 3). Ports,
pins, pin order, outline, budgets and power pins are release 1.4's, and the ``frozen`` check of its
sign-off holds them. Its figures are those of ``signoff-20`` (``runs/signoff-20.rst``), the
clean-checkout ``make signoff`` of the release 1.5 commit ``862e0cb``, whose final database,
netlist and views equal those of the stage's build ``eco3-3``. Release 1.5 changes for the chip
level:

- The core reset acts from the eleventh ``clk`` edge after ``rst_n`` falls, and every figure counted
  from the release of ``rst_n`` is seven edges later (Resets and the register port).
- Nine more flops: seven in the core's reset synchronizer on chain 4, which inverts again, and two
  in the front end's synchronizer of ``rst_n`` on chain 8 (Scan).
- Sign-off's mean ``clk`` arrival is 335.85 ps at SS, 255.74 ps at TT and 211.39 ps at FF, within
  2 ps of the figures that ``signoff/interface_shift_eco2.txt`` declares, so the chip balances its
  tree against those. ``clk`` reads 339.3 to 381.4 ps at SS (skew 42.2 ps), 257.0 to 293.4 ps at TT
  (36.4 ps) and 209.0 to 246.4 ps at FF (37.4 ps), and ``cfg_clk`` 146.7 to 157.6, 108.1 to 117.0
  and 86.7 to 94.0 ps, from ``scripts/clock_check.tcl`` as in the table of Clock insertion delay.
  The worst tree slew is 59.5 ps at SS, at the clock pin of
  ``u_datapath.u_result_queue.result_stall``, among the tree's input pins and sinks; two driver
  pins miss the limit at 63.8 and 63.7 ps (Clock driver slew of releases 1.2 to 1.5).
- Workload power is 66.316 mW, against 66.304 mW; the standard cells leak 0.242 mW at SS, as in
  release 1.4.
- The hand-off views of release 1.5 were in ``views/eco3/`` at ``862e0cb``; release 1.6's replace
  them there.

Release 1.6 is release 1.5 with the clock buffers of the two key FIFO register files,
``macro_clock_buffer_0`` and ``macro_clock_buffer_1``, swapped in place from
``BUFx12f_ASAP7_75t_L`` to ``BUFx12f_ASAP7_75t_SL``, so that their outputs meet the 60 ps
clock-path slew limit (Clock driver slew of releases 1.2 to 1.5). No cell, place, pin, wire or via
changes, and the function, ports, pins, chains, budgets and power pins are release 1.5's. Its
figures are those of ``signoff-21`` (``runs/signoff-21.rst``). Release 1.6 changes for the chip
level:

- The two buffers' outputs read 56.1 and 56.0 ps at SS, against 63.8 and 63.7 ps; the worst clock
  driver of the slice is 58.7 ps at SS (``macro_clock_buffer_4/Y``), and the worst slew at the
  tree's input pins and sinks stays 59.5 ps.
- The register files' clock pins are clocked about 3.6 ps earlier and are now the slice's earliest
  ``clk`` sinks: ``clk`` reads 335.7 to 381.4 ps at SS (skew 45.7 ps), 253.6 to 293.4 ps at TT
  (39.8 ps) and 207.1 to 246.4 ps at FF (39.3 ps). Sign-off's mean ``clk`` arrival, which counts
  flops, stays 335.85, 255.74 and 211.39 ps, within 2 ps of the declared figures; ``cfg_clk`` is
  unchanged.
- Workload power is 66.317 mW; the standard cells leak 0.242 mW at SS.
- The hand-off views of release 1.6 are in ``views/eco3/``, built by ``make eco3-views``.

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
   * - ``scan_en``
     - held at 0
     - held at 1
   * - ``scan_in``, ``scan_out``
     - not timed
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
registers inside the slice. The port budgets count from sign-off's mean clock arrival, so the chip's
registers that talk to a port should see the clock at that mean, and the chip's tree should reach
the ``clk`` pin earlier than them by it.

Sign-off's mean is taken as follows. For each flop it takes the midpoint of the early and the late
arrival of the rising edge at the clock pin, with extracted wires, the 5% derates of the constraints
and the pin driven by a ``BUFx2_ASAP7_75t_R``, and it averages the midpoints over every flop of the
clock. The macros are left out, and the port registers are only held within 50 ps of the mean
(200 ps for ``cfg_clk``). In release 1.3 the mean is 313.06 ps at SS, 242.20 ps at TT and
204.21 ps at FF for ``clk``, over 8,548 flops, and 124.5, 94.3 and 78.4 ps for ``cfg_clk``
(``eco1-2``). Release 1.2 read 313.0, 242.2 and 204.2 ps, and release 1.1 303.2, 238.1 and
204.1 ps. The move against release 1.1, +9.86 ps at SS, +4.10 ps at TT and +0.11 ps at FF, is within the 10 ps that a release may move it
without a declared interface change, so ``signoff/interface_shift_eco1.txt`` declares none.
Release 1.2's notes called this figure the mean arrival at the 253 port registers, which it is not.
On release 1.2's database those registers averaged 309.7, 239.9 and 202.3 ps.

Release 1.4's leakage ECO moves the tree's SLVT buffers to LVT (``doc/plan.rst``, Leakage ECO 2),
so the mean moves and is declared as an interface change. Sign-off's mean ``clk`` arrival is
335.41 ps at SS, 255.40 ps at TT and 211.10 ps at FF, that is +22.35, +13.20 and +6.89 ps against
release 1.3, and ``cfg_clk``'s is 136.8, 101.3 and 81.7 ps (+12.3, +7.0 and +3.3 ps), from
``eco2-1``. ``signoff/interface_shift_eco2.txt`` declares the ``clk`` figures, the release 1.4 targets
check holds sign-off's mean to them, and ECO 2's Liberty views carry the tree. A chip that takes
release 1.4 must balance its tree against these figures, not release 1.3's.

.. list-table::
   :header-rows: 1
   :widths: 14 20 20 20

   * - Corner
     - Release 1.3 mean (ps)
     - Release 1.4 mean (ps)
     - Move (ps)
   * - SS
     - 313.06
     - 335.41
     - +22.35
   * - TT
     - 242.20
     - 255.40
     - +13.20
   * - FF
     - 204.21
     - 211.10
     - +6.89

The table below is from ``scripts/clock_check.tcl`` on the final database with extracted wires, each
corner and mode in a session of its own, with the same driver and derates. It gives derated late
arrivals (``arrival_max_rise``), which serve the insertion and skew budgets and must not be used to
balance the chip's tree. On release 1.2's database the late arrivals lay 24.7 ps above the mean on
average at SS, 18.5 ps at TT and 15.2 ps at FF (10.8, 7.7 and 6.1 ps for ``cfg_clk``), from one
session script that is not part of the project. The pin's driver adds 14.6 ps to the mean at SS,
9.7 ps at TT and 6.8 ps at FF, so a chip that drives the pin otherwise sees other arrivals. In the
shift mode the clock passes through the clock gates held open by ``scan_en``.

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
     - 319.4 to 356.7
     - 37.3
     - 8,554 flops and macros
   * - SS
     - ``cfg_clk``
     - 133.4 to 140.6
     - 7.2
     - 83 flops
   * - TT
     - ``clk``
     - 245.5 to 280.3
     - 34.9
     - 8,554
   * - TT
     - ``cfg_clk``
     - 100.3 to 106.6
     - 6.3
     - 83
   * - FF
     - ``clk``
     - 205.8 to 239.5
     - 33.7
     - 8,554
   * - FF
     - ``cfg_clk``
     - 82.9 to 88.4
     - 5.6
     - 83

Release 1.4 reads ``clk`` 339.1 to 380.8 ps at SS (skew 41.7 ps), 256.5 to 293.1 ps at TT (36.6 ps)
and 208.6 to 246.2 ps at FF (37.6 ps), and ``cfg_clk`` 146.5 to 155.2, 107.9 to 115.0 and 86.6 to
92.2 ps (``eco2-1``). Its worst tree slew is 59.4 ps at SS, at the event flop's clock pin.

The two modes give the same figures at every corner, because both take the same tree and the shift
mode holds every clock gate open. Release 1.2 read 319.5 to 356.8 ps at SS (skew 37.3 ps) over 8,521
sinks. The ECO's 33 new sinks are the 32 counter flops behind the new gate, whose clock pin joins the
node of ``u_gate_stall`` and which drives four LVT ``BUFx6f`` leaf buffers, and the
event flop on the free-running leaf of ``credit_return``. The node's added load moves
``u_gate_stall``'s flops about 5 ps later.

The Liberty views give the trees without derates and with an ideal pin as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs (rising edge): ``clk`` 273.2 to 323.8 ps at SS, 212.3 to 256.5 ps at TT and 180.1 to 220.8 ps at FF, and ``cfg_clk`` 104.4 to 118.0, 80.4 to 91.1 and 68.1 to 77.0 ps (``views/eco1/``; release 1.2: ``clk`` 273.2 to
323.9 ps at SS, 212.4 to 256.5 ps at TT and 180.1 to 220.9 ps at FF). Release 1.4's views
(``views/eco2/``) give ``clk`` 293.3 to 346.8 ps at SS, 223.8 to 268.7 ps at TT and 185.1 to 227.2 ps
at FF, and ``cfg_clk`` 115.7 to 131.9, 86.9 to 99.0 and 71.1 to 80.5 ps.

Resets and the register port
----------------------------

- ``rst_n`` and ``cfg_rst_n`` are active low and may be asserted and released at any time, in any
  order. Each must stay low for at least 32 ns with both clocks running (32 ``clk`` and 8 ``cfg_clk``
  cycles). The interface document derives the figure from the register crossing.
- In release 1.5, after ``rst_n`` falls, the core is in reset from the eleventh ``clk`` edge. After
  it rises, ``key_ready`` rises nine or ten cycles after the first ``clk`` edge that samples it high,
  and the slice clears its accumulators for 256 cycles before it takes digit beats. In releases 1.2
  to 1.4 the core's reset synchronizer has two flops, not nine, so each of these figures is seven
  edges earlier.
- A configuration reset alone leaves the core and the streams running. A core reset alone holds any
  register access and serves it afterwards.
- The register port is served in the ``cfg_clk`` domain. Each access crosses to ``clk`` as a request
  level through a two-flop synchronizer, with the write flag, address and data held stable in flops,
  and returns as an acknowledge level through a second two-flop synchronizer, with the read data held
  in core flops. In release 1.5 the front end sees ``rst_n`` through a two-flop synchronizer of its
  own, before the core's nine-flop synchronizer lets the reset act, and holds any access not yet
  acknowledged until the synchronized core reset has fallen again. This ordering rests on
  ``cfg_clk`` running at 4.0 ns. The chip's master must follow the four-phase handshake and raise
  ``reg_req`` again only after it has seen ``reg_ack`` low.

Known faults of releases 1.2 to 1.4
-----------------------------------

Releases 1.2, 1.3 and 1.4 break two rules of the interface specification. Release 1.5 repairs
both and does not carry them (KSIP slice design, Repair ECO 3). A chip that keeps one of releases
1.2 to 1.4 keeps its master clear of both faults with these two rules:

- A core reset that falls while a register access waits for ``reg_ack`` can let ``reg_ack`` rise
  3.5 to 10.5 ns after the fall of ``rst_n``, after the core reset has cleared the state, so that an
  acknowledged write is lost and a read returns the value from before the reset. Assert ``rst_n``
  only while no register access is under way (``reg_req`` and ``reg_ack`` both low).
- A CLEAR whose execution edge is the edge at which the sweep writes its last word leaves
  ``STATUS.sweep_active`` at 1 until the next core reset, and ``GEOMETRY`` writes and later CLEARs
  are then refused or ignored. Write ``CONTROL`` with CLEAR only after a read of ``STATUS`` has
  returned ``sweep_active`` 0, with no core reset since that read.

Clock driver slew of releases 1.2 to 1.5
----------------------------------------

Releases 1.2 to 1.5 miss the 60 ps limit that the constraints set on clock paths
(``set_max_transition -clock_path 60``) at two pins, at SS in both modes: the outputs of the
``BUFx12f_ASAP7_75t_L`` buffers that clock the two key FIFO register files, each driving one
macro's ``rclk`` and ``wclk``. The sign-off command passes all four configurations, but its
``electrical`` check does not report these pins. Listed by the sign-off configurations' names, the
known issues are:

- ``ksip:electrical:slew/func/SS`` and ``ksip:electrical:slew/shift/SS`` (release 1.2),
- ``ksip_eco1:electrical:slew/func/SS`` and ``ksip_eco1:electrical:slew/shift/SS`` (release 1.3),
- ``ksip_eco2:electrical:slew/func/SS`` and ``ksip_eco2:electrical:slew/shift/SS`` (release 1.4),
- and, on release 1.5 as signed off at ``862e0cb``, ``ksip_eco3:electrical:slew/func/SS`` and
  ``ksip_eco3:electrical:slew/shift/SS``.

Each is 63.8 ps at ``macro_clock_buffer_1/Y`` and 63.7 ps at ``macro_clock_buffer_0/Y``, against at
most 60 ps: for releases 1.2 to 1.4 from ``scripts/clock_driver_check.tcl`` on their final databases
in ``signoff-21``, which equal the signed-off ones, and for release 1.5 from the clock driver stage
of ``signoff-21`` before its swap, on a routed database byte-equal to release 1.5's. In releases 1.2
to 1.4 the same pins read 43.9 ps at TT and 33.1 ps at FF. The slew at the register files' own clock pins, which
``scripts/clock_check.tcl`` reads, is within the limit. Release 1.6 mends both pins (Release 1.6
above); the databases of releases 1.2 to 1.5 stay as they were signed off.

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

Every flop of the slice is on one of nine chains. The SRAM and FIFO macros are not scanned. The
table gives release 1.5 (``build/eco3/flow/reports/scan_chains.txt``, written by the repair ECO's
stage). Release 1.3's ECO added the 32 ``RESULT_STALL_COUNT`` flops to chain 3 and the stall event
flop to chain 4, release 1.4 changed no chain, and release 1.5's ECO added the seven new flops of
the core's reset synchronizer to chain 4 and the two flops of the front end's synchronizer of
``rst_n`` to chain 8. A chain inverts when its length is odd, since every SDFH hop inverts, so chain
4 returns the shifted pattern inverted in releases 1.2 and 1.5, and as it went in in releases 1.3
and 1.4.

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 18 36

   * - Chain
     - Clock
     - Length (flops)
     - Inverts
     - Ports
   * - 0 to 2
     - ``clk``
     - 1,065 each
     - yes
     - ``scan_in[0..2]`` to ``scan_out[0..2]``
   * - 3
     - ``clk``
     - 1,097 (1,065 in release 1.2)
     - yes
     - ``scan_in[3]`` to ``scan_out[3]``
   * - 4
     - ``clk``
     - 1,073 (1,066 in releases 1.3 and 1.4, 1,065 in release 1.2)
     - yes (no in releases 1.3 and 1.4)
     - ``scan_in[4]`` to ``scan_out[4]``
   * - 5 and 6
     - ``clk``
     - 1,065 each
     - yes
     - ``scan_in[5..6]`` to ``scan_out[5..6]``
   * - 7
     - ``clk``
     - 1,060
     - no
     - ``scan_in[7]`` to ``scan_out[7]``
   * - 8
     - ``cfg_clk``
     - 85 (83 in releases 1.2 to 1.4)
     - yes
     - ``scan_in[8]`` to ``scan_out[8]``

In test, ``scan_mode`` is held high, which takes both resets straight from their pins instead of
through the synchronizers. ``scan_en`` high selects shift and opens every clock gate. Both clocks
shift at 10 ns, and ``scan_in`` and ``scan_out`` have a 3.0 ns budget in the shift mode. ``scan_en``
is held constant in both modes, so no sign-off run times its change between shift and capture, and
the Liberty views, which are written in the functional mode only, carry no timing for ``scan_en`` or
``scan_in``. The chip's test controller must therefore change ``scan_en`` with both clocks stopped,
or time that change at the chip level. In the functional mode ``scan_en`` and ``scan_mode`` must be
tied low.

Release 1.2 stitched the chains again on the built clock tree, grouped by clock gate and leaf. The
ECO keeps that order. The counter flops form one serpentine behind their own gate, entered and left
between two flops of ``u_regs.prime_q`` through a hold delay cell each way, and the event flop sits
between ``credit_return`` and ``u_sequencer.credits[0]``, two flops of its own leaf. Release 1.5's
seven new core synchronizer flops lie between ``u_reset_sync.stages[1]`` and ``stages[0]``, and its
two new front-end flops between ``u_sync_ack.meta`` and ``u_sync_ack.sync_out``.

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

Static IR drop is 1.09% (7.66 mV) from the M9 pins with ideal supplies, at 68.643 mW for the
workload at TT (``eco1-2``; release 1.2: 1.09% at 68.730 mW, ``signoff-13``). The macros' share rests on the
power that the specification assumes, 3 mW for each of the four ``fakeram_256x128`` banks and
1.5 mW for each of the two ``fakeregfile_128x64`` FIFOs
(15 mW in all, ``power.macro_mw`` of the sign-off limits), and on what their typical-only Liberty
views state. Sign-off counted 37.4 mW for the macros, so both figures are estimates. The chip grid's
own drop to the M9 pins adds to the 1.09%, so the two together must stay within the rail limit.

Vt mix and leakage
------------------

Counted over placed standard cells, without fill, taps or decaps (``make vt-report`` with the ECO's
folders, on ``eco1-2``). Release 1.3's recovery moves only the ECO's own logic cells to RVT by
slack (155 of 172), so "before" is the ECO stage's database, which already carries release 1.2's
recovery. Release 1.2 read 55.2% LVT, 6.4% SLVT and 38.4% RVT of 60,031 cells.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Flavour
     - ECO stage
     - After the ECO's recovery
     - Limit
   * - LVT
     - 33,338 (55.3%)
     - 33,183 (55.1%)
     -
   * - SLVT
     - 3,880 (6.4%)
     - 3,880 (6.4%)
     - at most 25%
   * - RVT
     - 23,025 (38.2%)
     - 23,180 (38.5%)
     - at least 35%
   * - All
     - 60,243
     - 60,243
     -

Clock cells by role: the tree builder's 1,076 buffers and 40 latency buffers are SLVT. The 244
balancing buffers, 15 split, 2 repeater, 2 root and 11 macro buffers, the ECO's four leaf buffers and
the 121 clock gates are LVT. The
hold delay cells number 1,033, release 1.2's 1,031 and the two on the counter's scan hops.

Leakage at SS (0.63 V, 100 C) from ``scripts/leakage.tcl``, on the ECO stage's database and the
final one: 1.787 and 1.785 mW for the slice (flops 0.228 mW, logic 0.362 and 0.361 mW, clock tree
0.423 mW, macros 0.773 mW from their typical views, an estimate). Release 1.2 read 1.783 mW.

Release 1.4 changes only cell masters, between Vt twins of one footprint, on release 1.3's final
database (``eco2-1``, ``make vt-report`` with ECO 2's folders, "before" being release 1.3's final
database). Classes are those of ``scripts/vt_mix.tcl``: clock cells drive a clock net or are the tree
builder's loads, flops are the other sequential cells, and the rest is logic.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Class
     - Release 1.3, LVT / SLVT / RVT
     - Release 1.4, LVT / SLVT / RVT
     - Swaps
   * - Flops
     - 8,628 / 3 / 0
     - 997 / 3 / 7,631
     - 7,631 LVT to RVT
   * - Logic
     - 23,897 / 2,472 / 23,180
     - 3,843 / 504 / 45,202
     - 20,185 LVT and 1,837 SLVT to RVT, 131 SLVT to LVT
   * - Clock
     - 658 / 1,405 / 0
     - 1,522 / 16 / 525
     - 1,100 SLVT buffers to LVT, 525 loads to RVT
   * - All 60,243
     - 55.1% / 6.4% / 38.5%
     - 10.6% / 0.9% / 88.6%
     - 31,409

Leakage at SS (0.63 V, 100 C), from ``scripts/leakage.tcl`` by ``report_power``'s groups:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Group
     - Release 1.3 (mW)
     - Release 1.4 (mW)
   * - Sequential
     - 0.228
     - 0.056
   * - Combinational
     - 0.361
     - 0.112
   * - Clock network
     - 0.423
     - 0.074
   * - Standard cells
     - 1.012
     - 0.242
   * - Macros (typical views, an estimate)
     - 0.773
     - 0.773

The six macros have views at 0.7 V and 25 C only, so their 0.773 mW is not a hot-corner figure, and
the slice's leakage at SS is not known. The standard cells' figure is the one to budget at the hot
corner, and a chip budget that adds the macros' figure to it is too low by an unknown factor. The
16 clock buffers left SLVT are those whose swap failed setup at SS (10) or was not tried (6, near the
root).

Hand-off views
--------------

``make eco1-views`` builds release 1.3's hand-off set in ``build/eco1/flow/views`` with the same
script as ``make views`` uses for release 1.2 in ``build/flow/views``:

- the routed GDS (``6_final.gds``), the final netlist (``6_final.v``) and the extracted SPEF
  (``6_final.spef``, one rule set for every corner on ASAP7);
- the abstract LEF (``ksip.lef``);
- a Liberty timing model at SS, TT and FF (``ksip_ss.lib``, ``ksip_tt.lib``, ``ksip_ff.lib``), each
  written in a session with that corner alone, from ``constraints/ksip_views.sdc``, which sets no
  driving cell;
- the ``func`` and ``shift`` constraints written out in full (``ksip_func.sdc``, ``ksip_shift.sdc``).

The abstract and the three Liberty views of release 1.3 are committed in ``views/eco1/``, and
release 1.2's stay in ``views/``. ``make eco1-views-commit`` and ``make views-commit`` copy them from
the build, and each sign-off configuration holds its committed copies equal to those it has just
built (``rebuilt``). Each begins with a comment line that names the target, and carries no date.

``make view-review`` reads the views as the chip level will (``scripts/view_review.tcl``, reports in
``build/checks/views``). It holds the abstract's pins to the plan above, its obstructions to M1 to M9
and its supply pins to the M9 strips, and at each corner it times a one-instance top built from the
abstract and the Liberty view against the final database, port by port. Run ``views-1`` records the
comparison.

The Liberty views carry no on-chip variation derate, because ``write_timing_model`` leaves derates
to the level that reads the model. Against the block's own timing with the derates of the
constraints, the views are optimistic on the probed ports, output arrivals and input setup figures
alike, by 19.9 to 36.7 ps at SS, 13.8 to 26.4 ps at TT and 10.8 to 20.8 ps at FF (the view review of
the ECO's database in ``eco1-2``; ``views-1`` explains the gap). With the block's derates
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
