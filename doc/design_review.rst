Design review
=============

The plan was reviewed before design work by working concrete cases through it: ordinary operation,
limits and mode changes, and the budgets. Every row below comes with its failing case. A second reading
of the plan found the three cases S1 to S3. The fixes are part of the specification (KSIP slice
design, and Interface of the KSIP slice).

Testbench runs are named as in the bench (``workload``, ``digit_major``, ``small_tiles``, ``gaps``,
``keys``, ``backpressure``, ``primes``, ``limits``, ``config``, ``resets``, ``reset_crossing``,
``random``). The reference model's self-test (``python3 model/ksip_model.py selftest``) passes, and all
twelve bench runs pass on the frozen RTL (commit ``818e20b``, runs ``signoff-2`` and ``signoff-3``), as do the gate-level
runs on the synthesized and the final netlists. Rows whose covering item is a layout or sign-off run
name that run.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 1,024-coefficient limb with three digits in limb-major order at full rate. Each final beat
       makes two result beats and two sums per reducer. With all 512 final beats of the limb in one
       pass, final beat ``k`` has its second result beat at ``17 + k`` edges, so the fifth misses the
       20-cycle bound. Pacing them gave 2,048 cycles, not 1,536.
     - high
     - Resolved by the walk order (S1). Final beats come every third cycle and need no pacing, so the
       limb takes 1,536 cycles within the bound. The 1,536-cycle goal is a target to meet, not a
       listed miss.
     - bench run ``workload`` (``limb_cycles``, ``result_latency``)
   * - R2
     - Limb B follows a paced final pass, or the NTT neighbour leaves a one-cycle gap. Beat 0 meets
       the write-back of the beat two places before it, and a plain stall repeats at every later
       beat, locking the stream at one beat every two cycles (3,072 cycles a limb).
     - high
     - A beat that meets a conflict waits until three edges after the previous acceptance, from where
       consecutive beats do not conflict.
     - bench runs ``gaps`` and ``digit_major``
   * - R3
     - At power-up the configuration registers' clock gate opens only on a register write. The
       synchronous reset never loads, so geometry and prime table keep X (or all ones at gate level)
       and pair addresses are wrong.
     - high
     - Every clock gate's enable includes its domain's synchronous reset.
     - bench run ``resets``; the four-state reset simulation (``scripts/reset_check.sh``) passes on
       the synthesized, placed and final netlists, and sign-off's gate-level runs from random and
       all-ones starts pass on the synthesized and final netlists (runs ``route-1``, ``signoff-2``
       and the clean-checkout runs ``signoff-3`` and ``signoff-9``)
   * - R4
     - One-pair tiles with one digit, back to back. Final beat A writes zero at edge 6, but beat B of
       the next tile, accepted at edge 2, forwards A's sum and returns A's sum plus its own product.
     - medium-high
     - Forward the write-back data, which is zero after a final beat.
     - bench run ``small_tiles``
   * - R5
     - A configuration reset drops the request of a prime write that the core is still executing
       (about 40 cycles). A status read raises the request again, and the core's late acknowledge of
       the write is taken as the read's reply with stale data.
     - medium-high
     - The core serves a request only after it has seen the request low, and gives no acknowledge for
       a request that fell while it was busy. The write still commits.
     - bench run ``reset_crossing``
   * - R6
     - The core reset arrives while the acknowledge of a read is crossing and clears the held read
       data, so the port completes with zero or mixed bits while the core is in reset.
     - medium
     - Held data flops have no reset. The front end sees the core reset, holds the access without
       ``reg_ack`` and replays it after the reset.
     - bench runs ``reset_crossing`` and ``resets`` of ``ksip_eco3`` (access in the first cycle after
       each reset), whose monitor fails a ``reg_ack`` that rises with the core in reset. The bench of
       releases 1.2 to 1.4 did not check this (F8), and releases 1.2 to 1.4 do not meet it (F1).
   * - R7
     - Entry 5 is rewritten from 268,369,921 to 268,435,399 while a final beat that uses it is in the
       reducer. One stage takes the old ``mu`` and a later one the new ``q``, and lane 1 may use the
       other prime entirely.
     - medium
     - Each final beat reads its entry once, at stage A, and carries it through both lanes. A commit
       waits until no final beat is in flight and holds new final beats off meanwhile. Entries reset
       to invalid, and an invalid entry gives zero residues and a sticky flag.
     - bench run ``primes``
   * - R8
     - ``q`` = 134,215,681 is an NTT prime below 2^28 that the plan's fixed shift refused.
     - medium
     - A per-entry shift ``s`` with ``mu = floor(2^(s+37)/q)`` on the same 37x37 datapath.
     - bench run ``primes`` with ``tests/cases/primes.memh``; model self-test (run, passes)
   * - R9
     - A tile of four pairs is cut to two after its first digit pass. Pairs 2 and 3 keep first-pass
       sums that only a core reset clears.
     - low to medium
     - A ``GEOMETRY`` write is refused while a tile is open or the sweep runs, and flagged. CLEAR
       abandons a tile and sweeps the banks.
     - bench run ``config``
   * - R10
     - ``q = 2^28 - 1`` with maximum digits and keys for 257 digits. The sum wraps past 2^64 and the
       residue is off by 256.
     - low to medium
     - The digit count is part of the geometry and is at most 256, and a write with more is refused,
       so the walk cannot make a 257th digit.
     - bench run ``limits``; model self-test (run, passes)
   * - R11
     - A credit is held about 20 cycles. Pacing spends two credits every two cycles, so 20 entries
       just suffice without transport stages, and with three stages the final pass slows to 20/23
       of the paced rate.
     - medium
     - The depth is derived from the loop: 20 credits at one result beat a cycle, one more for each
       of the three transport stages the latency bound allows, and one of margin, 24 in all.
     - bench runs ``backpressure`` and ``workload``
   * - R12
     - The banks are 84 um tall in a 112 um core. The FIFOs (33.6 um) do not fit under the component
       0 pair, and reducer 1 with the queue needs more cell area than the strip under the component
       1 pair offers.
     - medium
     - FIFOs east of the component 0 pair, reducers on the inner sides, the queue in the centre, and
       only the channel mouths, the register block and the output registers under the pairs.
     - runs ``route-1``, ``signoff-3`` and ``signoff-9``: the macros stand as planned and the design
       routes on M2 to M7 with no overflow and no router violation at 60.2% utilization
       (``runs/signoff-3/layout.png``, and ``runs/signoff-7/layout.png`` of the database that
       ``signoff-9`` repeats); the floorplan check passes on the final database
   * - R13
     - M6 and M8 are both horizontal. With straps on M5, M6, M8 and M9 only, the M9 pins reach M6
       only where straps happen to overlap, against a 2% drop budget.
     - medium
     - M7 straps join M6 to M8.
     - runs ``signoff-2``, ``signoff-3`` and ``signoff-9``: the grid check passes and the static drop is 1.08% of the 2% budget at
       the workload's power, an estimate that rests on the assumed macro power
   * - R14
     - To pop one key pair a cycle from a two-entry prefetch, the FIFO read enable must follow
       ``digit_valid`` in its own cycle, a path of 750 to 900 ps that breaks the port budget.
     - medium
     - Three prefetch entries per lane. The pop, the credits and the walk advance from D0.
     - bench run ``workload`` (one beat a cycle); run ``place-1``: the worst path from the digit port
       ends at the ``digit_ready`` flop with +278 ps at SS (``runs/place-1/digit_port_paths.txt``)
   * - S1
     - The plan's limb-major order (limb slots, then digit passes, then pairs) bunches all final
       beats of a limb into one pass and gave 2,048 cycles.
     - high
     - Limb-major order runs pairs outer and digits inner, so final beats are spread one every ``D``
       cycles. Three digits give 1,536 cycles within the latency bound.
     - bench run ``workload``
   * - S2
     - ``digit_last`` arrives in the same cycle as the transfer, after ``digit_ready`` is decided, so
       final beats could not be held off for pacing, credits or a prime commit without a same-cycle
       path from the digit port.
     - high
     - The digit count is part of the geometry, so the walk knows which beat is final in advance.
       ``digit_last`` is checked against the walk and a disagreement sets ``last_mismatch``.
     - bench runs ``config`` and ``random``
   * - S3
     - With an odd pair count, pair ``N-1`` and pair 0 share bank 0. The beat held by the conflict is
       released three edges after the previous beat, which is the same-bank write-back of that beat.
     - medium
     - The conflict rule still applies at the release edge, so such a beat waits until four edges
       after the previous beat.
     - bench runs ``small_tiles`` and ``digit_major``

Release 1.2 review
------------------

The clock tree and scan order of release 1.2 were reviewed against the records of release 1.1 and
of the earlier tree attempt (``runs/tree-1.rst``). The fixes are in the plan (KSIP slice design,
Clock trees and Scan). The covering checks are those of ``make signoff``. Which of them have run on
a release 1.2 build, and with what result, is stated in the README and in ``runs/tree-2.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - A copy of the forwarding select clocked with the read-data registers (``u_gate_read``) loads
       only on beats that read the bank. In limb-major order digits 1 and 2 forward the write-back and
       issue no read, so the copy keeps SELECT_BANK and every slot of the limb is wrong. The scan
       shift simulation opens every gate and the equivalence check runs before the tree, so neither
       sees it.
     - high
     - Release 1.2 does not duplicate the select: the RTL stays as frozen, and the setup path is
       answered in the tree stage. A later copy must load exactly when ``m3_select`` does, from
       ``u_gate_m3`` or a clone with its enable.
     - bench and gate-level runs and the equivalence check on the final netlist
   * - T2
     - A subtree held under 55 ps on estimated wires read 60.9 ps extracted, and the ECO stage's
       repeater behind a ``BUFx24`` moved the latest sink from 360.6 to 387.9 ps and the skew from 77.8
       to 98.3 ps.
     - high
     - The tree is built and repaired to 50 ps on estimated wires. The routed ECO adds no clock
       buffer, and a clock pin over 60 ps on extracted wires at SS or FF fails that stage.
     - own clock check at every corner and mode on the final database, and the ECO stage's log
       (``clock slew on extracted wires``)
   * - T3
     - Balancing the chains to within one flop changes all eight ``clk`` chain lengths, so three
       chains would stop inverting and one would start, and the tester's chain definitions would
       be wrong.
     - medium
     - The chains are restitched on the built tree with the release 1.1 count and lengths. No flop
       is added, since the select is not duplicated. The first restitch also took over, at the end
       of chain 1, a placement buffer that fed result-queue logic as well as ``scan_out[1]``, and so
       changed the next state of ``u_result_queue.result_data[17]`` (build ``signoff-11``, found by
       sign-off's ``equiv``, ``rtl`` and ``gatesim``). The walk back from each port now stops at
       the first net with another load (``2e21e7a``).
     - scan shift simulation through every chain on the final netlist, the chain table of the
       integration notes, and sign-off's ``equiv``, ``rtl`` and ``gatesim`` on the final netlist
   * - T4
     - Leaf balancing delays the early free-running leaves that hold the port registers, so the mean
       ``clk`` arrival there moves, and a chip tree built to the release 1.1 figures loses the shift in
       hold at every input port, while the block's own sign-off still passes.
     - high
     - The mean arrival at the port registers stays within 10 ps of 303.2, 238.1 and 204.1 ps at
       SS, TT and FF, or the shift is declared as an interface change in the notes and views. The
       release targets check holds it. In ``signoff-13`` it reads 313.0, 242.2 and 204.2 ps, 9.8 ps
       later at SS, so nothing is declared, and the integration notes give the new figures and the
       hold that a chip tree balanced to release 1.1 loses at the inputs.
     - view review against the final database and the insertion table of the integration notes
      
   * - T5
     - The hold delay cells leak about 0.6 nW each at SS, so removing 7,000 saves about 4 uW of
       1.815 mW, while about 180 SLVT balancing buffers (``BUFx4f``, about 164 nW each) would cancel
       the gain, since recovery never swaps a clock cell.
     - medium
     - Balancing, split, repeater and macro buffers are LVT, and the Vt report counts the clock
       cells by role and Vt. Leakage is held to no higher than release 1.1, and power is to fall
       through the delay cells' dynamic power. Balanced one leaf at a time, 459 LVT buffers took back
       the saving (``signoff-11``, 68.804 mW against 68.774); a clock gate whose leaves are all early
       now gets one buffer at its input, and ``signoff-13`` has 244 balancing buffers, 68.730 mW and
       1.783 mW of leakage at SS.
     - Vt and leakage report before and after recovery, and the sign-off power check
      

The functional ECO of release 1.3 (``RESULT_STALL_COUNT``) was reviewed against the whole plan,
and the review of release 1.2's hand-off added D7. The fixes are in the plan (KSIP slice design,
Functional ECO 1) and in the integration notes. The covering checks are those of ``make signoff``,
which runs both sign-off configurations. Their results are stated in the README and in
``runs/eco1-1.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The event flop captures ``result_ready``, so it is a port register. Release 1.2's mean
       ``clk`` arrival is 313.0 ps at SS, 0.2 ps inside the 10 ps window around release 1.1's
       303.2 ps. A late leaf for the new flops, or a reroute near the port registers, takes it out
       while the block's own sign-off still passes, since its budgets count from its own mean.
     - high
     - The mean is held to release 1.1's figures at SS, TT and FF, or declared. Sign-off's mean is
       the midpoint of the early and late arrival over every ``clk`` flop (D7), so the 32 counter
       flops count as well as the event flop. The event flop takes the earliest free-running leaf
       within 20 um of ``credit_return``, and the new gate sits beside ``u_gate_stall`` and drives
       its leaf buffers without a root buffer.
     - the release 1.3 targets check (``scripts/release13_targets.py``) on sign-off's figures, and
       the view review on the ECO's final database
   * - E2
     - The release 1.2 final database is filled, so 200 new cells find no free site, and once fill
       is out, M2 wires of unchanged nets still cross the gaps. With only the changed nets routed
       again the router stops on a pin without access, and with the wider rip-up the count of nets
       routed again overruns its bound.
     - high
     - The stage removes fill, places the new cells with every start cell locked and fills again.
       Nets that the router or the rule-check rounds had to take with them are counted apart
       (``eco1_neighbours.txt``) and held to 1,000. The ``frozen`` check does not count fill, so
       fill is not listed as an exception, and no start cell is removed.
     - the ``frozen`` check of ``ksip_eco1`` (``cells_moved``, ``cells_added`` and
       ``nets_rerouted``), the stage's rule check before and after, and the release 1.3 targets
   * - E3
     - A counter flop inserted at its nearest hop inside another gate's group makes two cross-gate
       hops, so 33 flops make up to 66, about 50 hold cells and 116 nets that the derived counts
       never saw.
     - medium
     - The 32 counter flops form one serpentine entered and left at one hop, through a hold delay
       cell each way, and the event flop joins a hop between two flops of its own leaf. The derived
       counts include both (``doc/plan.rst``), and the chain table is written again with each
       chain's length and inversion.
     - the scan shift simulation through every chain on the ECO's final netlist, the chain table
       in the integration notes, and the cells counted by ``frozen``
   * - E4
     - With the documents kept as patches, ``doc/interface.rst`` still shows ``ID`` as 0x4B530201 and
       nothing at 0x1C, while the handed-off netlist reads 0x4B530202 and a count at 0x1C.
     - medium
     - ``doc/`` is edited in place for release 1.3 and marks the new register and version as
       interface version 0x02. Only the RTL, bench and model changes are patches in ``eco/``.
     - the ECO bench, written from the edited interface document (Verification, ECO 1 bench)
   * - D7
     - The integration notes gave the mean ``clk`` arrival as 313.0 ps at SS, below the clock
       check's earliest sink of 319.5 ps, so the two figures use different arrivals, and a chip
       tree balanced to the wrong one is off by about 25 ps at SS.
     - medium
     - Sign-off's mean is the midpoint of the early and the late arrival at each ``clk`` flop, with
       extracted wires, the 5% derates and the pin driven by a ``BUFx2_ASAP7_75t_R``, averaged over
       every flop. The clock check gives the derated late arrival. The integration notes now say so
       and give both, and the chip's tree is to be balanced against the mean.
     - the release targets checks, which read sign-off's figure, and the integration notes

The leakage ECO of release 1.4 was reviewed against the whole plan and the kit's Liberty views
before the stage was written. The fixes are in the plan (KSIP slice design, Leakage ECO 2). The
covering checks are those of ``make signoff``, which now runs three sign-off configurations, and the
stage's own log. Their results are stated in the README and in ``runs/eco2-1.rst``; ``make signoff``
of the release 1.4 commit (``signoff-18``, and from a clean checkout ``signoff-19``,
``runs/signoff-19.rst``) rebuilt ``eco2-1``'s database, views and swap list byte for byte and passed
the same checks.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The sign-off SDC picks its port reference register at the mean ``clk`` arrival when it is
       read. Read once on the ECO 1 database, it picks a register at about 204 ps at FF. A clock
       batch that swaps that register's leaf buffer and the one above it adds 7.3 ps to it while the
       mean moves about 2 ps, so for the rest of the session input hold reads 7.3 ps better than it
       is, and sign-off, which picks afresh, reads about -5.3 ps on those inputs.
     - high
     - The clock swaps run as a pass of their own, and each batch is judged in fresh sessions that
       read the database and the parasitics before the constraints, so that the reference register
       is picked on the batch's tree. Flops and logic follow in a session opened on the final tree,
       and the result is timed again in fresh sessions.
     - sign-off's port and hold checks of ``ksip_eco2`` at FF in both modes, and the stage's slack
       table after the clock pass, which comes from fresh sessions (``eco2-1``: +6.8 ps at FF in
       both modes at sign-off, 2.7 ps after the clock pass)
   * - L2
     - A path launched under a leaf buffer has +30.5 ps at SS. The buffer goes from SLVT to LVT, 45.0
       to 54.7 ps, or +10.2 ps with the late derate, so the launched path falls to +20.3 ps. A rule
       that judged setup only on the paths that the delayed sinks capture would keep the swap.
     - high
     - Every batch is judged on the worst setup and hold slack of the whole block at SS and FF in
       both modes.
     - the stage's check of each batch, and sign-off's setup and hold at SS and FF (``eco2-1``: ten
       clock buffers refused by setup at SS; +26.0 ps at SS at sign-off)
   * - L3
     - The six macros' 0.773 mW comes from views characterized only at 0.7 V and 25 C, while the
       standard cells' leakage rises 6 to 10 times from TT to SS. A slice total at SS that includes
       it would be half a 25 C figure, and a chip budget of 32 slices would be too low by an unknown
       factor.
     - high
     - The target is on the standard cells at SS, at most 0.727 mW against 1.012 mW. The macros are
       reported apart as a typical-view estimate, and the documents say that the slice's hot-corner
       total is not known.
     - ``scripts/leakage.tcl`` on the ECO 2 final database, by ``report_power``'s groups (sequential,
       combinational, clock network, macros), and the release 1.4 targets check (``eco2-1``: 0.242
       mW against 1.012, macros 0.773 mW apart)
   * - L4
     - The count of 33,183 LVT cells of release 1.3 includes 8,631 flops, 278 clock buffers and 121
       clock gates, so it overstates the LVT logic cells.
     - low
     - The Vt report gives flops, logic and clock cells apart (``scripts/vt_mix.tcl``).
     - the Vt report by class before and after the stage (``eco2-1``)
   * - L5
     - A flop moved from LVT to RVT saves 21.6 nW for 21 to 24 ps of clock-to-output, while an SLVT
       ``BUFx2`` moved to LVT saves 69 nW for about 20% of its own delay. An order by class spends
       slack on flops before the larger savings.
     - low
     - The clock tree goes first in its own pass, then flops and logic together, ordered by leakage
       saved per picosecond of delay added. The delay added stands in for the slack used: it is the
       kit's SS figure for the cell alone, at a 20 ps input slew and the third load step.
     - the stage's log of candidates, kept and refused swaps by pass and class (``eco2-1``)

The rows below were found while the repair of release 1.5 was worked out against the interface
specification and the plan (KSIP slice design, Repair ECO 3), before its stage was written. The fixes are in the RTL and bench patches in ``eco/eco3``, the plan and the
interface specification. The covering checks are the bench runs of ``ksip_eco3``, which fail on
release 1.4's RTL (``doc/verification.rst``, Repair ECO bench), and those of ``make signoff``, which
now runs four sign-off configurations. The checks on the ECO's layout ran on build ``eco3-3``
(``runs/eco3-3.rst``) and again on its clean-checkout rebuild ``signoff-20``
(``runs/signoff-20.rst``), whose final database equals ``eco3-3``'s and whose release run of
``ksip_eco3`` passes (README, Release 1.5).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A ``PRIME[3]`` write whose acknowledge the core raises in its last cycles before a core reset.
       The front end sees the acknowledge through one synchronizer and the core reset through two in
       series, and tests the acknowledge first, so ``reg_ack`` rises 3.5 to 10.5 ns after ``rst_n``
       falls, with the core already in reset, and the write is lost. Reads and ``GEOMETRY`` writes
       race the same way, in both modes.
     - high
     - The front end sees ``rst_n`` through a two-flop synchronizer of its own and holds an access
       not yet acknowledged. The core's synchronizer has nine flops, so the core's state is first
       cleared after the front end holds. WAIT tests the reset ahead of the acknowledge.
     - bench run ``reset_ack_race`` (after ``resets``), and the monitor check in every run
   * - F2
     - Only WAIT's two tests swapped: the core reset still reaches the front end through two
       synchronizers in series, after the acknowledge.
     - high
     - As F1: the order of the two events is set by the synchronizer lengths, not by WAIT alone.
     - the same runs on release 1.5's RTL with the two synchronizer changes undone, which fail
       (``doc/verification.rst``, ``runs/eco3-1.rst``)
   * - F3
     - A CLEAR whose execution edge is the one at which the sweep writes its last word sets
       ``sweep_active`` again while the state machine moves on to LOAD and RUN. ``sweep_active``
       stays 1, ``GEOMETRY`` writes are refused and later CLEARs are ignored until a core reset.
     - high
     - ``sweep_active`` is set only by a CLEAR that starts a sweep. The state machine's CLEAR
       decision, the acceptance term and ``geometry_done`` were read for the same pattern and have
       none.
     - bench run ``clear_last_edge`` (after ``config``)
   * - F4
     - A ``cfg_clk`` slower than 4.0 ns: the front end then holds later than the core acts, and F1
       returns.
     - medium
     - The interface specification forbids a slower ``cfg_clk`` and the integration notes say why.
     - not covered by a test; the bench runs ``cfg_clk`` within 0.3% of 4.0 ns
   * - F5
     - The nine new flops go into the chains, and a chain that holds 1,100 flops or close to it
       exceeds the limit.
     - medium
     - The stage takes a hop only in a chain with room for the new flops.
     - the stage's chain table and the scan shift check through all nine chains on the final
       netlist of ``eco3-3`` (the longest chain at 1,097 flops), and the release 1.5 targets
       check's longest-chain row
   * - F6
     - The front end takes the start of the core reset from its pin synchronizer and the end from
       the synchronized core reset. If the first fell before the second rose, a held access could be
       served while the core is in reset.
     - medium
     - The two overlap for any reset of at least 32 ns (the interface specification, Resets, gives
       the derivation), so the minimum length stays.
     - bench runs ``resets`` and ``reset_crossing``, whose core resets include 32 ns ones
   * - F7
     - The start flop ``u_reset_sync.stages[1]`` drives the core reset tree. Seven new flops placed
       ahead of a new last stage would leave the tree on a new, unplaced driver.
     - medium
     - The RTL patch puts the seven new flops (``gen_delay.delay[0]`` to ``[6]``) between the two
       start flops, so both keep their names, places and leaf, ``stages[1]`` keeps its reset tree,
       and only its D pin is rewired.
     - the stage's own check that no start cell moved or changed master, sign-off's ``frozen``
       check (placement and clock tree: 0 changes outside the listed exceptions) and goal
       ``cells_moved`` = 0, which matches cells by name (``eco3-3``), and the four-state reset check
       on the final netlist
   * - F8
     - The bench's check that no ``reg_ack`` rises during the core reset started at the sixth
       ``cfg_clk`` edge after the fall, when the front end had already seen the reset, and
       ``reset_crossing`` expected the outcome from before the reset for every acknowledge that rose
       during it. Neither could see F1.
     - high
     - The monitor's window starts at the clk edge from which the interface specification has the
       core in reset, and ``reset_crossing`` sorts outcomes by that edge.
     - the ``ksip_eco3`` bench, which fails on release 1.4's RTL and passes on release 1.5's
   * - F9
     - ``scan_en`` is held constant by case analysis in both sign-off modes, so its change between
       shift and capture is not timed, and the functional-mode views carry no timing for it, while
       the documents gave it a 3.0 ns budget.
     - medium
     - The interface specification and the integration notes state that ``scan_en`` is held
       constant in both sign-off modes, that its change is not timed and that the views carry no
       timing for ``scan_en`` or ``scan_in``.
     - not covered by a check; the chip's test controller must change ``scan_en`` with the clocks
       stopped or time it at the chip level
