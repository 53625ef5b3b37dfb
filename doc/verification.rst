Verification of the KSIP slice
==============================

The slice is checked by one self-checking top-level bench, ``tb/ksip_tb.sv``, written from the
interface specification without reference to the RTL. A scoreboard in the bench forms every expected
residue directly, as the 64-bit sum of the digit and key products taken modulo ``q``, so it shares no
arithmetic with the Barrett reducers. The bench follows the walk of the interface specification to
drive the digit and key streams and to know which beats are final, and it checks ``digit_ready``,
``key_ready`` and ``result_valid`` in every cycle against the acceptance rules.

The prime list in ``tests/cases/primes.memh`` is written by the reference model
(``python3 model/ksip_model.py cases tests/cases``), which also checks primality, computes ``s`` and
``mu`` and checks the Barrett bound. ``python3 model/ksip_model.py selftest`` checks the model against
direct modular arithmetic and against the throughput table of the interface specification.

Bench runs
----------

The bench has twelve runs, each one plusargs entry of ``design.json``. They take about 8 s of
simulation together.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it covers
   * - ``workload``
     - seven back-to-back limbs of 1,024 coefficients and three digits, limb-major, keys and results
       never stalled; prints ``FIGURE limb_cycles`` and ``FIGURE result_latency`` and gives the
       activity for power
   * - ``digit_major``
     - digit-major tiles of several limbs, odd pass wraps, cycles per tile against the throughput table
   * - ``small_tiles``
     - one- and two-pair tiles back to back, ``P`` = 3 in both orders with ``D`` = 1 to 5, odd pair
       counts, full limbs at ``D`` = 1 and 2
   * - ``gaps``
     - single-cycle and longer gaps in ``digit_valid``, withdrawn offers, recovery after gaps
   * - ``keys``
     - key FIFO full (exactly 128 pairs) and empty, long key gaps, bursts, and the two-edge key bypass
   * - ``backpressure``
     - long result back-pressure with non-final beats flowing, release in every phase, random ready
   * - ``primes``
     - every entry with corner and random values, the largest and smallest primes, refused writes,
       an unwritten entry, a prime rewrite during a final pass
   * - ``limits``
     - 256 maximum-value digits exact, ``D`` = 257 and ``T*P`` > 512 refused, largest legal tiles
   * - ``config``
     - the register map, write-1-to-clear, counters, a geometry write in mid-tile, ``digit_last``
       mismatch, CLEAR in mid-tile and under back-pressure
   * - ``resets``
     - each reset alone and both together in mid-traffic at the 32 ns minimum and longer, an access in
       the first cycle after release, and a test-mode phase (``scan_mode`` high) with resets from the pins
   * - ``reset_crossing``
     - each reset swept in 1 ns steps across register reads and writes, with the outcomes of the
       crossing rules
   * - ``random``
     - 40 rounds of random geometry, handshakes, prime rewrites, refused writes, CLEARs and reads

The latency bound of 20 cycles is asserted in every run without result back-pressure. Every run
ends with 96 cycles in which both streams are held and nothing is outstanding, so that the probes
below see an idle slice.

Mutants
-------

The mutant check of the sign-off command draws 30 mutants over all modules and 20 in control logic.
The two macro models are kept out of mutation because they are not part of the design. In run
``build/mutants_run`` at commit ``40a5fe6`` the bench caught 27 of 30 and 20 of 20. The three
survivors changed nothing that reaches a port:

- Survivor 11 holds the test enable of one clock gate (``u_accumulator_k0.u_gate_w2``) high. The
  gated register then loads in every cycle, but it loads the value that it already holds, so only
  power changes.
- Survivor 17 holds the write enable of one bank (component 1, even) high. A read then also writes
  the bus data into the word it reads, but the macro returns the old word and the beat's own
  write-back overwrites the word three cycles later, before any other read can reach it (a nearer
  read is forwarded).
- Survivor 18 inverts the write clock of a key FIFO macro, which moves the write half a cycle
  earlier. The write inputs come from registers and are stable for the whole cycle, and the FIFO
  never reads the entry it writes in that cycle, so no zero-delay simulation shows a difference at
  the ports.

The bench itself sees only the ports, because the design check of the sign-off command fails a bench
that reaches inside the design. The answer to the three survivors is therefore a second build of
the same bench with pin probes, ``tb/ksip_probes.sv``, declared as an extra bench in
``signoff/ksip.toml`` and run on three tests with seeds of their own (``workload``, ``config`` and
``resets``). The probes are bound to the kit's clock gate cell and to the two macro models by module
name, so they find the same instances in the RTL, in the flat design of the mutant check and in the
synthesized and final netlists. The bench marks a cycle idle when, for the 64 edges before it, no
stream has offered a transfer, no result has been outstanding, and no register access, reset, scan
shift or sweep has been under way.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Probe
     - What it checks
     - Seen to fail on
   * - Clock gates
     - the gated clock of every ``ICGx2_ASAP7_75t_L`` has no rising edge in an idle cycle, since
       every gate opens only for a valid stage, an access or a reset (design document, Clocking)
     - survivor 11 applied to a copy of the RTL outside the repository: ``gated clock of
       ...u_accumulator_k0.u_gate_w2.u_icg.u_probe pulsed while the slice is idle`` in all twelve
       tests
   * - Accumulator banks
     - at each bank's pins, from the beats accepted at the digit port: a read of word ``a[8:1]`` at
       ``t+3`` unless the pair is forwarded, a write-back at ``t+6`` of the lanes' sums or of zero
       after a final beat, and no other write except a sweep write of zero
     - survivor 17 on such a copy: ``bank 0 of component 1: ce 1 we 1 address 0 in the read slot of
       pair 0`` in all twelve tests
   * - Key FIFO macros
     - both clock pins of each register file rise only on the rising edge of ``clk``
     - survivor 18 on such a copy: ``write clock of ...gen_key_fifo[0].u_key_fifo.u_ram.u_macro.u_probe
       rose while clk is low`` at 1 ns in all twelve tests
   * - Probe count
     - four bank probes (each bank once), two register-file probes and at least one gate probe are
       bound
     - the probe file with its register-file binding removed: ``probes missing: banks 1111, key
       macros 0, clock gates 120``

Run ``build/mutants_probes`` (``signoff run signoff/ksip.toml --only design,bench,coverage,mutants
-j 3``, on the working tree that became commit ``631606d``) passed the twelve bench runs, kept line and branch
coverage at 97.9% and 98.3%, and caught 30 of 30 and 20 of 20 mutants::

    PASS  mutants      4 of 4 items passed
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
            note: control: 95.0% by the design's own bench alone, which is what binds at a release

Survivors 11, 17 and 18 are caught by the probe build (``ksip_tb.test=workload,seed=13`` in
``mutants/mutants.csv``). So is control mutant 96, which inverts the reset term of a reducer gate's
enable and was proved equivalent before. Note that the extra bench does not count at a release,
where the bench alone gives 27 of 30 and 20 of 20, above both bars (run ``release-1``).

Own checks
----------

The sign-off command does not trace scan chains, simulate from unknown flops, count the Vt mix,
judge the clock trees' own budgets or read the hand-off views as the chip level does. Six short
scripts cover these, and ``make signoff`` runs each on the final database, netlist or views after the
command:

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Script
     - What it checks
     - Seen to fail on
   * - ``scripts/scan_check.sh``
     - traces every chain in the netlist against the stitching report, then shifts a pattern through
       all nine chains in Icarus with the kit's cell models
     - the constant second driver on ``scan_out`` (``runs/checks-1.rst``), swapped SI pins, a scan
       enable tied low
   * - ``scripts/reset_check.sh``
     - four-state simulation from unknown flops and macros: no control output is unknown after each
       reset (R3)
     - a netlist with the ``reg_ack`` flop's reset removed (``runs/checks-1.rst``)
   * - ``scripts/vt_mix.tcl``
     - SLVT at most 25% of the placed standard cells; with ``RVT_MIN_PCT`` set, RVT at least that share
     - the placed database of ``place-2`` against the 35% floor (RVT 0.0%)
   * - ``scripts/check_floorplan.tcl``
     - the 2:1 outline, utilization from 54 to 70%, macro places and orientations, pin sides and order,
       chain count and routing layers
     - the database before macro placement (``2_1_floorplan.odb``): utilization 53.5%, every macro
       misplaced (``runs/route-1.rst``)
   * - ``scripts/clock_check.tcl``
     - at SS, TT and FF in both modes: slew at every clock tree pin at most 60 ps, a clock at every
       flop and macro clock pin, and at SS the insertion delay (at most 400 ps) and skew (at most
       100 ps) of each clock over all its sinks; in the shift mode, a hold check on every scan input
       and the worst hold path into one
     - a trial tree of ``runs/route-1.rst`` (33 tree pins over 60 ps, 93.9 ps at the tree root); the
       kit's Liberty in the shift mode (8,372 unclocked flops and 8,487 unchecked scan inputs,
       ``runs/shift-1.rst``)
   * - ``scripts/clock_driver_check.tcl``
     - at SS, TT and FF in both modes: slew at most 60 ps at every pin that drives a clock tree net,
       the clock ports and the outputs of the tree's buffers, inverters and clock gates, which
       ``clock_check.tcl`` does not read
     - release 1.2's final database (``signoff-21``): 63.8 and 63.7 ps at SS on
       ``macro_clock_buffer_1/Y`` and ``macro_clock_buffer_0/Y``, the same on the final databases of
       releases 1.3 and 1.4
   * - ``scripts/view_review.tcl``
     - the abstract's pins against the pin plan (side, layer, order), its obstructions and supply
       pins, and at SS, TT and FF the Liberty view's port figures against the final database within
       10 ps without derates
     - a LEF with one pin moved to the north edge, one with two pins swapped, and a missing LEF
       (``runs/views-1.rst``)

The clock check reads the kit's sequential libraries from a copy without the condition on the clock
gates' clock arcs, under which OpenSTA passes no clock through a gate held open in the shift mode
(``scripts/corner_liberty.tcl``, ``runs/shift-1.rst``). The sign-off command's own timing of the
shift mode clocks every flop and checks hold on every scan hop.

Sign-off run
------------

``make signoff`` from a clean checkout of commit ``d445663`` (run ``signoff-3``,
``runs/signoff-3.rst``) rebuilt the design at eight threads and gave SIGNOFF PASS, its figures within
the record of ``signoff-2``. The twelve bench runs pass on the RTL, the gate-level runs pass on the
synthesized and the final netlists (three random starts and all ones), line coverage is 97.9% and
branch coverage 98.3%, the bench catches 27 of 30 and 20 of 20 mutants, and every own check passes on
the final database. The release build (``signoff-4``) adds the pin probes and the committed views on
the same database, and its record run wrote ``runs/signoff.csv``.

Release 1.1 rests on ``make signoff`` from a clean checkout of commit ``1170c52`` (run ``signoff-9``,
``runs/signoff-9.rst``): SIGNOFF PASS with 29 checks passed, its views equal to the committed ones
and its figures within the record of ``signoff-7``, and every own check passing. Its release run
(``release-3``) passed with nothing open; there the bench alone caught 27 of 30 and 20 of 20 mutants.

The ``rtl`` check, the sign-off command's comparison of the RTL with the synthesized netlist, notes
that it is not a full proof: 2 of its 27,152 compare points, row 119 of residue level 4 in each
Barrett reducer, rest on 20,000 random cycles (logs of ``signoff-7``, ``signoff-8`` and
``signoff-9``). The check passes with that note, and the two points are listed as a weakness in the
README.

The RTL change that the worst setup path calls for (``doc/plan.rst``, RTL freeze) passed the bench,
coverage (97.9% and 98.3%), the mutants (30 of 30 and 20 of 20) and the ``rtl`` check on its own
(``build/fn_dup``, commit ``c22938f``), but it is not part of the released design.

ECO 1 bench (release 1.3)
-------------------------

Release 1.3 adds ``RESULT_STALL_COUNT`` at 0x1C and reports interface version 0x02 in ``ID``. The
release 1.2 bench and model stay frozen. Their changes are ``eco/tb.patch`` and ``eco/model.patch``,
which ``make eco-sources`` applies to copies in ``build/eco1/src``. The design's bench already holds
twelve runs, the most that sign-off takes, so the new test ``result_stall`` runs at the end of the
``backpressure`` run (``+test=backpressure +seed=6``), after that test's own checks. It can also be
run alone with ``+test=result_stall``.

The bench keeps its own count of result stalls. At every ``clk`` edge it adds one when ``result_valid``
was high and ``result_ready`` low in the cycle that ended there, the same sampling as a transfer, and it
clears the count with the rest of its model at the core reset. The counter check that the runs already
made once traffic has stopped now also compares ``RESULT_STALL_COUNT`` with this count exactly. It runs
at the end of every test but ``reset_crossing``, after every reset round of ``resets`` and after the two
long stalls of ``backpressure``, and ``random`` reads the register at the end of each of its 40 rounds.
``ID_VALUE`` is 0x4B530202 wherever the bench reads ``ID``, and 0x1C has left the list of unmapped
addresses in ``config``. The model reads 0 at 0x1C, as it does for ``STALL_COUNT``, because it has no
cycle timing, and its self-test checks the new ``ID`` and that a write to 0x1C is ignored.

The run ``result_stall`` drives ``result_ready`` in a new mode, ``READY_BURSTS``, with low and high
phases of 1 to 8 cycles and a share of low phases (5% or 20%) that last 60 to 400 cycles. Its checks:

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Check
     - What it checks
     - Seen to fail on
   * - Count after traffic
     - the register equals the bench's count once a tile has drained, for limb-major, digit-major and
       one-beat tiles, and the count is not zero
     - the bench's count one high (``read 0x00000eda at 0x1c, expected 0x00000edb``), and the first
       tile without back-pressure (``random back-pressure stalled no result beat``)
   * - Reads in traffic
     - 16 reads under back-pressure, one after a CLEAR and one before each core reset lie between
       the count two edges before the first edge that can see ``reg_req`` and the count when
       ``reg_ack`` rises
     - the window cut to the count at ``reg_ack`` (``9116, expected 9130 to 9130``) or at ``reg_req``
       (``9116, expected 9105 to 9105``)
   * - Writes
     - writes of all ones and of zero leave the count
     - the bench expecting the written value
   * - Unmapped neighbours
     - 0x1D, 0x1E, 0x1F, 0x3C and 0x9C read 0 while the count is not zero
     - 0x1C added to that list (``unmapped 0x1c: read 0x00003890``)
   * - CLEAR
     - the count reads the same before and after a CLEAR with no traffic between, and keeps counting
       across a CLEAR in mid-tile while results wait
     - the bench clearing its count at CLEAR (``after CLEAR: read 0x00003890 ... expected 0x00000000``)
   * - Configuration reset
     - a reset of 32 ns while idle, and one during a read in traffic, leave the count
     - the bench clearing its count at the configuration reset
   * - Core reset
     - five core resets (32 ns at a steady count and with results waiting, longer ones in random
       traffic, together with the configuration reset, and in test mode), each with a count above
       zero. A read queued during the reset, the first access after it, returns 0.
     - an expected value of 1 in place of 0, and the bench keeping its count through the reset
       (``before core reset 1: RESULT_STALL_COUNT 607, expected 22164 to 22189``)
   * - ``ID``
     - 0x4B530202 in ``workload``, ``config``, ``resets`` and ``random``
     - 0x4B530201, the release 1.2 value, in each of those runs

Each failure above was seen on a scratch copy of the patched bench outside the repository, in which
a plusarg selects one deliberate fault, run against the patched RTL. The model's new checks were seen
to fail on copies that report version 0x03 (``FAIL ID value``), keep a write to 0x1C (``FAIL
RESULT_STALL_COUNT after a write``) and let 0x1D alias 0x1C (``FAIL unmapped address``).

With ``result_stall`` as a thirteenth run, ``signoff run signoff/ksip_eco1.toml --only design,bench``
passed every run but failed the design check's item ``bench/runs: 13 runs (at most 12)``. With the
test at the end of ``backpressure``, the same command passed ``lock``, ``design`` (14 of 14) and
``bench`` (16 of 16, ``limb_cycles`` 1536 and ``result_latency`` 17).

The sign-off run of ``signoff-15`` on the final configuration (twelve runs) gave the same coverage and
mutant figures as the trial below, which ran with ``result_stall`` as a thirteenth run. The coverage
and mutant checks (``--only coverage,mutants``, ``build/signoff/eco1_mut``) pass. Line
and branch coverage are 97.9% (653 of 667) and 98.3% (292 of 297), and the points not reached are
those of release 1.2 (four ``default`` arms and the macro model). The benches catch 30 of 30 and 20
of 20 mutants, one more proved equivalent. The bench alone catches 27 of 30 and 19 of 20, and the
probe build catches the other four (11, 17, 18 and control 96), the same cases as in release 1.2. No
mutant of the default draw lies in the ECO's logic. In six further draws (``--seed 2`` to ``7``,
``build/signoff/eco1_mut_seed*``) two fell in it, the inverted ``result_ready`` term of the stall
event and the inverted reset value of the stall flag, and both were caught. The survivors of those
draws all lie in release 1.2 logic.

The wrap at 2^32 is not simulated. No run counts past 33,781 stalls (``backpressure``), so bits 16
to 31 of the counter only ever read 0. In the further draws, mutants in bits 16 and 23 of
``RESULT_COUNT`` survived for the same reason.

Formal proof of the counter
---------------------------

``make eco1-counter-proof`` (``tests/eco1_counter/prove.sh``) proves the counter's function for every
count, the high bits and the wrap included. ``tests/eco1_counter/result_stall_props.sv`` is bound into
the patched ``ksip_regs`` and keeps its own count of the cycles with ``result_stall_event`` high after
a core reset, modulo 2^32; the assertion is that ``RESULT_STALL_COUNT`` equals it in every cycle
after the first core reset, with the scan test enable held low. CLEAR and register writes are not
inputs of the reference, so the proof also shows that they leave the counter unchanged. SymbiYosys
proves it by k-induction at depth 4 (``multiclock on``, so the clock gates are timed as gated
clocks), with ``tests/eco1_counter/icg_model.sv`` standing for the kit's clock gate: a latch that is
open while ``CLK`` is low passes ``ENA | SE``, and ``GCLK`` is ``CLK`` with the latched enable. The
proof is of the RTL; sign-off's ``equiv`` check carries it to the ECO's netlist.

The script then runs the same proof on three mutants and fails unless each is refused with a failed
assertion: bits 31 to 16 that never change (``high_half``), a counter that stops at 2^32 - 1
(``saturate``), and a counter that CLEAR also resets (``clear``). The first two are refused in the
induction step, since no bounded trace from reset reaches 2^16 stalls; the third likewise, since a
CLEAR needs more than the four steps of the base case to cross the register interface. A fourth
edit, a counter that adds 2, was refused in the base case at step 3 when the proof was written,
which shows that the assertion is reached from reset. The proof and the three mutants take about
4 s; CI runs them in ``ci-model``, and ``make signoff`` after the ECO's own checks.

Release 1.4 targets check
-------------------------

``scripts/release14_targets.py`` holds each row of the release 1.4 targets on one build and fails
``make signoff`` on a miss, a missing report or a figure that it cannot read.
``tests/release14_targets/faults.sh [BUILD]`` copies the check's inputs from a build folder that
passes (the three ``report.json`` files, ``build/eco2/checks``, the swap list and the chain report),
puts one fault into each copy and expects the check to fail on every copy; the hash file is compared
with the checkout's ``build/``. Run ``targets-faults-1`` on the build folder of ``eco2-1``
(``runs/eco2-1/targets_faults.txt``): the unchanged copy passed all 69 rows, and each fault below was
refused with exit status 1.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Fault in the copy
     - Row that missed
   * - ``setup_slack_func_SS_ns`` of ``ksip_eco2`` set to 0.020
     - ``setup slack SS func (ps)``: +20.0 against at least +25.0
   * - ``hold_slack_shift_FF_ns`` set to -0.001
     - ``hold slack FF shift (ps)``: -1.0 against at least 0
   * - ``cells_added`` set to 1
     - ``cells added``: 1 against 0
   * - the measured mean ``clk`` arrival at TT 1 ps later
     - ``sign-off mean clk arrival TT (ps)``: 256.40 against the declared 255.40
   * - the sequential leakage after the stage set to 0.600 mW
     - ``SS leakage of the standard cells (mW)``: 0.786 against at most 0.727
   * - one hash of ``runs/signoff-17/databases.sha256`` altered
     - ``release 1.2 and 1.3 databases equal to signoff-17``: 1 differ
   * - the worst ``clk`` slew of the TT shift-mode clock check set to 60.6 ps
     - ``clock tree slew, every corner and mode (ps)``: 60.6 against at most 60.0
   * - chain 3 given 1,101 flops in the chain report
     - ``longest clk chain (flops)``: 1,101 against at most 1,100
   * - the ``placement`` item of sign-off's ``frozen`` check set to fail
     - ``frozen placement``
   * - the last line of the swap list removed
     - ``cells resized, sign-off against the stage's list``: 31,409 against 31,408
   * - the Vt report after the stage removed
     - none: the check stops with ``FAIL: missing .../checks/vt/after.txt``

The script is not part of ``make signoff`` or CI; it needs a built ``eco2`` folder and its sign-off
reports.

Repair ECO bench (release 1.5)
------------------------------

Release 1.5's bench is the release 1.3 bench with ``eco/eco3/tb.patch``, which ``make eco3-sources``
applies after ``eco/tb.patch`` to copies in ``build/eco3/src``. The reference model does not change,
because it has no clocks, reset synchronizer, register crossing or sweep. The reset figures of the
bench follow from one parameter, ``RESET_SYNC_STAGES`` (9; 2 gives release 1.4's figures exactly):

- In the functional mode the stream outputs are checked low from the eleventh ``clk`` edge after
  ``rst_n`` falls, ``key_ready`` is expected at ``r+9`` (``r+10`` is left open), no beat before
  ``r+265`` and ``digit_ready`` by ``r+271``. In test mode ``key_ready`` rises at ``r``, no beat is
  taken before ``r+256`` and ``digit_ready`` rises by ``r+262``.
- The monitor fails any rise of ``reg_ack`` from the eleventh ``clk`` edge after the fall of ``rst_n``
  (the first in test mode) until the core has left reset. An acknowledge that was already high is not
  a rise. The release 1.2 bench started this check at the sixth ``cfg_clk`` edge after the fall, when
  the front end had already seen the reset, so it passed every acknowledge that raced the reset.
- ``reset_crossing`` sorts each access by the time at which ``reg_ack`` rose against the in-reset
  edge. An access acknowledged before it keeps the outcome from before the reset. Every other access
  must be replayed with the state after the reset: a write of ``PRIME[4]`` reads back, a read returns
  the value after the reset, and a ``GEOMETRY`` write is refused, because its replay falls in the sweep
  that follows the reset.

Two tests are new. The bench holds twelve runs, the most that sign-off takes, so each runs after an
existing test in the same run (``+next_test`` and ``+next_seed``), and each can be run alone:

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Test, run
     - What it checks
     - On release 1.4's RTL
   * - ``reset_ack_race``, after ``resets``
     - In both modes, at four phases of ``cfg_clk`` against ``clk``, a write of 0x8FFF0001 to
       ``PRIME[3]`` whose acknowledge delay is first measured without a reset, then ``rst_n`` falls at
       29 times from 13 ns before to 1 ns after the acknowledge, in 0.5 ns steps. Any race lies within
       11 ns after the fall, so these times cover it. ``PRIME[3]`` must read 0x8FFF0001 after the
       sweep unless ``reg_ack`` rose before the in-reset edge. Reads of ``PRIME[3]`` and ``GEOMETRY``
       writes are raced the same way at one phase each, 174 accesses a mode.
     - fails: ``PRIME[3] reads 0x00000000, expected 0x8fff0001``, with ``reg_ack`` 3.5 to 10.5 ns
       after the fall in the functional mode (14 of 29 times at each phase) and 0.5 to 8.5 ns in test
       mode (16 of 29)
   * - ``clear_last_edge``, after ``config``
     - A CLEAR is timed from the ports first (it executes 13 edges after the last ``clk`` edge before
       ``reg_req``). With ``P`` = 30, ``T`` = 2, ``D`` = 6 in limb-major order at full rate, a second
       CLEAR 260 or 264 cycles after the first, with the digit stream stopped 0 to 3 edges early,
       executes from 4 edges before to 3 after the sweep's last edge. After a core reset, CLEAR
       executes at ``r+261`` to ``r+267``. Each case must read ``sweep_active`` 0 within 300 cycles,
       take a ``GEOMETRY`` write at a tile start and abandon a tile on a later CLEAR.
     - fails: ``CLEAR 264 edges after a CLEAR: STATUS 0x00000200, sweep_active should be 0``, then
       ``GEOMETRY write 0x00140413 should be taken``; after the reset, ``CLEAR at r+257``
   * - Monitor, ``reg_ack`` in the core reset
     - as above
     - fails in ``resets`` and ``reset_crossing``: ``reg_ack rose while the core was in reset``
   * - ``reset_crossing`` outcomes
     - as above
     - with the monitor check off in a scratch copy, 20 failures, for example ``write replayed after
       the core reset left PRIME[4] 0x00000000``

The release 1.4 column was run with the patched bench built with ``RESET_SYNC_STAGES`` = 2, on the
release 1.3 RTL, in a scratch folder outside the repository; the other nine runs passed there. The
front end's reordered WAIT alone is not a repair: with release 1.5's RTL changed back to a two-flop
core synchronizer and no pin synchronizer for the front end, and the bench built with
``RESET_SYNC_STAGES`` = 2, ``reset_ack_race`` (seed 16), ``resets`` (seed 10) and ``reset_crossing``
(seed 11) each fail with ``reg_ack rose while the core was in reset``. On
release 1.5's RTL all twelve runs pass (``signoff run signoff/ksip_eco3.toml --only design,bench``),
and eight more seeds of ``clear_last_edge`` and three of ``reset_ack_race`` passed in the scratch
folder. The margin of the repair when the first synchronizer flop goes metastable (about 1 ns) cannot
be shown by a simulation without delays; it is derived in the plan (KSIP slice design, Repair ECO 3).

The four-state reset check (``tests/reset_tb.sv``) takes the same figures from its parameter
``CORE_DELAY`` (the synchronizer's flops beyond two), which ``make`` sets to 7 for release 1.5's
netlist. With 0 it fails on release 1.5's synthesized netlist (``key_ready does not rise at r+2 or
r+3``, ``digit_ready does not rise between r+257 and r+264``), and with 7 it passes.

Release 1.6 targets check
-------------------------

``scripts/release15_targets.py`` holds the release 1.6 targets, which are release 1.5's with two
rows changed: the clock slew row reads ``scripts/clock_driver_check.tcl`` as well as
``scripts/clock_check.tcl``, and a row compares sign-off's ``cells_resized`` with the clock driver
stage's list (``build/eco3/flow/reports/eco3_drivers.txt``). The targets checks of releases 1.2 to
1.4 read the driver check in their clock slew rows too, and each of them misses that row on its
release's database with 63.8 ps (``runs/signoff-21/release12_14_targets.txt``).
``tests/release15_targets/faults.sh [BUILD]`` puts one fault into each copy of the check's inputs.
Run ``targets-faults-3`` on the ``signoff-21`` build (``runs/signoff-21/targets_faults.txt``): the
unchanged copy passed all 40 rows, and each of the sixteen faults was refused with exit status 1,
among them the worst ``clk`` driver slew of the FF functional-mode driver check set to 60.6 ps
(``clock slew, all pins, corners and modes (ps)``: 60.6 against at most 60.0) and ``cells_resized``
raised by one (``start cells resized, against the stage's list``: 3 against 2). The script is not
part of ``make signoff`` or CI. ``tests/release14_targets/faults.sh`` was not run again: its
unchanged copy of a release 1.4 build now misses the clock slew row.
