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
every clock gate. The SRAM and FIFO macros are not on a chain. There are nine chains: seven of 1,065
flops and one of 1,060 on ``clk`` (``scan_in[0..7]`` to ``scan_out[0..7]``), and one of 83 flops on
``cfg_clk`` (``scan_in[8]`` to ``scan_out[8]``). The SDFH scan flops have only an inverted output, so
each chain inverts once per flop: an odd-length chain returns the shifted pattern inverted.

Hand-off views
--------------

``make views`` builds the hand-off set in ``build/flow/views``: the routed GDS (``6_final.gds``), the
abstract LEF (``ksip.lef``, 232.74 x 116.37 um, pins on M4 west and M5 south, supplies on M9), a
Liberty timing model at SS, TT and FF (``ksip_ss.lib``, ``ksip_tt.lib``, ``ksip_ff.lib``, each
written in a session with that corner alone, from ``constraints/ksip_views.sdc``, which sets no
driving cell), the final netlist (``6_final.v``), the extracted SPEF (``6_final.spef``, one rule set
for every corner on ASAP7), and the ``func`` and ``shift`` constraints written out in full
(``ksip_func.sdc``, ``ksip_shift.sdc``). Timing in the Liberty views rests on typical-only SRAM
models and is an estimate. The views are built, not committed; the sign-off run does not compare them
(no ``[[rebuilt]]`` entry).

The Vt mix of the final netlist, counted over placed standard cells without fill or taps: LVT 36,732
(55.4%), SLVT 4,013 (6.1%), RVT 25,536 (38.5%); before leakage recovery LVT 54,220 (81.8%), SLVT 4,525
(6.8%), RVT 7,536 (11.4%, the hold delay cells). Run ``route-1``.
