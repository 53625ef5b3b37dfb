Integrating the KSIP slice
==========================

The slice abuts the NTT unit and the NoC endpoint on its south edge and takes its clocks, resets,
register port and scan on its west edge. Port widths, budgets and every rule at the ports are in the
interface document (Interface of the KSIP slice). These notes collect what the chip level has to
provide.

Ports and pins
--------------

- South edge, M5, west to east: key, digit, result. Each stream begins with its handshake and sideband
  pins, then lane 0 and lane 1 data, LSB first. The neighbours' pins must follow the same order.
- West edge, M4: ``clk``, ``rst_n``, ``cfg_clk``, ``cfg_rst_n``, the register port and the scan pins.
- Supply pins on M9. M8 and M9 are reserved for power over the block, and signals above the block
  may use neither.

Clocks and resets
-----------------

- ``clk`` at 1.0 GHz and ``cfg_clk`` at 250 MHz, asynchronous to each other. Both run at 100 MHz in
  scan shift.
- ``rst_n`` and ``cfg_rst_n`` are active low and may be asserted and released at any time. Each must
  stay low for at least 32 ns with both clocks running (32 ``clk`` and 8 ``cfg_clk`` cycles).
- After ``rst_n`` rises, the slice sweeps its accumulators for 256 cycles before it takes digit beats.
  ``key_ready`` rises within four cycles.
- A configuration reset alone leaves the core and the streams running. A core reset alone holds any
  register access and serves it afterwards.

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
  transfer a cycle (14 GB/s). This is the design target, and the testbench's workload run reports it
  as ``limb_cycles``.
- Digit-major tiles take ``(D+1)*N + 2`` cycles for an even pair count, because the final pass is
  paced at one beat every two cycles. The interface document lists the other geometries.
- The key FIFOs hold 128 key pairs per lane, enough to ride out NoC gaps of about 128 cycles once
  they have filled.

Scan
----

Nine chains: ``scan_in[7:0]`` and ``scan_out[7:0]`` on ``clk``, ``scan_in[8]`` and ``scan_out[8]`` on
``cfg_clk``. ``scan_mode`` is held high in test and low in function. ``scan_en`` selects shift and opens
every clock gate. The SRAM and FIFO macros are not on a chain. Chain lengths are reported with the
placed design.

Hand-off views
--------------

The make targets build the routed GDS, the abstract LEF, the Liberty view, the final netlist, the SPEF
and the SDC for each mode (``func`` and ``shift``). Timing in the Liberty view rests on typical-only
SRAM models and is an estimate.
