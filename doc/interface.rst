Interface of the KSIP slice
===========================

The slice takes digit beats from the NTT neighbour and key pairs from the NoC endpoint, multiplies each
digit coefficient by both key components, keeps the products summed in 64-bit accumulators, and sends
the two residues of every coefficient once its last digit has been added. A register port in its own
clock domain reaches the prime table, the tile geometry, status and counters.

Widths are given for ``LANES`` = 2, the configuration that is built. Lane ``l`` of a bus whose lanes
are ``W`` bits wide occupies bits ``[W*l+W-1 : W*l]``. ``ID`` reports the lane count.

This document describes release 1.5, which implements interface version 0x02 like releases 1.3 and
1.4. Against interface version 0x01 (releases 1.0 to 1.2) the version adds one register,
``RESULT_STALL_COUNT`` at 0x1C, and ``ID`` reports version 0x02. Both are marked *(interface version
0x02)* where they are defined. Ports, pins, budgets, throughput, latency and every other register are
those of version 0x01, except that in release 1.5 the core reset reaches the core seven ``clk`` edges
later (Resets) and ``scan_en`` has no budget (Ports). Releases 1.2 to 1.4 break two rules of this
document, on register access during a core reset and on CLEAR at the sweep's last edge (Integrating
the KSIP slice, Known faults of releases 1.2 to 1.4).

Conventions
-----------

An edge is a rising edge of the port's clock. A transfer takes place at edge ``t`` when valid and
ready are both high in the cycle that ends at ``t``. A signal "rises at edge ``e``" when the flop that
drives it is loaded at ``e``, so it is high in the cycle after ``e``. Counts of edges such as
"``t+16``" are counted in ``clk`` cycles from the transfer edge.

Budgets are the external delays used in the constraints. An input arrives that long after the clock
edge, and an output must be valid that long before the next edge. Minimum delays are 0 ps. Budgets
count from the mean clock arrival at the port registers. Every ready and valid output leaves a flop.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 8 12 50

   * - Port
     - Dir
     - Bits
     - Clock
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - 1.0 ns period
     - core clock
   * - ``rst_n``
     - in
     - 1
     - async
     -
     - core reset, active low
   * - ``cfg_clk``
     - in
     - 1
     -
     - 4.0 ns period
     - register port clock, asynchronous to ``clk``, no slower (see Resets)
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     -
     - register port reset, active low
   * - ``key_valid``
     - in
     - 1
     - clk
     - in 500 ps
     - a key beat is offered
   * - ``key_ready``
     - out
     - 1
     - clk
     - out 500 ps
     - the slice takes the key beat
   * - ``key_data``
     - in
     - 112
     - clk
     - in 500 ps
     - per lane ``{k1, k0}``, ``k0`` in the low 28 bits
   * - ``digit_valid``
     - in
     - 1
     - clk
     - in 400 ps
     - a digit beat is offered
   * - ``digit_ready``
     - out
     - 1
     - clk
     - out 400 ps
     - the slice takes the digit beat
   * - ``digit_data``
     - in
     - 56
     - clk
     - in 400 ps
     - one 28-bit digit coefficient per lane
   * - ``digit_prime``
     - in
     - 4
     - clk
     - in 400 ps
     - prime table entry, read on final beats only
   * - ``digit_last``
     - in
     - 1
     - clk
     - in 400 ps
     - the beat carries the last digit of its pair, checked against the walk
   * - ``result_valid``
     - out
     - 1
     - clk
     - out 450 ps
     - a result beat is offered
   * - ``result_ready``
     - in
     - 1
     - clk
     - in 450 ps
     - the neighbour takes the result beat
   * - ``result_data``
     - out
     - 56
     - clk
     - out 450 ps
     - one 28-bit residue per lane
   * - ``reg_req``
     - in
     - 1
     - cfg_clk
     - in 1.6 ns
     - four-phase request
   * - ``reg_ack``
     - out
     - 1
     - cfg_clk
     - out 1.6 ns
     - four-phase acknowledge
   * - ``reg_write``
     - in
     - 1
     - cfg_clk
     - in 1.6 ns
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - cfg_clk
     - in 1.6 ns
     - byte address
   * - ``reg_wdata``
     - in
     - 32
     - cfg_clk
     - in 1.6 ns
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - cfg_clk
     - out 1.6 ns
     - read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     - static
     -
     - shift enable, opens every clock gate
   * - ``scan_mode``
     - in
     - 1
     - static
     -
     - test mode, takes both resets straight from their pins
   * - ``scan_in``
     - in
     - 9
     - shift
     - in 3.0 ns
     - chain inputs, chains 0 to 7 on ``clk``, chain 8 on ``cfg_clk``
   * - ``scan_out``
     - out
     - 9
     - shift
     - out 3.0 ns
     - chain outputs, same order

``scan_mode`` is held low in the functional mode. ``scan_en`` is held constant in both sign-off modes
by case analysis in the constraints, high in the shift mode and low in the functional mode, so its
change between shift and capture is not timed. The Liberty views of the hand-off are written in the
functional mode only and carry no timing for ``scan_en`` or ``scan_in``. The budgets of ``scan_in``
and ``scan_out`` apply in the shift mode only, where both clocks run at 10 ns.

Key stream
----------

One key transfer carries one key pair for each lane. Lane ``l`` holds ``{k1, k0}`` in
``key_data[56*l+55 : 56*l]`` with ``k0`` in the low 28 bits. Key transfers pair with digit beats in
order: the ``n``-th key transfer after the core reset belongs to the ``n``-th digit beat accepted after
it. A CLEAR does not change this pairing, because the key FIFOs keep their contents.

The slice holds up to 128 key pairs per lane that no accepted digit beat has used yet. Let ``K(e)`` be
the number of key transfers at edges up to ``e`` less the number of digit beats accepted at edges up to
``e-1``. ``key_ready`` is high in the cycle after edge ``e`` exactly when the core is out of reset and
``K(e)`` is below 128. The slice places no rule on ``key_valid``, which may fall without a transfer.

Digit stream
------------

Beat format
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Meaning
   * - ``digit_data[27:0]``
     - lane 0 digit coefficient, tile coefficient ``2a``
   * - ``digit_data[55:28]``
     - lane 1 digit coefficient, tile coefficient ``2a+1``
   * - ``digit_prime[3:0]``
     - prime table entry for both lanes and both components, read on final beats only
   * - ``digit_last``
     - 1 on the beat with digit ``D-1`` of its pair

The beat's pair address ``a``, its digit ``d`` and whether it is final are not carried by the beat.
The slice takes them from its own walk of the tile, and the digit stream and the key stream must follow
that walk.

Tile geometry and walk
~~~~~~~~~~~~~~~~~~~~~~

A tile holds ``T`` limb slots of ``P`` pairs each, so ``2P`` coefficients a slot, and takes ``D``
digit passes. ``N = T*P`` is at most 512. These values and the order come from ``GEOMETRY``. The pair
address of a beat is ``a = slot*P + pair`` (0 to ``N-1``). Its lane ``l`` holds coefficient
``2a + l`` of the flattened tile, which is coefficient ``2*pair + l`` of limb slot ``slot``. The
address selects bank ``a[0]`` and word ``a[8:1]`` of each component's pair of accumulator banks.

Limb-major order (order 0) runs all digits of one pair back to back::

    for slot in 0 .. T-1
      for pair in 0 .. P-1
        for digit in 0 .. D-1
          beat(slot, pair, digit)

Digit-major order (order 1) runs whole passes::

    for digit in 0 .. D-1
      for slot in 0 .. T-1
        for pair in 0 .. P-1
          beat(slot, pair, digit)

Counted from 0 within the tile, beat ``n`` has ``a = n / D`` and ``d = n mod D`` in limb-major order,
and ``d = n / N`` and ``a = n mod N`` in digit-major order. A beat is final when ``d = D-1``. A tile
has ``N*D`` beats, and the beat after the last one is beat 0 of the next tile, with the geometry then
in effect.

A final beat completes its pair. The slice reduces both components' sums and clears the pair's
accumulators to zero for the next tile. ``digit_prime`` of a final beat names the prime of that
pair. On other beats it is ignored.

``digit_last`` must agree with the walk. An accepted beat whose ``digit_last`` differs from the walk's
final flag is processed as the walk says and sets ``STATUS.last_mismatch``.

Digit and key values must be canonical residues (below ``q``) of the prime that the pair's final beat
names. The result is specified for such values only.

Acceptance
~~~~~~~~~~

``digit_ready`` refers to the next beat of the walk, whatever ``digit_valid`` does. The slice places no
rule on ``digit_valid``, which may fall without a transfer. ``digit_ready`` is high in the cycle that
ends at edge ``e`` exactly when all of these hold for the next beat, accepted at ``e``:

1. The core is out of reset and no sweep is running or waiting (after the core reset and after CLEAR).
2. The beat's key pair is held.
3. The beat does not conflict at ``e``.
4. The hold rule allows ``e``.
5. For a final beat: no final beat was accepted at ``e-1`` (pacing).
6. For a final beat: two result credits are free at ``e``.
7. For a final beat: no prime commit is waiting.

Every condition is exact except the second. A key pair transferred at edge ``k`` counts as held
from an edge between ``k+1`` and ``k+6`` that the implementation sets. When every key pair transferred
before edge ``k`` was used by a beat accepted at edge ``k-9`` or earlier, the pair transferred at ``k``
is held from exactly ``k+2``. In addition ``digit_ready`` is low for up to two cycles in all, between
the rise of ``reg_req`` and the rise of ``reg_ack``, while a ``GEOMETRY`` write executes, so that the
write and the first beat of a tile do not take effect on the same edge.

Conflict rule. Every beat reads its accumulator bank at edge ``t+3`` and writes it at edge ``t+6``,
where ``t`` is its acceptance edge. A beat conflicts at edge ``e`` when a beat was accepted at edge
``e-3`` with the same bank ``a[0]`` and a different pair address. A beat with the same pair address at
``e-1``, ``e-2`` or ``e-3`` takes that beat's write-back data instead of reading the bank.

Hold rule. The next beat meets a conflict at edge ``e`` when it conflicts at ``e`` and conditions 1, 2,
5, 6 and 7 all hold there. Once it has met a conflict, it is not accepted earlier than edge ``p+3``,
where ``p`` is the previous acceptance edge, and still not at an edge where it conflicts. A beat that
meets a conflict and lies in the same bank as the previous beat, with a different pair, therefore waits
until ``p+4``. This keeps a stream with gaps from locking at one beat every two cycles.

Pacing. Final beats are at least two edges apart, because every final beat takes two result beats and
two sums of each reducer.

Credits. The result path holds 24 result beats (queue and output register). The slice counts free
credits, 24 after the core reset. An accepted final beat takes two credits at its acceptance edge. A
result transfer at edge ``r`` returns one credit, which a final beat can use from edge ``r+2`` on.
Non-final beats need no credit and are accepted while results are back-pressured.

Prime commit hold-off. An accepted ``PRIME`` write computes its shift and ``mu`` first. Once they are
ready, final beats are not accepted until the entry has been committed, which happens when no final
beat lies between acceptance and its last reducer stage. ``digit_ready`` stays low for final beats for
at most 20 cycles for each ``PRIME`` write. Non-final beats keep flowing.

Result stream
-------------

Every final beat gives two result beats in this order:

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Beat
     - Bits
     - Meaning
   * - first
     - ``result_data[27:0]``
     - lane 0 residue of the ``k0`` sum (component 0)
   * -
     - ``result_data[55:28]``
     - lane 1 residue of the ``k0`` sum
   * - second
     - ``result_data[27:0]``
     - lane 0 residue of the ``k1`` sum (component 1)
   * -
     - ``result_data[55:28]``
     - lane 1 residue of the ``k1`` sum

For component ``c`` and lane ``l`` of pair ``a`` the sum is ``x`` = the sum over the tile's digits
``d`` = 0 to ``D-1`` of ``digit(d, a, l) * kc(d, a, l)``. The residue is ``x mod q`` for the prime in
entry ``digit_prime`` of the final beat, as that entry stood when the beat was accepted (see below).
If the entry is invalid, both beats carry zero residues and ``STATUS.invalid_prime`` is set. With
canonical inputs and ``D`` at most 256, the sum stays below ``2^(s+37)`` and the Barrett reduction of
the specification gives exactly ``x mod q``.

Result beats leave in the acceptance order of their final beats. Once ``result_valid`` is high it stays
high, with ``result_data`` unchanged, until the transfer. ``result_data`` is not specified while
``result_valid`` is low. The first beat of a final beat accepted at edge ``t`` rises at ``t+16`` and
the second at ``t+17``, unless earlier result beats are still waiting.
Waiting beats are offered one per cycle, each at the edge of the previous transfer. Without
back-pressure the result port is not busy when a beat arrives, because final beats are paced, so the
figures 16 and 17 hold exactly. The bound that the chip's scheduler relies on is 20.

Throughput
----------

With keys held, ``digit_valid`` high and ``result_ready`` high, the slice accepts one beat per cycle
except where pacing, the conflict rule and the hold rule stop it. A 1,024-coefficient limb with three
digits (``P`` = 512, ``T`` = 1, ``D`` = 3, limb-major, the reset geometry) takes 1,536 cycles. The
table gives the cycles between the first beats of consecutive tiles in a back-to-back stream, from the
second tile on.

.. list-table::
   :header-rows: 1
   :widths: 15 12 18 55

   * - Order
     - D
     - N = T*P
     - Cycles per tile
   * - limb-major
     - 1
     - any
     - ``2N`` (every beat is final and paced)
   * - limb-major
     - 2
     - 1 or 2
     - ``2N``
   * - limb-major
     - 2
     - even, 4 or more
     - ``3N`` (two idle cycles every two pairs)
   * - limb-major
     - 2
     - odd, 3 or more
     - ``3N + 1``
   * - limb-major
     - 3 or more
     - even, or 1
     - ``N*D`` with no stall (1,536 at ``N`` = 512, ``D`` = 3)
   * - limb-major
     - 3 or more
     - odd, 3 or more
     - ``N*D + 3`` (the tile wrap meets a same-bank write-back)
   * - digit-major
     - 1
     - any
     - ``2N``
   * - digit-major
     - 2 or more
     - 1 to 3
     - ``(D+1)*N - 1``
   * - digit-major
     - 2 or more
     - even, 4 or more
     - ``(D+1)*N + 2`` (one cycle entering the paced final pass, one leaving it)
   * - digit-major
     - 2 or more
     - odd, 5 or more
     - ``(D+1)*N + 3*D - 2`` (three cycles at each pass wrap, one at the tile wrap)

In limb-major order with ``D`` = 2 the digit 0 beat of every second pair conflicts with the pair two
places before it, and the hold rule makes that two idle cycles. With ``D`` of 3 or more, beats three
edges apart always belong to the same pair or to neighbouring pairs, so a tile with an even pair count
has no conflict and a final beat comes every ``D`` cycles. The reference model computes the figure
for any geometry (``python3 model/ksip_model.py throughput``).

The testbench reports two figures from its workload run: ``FIGURE limb_cycles``, the largest number of
cycles between the first beats of consecutive limbs, second and later limbs, at the reset geometry
(target 1,536), and ``FIGURE result_latency``, the largest number of edges from a final beat's
acceptance to the rise of its second result beat without back-pressure (17, bound 20).

Register port
-------------

The port is a four-phase handshake in the ``cfg_clk`` domain:

1. The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable. They stay
   stable until ``reg_ack`` is high.
2. The slice raises ``reg_ack``. For a read, ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The master drops ``reg_req``.
4. The slice drops ``reg_ack`` within two ``cfg_clk`` cycles of the fall of ``reg_req``. The master
   raises ``reg_req`` again only after it has seen ``reg_ack`` low.

``reg_rdata`` is not specified while ``reg_ack`` is low or after a write. Each access is executed by
the core at one ``clk`` edge, its execution edge, which falls between the rise of ``reg_req`` and the
rise of ``reg_ack``. With both clocks running and no reset, ``reg_ack`` rises within 16 ``cfg_clk``
cycles, counted in ``cfg_clk`` edges from the rise of ``reg_req`` to the rise of ``reg_ack``, and
within 40 for a ``PRIME`` write that is accepted (shift and ``mu`` in at most 48 ``clk`` cycles, the
hold-off, and the crossing). Accesses are served one at a time, so two register accesses do not
overlap. ``cfg_clk`` may stop while no register access or reset is under way. The streams do not use
it.

Register map
------------

Registers are 32 bits at byte addresses. Addresses not listed, including those with
``reg_addr[1:0]`` other than 0, read 0 and ignore writes. Every access is acknowledged. Bits not listed
read 0 and ignore writes. All reset values are those after the core reset, which also resets every
register. The configuration reset resets no register. A read returns the state of one ``clk`` edge
between the rise of ``reg_req`` and the rise of ``reg_ack``, every bit from the same edge, and
counters may lag the port by up to two cycles.

.. list-table::
   :header-rows: 1
   :widths: 14 20 12 54

   * - Address
     - Name
     - Access
     - Use
   * - 0x00
     - ``ID``
     - RO
     - slice identity and lane count
   * - 0x04
     - ``GEOMETRY``
     - RW
     - pairs, slots, digits and order of the tile
   * - 0x08
     - ``CONTROL``
     - WO
     - CLEAR
   * - 0x0C
     - ``STATUS``
     - R/W1C
     - sticky error flags and state
   * - 0x10
     - ``BEAT_COUNT``
     - RO
     - digit beats accepted
   * - 0x14
     - ``RESULT_COUNT``
     - RO
     - result beats delivered
   * - 0x18
     - ``STALL_COUNT``
     - RO
     - cycles with ``digit_valid`` high and ``digit_ready`` low
   * - 0x1C
     - ``RESULT_STALL_COUNT``
     - RO
     - cycles with ``result_valid`` high and ``result_ready`` low *(interface version 0x02)*
   * - 0x40 + 4i
     - ``PRIME[i]``, i = 0 to 15
     - RW
     - prime table entry ``i``

ID (0x00)
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 20 10 18 40

   * - Bits
     - Field
     - Access
     - Value
     - Meaning
   * - 31:16
     - ``magic``
     - RO
     - 0x4B53
     - slice identity
   * - 15:8
     - ``lanes``
     - RO
     - 2
     - ``LANES``
   * - 7:0
     - ``version``
     - RO
     - 0x02
     - interface version *(interface version 0x02; 0x01 before)*

The register reads 0x4B530202 (0x4B530201 in interface version 0x01).

GEOMETRY (0x04)
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 20 10 18 40

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 8:0
     - ``pairs_minus_1``
     - RW
     - 511
     - ``P-1``, pairs per limb slot (``P`` = 1 to 512)
   * - 17:9
     - ``slots_minus_1``
     - RW
     - 0
     - ``T-1``, limb slots per tile (``T`` = 1 to 512)
   * - 26:18
     - ``digits_minus_1``
     - RW
     - 2
     - ``D-1``, digits per pair (``D`` = 1 to 256)
   * - 27
     - ``order``
     - RW
     - 0
     - 0 limb-major, 1 digit-major

The reset value reads 0x000801FF (``P`` = 512, ``T`` = 1, ``D`` = 3, limb-major). A read returns the
geometry in effect. A write is refused when any of these holds at its execution edge: a tile is open
(``STATUS.tile_open``), the sweep is running or waiting (``STATUS.sweep_active``), ``T*P`` exceeds 512,
or ``D`` exceeds 256. A refused write leaves the register unchanged and sets
``STATUS.geometry_refused``. An accepted write applies from the next beat, which is the first beat of a
tile. Both are acknowledged as ordinary writes.

CONTROL (0x08)
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 20 10 18 40

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 0
     - ``clear``
     - WO
     - 0
     - 1 starts the clear sweep, reads 0

A write with bit 0 set abandons the open tile, if any. From its execution edge on, no beat is
accepted. Beats accepted before it finish, and the results of their final beats are delivered. Once the
last of them has written its bank back, the sweep writes zero to all 256 words of the four banks (256
cycles). The walk then stands at the start of a tile and ``digit_ready`` can rise. With key pairs held,
``digit_ready`` rises within 320 ``clk`` cycles of the rise of ``reg_req``. The key FIFOs, the prime
table, ``GEOMETRY``, the flags and the counters keep their contents. A CLEAR whose execution edge falls
while the sweep runs or waits, up to and including the edge at which the sweep writes its last word,
has no further effect. The write is acknowledged as an ordinary write and does not wait for the
sweep.

STATUS (0x0C)
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 20 10 18 40

   * - Bits
     - Field
     - Access
     - Reset
     - Set when
   * - 0
     - ``geometry_refused``
     - R/W1C
     - 0
     - a ``GEOMETRY`` write is refused
   * - 1
     - ``prime_refused``
     - R/W1C
     - 0
     - a ``PRIME`` write is refused
   * - 2
     - ``invalid_prime``
     - R/W1C
     - 0
     - a final beat names an invalid entry
   * - 3
     - ``last_mismatch``
     - R/W1C
     - 0
     - an accepted beat's ``digit_last`` disagrees with the walk
   * - 8
     - ``tile_open``
     - RO
     - 0
     - the walk is not at the start of a tile
   * - 9
     - ``sweep_active``
     - RO
     - 1
     - a sweep runs or waits for beats in flight

Bits 3:0 are sticky. Writing 1 to a bit clears it, and writing 0 leaves it. When a flag is set and
cleared at the same edge, setting wins and the flag stays 1. ``last_mismatch`` and ``invalid_prime``
are set within six edges of the acceptance edge of the beat that sets them. ``tile_open`` is 1 from the
acceptance of a tile's first beat until the acceptance of its last beat, so a tile of one beat does not
show it. CLEAR returns it to 0. ``sweep_active`` is 1 after the core reset, and is otherwise set only at
the execution edge of a CLEAR that starts a sweep. It falls at the edge at which the sweep writes its
last word, two edges before ``digit_ready`` can rise.

Counters (0x10, 0x14, 0x18, 0x1C)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 20 10 18 40

   * - Register
     - Bits
     - Access
     - Reset
     - Counts
   * - ``BEAT_COUNT``
     - 31:0
     - RO
     - 0
     - digit transfers
   * - ``RESULT_COUNT``
     - 31:0
     - RO
     - 0
     - result transfers
   * - ``STALL_COUNT``
     - 31:0
     - RO
     - 0
     - cycles with ``digit_valid`` high and ``digit_ready`` low
   * - ``RESULT_STALL_COUNT``
     - 31:0
     - RO
     - 0
     - cycles with ``result_valid`` high and ``result_ready`` low *(interface version 0x02)*

The counters wrap at 2^32 and are not changed by CLEAR. Writes are ignored. After the core reset,
``STALL_COUNT`` counts from the cycle that ends at the edge at which ``key_ready`` rises.
``RESULT_STALL_COUNT`` counts every ``clk`` cycle in which ``result_valid`` is high and
``result_ready`` is low, so a result beat held for ``n`` cycles before its transfer adds ``n``. In
interface version 0x01, address 0x1C read 0.

PRIME[i] (0x40 + 4i)
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 20 10 18 40

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 31
     - ``valid``
     - RO
     - 0
     - the entry holds a committed prime
   * - 27:0
     - ``q``
     - RW
     - 0
     - the modulus, 0 while invalid

A write takes ``q`` from ``reg_wdata[27:0]`` and ignores the other bits. It is refused when ``q`` is
even or below 3. A refused write leaves the entry unchanged, sets ``STATUS.prime_refused`` and is
acknowledged at once. An accepted write computes ``s`` (the bit length of ``q`` less one) and
``mu = floor(2^(s+37) / q)``, commits ``{valid, q, s, mu}`` in one edge after the prime commit hold-off,
and is acknowledged after the commit. The slice does not test ``q`` for primality. Writes are accepted
during the sweep and while a tile is open.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - ``PRIME`` write and final beats that read the entry
     - Every final beat uses one version of the entry for both lanes and both components. Final beats
       accepted before the rise of ``reg_req`` use the old entry, and those accepted after the rise of
       ``reg_ack`` use the new one. Final beats in between use either, whole, and the order is free.
   * - ``PRIME`` write and a final beat that names an invalid entry
     - As above. The old version gives zero residues and ``invalid_prime``.
   * - ``GEOMETRY`` write in mid-tile
     - Refused and flagged. The open tile continues with the geometry it started with.
   * - ``GEOMETRY`` write and the first beat of a tile
     - The order is free. The write is accepted when the walk stands at a tile start at its execution
       edge, and refused otherwise. An accepted geometry applies from the next tile start. A beat that
       starts a tile between the rise of ``reg_req`` and the rise of ``reg_ack`` may use either
       geometry, and ``STATUS.geometry_refused`` tells which case occurred.
   * - ``GEOMETRY`` write and the sweep
     - Refused while the sweep runs or waits.
   * - CLEAR and digit traffic
     - Beats accepted before the execution edge finish normally, with their results. No beat is accepted
       from the execution edge until the sweep ends, and the next beat starts a tile. Beats accepted
       between the rise of ``reg_req`` and the execution edge are processed in the old walk, and the
       order is free. The first beat accepted after the rise of ``reg_ack`` starts a tile.
   * - CLEAR and key traffic
     - Key transfers continue during the sweep and keep their pairing with digit beats.
   * - CLEAR and result back-pressure
     - The sweep does not wait for results. Results of beats accepted before CLEAR stay queued in order.
   * - CLEAR during a sweep
     - No further effect.
   * - Two register writes
     - They do not overlap, because the port serves one access at a time. After a configuration reset the core
       finishes a write it has started before it serves the next access.
   * - W1C of ``STATUS`` and a flag being set at the same edge
     - Setting wins, the flag stays 1.
   * - Counter read and counted events
     - The value of an edge between the rise of ``reg_req`` and the rise of ``reg_ack``, order free.
   * - Result transfer and a final beat needing its credit
     - The credit is usable two edges after the transfer.
   * - Register access and the core reset
     - The access is held at the port and replayed once the core reset has ended. It is served with the
       state after the reset, so a write made before the reset is made again. No ``reg_ack`` rises while
       the core is in reset (from the ``clk`` edge given under Resets), except for an access that was
       already acknowledged.
   * - Register access and the configuration reset
     - ``reg_ack`` falls and the access completes nothing at the port. Whether the core has started a
       write that the reset cuts is free. Such a write takes effect within 100 ``clk`` cycles of the
       fall of ``cfg_rst_n``, or not at all. A read has no effect.
   * - Stream transfers and the core reset
     - Key and digit transfers made before the reset reaches the core are discarded with the rest of
       the core state. A result transfer made before it is complete. ``key_ready``, ``digit_ready`` and
       ``result_valid`` are low while the core is in reset.

Resets
------

Both resets are asynchronous at their pins and are synchronized into each clock domain that they act
on, assertion and release alike. ``rst_n`` passes nine ``clk`` flops on its way to the core and two
``cfg_clk`` flops to the register front end, and ``cfg_rst_n`` passes two ``cfg_clk`` flops. No port
accepts a transfer while the logic behind it is in reset.

Core reset alone (``rst_n``). Every core state is cleared. The walk returns to a tile start, the
pipelines and the result queue are emptied (beats and results in flight are discarded), the key FIFOs
are emptied, every prime entry becomes invalid, ``GEOMETRY`` takes its reset value, and flags and
counters become zero. The core counts as in reset from the 11th ``clk`` edge after the fall of
``rst_n``, by which ``key_ready``, ``digit_ready`` and ``result_valid`` are low (they fall at edge 10
or 11), and they stay low during the reset. Let ``r`` be the first ``clk`` edge at which ``rst_n`` is
sampled high. ``key_ready`` rises at edge ``r+9`` or ``r+10``. The sweep then writes zero to every
word of the four banks. No digit beat is accepted before edge ``r+265``, and ``digit_ready`` rises by
edge ``r+271`` when key pairs are held.

The register front end sees ``rst_n`` through its own synchronizer and holds any access that it has
not acknowledged by then. It serves the access once it has seen the core out of reset, and ``reg_ack``
rises within 22 ``cfg_clk`` cycles of edge ``r``, or 46 for an accepted ``PRIME`` write. An
acknowledge that races the fall of ``rst_n`` rises at most two ``cfg_clk`` cycles (8 ns plus a setup
time) after it. The core state is cleared at the 10th ``clk`` edge after the fall at the earliest,
more than 9 ns after it, and no ``reg_ack`` rises once the core reset has acted. This margin rests on
the 4.0 ns period of ``cfg_clk``, which must not run slower.

Configuration reset alone (``cfg_rst_n``). The register port front end returns to idle and
``reg_ack`` falls. The core, its registers and the streams are not affected. A write that the core has
started completes without an acknowledge.

Both resets together. Both effects apply. The release order is free. Register accesses are served once
both resets have ended and the front end has seen the core out of reset.

Minimum length. Each reset must be low for at least 32 ns, 8 ``cfg_clk`` cycles and 32 ``clk``
cycles, with both clocks running. The figure is set by the register crossing, whose request and
acknowledge must be low and seen low on both sides before a reset ends. The longest chain follows a
configuration reset during an acknowledged access:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Step
     - Time
   * - front end synchronizer sees ``cfg_rst_n`` and resets the request, 4 ``cfg_clk`` edges at worst
     - 16 ns
   * - core synchronizer sees the request low and drops the acknowledge, 4 ``clk`` edges
     - 4 ns
   * - front end synchronizer sees the acknowledge low, 3 ``cfg_clk`` edges
     - 12 ns
   * - total
     - 32 ns

A core reset takes the same path from the other side. The front end sees ``rst_n`` through its own
synchronizer after 16 ns at worst and drops a request that is not yet acknowledged, and the core sees
that after 4 ns. This needs 20 ns, so the same 32 ns covers it, and the core itself leaves reset only
9 or 10 ``clk`` edges after the rise. The front end takes the start of the core reset from its pin
synchronizer and the end from the synchronized core reset. The second rises at most 17 ns plus
setup times after the fall, and the first stays high until at least 4 ns after the rise, so the two
overlap for any reset of at least 32 ns. The core pipelines, the credit count and the clock gates need
a single ``clk`` edge with the synchronized reset high, because every gate's enable includes it.

In test mode (``scan_mode`` high) the reset synchronizers are bypassed and the resets act straight
from the pins. With ``scan_en`` low the slice then works as in the functional mode, except that a
domain is in reset in exactly the cycles in which its reset pin is low, so the core counts as in reset
from the first ``clk`` edge after the fall of ``rst_n``. After ``rst_n`` is sampled high at edge ``r``,
``key_ready`` rises at edge ``r``, no digit beat is accepted before edge ``r+256``, and ``digit_ready``
rises by edge ``r+262`` when key pairs are held.

Scan
----

There are nine chains. Chains 0 to 7 hold the ``clk`` flops and chain 8 holds the ``cfg_clk`` flops,
so no chain crosses a clock domain. In the shift mode ``scan_mode`` is high, ``scan_en`` is high during
shift and opens every clock gate, and both clocks run at 10 ns. The memories are not on a chain.
