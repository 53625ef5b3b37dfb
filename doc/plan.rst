KSIP slice design
=================

KSIP is the evaluation-key inner-product slice of the CKKS/BGV accelerator. For every coefficient of
a tile it forms the sums of ``d*k0`` and ``d*k1`` over the digits of the tile, keeps them unreduced in
64-bit accumulators, and reduces each sum once, by Barrett reduction modulo the pair's prime, when the
last digit arrives. Residues, digits and keys are 28 bits and every prime lies below 2^28. The slice
is one flat level on ASAP7, closed at 1.0 GHz and then recovered to the product Vt mix. Because it
has no hierarchy, there is no separate flat timing run and the IR drop budget is not shared out.

What is seen at the ports and registers, with every figure that verification uses, is specified in
the interface document (Interface of the KSIP slice). This note covers how the slice is built.

Units and data flow
-------------------

Data enters on the south edge and flows north into the accumulators, then back south to the result
port:

- Digit input register and sequencer. The sequencer walks the tile from ``GEOMETRY`` and decides
  ``digit_ready`` for the next beat from registered state only. The D0 register captures an accepted
  beat with its pair address, final flag and prime index, and the key pop, the credit count and the
  walk all advance from D0.
- Key path. ``key_data`` is captured into a key input register and pushed into both lane FIFOs in the
  next cycle. Each lane has one ``fakeregfile_128x64`` macro holding 128 key pairs ``{k1, k0}``, and a
  three-entry prefetch register in front of it keeps the head pair ready, so the FIFO read is decided
  from registered state and a beat every cycle still finds its key pair. The FIFO does not read an entry
  in the cycle in which it is written. ``key_ready`` comes from a count of held key pairs (the key
  stream rules are in the interface document).
- Multiplier lanes. Lane ``l`` has two 28x28 multipliers, ``d*k0`` and ``d*k1``, sharing the digit.
  Each is a hand-written three-stage pipeline (M1 to M3). The digit is registered once more at D1
  before it fans out to the four multipliers. The two ``k0`` multipliers sit beside the component 0
  accumulators and the two ``k1`` multipliers beside component 1.
- Lazy-accumulate stage. Component ``c`` has an even and an odd bank, each a ``fakeram_256x128``
  single-port macro whose word holds both lanes' 64-bit sums. The forwarding mux and the 64-bit add
  complete in one cycle (stage A).
- Barrett reducers. One per component, each taking one 64-bit sum a cycle through nine stages, lane 0
  first and lane 1 one cycle behind.
- Prime table. 16 entries of ``{valid, q, s, mu}`` (1 + 28 + 5 + 37 = 71 bits, 1,136 bits in all) in
  flops, with a serial divider that computes ``s`` and ``mu`` for a written ``q``.
- Result queue and output register. The residues of the two lanes are paired into a component 0 beat
  and a component 1 beat. The queue and the output register hold 24 beats.
- Register block and crossing. The four-phase port is served in the ``cfg_clk`` domain by a small
  front end. Registers, counters and the prime table live in the core domain.

Pipeline
--------

Edges are counted from the acceptance edge of a beat, ``t`` = 0, at which D0 captures it.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Edge
     - Stage
     - Work
   * - 0
     - D0
     - beat registered: digit, key pair from the prefetch, pair address, final flag, prime index
   * - 1
     - D1
     - digit registered again for the fan-out to four multipliers
   * - 2, 3, 4
     - M1, M2, M3
     - multiply; the bank captures the read at edge 3 and the read data is registered at edge 4, only
       after a real read
   * - 5
     - A
     - forwarding mux and 64-bit add per lane and component, sum registered; a final beat reads its
       prime entry here
   * - 6
     - write-back
     - the bank captures the write at edge 6 (the sum, or zero for a final beat)
   * - 6 to 14
     - R1 to R9
     - Barrett, lane 0 (lane 1 runs one cycle behind, 7 to 15)
   * - 16
     - Q
     - component 0 result beat loaded into the output register
   * - 17
     - Q
     - component 1 result beat loaded

The latency to the second result beat is 17 edges against the bound of 20, which leaves three edges
for transport stages that placement may call for. Every such stage also lengthens the credit loop by
one cycle (see below).

Accumulator banking
-------------------

Pair address ``a`` (0 to 511) selects bank ``a[0]`` and word ``a[8:1]``. Lane 0's sum is bits 63:0 of
the word and lane 1's sum bits 127:64. Two banks of 256 words with two lanes give 1,024 sums for each
component, the size of a limb of 1,024 coefficients.

Each beat reads its bank once, at edge ``t+3``, and writes it once, at edge ``t+6``. The macros are
single-port, so a read and a write in the same bank at the same edge cannot both be served. Reads and
write-backs are three edges apart, an odd distance. The macro's read data is undefined after a cycle
without a read, so the read-data register loads only in the cycle after a real read.

After the core reset and after CLEAR a sweep writes zero to every word of the four banks, 256
cycles with one word of all four banks a cycle. It runs only with no beat in flight.

Forwarding
----------

The add of the beat accepted at ``t`` runs in the cycle that ends at edge ``t+5``. The bank holds every
write-back made up to edge ``t+2``. The three later beats write at ``t+4``, ``t+5`` and ``t+6``, so
their data must be forwarded:

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Source beat
     - Register
     - Holds in the add cycle
   * - ``t-1``
     - A
     - its sum or zero, written at ``t+5``
   * - ``t-2``
     - W1
     - its write data, written at ``t+4``
   * - ``t-3``
     - W2
     - its write data, written at ``t+3``

The nearest match wins. A beat whose pair matches one of these skips the bank read. The forwarded
value is the write-back data, which is zero after a final beat, so a pair that starts the next tile
within three edges of its final beat starts from zero (R4). The forward mux thus has four inputs per
lane: the bank word and the three registers.

Conflicts and the hold rule
---------------------------

A beat accepted at ``e`` reads at ``e+3``, which is when the beat accepted at ``e-3`` writes. They
collide only when both use the same bank and different pairs (the same pair is forwarded and makes no
read). The sequencer therefore does not accept such a beat. The interface document gives the exact
rule and the hold rule that follows a conflict.

In limb-major order the digits of a pair come back to back, so beats three edges apart belong to the
same pair or to neighbouring pairs, which lie in different banks. With ``D`` = 3:

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 10 10 10 10 10 10 10

   * - Edge
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - Pair, digit
     - 0, 0
     - 0, 1
     - 0, 2
     - 1, 0
     - 1, 1
     - 1, 2
     - 2, 0
     - 2, 1
     - 2, 2
   * - Bank
     - 0
     - 0
     - 0
     - 1
     - 1
     - 1
     - 0
     - 0
     - 0
   * - Reads at
     - 3 (bank 0)
     -
     -
     - 6 (bank 1)
     -
     -
     - 9 (bank 0)
     -
     -
   * - Writes at
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14

Only digit 0 reads the bank, the later digits take the previous beat's sum from A. Pair 1 reads bank
1 at edge 6 while pair 0 writes bank 0, and pair 2 reads bank 0 at edge 9 while pair 1 writes bank 1.
A tile with an even pair count has no conflict, which is why this order was chosen. The tile wrap of
an odd pair count puts pair ``N-1`` and pair 0 in bank 0, and costs three cycles. With ``D`` = 2 the
digit 0 beat of pair ``a+2`` lands three edges after digit 1 of pair ``a`` in the same bank, so every
second pair waits two cycles.

In digit-major order consecutive beats alternate banks and an unbroken pass has no conflict. A gap
in ``digit_valid`` brings beats two places apart to a distance of three edges, where they meet in one
bank. A plain stall would then repeat at every beat and lock the stream at half rate (R2). The hold
rule makes the beat that met the conflict wait until three edges after the previous beat, from where
consecutive beats are again three edges apart in alternate banks.

Pacing and throughput
---------------------

Every final beat makes four residues, that is two result beats and two sums for each reducer, so the
result port and the reducers can take one final beat every two cycles. Final beats are paced to that
rate. In limb-major order with ``D`` = 3 a final beat comes every third cycle, the result port and
each reducer are busy two cycles in three, and a 1,024-coefficient limb takes 512 x 3 = 1,536 cycles
with no stall. A digit-major tile runs its final pass at one beat every two cycles, 2,050 cycles for
the same limb. The figures for other geometries are in the interface document. The reference model
computes them from the acceptance rules (``python3 model/ksip_model.py throughput``).

Barrett reduction
-----------------

For a prime ``q`` with ``2^s <= q < 2^(s+1)``, so ``s`` is the bit length of ``q`` less one, the table
holds ``mu = floor(2^(s+37) / q)``. Because ``q`` is odd and at least 3, ``2^(s+37)/q`` lies strictly
between 2^36 and 2^37, so ``mu`` has exactly 37 bits. A 64-bit sum ``x`` is reduced as follows:

1. ``x1 = floor(x / 2^s)`` (37 bits while ``x < 2^(s+37)``)
2. ``e = floor(x1 * mu / 2^37)``, the upper 37 bits of a 37x37 product
3. ``r = (x - e*q) mod 2^30``, from the low 30 bits of ``x`` and of ``e*q``
4. subtract ``q`` from ``r`` while ``r >= q``, at most twice

Bound on the sum. Digits and keys are canonical, so each product is at most ``(q-1)^2 < 2^(2s+2)``.
With at most 256 digits, ``x <= 256 (q-1)^2 < 2^(2s+10)``. Since ``q < 2^28`` gives ``s <= 27``,
``2s+10 <= s+37``, and so ``x < 2^(s+37)``. For ``s`` = 27 this is ``x < 2^64``, the width of the
accumulators, and a 257th digit could wrap the sum (R10), which is why ``D`` is limited to 256.

Bound on the estimate. With ``Q = floor(x/q)``, ``e <= x1*mu/2^37 <= x/q``, so ``e <= Q``. A sum
below ``2^s`` gives ``e = Q = 0``. For larger sums, ``x1 > x/2^s - 1 >= 0`` and
``mu > 2^(s+37)/q - 1``, so

``x1*mu / 2^37 > x/q - x/2^(s+37) - 2^s/q > x/q - 2``

because ``x < 2^(s+37)`` and ``2^s <= q``. So ``e > x/q - 3``, which gives ``e >= Q-2``. The true
remainder before correction is ``x - e*q < 3q < 3 * 2^28 < 2^30``, so the low 30 bits carry it exactly
and two corrections reach ``[0, q)``. The result equals ``x mod q`` for every odd ``q`` from 3 to
2^28 - 1, including the small primes and those below 2^27 (R8).

The reference model implements these four steps bit for bit, asserts the bound on ``x`` and checks
every residue against ``x % q``.

Prime table and commit
----------------------

A ``PRIME`` write with an odd ``q`` of at least 3 starts the serial divider in the core domain, which
computes ``s`` from the leading one and ``mu`` by restoring division in at most 48 cycles. The entry
then waits for a commit slot. While it waits, the sequencer accepts no final beat, and the commit takes
place once no final beat lies between acceptance and the last reducer stage. At that edge
``{valid, q, s, mu}`` is written in one step and the register write is acknowledged.

Every final beat reads its entry once, at stage A, and carries ``q``, ``s`` and ``mu`` with both lanes
through the reducer. A rewrite therefore cannot split one reduction across two primes (R7), and
every final beat accepted before the commit uses the old entry while every later one uses the new
one. An invalid entry gives zero residues and sets ``invalid_prime``.

Credit loop and queue depth
---------------------------

Final beats are accepted against credits for the result path, so results do not overflow under
back-pressure while non-final beats keep flowing. A credit is held over this loop:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Edge
   * - final beat accepted, two credits taken
     - ``t``
   * - result beats loaded into the output register
     - ``t+16``, ``t+17``
   * - transfers with ``result_ready`` high, captured in the transfer register
     - ``t+17``, ``t+18``
   * - credits counted, registered ``digit_ready`` loaded
     - ``t+18``, ``t+19``
   * - credits used by the next acceptances
     - ``t+19``, ``t+20``

The first credit is held 19 cycles and the second 20. The result port carries at most one beat a
cycle, so the credits in use do not exceed the loop length in cycles. At the paced rate (final beats
two cycles apart) a final beat accepted at ``e`` finds nine earlier final beats still holding their
credits (those at ``e-2`` to ``e-18``), 18 credits, and needs two more. So 20 credits keep the paced
rate with no transport stage. Each transport stage in the result path adds one cycle to the loop and
one credit. The three stages that the latency bound leaves room for make 23, and we fix the capacity at
24 (``QUEUE_DEPTH``) for one cycle of margin. In limb-major order with three digits a final beat comes
every third cycle and the loop holds 14 credits at most.

Register block and crossing
---------------------------

Each access crosses to ``clk`` as a synchronized request level, with the write flag, address and data
held stable in flops of the ``cfg_clk`` front end, and returns as a synchronized acknowledge level with
read data held in core flops. The held data flops on both sides have no reset (R6). Every synchronizer
is a two-flop ``ksip_sync``.

Front end states:

- IDLE. An access starts when ``reg_req`` is high, the synchronized core reset is low and the
  synchronized acknowledge is low. The write flag, address and data are captured and the request is
  raised.
- WAIT. On the synchronized acknowledge the core's read data is captured into ``reg_rdata`` and
  ``reg_ack`` rises. If the synchronized core reset is seen instead, the request falls and the state
  goes to HOLD.
- ACKED. When ``reg_req`` falls, ``reg_ack`` and the request fall.
- DRAIN. The front end waits for the synchronized acknowledge to fall, then returns to IDLE.
- HOLD. The access is kept without ``reg_ack``. Once the synchronized core reset and the acknowledge
  are both low, the request rises again and the state goes to WAIT.

The core side sets ``armed`` whenever it sees the synchronized request low. From its idle state it
takes a request only while ``armed``, latches the access, clears ``armed`` and ``dropped``, and executes
it in one cycle, or until the prime commit. A request seen low while it executes sets ``dropped``. At
completion it raises the acknowledge only if ``dropped`` is clear, and holds it until it sees the
request low. A write completes in either case (R5). The core reset clears the acknowledge and
``armed``, and the configuration reset returns the front end to IDLE.

Clocking
--------

``clk`` (1.0 ns) drives everything except the register front end. ``cfg_clk`` (4.0 ns, asynchronous)
drives the front end only, about a hundred flops at the west edge. The two clocks are asynchronous
groups, and the only paths between them go through ``ksip_sync`` or through held data that is stable
while its level crosses. The functional mode runs both clocks at speed, the shift mode both at 10 ns.

Each clock has one tree. Clock gates are ``ksip_clock_gate`` (the kit's ICG cell with a test enable)
on every register group that has an enable: pipeline stages by their valid, prime table entries,
configuration registers and queue entries. Every gate's enable includes its domain's synchronous reset
(R3). The flops reset synchronously, and a gate that stays closed during reset would keep them from
ever loading their reset value.

Clock trees
~~~~~~~~~~~

Each clock has one tree, built by ``flow/scripts/cts.tcl`` from a strong buffer beside its pin on the
west edge. The tree is held to these budgets, which ``scripts/clock_check.tcl`` measures on the final
layout with its extracted wires, at SS, TT and FF in both modes:

- Slew at every pin of the tree (buffer, inverter and clock gate inputs, and the clock pins of the
  flops and macros): at most 60 ps at every corner. The sign-off modes set this limit on clock paths.
- Insertion delay: at most 400 ps at SS in the functional mode to any flop or macro. With 5% derates early and late, the part
  of the tree that two registers don't share costs up to a tenth of its delay on every path; past
  about 250 ps of unshared tree that equals the 30 ps of setup uncertainty.
- Skew: at most 100 ps at SS in the functional mode between any two flops or macros of one clock. Clock gates sit inside the
  tree ahead of their registers and are not counted.

The tree stage (``flow/scripts/cts.tcl`` and ``flow/scripts/cts_repair.tcl``) works on estimated
wires, which read 6 to 8 ps of slew below the extracted ones, so it builds and repairs the tree to
50 ps. Its steps, and the release 1.1 symptom that each answers:

- The pin buffer feeds the register tree's first delay buffer directly and reaches the gated tree's
  root, about 140 um away, through LVT repeaters at most 50 um apart. Release 1.1 had one repeater
  at the centre of the loads, behind which the slew repair stacked two buffers on every gated sink.
- A net still over 50 ps behind a strong buffer gets an LVT copy of that buffer, fed from the same
  input, for the far half of its loads, so no load gains a stage. Buffering only the far loads
  clocked them up to 50 ps after their neighbours. A buffer whose single load slews over 50 ps
  moves halfway towards that load; a buffer put in front of such a flop clocked it 28 ps after its
  neighbours (``runs/tree-2.rst``, trial t10).
- Each leaf more than 10 ps ahead of the 90th percentile of leaf means gets an LVT buffer in front,
  one a round, unless its flops launch a path with less than 40 ps of setup slack beyond the delay
  still needed: a ``BUFx4f`` for a leaf less than 18 ps ahead, else a ``BUFx2``, which in front of a
  ``BUFx16f`` leaf adds about 25 ps. Global routing takes about 27 ps of setup from the tree stage's
  estimate. A clock gate all of whose leaves are to be delayed gets the one buffer at its clock
  input instead, sized by its least early leaf, unless it clocks another gate: balanced one leaf at
  a time, ``signoff-11`` carried 459 balancing buffers, whose power took back what the fewer hold
  cells had saved (``runs/tree-2.rst``, trial t11).
- The SRAM and register-file clock pins are taken off the clock before the tree is built. Each macro
  then takes the nearest node ahead of the clock gates, never one behind the tree builder's delay
  buffers, and LVT delay buffers beside its pins until it is clocked within 8 ps of the mean flop
  arrival. Hung on the nearest flop's leaf, two banks sat behind the register tree's delay chain and
  were the latest sinks.
- The slew repair runs again after balancing and hookup.
- The scan chains are stitched again on the built tree (see Scan).
- Setup is repaired to 40 ps, then hold with the RVT delay cells to a margin of 7 ps. Over the 8,598
  scan inputs of release 1.1 the hold slack read on extracted wires was within 6.1 ps of the
  estimate at the tree stage for 99% of them (0.2 ps at the median, 18.6 ps at most,
  ``runs/tree-1.rst``), so 7 ps covers that percentile, and global routing (also 7 ps) and the routed
  ECO (5 ps) repair the rest. The fixed 20 ps of release 1.1 put a delay cell on nearly every hop.

Every balancing, split, repeater and macro buffer is LVT, because recovery never swaps a clock cell
and an SLVT buffer leaks about 40 times as much as an RVT one. The tree builder's own buffers and its
latency buffers stay SLVT, which keeps the insertion delay down. The routed ECO adds no clock
buffer: a clock pin over 60 ps on extracted wires fails that stage and is fixed here.

Resets
------

Both resets are asynchronous at the pins. ``ksip_reset_sync`` synchronizes assertion and release in
each domain into an active-high synchronous ``reset``, because ASAP7 scan flops have no asynchronous
reset. The core reset is synchronized into ``clk`` for the core and into ``cfg_clk`` for the front
end, which must see it to hold an access. Datapath flops have no reset. Valid and control flops reset
synchronously. The effect of each reset alone and together, and the 32 ns minimum length with its
derivation, are given in the interface document.

Scan
----

Every flop is a scan flop. There are eight ``clk`` chains and one ``cfg_clk`` chain, so no chain
crosses a clock domain. The chains are first stitched after global placement in placement order,
then again once the clock tree is built (``flow/scripts/scan_reorder.tcl``): the flops are grouped
by clock gate, then by leaf net, and each group is walked as a serpentine, so that a hop crosses
leaves only between groups. Stitched blind to the tree, most hops joined flops under different gates,
and 6,530 of the 7,536 hold delay cells of ``signoff-3`` sat on scan inputs. The restitched chains keep
the count and lengths (seven ``clk`` chains of 1,065 flops, one of 1,060, and 83 flops on ``cfg_clk``),
so each chain keeps its polarity, since every SDFH hop inverts. ``scan_out`` is tied to 0 in the RTL. ``scan_mode`` bypasses the reset synchronizers, so both resets are taken
straight from the pins during test. ``scan_en`` drives the test enable of every clock gate, which opens
them during shift. The macros are not scanned.

Floorplan
---------

The outline is a 2:1 rectangle with its long edge south, set at RTL freeze from a starting
utilization of 54% (cells, taps and macros over the core area):

``A_core = (A_cells + A_taps + A_macros) / 0.54``, width ``sqrt(2 A_core)``, height half the width.

The macros are fixed: four ``fakeram_256x128`` of 16.72 x 84.0 um (1,404 um2 each) and two
``fakeregfile_128x64`` of 8.36 x 33.6 um (281 um2 each), 6,180 um2 in all. The cells are estimated
at 7,200 um2 for about 52,000 cells, and taps at about 1% of the row area. The first estimate is thus a
core of about 25,000 um2, 224 x 112 um. The outline is set from the synthesized area at RTL freeze.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``818e20b``. A later RTL change needs a reason from a report, a review
or a failing test, and is recorded with it. The outline follows from the synthesized netlist of that
commit (``build/flow/reports/floorplan.txt``, written by ``flow/scripts/floorplan.tcl``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized standard cells
     - 59,472 cells (macros not counted), 7,907.8 um2 of footprint (7,782 um2 of Liberty area)
   * - Macros
     - 6, 6,179.7 um2
   * - Taps (estimate)
     - 5,076, 148.0 um2
   * - Core at 54%
     - 230.58 x 114.21 um (423 rows), 54.1% as sized
   * - Die, 2:1, long edge south
     - 232.74 x 116.37 um

The worst setup path after the freeze (``route-1`` and ``signoff-3``, +7.2 and +8.8 ps at SS) runs
from the accumulator's forwarding select ``m3_select`` to ``sum[119]``. Its report shows the select
register driving its 128 multiplexer bits through an inverter and three placement buffers in series,
321 ps of its 901 ps data path. Duplicating the register, one copy for each 32-bit half of a lane's
operand, is the RTL change that this report calls for, and it was built with the clock tree rebuild
of ``tree-1`` (commit ``c22938f``): the select then reached its bits through one buffer, and the
flow's setup figure rose to +31.2 ps. That build ended with router violations after its ECO stage
and seven clock pins over the slew limit, so neither change is kept, and the RTL stays as frozen.
Built alone on the signed-off flow (``dup-1``, commit ``322e5e5``, kept only as a patch in
``runs/dup-1/``), the duplication took the select's part of the path from about 400 to 211 ps, but the
tree clocked the new copies on its latest leaves, and the setup figure fell from +6.2 to +0.7 ps at
global routing. The path is bound by the skew it pays and by the adder, not by the select's fan-out,
so the duplication is not the change to make; a tree that does not clock the accumulator's select
late is. Release 1.2 keeps the RTL as frozen and answers the path in the tree stage, where leaf
balancing leaves alone any leaf whose flops launch a path without setup slack to spare.

::

    north
    +--------------------------------------------------------------------------+
    |A0e  | ch0 |A0o  |     red0 mult0  prime  mult1 red1      |A1e  | ch1 |A1o  |
    |     |     |     |  FIFO0 FIFO1                           |     |     |     |
    |     |     |     |               sequencer                |     |     |     |
    |reg/CDC  mouth     key regs   digit regs   result queue    mouth  out regs|
    +--------------------------------------------------------------------------+
    west          south pins: key | digit | result                             east

- The four banks stand upright, flush with the north edge. The component 0 pair is at the west end and
  the component 1 pair at the east end. In each pair the even bank is mirrored so that both pin edges
  face a channel of about 18 um between them.
- The channel holds the component's forwarding mux, the two 64-bit adders and the A, W1 and W2
  registers with the read-data registers. Per lane that is about 256 flops, a 64-bit adder and a
  four-input mux, about 450 um2 for both lanes (an estimate), against 1,512 um2 of channel
  (18 x 84 um). The rest carries the 2 x 128 bank data nets of the pair.
- The banks are 84 um tall in a core of about 112 um, which leaves a strip of about 28 um under each
  pair. It holds only the mouth of the channel, the register block and crossing in the west, and the
  result output registers in the east (R12).
- The centre, about 120 um wide, holds the logic. Each reducer sits on the inner side of its pair with
  the multipliers of its component beside it, so only 28-bit residues travel to the result queue. The
  key FIFOs stand east of the component 0 pair with their pins facing east. The sequencer and the
  digit registers sit behind the digit pins, and the result queue between them and the component 1
  pair. The prime table sits in the centre between the two reducers, which both read it.

Pins
----

The south edge carries all three streams, west to east as key, digit, result. Each stream begins with
its handshake and sideband pins, then lane 0 and lane 1 data, LSB first:

- key: ``key_valid``, ``key_ready``, ``key_data[0]`` to ``key_data[111]`` (114 pins)
- digit: ``digit_valid``, ``digit_ready``, ``digit_prime[0..3]``, ``digit_last``, ``digit_data[0]`` to
  ``digit_data[55]`` (63 pins)
- result: ``result_valid``, ``result_ready``, ``result_data[0]`` to ``result_data[55]`` (58 pins)

The 235 pins are spread evenly at about 0.95 um pitch, so the key pins lie under the component 0 pair
and the FIFOs, the digit pins under the sequencer, and the result pins under the queue and the east
strip. South pins are on M5. The west edge carries the clocks, both resets, the register port and scan
(99 pins) on M4.

Routing layers and power grid
-----------------------------

Signals route on M1 to M7. M8 and M9 carry power only, and the supply pins of the block are on M9.

- M1 rails along the standard cell rows.
- M5 and M6 straps over the core, which reach the macros' M4 supply pins.
- M7 straps joining M6 to M8. M6 and M8 are both horizontal, so without them the mesh would reach M6
  only where straps happen to overlap (R13). The via cut pitches follow the kit's rules.
- M8 and M9 straps, and the supply pins on M9.

Functional ECO 1
----------------

Release 1.3 adds ``RESULT_STALL_COUNT`` (interface version 0x02) as a functional ECO on the release
1.2 final database. ``rtl/``, ``tb/``, ``model/``, the constraints and the release 1.2 flow scripts
stay as they are, so ``make`` still rebuilds release 1.2 byte for byte. The RTL, bench and model
changes are patches in ``eco/`` that make applies to copies in ``build/eco1/src``, and the patched RTL
is synthesized with release 1.2's settings.

The netlist patch is written by ``flow/scripts/eco1_patch.py``. The cones of the registers that the
resynthesized netlist has and release 1.2's lacks (the 32 counter flops, the event flop and the new
clock gate) are copied from the resynthesized netlist up to the nets whose structure release 1.2's
netlist already has, matched by structure from registers and ports with buffers left out. The read
leg is kept smaller by hand. Each ``core_rdata[i]`` gains an OR of its old next state with
``RESULT_STALL_COUNT[i]`` on a read of 0x1C, and on a read of ``ID`` bit 0 is cleared and bit 1 set.
Synthesis rebuilt the whole read multiplexer instead. The ``equiv`` check of ``ksip_eco1`` proves
the patched netlist against the resynthesized one.

``flow/scripts/eco1.tcl`` applies the patch:

- Fill is removed, the new cells start at the mean place of the cells they connect to, and the
  legalizer places them with every start cell locked. The finishing stage fills again.
- The new gate's clock pin joins the net on ``u_gate_stall``'s clock pin, and the gate is placed
  beside ``u_gate_stall``. It drives four leaf buffers, one for each of ``u_gate_stall``'s four
  leaves, each taking a quarter of the 32 counter flops by place. ``u_gate_stall``'s root buffer is
  left out, because with it the counter flops became the latest ``clk`` sinks (357.8 ps at SS against
  the 360 ps allowed). The leaves are LVT ``BUFx6f``, since new cells start LVT: a copy of
  ``u_gate_stall``'s SLVT ``BUFx16f`` in LVT loads the gate more and put the counter flops at up to
  357.5 ps at SS. The gate stays an ICGx5, because a larger gate loads the node that it shares with
  ``u_gate_stall`` and made ``u_gate_stall``'s flops later than 360 ps. The event flop joins the leaf of
  ``credit_return``, beside which it captures ``result_ready``, so that its arrival is that of a port
  register already in the mean.
- The counter flops form one serpentine entered and left at the ``clk`` chain hop nearest to them,
  and the event flop joins a hop between two flops of its own leaf. Chain lengths then grow by 32 and
  1 at most, to 1,098 flops at worst against the 1,100 allowed, and the reissued chain table
  (``build/eco1/flow/reports/scan_chains.txt``) gives each chain's length and inversion.
- The counter's serpentine is entered and left through a hold delay cell each, since it crosses from
  one gate's tree to another's there.
- Repair runs with every start cell, every clock net and every net with a pin on a start cell
  held, so that it can only size new cells and buffer nets between them. A start net that gains more
  than four new loads (the inverted reset and the counter's scan enable) therefore hands them to a
  fanout buffer of its own. New nets are timed on placement estimates here, since only the start nets
  have extracted wires, and setup is repaired to 80 ps, since the estimate read the counter's carry
  chain 33 ps better than its routed wires. Start endpoints other than the read leg's
  ``core_rdata`` inputs are left out of setup repair, because repair stops at the first endpoint
  that it cannot improve. New cells start LVT, and only they are moved to RVT by slack afterwards
  (``flow/scripts/eco1_recover.tcl``).
- Nets with a pin on a new cell lose their wires and are routed again. A pin without access takes
  the nets of its cell, then those within 10 and 20 um. Those and any nets of added rule-check
  markers are the neighbouring nets, counted apart (``build/eco1/flow/reports/eco1_neighbours.txt``).

Derived counts
~~~~~~~~~~~~~~

These are written down from the patch before the ECO's first run. The targets allow 1.5 times each.

.. list-table::
   :header-rows: 1

   * - Item
     - Cells
     - Nets
   * - Counter, event flop and clock gate (34 registers and 94 cells from the resynthesized netlist)
     - 128
     - 128 outputs
   * - Read leg by hand (7 decode cells, and 2 cells a bit)
     - 71
     - 71 outputs
   * - Clock tree of the new gate (four leaf buffers)
     - 4
     - 4 outputs
   * - Start nets that gain or lose a pin (the inverted reset and the result event term, ``scan_en``,
       eight address and one write QN, 32 old ``core_rdata`` next states, two scan-enable nets, the
       gate's clock node and the event flop's leaf)
     - 0
     - 48
   * - Scan stitching (the two hops that the new flops enter)
     - 0
     - 2
   * - Hold cells at the new hops (two cross-gate hops at 0.76 each)
     - 2
     - 2
   * - Fanout buffers of the inverted reset and of the counter's scan enable
     - 2
     - 2
   * - Total
     - 207
     - 257

The bounds are therefore 310 cells added and 385 nets of the patch routed again, with at most
1,000 neighbouring nets beside them.

Leakage ECO 2
-------------

Release 1.4 recovers leakage on release 1.3's final database by Vt swaps alone. The three flavours
of a cell share footprint and pins, so a swap changes neither a wire nor a place, and the stage
needs no router. Release 1.3's function, RTL, bench and scripts stay as they are, and releases 1.2
and 1.3 still rebuild byte for byte. At SS (0.63 V, 100 C) release 1.3's standard cells leak
1.012 mW: 0.423 mW in the clock tree, 0.361 mW in logic and 0.228 mW in flops. Release 1.2's
recovery stopped at 37% RVT and never touched a clock cell or a flop, and the kit's SS views show
where the rest is:

.. list-table::
   :header-rows: 1

   * - Cell
     - SLVT (nW)
     - LVT (nW)
     - RVT (nW)
   * - ``BUFx16f``
     - 615.8
     - 96.7
     - 14.1
   * - ``BUFx4``
     - 143.7
     - 22.6
     - 3.3
   * - ``SDFHx1``
     - 161.6
     - 25.3
     - 3.7
   * - ``NAND2x1``
     - 46.3
     - 7.2
     - 1.0

The stage is ``flow/scripts/eco2.py``. It runs OpenROAD sessions on copies of the ECO 1 final
database with release 1.3's extracted parasitics and the sign-off constraints, and keeps a list of
swaps that each session applies to the start database:

- The clock tree goes first, on its own. Every session that judges a clock batch is a fresh one
  (database, parasitics, then constraints), because the port budgets count from the register that
  the sign-off SDC picks at the mean ``clk`` arrival when it is read. Each batch is judged at SS and
  FF in both modes, each corner and mode in a session of its own as sign-off times them, and by
  ``scripts/clock_check.tcl`` at the same corners and modes.
- The tree builder's loads drive nothing, so they go to RVT in one batch. SLVT tree and latency
  buffers go to LVT a level at a time, by height above the sinks, so that every sink path takes at
  most one slower buffer per batch and the sinks stay balanced. A refused level is split into the
  subtrees below the cell where its members' paths part, and each subtree of 8 cells or more is
  tried alone; a smaller one is refused whole. The pass stops after 16 trials, so the levels nearest
  the root may be left untried, and the log lists them.
- Flops and logic follow in one session opened on the final tree, in the functional mode at SS and
  FF. Candidates are ordered by leakage saved per picosecond of delay added, both from the kit's SS
  views at a 20 ps input slew and the third load step (``flow/scripts/vt_costs.py``). Flops and LVT
  logic go to RVT, SLVT logic to RVT, and an SLVT cell refused RVT tries LVT afterwards. A cell whose
  present slack, less the added delay with the 5% late derate, is below the guard is refused
  without a trial.
- A batch of 500 is swapped and timed. Cells of the batch on a setup path below the guard or a hold
  path below the floor go back, for up to four rounds, and the slew, capacitance and fanout misses of
  the whole block are counted once the slack holds. A batch that still fails is split in halves.
- This session times the functional mode only, with SS and FF loaded together. The result is
  therefore timed again in fresh sessions of both modes, each corner alone, and any flop or logic
  swap on a path that fails there goes back before the rest is judged again. The shift mode differs
  from the functional one in the open clock gates and the scan and reset ports; the scan hops
  themselves are timed in both.

The guards are those of the release with a little kept back: setup at least 26 ps at SS, hold at
least 1 ps (or the start's worst, if lower) at SS and FF in both modes, no new slew, capacitance or
fanout miss, and on ``clk`` at most 60 ps of skew and 400 ps of latest sink at SS, with every tree
pin within 60 ps of slew at SS and FF. A later clock at a sink costs setup on the paths that it
launches and hold on those that it captures, so every batch is judged on the worst slack of the
whole block, never on the paths of the swapped cells alone. No cell is added, and in particular no
hold cell. TT is not judged by the stage; sign-off and the own clock check time it.

The mean ``clk`` arrival that sign-off takes for the port budgets moves with the tree. The move is
declared in ``signoff/interface_shift_eco2.txt`` and the integration notes, and ECO 2's Liberty views
carry it.

Repair ECO 3
------------

Release 1.5 mends two faults that releases 1.2 to 1.4 carry, as a functional ECO on release 1.4's
final database. The RTL, bench and model of release 1.3 and the scripts of releases 1.2 to 1.4 stay
as they are, so ``make`` still rebuilds those releases. The repair's RTL and bench changes are the
patches in ``eco/eco3``, which make applies after release 1.3's to copies in ``build/eco3/src``.

Register access and the core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The front end learned of a core reset only through ``u_reset_sync`` on ``clk`` and then
``u_sync_core_reset`` on ``cfg_clk``, while the acknowledge crossed through one synchronizer. An
acknowledge that the core raised in its last cycles before the reset therefore always reached the
front end first, and WAIT tested it before the reset. ``reg_ack`` rose up to 10.5 ns after ``rst_n``
fell, with the core already in reset, and the write that it acknowledged had been cleared.

The front end now takes the start of a core reset from the pin, through its own two-flop
``ksip_reset_sync`` on ``cfg_clk`` (``u_pin_reset_sync``), and its end from the synchronized core
reset as before. WAIT tests the reset ahead of the acknowledge. The core's synchronizer is made long
enough that the front end always knows first:

- The front end holds the access at the latest two ``cfg_clk`` cycles after ``rst_n`` falls, so the
  last ``reg_ack`` that can still rise does so within 8 ns and a setup time of the fall.
- With ``STAGES`` = 9 the core's reset is high after the ninth ``clk`` edge at which its synchronizer
  has seen the pin low, and the core's state is first cleared at the tenth. That edge comes more
  than 9 ns after the fall, which leaves about 0.8 ns of margin once the setup time, the clock-to-Q
  delay and the 100 ps of ``cfg_clk`` uncertainty are taken off.
- One more edge is allowed for the synchronizer's first flop, so the interface specification has the
  core in reset from the eleventh ``clk`` edge after the fall. The stream readies fall at edge 10 or
  11, and every figure counted from the release of ``rst_n`` moves by seven edges.

The argument rests on ``cfg_clk`` running at 4.0 ns, so a slower ``cfg_clk`` is not allowed. Replaying
an access whose acknowledge the reset overtook would not meet the rule, because the front end learns
of the core's reset only through a synchronizer, after the core has acted. The 32 ns minimum length
is unchanged: the front end now sees a core reset as it sees a configuration reset, within 16 ns.
Test mode takes both resets straight from the pin, and the front end then holds an access from the
first ``cfg_clk`` edge at which ``rst_n`` is low.

CLEAR at the sweep's last edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``sweep_active`` was set by every CLEAR request, so one that arrived at the edge at which the sweep
wrote its last word set it again while the state machine, which ignores a CLEAR during a sweep, moved
on to LOAD and RUN. Nothing cleared it after that. It is now set only by a CLEAR that starts a sweep.
The other places where ``clear_request`` and ``sweep_active`` meet were read: the state machine's
CLEAR decision already tests ``sweep_active``, the acceptance term excludes a CLEAR only in RUN, and
``geometry_done`` reads ``sweep_active`` alone.

Netlist patch
~~~~~~~~~~~~~

``flow/scripts/eco3_patch.py`` compares the resynthesized netlist with release 1.4's final netlist,
matched by structure from registers and ports with buffers and hold cells left out:

- The registers that the layout lacks (``u_reset_sync.gen_delay.delay[0]`` to ``[6]`` and both flops
  of ``u_pin_reset_sync``) are added with copies of their input cones, up to nets whose structure the
  layout already has.
- The registers whose next state the repair changes are named in the Makefile (the front end's state,
  ``core_req`` and ``reg_ack`` flops, the enable of ``u_gate_access`` and ``sweep_active``). Each of
  their inputs that differs is moved to a copy of its new cone. Any other register whose new cone
  reaches an added flop is found by the derivation and treated alike. The other inputs that differ
  in structure only (about 2,000, because synthesis maps the whole design anew) stay as they are, and
  the ``equiv`` check of ``ksip_eco3`` proves the result against the resynthesized netlist.
- The seven new flops of the core's synchronizer lie between its two start flops, which keep their
  names: ``stages[0]`` still takes the pin, and ``stages[1]`` still drives the core reset tree from
  its place. The derivation finds that the new cone of ``stages[1]`` reaches an added flop and
  rewires its D pin alone.

``flow/scripts/eco3.tcl`` applies the patch as ``eco1.tcl`` did. The start cells that the rewiring
leaves without a load are removed, and in turn those that fed only them. New flops join the leaf of
the nearest start flop of their clock that no clock gate lies above, and take its scan enable. The
new flops of each clock form one serpentine, entered and left at the nearest hop of a chain of that
clock with room for them under 1,100 flops, through one hold delay cell on the way in and two on
the way out. Repair may size new cells and buffer only nets between them, and setup is repaired to
80 ps on the new paths and the rewired pins. For hold repair the nets into the rewired pins are free
too, since the start database's hold buffers on those paths go with the logic that they served. The new cells start RVT,
as most of release 1.4 is, so no recovery stage follows. Nets with a pin on a new cell, and nets that
gained or lost a pin, are routed again.

Derived counts
~~~~~~~~~~~~~~

These are written down from a derivation against release 1.3's synthesized netlist, before the
ECO's first run. The targets allow 1.5 times each.

.. list-table::
   :header-rows: 1

   * - Item
     - Cells
     - Nets
   * - New flops (nine) and their output inverters (eight)
     - 17
     - 17 outputs
   * - Copied cones of the ten rewired inputs
     - 29
     - 29 outputs
   * - Hold cells at the two hops that the serpentines enter, and two in each serpentine
     - 6
     - 6 outputs
   * - Start nets that gain or lose a pin (the ten rewired inputs and their old nets, the nets that
       the cones read, two leaves and two scan enables)
     - 0
     - 40
   * - Scan stitching (the two hops that the new flops enter)
     - 0
     - 2
   * - Total
     - 52
     - 94

The bounds are therefore 78 cells added and 141 nets of the patch routed again, with at most 1,000
neighbouring nets beside them. The removed cells are not bounded, since they follow from the cones,
and the stage lists them (``build/eco3/flow/reports/eco3_removed.txt``).

Targets of release 1.5
~~~~~~~~~~~~~~~~~~~~~~

Release 1.4's limits hold: setup at least 25 ps at SS, hold not negative at SS and FF in both modes,
at most 60 ps of ``clk`` skew, 400 ps of latest sink and 60 ps of tree slew, 0.727 mW of standard-cell
leakage at SS, at least 35% RVT and at most 25% SLVT, chains of at most 1,100 flops, and a clean
route, DRC and LVS. No start cell moves. The new flops add clock pins and little else, so the
workload power may rise by 0.05 mW over release 1.4's 66.304 mW. The mean ``clk`` arrival must stay
within 2 ps of release 1.4's declared mean, so that the declared budgets still hold.

Clock drivers of release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The constraints hold every clock path to 60 ps of slew (``set_max_transition -clock_path``). The
flow's own constraints set no such limit, and the stages read clock slew only at the trees' input
pins, so the outputs of the two buffers that clock the key FIFO register files were never held to
it: each ``BUFx12f_ASAP7_75t_L`` drives one register file's ``rclk`` and ``wclk`` and reads 63.8 and
63.7 ps at SS in releases 1.2 to 1.5. Release 1.6 is release 1.5 with a scripted stage on its routed
and extracted database (``flow/scripts/clock_drivers.tcl``): every cell that drives a clock net
over the limit takes its SLVT twin. The twin shares the footprint, pins and place, so nothing moves
and no wire changes, which is cheaper and safer than a larger buffer, whose wider cell would have to
be placed and routed again beside the register files' pins. From the kit's SS table,
``BUFx12f_ASAP7_75t_SL`` drives the register files' load with about 56 ps, where the LVT buffer
gives 63. The register files are then clocked a few picoseconds earlier, which the targets of
release 1.5 absorb (at most 60 ps of skew). The stage stops if a driver stays over the limit or has
no faster twin. Release 1.6 keeps release 1.5's targets, reads the clock slew at driver pins as well
(``scripts/clock_driver_check.tcl``), and allows only the resized cells that the stage lists.

Budgets and estimates
---------------------

- Cells. About 52,000 at ``LANES`` = 2, counted at the first synthesis. At 1 or 3 lanes the bank word
  no longer matches the 256x128 macro, so 2 lanes are expected to stay.
- Power. The macros take 3 mW each for the banks and 1.5 mW each for the FIFOs, 15 mW in all. We
  expect about 55 mW for the slice (an estimate). Static IR drop stays within 2% of each rail, all of
  it available to this level.
- Vt. Closure uses LVT freely with SLVT at most 25% of cells. Leakage recovery then swaps cells to RVT
  by slack until at least 35% of the cells are RVT, with every check still passing. Both mixes are
  counted over placed standard cells, without fill, taps or decaps.

The SRAM macros have typical timing models only. Every figure that rests on them (the bank read data
arriving about 240 ps into the cycle, hold at the macro pins, the power figures above) is an estimate
and carries a 10% derate.

Risks
-----

- The reducer multipliers carry the worst paths and the least latency margin.
- The forwarding mux and 64-bit add start from bank data that arrives late in the cycle.
- 235 signal pins on the south edge, and a digit that fans out to both halves of the slice.
- Hold at the SRAM pins and at every port register.
- Reaching 35% RVT with setup still met at SS.
