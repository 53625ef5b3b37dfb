# KSIP slice

KSIP is the evaluation-key inner-product slice of a CKKS/BGV accelerator. It takes NTT-domain digit
coefficients and evaluation-key limb pairs, multiplies each digit coefficient by both key components
in two multiplier lanes, keeps the unreduced 64-bit sums in four 256x128 accumulator SRAMs, and reduces
each sum once per prime with two Barrett reducers. Residues are 28-bit and canonical. The slice is one
flat block on ASAP7 at 1.0 GHz, about 60,000 placed standard cells and six SRAM macros.

![Routed layout of release 1.6, the final database of build signoff-21](runs/signoff-21/layout.png)

**Status by release.**
- **Release 1.6 is release 1.5 with the two clock drivers that missed the clock-path slew limit
  swapped to their SLVT twins, built by the `ksip_eco3` configuration at commit `ff41e70`.**
  `make signoff` over a build folder of this checkout (`signoff-21`) gave `ksip_eco3` SIGNOFF PASS,
  and every own check and release target of release 1.6 passed; the release run of `ksip_eco3` on
  that build passed with nothing open (`release-9`). No cell moved and no wire changed.
  `make signoff` itself ends with a failure, because the own checks of releases 1.2 to 1.4, which it
  still runs, find the clock driver miss in each of them (Known issues). `make signoff` was not
  rerun from a clean checkout of this commit (What is closed and what is open).
- **Which release to take:** release 1.6. Releases 1.2 to 1.5 miss the clock-path slew limit at the
  outputs of the two key FIFO register files' clock buffers (Known issues), and releases 1.2 to 1.4
  also carry the two port faults that release 1.5 repaired; a chip that keeps one of them keeps to
  the rules of the integration notes (Known faults of releases 1.2 to 1.4).
- Release 1.5 (repair ECO 3) was signed off at commit `862e0cb` (`signoff-20`, `release-8`). It
  repairs two faults at the ports that releases 1.2, 1.3 and 1.4 all carry: a register access that
  races a core reset can be acknowledged after the core reset has acted, with its write lost, and a
  CLEAR that executes at the sweep's last edge leaves `STATUS.sweep_active` at 1 until the next core
  reset. It carries the clock driver miss.
- Release 1.4 (leakage ECO 2, Vt swaps only) was signed off at commit `412ff2e` (`signoff-19`,
  `release-7`). Its databases are unchanged by later commits (`signoff-21`).
- Release 1.3 (functional ECO 1, `RESULT_STALL_COUNT`) was signed off at commit `5db7697`
  (`signoff-17`, `release-5`). Its databases are unchanged by later commits.
- Release 1.2 was signed off at commit `126291a` (`signoff-14`, `release-4`).

The sign-off command still passes `ksip`, `ksip_eco1` and `ksip_eco2`, whose databases are those
that were signed off; its `electrical` check does not report the two clock drivers, which the own
check `scripts/clock_driver_check.tcl` measures. What is still open, thin margins among it, is
listed below.

## Known issues

Releases 1.2 to 1.5 miss the 60 ps that the constraints set on clock paths
(`set_max_transition -clock_path 60`) at two pins, at SS in both modes. By the names of the sign-off
configurations that build them:

| Item | Release | Figure at SS (limit 60 ps) |
|---|---|---|
| `ksip:electrical:slew/func/SS`, `ksip:electrical:slew/shift/SS` | 1.2 | 63.8 ps at `macro_clock_buffer_1/Y`, 63.7 ps at `macro_clock_buffer_0/Y` |
| `ksip_eco1:electrical:slew/func/SS`, `ksip_eco1:electrical:slew/shift/SS` | 1.3 | the same |
| `ksip_eco2:electrical:slew/func/SS`, `ksip_eco2:electrical:slew/shift/SS` | 1.4 | the same |
| `ksip_eco3:electrical:slew/func/SS`, `ksip_eco3:electrical:slew/shift/SS` | 1.5 (`862e0cb`) | the same; mended in release 1.6 |

The figures of releases 1.2 to 1.4 are those of `scripts/clock_driver_check.tcl` on their final
databases in `signoff-21` (`runs/signoff-21/own_checks.txt`), which equal the signed-off databases.
Release 1.5's are those that the clock driver stage read before its swap on release 1.5's routed
database (`5_recover.odb` of `862e0cb`, byte-equal to `signoff-21`'s `5_2_eco.odb`), with the same
wires as its final database; the own check did not run on release 1.5's final database. Both buffers are `BUFx12f_ASAP7_75t_L`, each
driving one key FIFO register file's `rclk` and `wclk`; in releases 1.2 to 1.4 they read 43.9 and 33.1 ps at TT and FF, and
the slew at the register files' clock pins is within the limit. The databases of releases 1.2 to 1.4
stay as signed off, since each later release is built from its predecessor's final database, so
`make signoff` keeps reporting these misses in their own checks and release targets: the clock
driver check fails at SS in both modes, and the clock slew row of the release 1.2, 1.3 and 1.4
targets misses (63.8 against at most 60 ps). They are not rows of `signoff/pending`, because the
sign-off command passes these configurations.

## Release 1.6

Release 1.6 is release 1.5 with the two clock buffers of the key FIFO register files,
`macro_clock_buffer_0` and `macro_clock_buffer_1`, changed from `BUFx12f_ASAP7_75t_L` to their SLVT
twins `BUFx12f_ASAP7_75t_SL`. Each drives one register file's `rclk` and `wclk`, and their outputs
read 63.7 and 63.8 ps at SS, over the 60 ps that the constraints set on clock paths (Known issues).
The twin has the same footprint, pins and place, so no cell moves, no wire or via changes and the
router does not run; the function, RTL, bench, ports, pins and chains are release 1.5's.

The change is a scripted stage of the ECO 3 flow, `flow/scripts/clock_drivers.tcl`. `eco3.tcl`
writes its routed database as `5_2_eco.odb` with its extraction; the new stage reads both with the
functional mode's constraints at SS and FF, walks each clock tree from its port, swaps every cell
whose output slew is over 60 ps to its SLVT twin, times the drivers again on the same wires, and
stops if one is still over the limit or has no faster twin. It writes `5_recover.odb`, which the
finishing stage reads as before, and lists the swaps in `build/eco3/flow/reports/eco3_drivers.txt`:
two cells, 63.8 to 56.1 ps and 63.7 to 56.0 ps. In `signoff-21` the stage's `5_2_eco.odb` was byte
for byte release 1.5's `5_recover.odb` (`runs/eco3-3/databases.sha256`), so the two swaps are the
only change. `signoff/ksip_eco3.toml` names both buffers under `[frozen]` `except`, and the release
1.6 targets check (`scripts/release15_targets.py`) counts sign-off's resized cells against the
stage's list and reads the new own check, `scripts/clock_driver_check.tcl`, in its clock slew row.

Figures are from `signoff-21` (`runs/signoff-21.rst`), `make signoff` at `ff41e70` over a build
folder of the same checkout: `ksip_eco3` sign-off, the own checks (`runs/signoff-21/own_checks.txt`)
and the release 1.6 targets (`runs/signoff-21/release16_targets.txt`); the `ksip_eco3` rows of
`runs/signoff.csv` are release 1.5's and sign-off's `record` check found its figures within 2% of
them.

| Figure | Release 1.5, `signoff-20` (`862e0cb`) | Release 1.6 target | Release 1.6, `signoff-21` (`ff41e70`) |
|---|---|---|---|
| `ksip_eco3` sign-off | SIGNOFF PASS, 31 passed | SIGNOFF PASS | SIGNOFF PASS, 31 passed (`frozen` 7 of 7, `goals` 9 of 9, `record` 17 of 17, `rebuilt` 4 of 4) |
| Clock slew at the pins that drive the clock nets, every corner and mode | 63.8 ps at `macro_clock_buffer_1/Y` (SS), not measured then | at most 60 ps | 58.7 ps at `macro_clock_buffer_4/Y` (SS); the two swapped buffers 56.1 and 56.0 ps |
| Clock slew at the tree's input pins and sinks, every corner and mode | 59.5 ps | at most 60 ps | 59.5 ps, at `u_datapath.u_result_queue.result_stall`'s clock pin (SS) |
| Cells resized; moved; added; start cells removed | 0 beyond the patch; 0; 73; 37 | the stage's list; 0; at most 78; the stage's list | 2, as the stage listed them; 0; 73; 37 |
| Nets of the patch routed again; neighbouring nets | 118; 40 | at most 141; at most 1,000 | 118; 40 (no net routed by the new stage) |
| Setup slack at SS | +25.7 ps | at least +25 ps | +25.7 ps |
| Hold slack at FF, both modes | +6.8 ps | not negative | +6.8 ps |
| Mean `clk` arrival at SS, TT, FF against the declared move | 335.85, 255.74, 211.39 ps | within 2 ps | 335.85, 255.74, 211.39 ps |
| `clk` insertion and skew at SS | 339.3 to 381.4 ps, 42.2 ps | latest at most 400 ps, skew at most 60 ps | 335.7 to 381.4 ps, 45.7 ps (the register files' clock pins are now the earliest sinks) |
| Workload power; SS leakage of the standard cells | 66.316 mW; 0.242 mW | at most 66.354 mW; at most 0.727 mW | 66.317 mW; 0.242 mW |
| Vt mix by placed cell count | RVT 88.6%, SLVT 0.9% | RVT at least 35%, SLVT at most 25% | RVT 88.6%, SLVT 0.9% |
| Static IR drop | 1.09% | at most 2% | 1.10% |
| Router violations, DRC, LVS | 0, 0, pass | the same | 0, 0, pass |
| Scan shift through all nine chains (longest chain), four-state reset | pass (1,097), pass | pass (at most 1,100) | pass (1,097), pass |

The release 1.6 targets check was seen to refuse sixteen faulty copies of its inputs, among them a
driver slew of 60.6 ps and one resized cell more than the stage's list, and to pass the unchanged
copy (`tests/release15_targets/faults.sh`, run `targets-faults-3`, `runs/signoff-21/targets_faults.txt`).

## Release 1.5

Release 1.5 is a functional ECO on release 1.4's final database that mends two faults which
releases 1.2 to 1.4 carry (`doc/plan.rst`, Repair ECO 3; review rows F1 to F9 in
`doc/design_review.rst`):

- **Register access and the core reset.** The front end saw the core reset through two
  synchronizers in series and the core's acknowledge through one, and tested the acknowledge first,
  so `reg_ack` could rise 3.5 to 10.5 ns after `rst_n` fell, with the core already in reset, and the
  acknowledged write was lost. Release 1.5 gives the front end its own two-flop synchronizer of
  `rst_n`, lengthens the core's to nine flops and tests the reset first. The interface specification
  now says from which `clk` edge the core counts as in reset (the 11th after the fall of `rst_n` in
  the functional mode, the first in test mode), and every figure counted from the release of `rst_n`
  moves by seven edges.
- **CLEAR at the sweep's last edge.** `sweep_active` is set only by a CLEAR that starts a sweep.

The RTL, bench and model patches are in `eco/eco3/` (the model needs none); the bench patch
restores the monitor's check that no `reg_ack` rises with the core in reset, from the in-reset edge,
sorts `reset_crossing`'s outcomes by that edge and adds `reset_ack_race` and `clear_last_edge`.
Each of these fails on release 1.4's RTL and passes on release 1.5's (`doc/verification.rst`, Repair
ECO bench); `signoff run signoff/ksip_eco3.toml --only lock,design,bench` passes and runs in CI. The
reordered WAIT alone was seen to fail the same runs (`runs/eco3-1.rst`). The interface
specification closes its open rules, and states that `scan_en` is held constant in both sign-off
modes, its change between shift and capture untimed and absent from the views. The ECO's netlist
patch is derived by `flow/scripts/eco3_patch.py` and applied by `flow/scripts/eco3.tcl` to a copy of
release 1.4's final database; `signoff/ksip_eco3.toml` holds its `[frozen]` table and goals, and
`scripts/release15_targets.py` its targets.

The stage (`runs/eco3-3.rst`, build `eco3-3` of `db6d68e`) adds 73 cells, removes 37 start cells and
routes 118 nets of the patch and 40 neighbouring nets again; the rule check after the route finds
the same 242 router markers as before it and no short. The seven new flops of the core's reset
synchronizer (`u_reset_sync.gen_delay.delay[0]` to `[6]`) lie between its two start flops, which keep
their names and places, so no start cell is renamed or moved. The builds of the stage are recorded
in `runs/eco3-1.rst` to `runs/eco3-3.rst`.

`make signoff` from a clean checkout of `862e0cb` with an empty build folder (`runs/signoff-20.rst`,
3 hours 0 minutes) rebuilt releases 1.2 to 1.5 and passed all four configurations, their own checks
and the counter's proof. Release 1.2 to 1.4 databases equal those of `signoff-17` and `signoff-19`,
and release 1.5's final database, netlist, DEF and views equal those of `eco3-3`, the build of the
stage's record (`runs/signoff-20/databases_check.txt`, which also gives why the synthesized netlist,
the GDS and the two mode SDCs differ in their bytes). The release run of `ksip_eco3` on that build
ended `SIGNOFF PASS ksip_eco3: 31 passed` with nothing open (`release-8`,
`runs/signoff-20/release_summary.txt`). The table is the release 1.5 targets check's, from
`signoff-20` (`runs/signoff-20/release15_targets.txt`, `scripts/release15_targets.py`); the
figures of `ksip_eco3` are also its rows in `runs/signoff.csv`:

| Figure | Release 1.4, `signoff-19` | Release 1.5 target | Release 1.5, `signoff-20` (`862e0cb`) |
|---|---|---|---|
| `ksip_eco3` sign-off | none | SIGNOFF PASS | SIGNOFF PASS, 31 passed (`lock` 3 of 3, `frozen` 7 of 7, `equiv` 6 of 6, `lvs`, `drc`, `rebuilt` 4 of 4, `gatesim` 24 of 24, `goals` 9 of 9, `record` 17 of 17); the release run the same, nothing open |
| Sign-off of releases 1.2 to 1.4 on the same build; their databases against `signoff-19` | PASS | PASS; 0 differ | PASS; 0 differ |
| Start cells moved (sign-off's goal, by name) | | 0 | 0 |
| Cells added; start cells removed | | at most 78 (1.5 x 52 derived); the stage's list | 73; 37, as the stage listed them |
| Nets of the patch routed again; neighbouring nets; all nets (sign-off's `nets_rerouted`) | | at most 141 (1.5 x 94); at most 1,000; at most 1,141 | 118; 40; 158 |
| Setup slack at SS | +26.0 ps | at least +25 ps | +25.7 ps |
| Hold slack at FF, both modes | +6.8 ps | not negative | +6.8 ps |
| Mean `clk` arrival at SS, TT, FF against the declared move | 335.41, 255.40, 211.10 ps | within 2 ps | 335.85, 255.74, 211.39 ps |
| `clk` skew, latest sink at SS; clock slew, every corner and mode | 41.7, 380.8; 59.4 ps | at most 60, 400; 60 ps | 42.2, 381.4; 59.5 ps at the tree's input pins and sinks; 63.8 ps at two driver pins, which the targets check did not read then (Known issues) |
| Workload power | 66.304 mW | at most 66.354 mW | 66.316 mW |
| SS leakage of the standard cells | 0.242 mW | at most 0.727 mW | 0.242 mW |
| Vt mix by placed cell count | RVT 88.6%, SLVT 0.9% | RVT at least 35%, SLVT at most 25% | RVT 88.6%, SLVT 0.9% |
| Static IR drop | 1.09% | at most 2% | 1.09% |
| Router violations, DRC, LVS | 0, 0, pass | the same | 0, 0, pass |
| Scan shift through all nine chains (longest chain), four-state reset | pass (1,097), pass | pass (at most 1,100) on ECO 3's final netlist | pass (1,097), pass |

The release 1.5 targets check was seen to refuse fourteen faulty copies of its inputs and to pass
the unchanged copy (`tests/release15_targets/faults.sh`, run `targets-faults-2`).

Every script and patch of releases 1.2 to 1.4 is still part of the build, since ECO 3 starts from
release 1.4's final database, which make rebuilds; none has left it, and all of them ran in
`signoff-20` at `862e0cb`. CI no longer runs `ksip_eco1`'s bench or `ksip_eco2`'s lock and design
checks; `make signoff` runs both configurations in full, and they last ran from CI at `a213c2d`.

## Release 1.4 against release 1.3

Release 1.4 recovers leakage on release 1.3's final database by changing cell masters between Vt
twins, which share footprint and pins, so no cell is added, removed or moved, no wire, via or filler
changes and no router runs (`doc/plan.rst`, Leakage ECO 2). The function, RTL, bench and release 1.3's
scripts stay as they are. The stage, `flow/scripts/eco2.py`, works on a copy of the ECO 1 final
database with release 1.3's extracted parasitics and the sign-off constraints. It moves the clock
tree first, in a pass of its own in which every batch is judged in fresh sessions at SS and FF in
both modes, then flops and logic in a session opened on the final tree, ordered by leakage saved per
picosecond of delay added, and finally times the result again in fresh sessions of both modes.

Release 1.3 figures are from `signoff-17` (`5db7697`). Release 1.4 figures are from `signoff-19`,
the clean-checkout `make signoff` of the release 1.4 commit `412ff2e` (`runs/signoff-19.rst`), and
its release run `release-7`: sign-off of all three configurations and `make signoff-own-eco2`, whose
targets check holds each row below. Its ECO 2 database, netlist, views and swap list are byte-equal
to those of `signoff-18` and of the trial build `eco2-1` (`runs/eco2-1.rst`, with the stage's
passes), so their figures are the same.

| Figure | Release 1.3, `signoff-17` | Release 1.4 target | Release 1.4, `signoff-19`, `412ff2e` |
|---|---|---|---|
| `ksip`, `ksip_eco1` sign-off | SIGNOFF PASS | SIGNOFF PASS, databases byte-equal to `signoff-17` | SIGNOFF PASS (30 and 31 passed); 25 of 25 databases equal `signoff-17`'s |
| `ksip_eco2` sign-off | none | SIGNOFF PASS, and `--release` with nothing open | SIGNOFF PASS (31 passed, `lock` 3 of 3, `frozen` 24 of 24, `equiv` 6 of 6, `rebuilt` 4 of 4, `goals` 10 of 10); `--release` SIGNOFF PASS with nothing open (`release-7`) |
| Cells added, removed, moved; nets routed again | | 0, 0, 0, 0 | 0, 0, 0, 0; 31,409 resized: 1,625 clock cells, 7,631 flops, 22,153 logic cells |
| SS leakage of the standard cells | 1.012 mW (flops 0.228, logic 0.361, clock 0.423) | at most 0.727 mW | 0.242 mW (flops 0.056, logic 0.112, clock 0.074) |
| Macro leakage, typical views (0.7 V, 25 C) | 0.773 mW | reported apart | 0.773 mW, an estimate; the slice's hot-corner total is not known |
| Vt mix by placed cell count | LVT 55.1%, SLVT 6.4%, RVT 38.5% | SLVT at most 25%, RVT at least 35% | LVT 10.6%, SLVT 0.9%, RVT 88.6% of 60,243 |
| Setup slack at SS | +30.5 ps | at least +25 ps | +26.0 ps |
| Hold slack at FF and SS, both modes | +5.8 ps | not negative | +6.8 ps at FF, +25.2 ps at SS |
| `clk` skew, latest sink, clock slew at SS | 37.3, 356.7, 55.1 ps | at most 60, 400, 60 ps; slew at every corner and mode | 41.7, 380.8, 59.4 ps (slew 48.6 at TT, 46.9 at FF) at the tree's input pins and sinks; 63.8 ps at two driver pins, not read then (Known issues) |
| Sign-off mean `clk` arrival, SS, TT, FF | 313.06, 242.20, 204.21 ps | declared | 335.41, 255.40, 211.10 ps (+22.35, +13.20, +6.89), declared in `signoff/interface_shift_eco2.txt` |
| Workload power | 68.643 mW | not higher | 66.304 mW |
| Static IR drop | 1.09% | at most 2% | 1.09% |
| Router violations, DRC, LVS | 0, 0, pass | the same | 0, 0, pass |
| Scan shift through all nine chains, four-state reset | pass | pass on ECO 2's final netlist | pass |

Vt mix and leakage at SS by class (`make vt-report` on `eco2-1`, whose database `signoff-19` rebuilt; classes as `scripts/vt_mix.tcl`
counts them, leakage by `report_power`'s groups):

| Class | Release 1.3 LVT / SLVT / RVT | Release 1.4 LVT / SLVT / RVT | Leakage, release 1.3 | Leakage, release 1.4 |
|---|---|---|---|---|
| Flops | 8,628 / 3 / 0 | 997 / 3 / 7,631 | 0.228 mW | 0.056 mW |
| Logic | 23,897 / 2,472 / 23,180 | 3,843 / 504 / 45,202 | 0.361 mW | 0.112 mW |
| Clock | 658 / 1,405 / 0 | 1,522 / 16 / 525 | 0.423 mW | 0.074 mW |
| All | 33,183 / 3,880 / 23,180 | 6,362 / 523 / 53,358 | 1.012 mW | 0.242 mW |

## Release 1.3 against release 1.2

Release 1.3 adds one read-only register, `RESULT_STALL_COUNT` at 0x1C, counting `clk` cycles with
`result_valid` high and `result_ready` low, and `ID` reads 0x4B530202 (interface version 0x02,
`doc/interface.rst`). Nothing else at the ports changes. The frozen design keeps its RTL, bench,
model, constraints and flow scripts, so `make` rebuilds release 1.2 byte for byte. The RTL, bench and
model changes are patches in `eco/` that make applies to copies in `build/eco1/src`. The patched RTL
is synthesized with release 1.2's settings, `flow/scripts/eco1_patch.py` derives the netlist patch
from it (the counter's cones by structure, the read leg by hand), and `flow/scripts/eco1.tcl` applies
it to a copy of release 1.2's final database (`doc/plan.rst`, Functional ECO 1; `runs/eco1-1.rst`).

Release 1.2 figures are from `signoff-14` (`126291a`), release 1.3 figures from `signoff-17`, the
clean-checkout `make signoff` of `5db7697`, and its release run `release-5` (`runs/signoff-17.rst`).
Its figures equal those of the trial build `eco1-2` (`runs/eco1-2.rst`), whose record holds the
stage's own lines. `signoff-15` (`runs/signoff-15.rst`) is the build before the ECO's leaf buffers
became LVT.

| Figure | Release 1.2 | Release 1.3 target | Release 1.3, `signoff-17`, `5db7697` |
|---|---|---|---|
| `ksip` sign-off | SIGNOFF PASS | SIGNOFF PASS, databases byte-equal to `signoff-14` | SIGNOFF PASS (30 passed, `lock` compared); every release 1.2 database equals `signoff-14`'s |
| `ksip_eco1` sign-off | none | SIGNOFF PASS, and `--release` with nothing open | SIGNOFF PASS (31 passed, `lock` 3 of 3, `rebuilt` 4 of 4, `frozen` 7 of 7, `equiv` 6 of 6, `record` 17 of 17); `--release` SIGNOFF PASS with nothing open (`release-5`) |
| Ports, pins, pin order, outline, clock tree | | unchanged (`frozen`) | unchanged, 0 changes |
| Start cells moved | | 0 | 0 (0 removed, 0 resized) |
| Cells added | | at most 1.5 x 207 derived | 212 (201 from the patch, 4 leaf buffers, 2 scan hold cells, 5 repair buffers) |
| Nets of the patch routed again | | at most 1.5 x 257 derived | 262 |
| Neighbouring nets moved by the router | | counted, at most 1,000 | 86 (sign-off's `nets_rerouted` 348 less the 262) |
| Setup slack at SS | +32.0 ps | at least +25 ps | +30.5 ps (the counter's carry chain, recovered to a 30 ps guard) |
| Hold slack at FF and SS, both modes | +5.8 ps | not negative | +5.8 ps at FF, +25.7 ps at SS |
| `clk` skew, latest sink, clock slew at SS | 37.3, 356.8, 51.1 ps | at most 60, 360, 60 ps | 37.3, 356.7, 55.1 ps (the slew at the event flop's clock pin); 63.8 ps at two driver pins, not read then (Known issues) |
| Sign-off mean `clk` arrival, SS, TT, FF | 313.0, 242.2, 204.2 ps | within 10 ps of 303.2, 238.1, 204.1 ps, or declared | 313.06, 242.20, 204.21 ps (+9.86, +4.10, +0.11); not declared |
| Workload power | 68.730 mW | at most 68.83 mW | 68.643 mW |
| RVT, SLVT share of placed cells | 38.4%, 6.4% | at least 35%, at most 25% | 38.5%, 6.4% of 60,243; the ECO's 4 leaf buffers LVT |
| Router violations, DRC, LVS | 0, 0, pass | the same | 0, 0, pass |
| Longest `clk` chain | 1,065 flops | at most 1,100 | 1,097 (chain 3); chain 4 is 1,066 and no longer inverts |

## Release 1.2 against release 1.1

Release 1.1 figures are from `signoff-9` (`1170c52`), release 1.2 figures from `signoff-14`, the
clean-checkout `make signoff` of `126291a`, whose databases equal `signoff-13`'s: sign-off, the own
clock check, `make vt-report` and `make final-targets`, which holds each row to its target and fails
`make signoff` on a miss.

| Figure | Release 1.1 | Release 1.2 target | Release 1.2, `signoff-14` |
|---|---|---|---|
| Hold delay cells | 7,437 in the final database (7,536 in `signoff-3`) | at most 1,200 | 1,031 (903 tree stage, 111 global routing, 17 ECO) |
| Placed standard cells | 66,200 | at most 62,000 | 60,031 |
| Clock buffers by Vt | 1,076 tree, 40 latency, 55 balancing, 10 split, 3 repeater, 2 root, 10 macro, all SLVT | balancing, split, repeater not SLVT | 244 balancing (37 at clock gates), 15 split, 2 repeater, 2 root, 11 macro, all LVT; 1,076 tree and 40 latency buffers SLVT |
| `clk` skew at SS, each mode | 98.3 ps | at most 60 ps | 37.3 ps in both modes |
| Latest `clk` sink at SS | 387.9 ps | at most 360 ps | 356.8 ps |
| Port-register mean `clk` arrival, SS, TT, FF | 303.2, 238.1, 204.1 ps | within 10 ps, or declared | 313.0, 242.2, 204.2 ps (+9.8, +4.1, +0.1); within 10 ps, so not declared, and stated in the integration notes |
| Setup slack at SS | +12.3 ps | at least +25 ps | +32.0 ps |
| Hold slack at FF and SS, both modes | +9.6 ps | not negative | +5.8 ps at FF, +25.7 ps at SS |
| Clock-tree slew, every pin, corner and mode | 54.3 ps | at most 60 ps, no clock buffer after routing | 51.1 ps at SS at the tree's input pins and sinks; 63.8 ps at two driver pins, not read then (Known issues); the ECO stage added no clock buffer |
| Workload power | 68.774 mW | lower | 68.730 mW |
| SS leakage | 1.815 mW | not higher | 1.783 mW |
| RVT after recovery, SLVT | 38.4%, 6.1% | at least 35%, at most 25% | 38.4%, 6.4% |
| Router violations, DRC, LVS | 0, 0, pass | the same | 0, 0, pass |

Attempts behind the figures (`runs/tree-1.rst`, `runs/tree-2.rst`): the latest sink was missed by
`tree-1` (390.5 ps) and `signoff-10` (364.5 ps) before the tree stage's fixes met it; power was
missed by `signoff-11` (68.804 mW, its 459 balancing buffers taking back what the fewer hold cells
saved) before gate balancing (trial t11, `5dc9778`) met it by 0.044 mW.

## Targets and measured results

This table is release 1.2's. Release 1.6's figures against the same specification are those of the
table in Release 1.6 above (`signoff-21`): release 1.5's, except the clock slew at the pins that
drive the clock nets (at most 58.7 ps), `clk` insertion 335.7 to 381.4 ps with 45.7 ps of skew,
66.317 mW and 1.10% of IR drop. Release 1.5's figures against the same specification are those of the
table in Release 1.5 above (`signoff-20`, `862e0cb`): the bench's limb cycles (1,536) and result
latency (17 cycles) as release 1.2's, 59,267 synthesized and 60,279 placed cells, setup +25.7 ps at
SS, hold +6.8 ps at FF, `clk` insertion 339.3 to 381.4 ps with 42.2 ps of skew, clock slew 59.5 ps
at the tree's input pins and sinks and 63.8 ps at two driver pins (Known issues),
SLVT 0.9% and RVT 88.6%, 66.316 mW and 1.09% of IR drop. Release 1.4's figures against the same
specification are those of the table in Release 1.4 against release 1.3 (`signoff-19`,
`412ff2e`): the function, cell count, outline, coverage and mutant
figures are release 1.3's, since only cell masters change; setup +26.0 ps at SS, hold +6.8 ps at FF,
`clk` insertion 339.1 to 380.8 ps with 41.7 ps of skew, clock slew 59.4 ps at the tree's input pins
and sinks and 63.8 ps at two driver pins (Known issues), SLVT 0.9% and RVT 88.6%,
66.304 mW and 1.09% of IR drop. Release 1.3's figures against the same specification are those of the
table above and of `runs/eco1-2.rst` (`eco1-2`, whose databases `signoff-17` rebuilt): the same clock and function
figures within 0.1 ps where they are not listed there, setup +30.5 ps at SS (+207.9 TT, +288.5 FF),
59,224 synthesized and 60,243 placed cells, 68.643 mW and 1.09% of IR drop, and leakage at SS of
1.785 mW.

Figures are from `signoff-14`, the clean-checkout `make signoff` of the release 1.2 commit
`126291a`, and its release run `release-4` (`runs/signoff-14/`); its databases equal those of
`signoff-13`, whose build folder gave `make vt-report` and `make handoff-figures`
(`runs/signoff-13/`). Release 1.1's are in `runs/signoff-9.rst` and release 1.0's in
`runs/signoff-3.rst`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS with OCV and 30 ps uncertainty | slack >= 0 at 1.0 GHz | +32.0 ps at SS (+208.6 TT, +288.0 FF; shift mode +281.3 at SS), extracted wires | `signoff-14`, `126291a` |
| Hold at FF (and SS), both modes | slack >= 0 | +5.8 ps at FF, +25.7 at SS, +13.8 at TT; every scan hop timed in the shift mode | `signoff-14`, `126291a` |
| Clock-path slew, every tree pin, every corner and mode | at most 60 ps | missed: 63.8 ps at SS at `macro_clock_buffer_1/Y` and 63.7 at `macro_clock_buffer_0/Y`, both modes (Known issues); 51.1 ps at SS, 46.6 at TT, 47.6 at FF at the tree's input pins and sinks | driver pins `signoff-21` (`scripts/clock_driver_check.tcl`, database equal to `signoff-14`'s); input pins `signoff-14`, `126291a` |
| `clk` insertion delay and skew at SS | at most 400 ps and 100 ps | 319.5 to 356.8 ps, skew 37.3 ps (both modes) | `signoff-14`, `126291a` |
| Limb of 1,024 coefficients, three digits, limb-major | at most 1,536 cycles | 1,536 | bench `workload`, `signoff-14` |
| Result latency after the last digit | at most 20 cycles | 17 | bench `workload`, `signoff-14` |
| Cell count | about 52,000 | 59,472 synthesized; 60,031 placed standard cells by our Vt count (sign-off's placed_cells: 60,175), no fill or taps | `signoff-14`, `126291a` |
| Outline | 2:1, long edge south, 54% start | die 232.74 x 116.37 um (27,084 um2, goal at most 27,100), 54.1% as sized at RTL freeze, 57.8% routed | `signoff-14`, `126291a` |
| SLVT share during closure | at most 25% of cells | 7.5% before recovery, 6.4% after | `signoff-14`, `126291a` |
| RVT share after recovery | at least 35% of cells | 1.7% before recovery (the hold delay cells), 38.4% after | `signoff-14`, `126291a` |
| Static IR drop | within 2% per rail | 1.09% at 68.73 mW | `signoff-14`, `126291a` |
| Scan shift through all nine chains, four-state reset | no miss | both pass on the final netlist | `signoff-14`, `126291a` |
| Mutants | 26 of 30 and 14 of 20 | 100% of both sets with the pin probes; by the bench alone, which binds at a release, 90.0% and 95.0% (survivors 11, 17 and 18, as in release 1.1) | `signoff-14`, `release-4`, `126291a` |
| Coverage of lines and branches | 90% | 97.9% and 98.3% | `signoff-14`, `126291a` |
| Routed GDS, DRC, LVS, sign-off | SIGNOFF PASS | SIGNOFF PASS (`make signoff` from a clean checkout, and the release run with nothing open); DRC 0 (on the 58 of 288 windows that the deck samples; 74,883 markers in rules that stock blocks break too), LVS pass, router 0 | `signoff-14`, `release-4`, `126291a` |

Timing figures rest on the typical-only SRAM Liberty with a 10% derate, and power and IR drop on
the macro power that the specification assumes, so those figures are estimates. Run records are in
`runs/` (`runs/runs.rst` holds the table of runs). `make handoff-figures` prints these figures from
a build folder.

Vt mix by placed standard cells (`make vt-report`, `signoff-13` databases):

| Flavour | Before recovery | After recovery |
|---|---|---|
| LVT | 54,516 (90.8%) | 33,139 (55.2%) |
| SLVT | 4,484 (7.5%) | 3,869 (6.4%) |
| RVT | 1,031 (1.7%) | 23,023 (38.4%) |
| Leakage at SS, slice | 1.947 mW | 1.783 mW |

## What is closed and what is open

Closed in release 1.6 (see Release 1.6 above):
- The own check `scripts/clock_driver_check.tcl`: the slew at the clock ports and at every output
  that drives a clock tree net, at SS, TT and FF in both modes, in `make signoff-own` for every
  release (`clock-drivers`). It fails on the final databases of releases 1.2 to 1.5 with 63.8 and
  63.7 ps, and the clock slew rows of every release's targets check read it.
- The clock driver stage of ECO 3 (`flow/scripts/clock_drivers.tcl`), its `[frozen]` exceptions in
  `signoff/ksip_eco3.toml` and the resized-cell row of the release 1.6 targets check.
- `make signoff` at `ff41e70` (`signoff-21`): `ksip_eco3` SIGNOFF PASS, every own check and release
  target of release 1.6 passes; `ksip`, `ksip_eco1` and `ksip_eco2` SIGNOFF PASS with their
  databases equal to `signoff-17`'s and `signoff-19`'s.

Open in release 1.6:
- `make signoff` ends with a failure, by design of the known issues: the own checks of releases 1.2
  to 1.4 fail the clock driver check at SS, and their release targets miss the clock slew row
  (Known issues). Their databases stay as signed off.
- `signoff-21` ran over a build folder of this checkout, not from a clean checkout: its stages were
  built at `d3a6488` (release 1.2) and `4edd0a8` (ECO 1 to ECO 3), whose stage scripts equal
  `ff41e70`'s, and only the sign-off runs, own checks and targets ran again at `ff41e70`
  (`runs/signoff-21.rst`). A clean-checkout `make signoff` of
  `ff41e70` has not run.
- The sign-off command's `electrical` check passes the configurations whose drivers miss the limit;
  the own check stands in for it at the drivers.
- Thin margins: the worst clock driver is `macro_clock_buffer_4/Y` at 58.7 ps at SS (an accumulator
  bank's buffer, not swapped, since it is within the limit); the clock slew at
  `u_datapath.u_result_queue.result_stall`'s clock pin is 59.5 ps; setup at SS is +25.7 ps against
  +25 ps.
- The flow's own constraints (`constraints/ksip_flow.sdc`) set no clock-path slew limit, and the
  tree, ECO and finishing stages of releases 1.2 to 1.5 read clock slew at input pins only; they
  stay as they are, since an edit would rebuild the signed-off releases. The new stage holds the
  drivers of release 1.6 only.
- `tests/release14_targets/faults.sh` copies a release 1.4 build whose clock slew row now misses, so
  its unchanged copy fails; it has not run since.
- Release 1.1's clock drivers were not measured.
- Repeated code (`duplicates --change --base d3a6488`): `scripts/clock_driver_check.tcl` repeats the
  session set-up and report procedures of `scripts/clock_check.tcl` (the report procedures also
  stand in `scripts/view_review.tcl`), and `flow/scripts/clock_drivers.tcl` its tree walk; an edit
  of `clock_check.tcl` would rerun release 1.4's stage, which reads it.
- As in release 1.5: the metastability margin (F4), `scan_en` timing (F9) and the repeated code
  listed there.

Closed in release 1.4:
- The leakage ECO stage (`flow/scripts/eco2.py`). What its sessions need of the procedures that
  release 1.2's and 1.3's ECO and recovery scripts repeat (worst slack, swaps, limit counts) is in
  one file that they source, `flow/scripts/vt_swap.tcl`, with no third copy. Its log of candidates, kept and refused swaps by pass, class and
  cause, and slack tables from fresh sessions at the start, after the clock pass and at the end.
- `signoff/ksip_eco2.toml`, which includes its locked limits, with `[frozen]` on release 1.3's final
  database (ports, pins, pin order, outline, placement and logic kept, M1 to M9 and V1 to V9 held;
  no exception was needed) and the release 1.4 goals.
- The declared clock move (`signoff/interface_shift_eco2.txt`), the views in `views/eco2/` and the
  `ksip_eco2` rows of `runs/signoff.csv`.
- `make signoff-own-eco2`: the own clock check at SS, TT and FF in both modes, scan shift and reset
  on ECO 2's netlist, the Vt report and leakage by class, the view review and the release 1.4
  targets (`scripts/release14_targets.py`), which fail `make signoff` on a miss.
- `make signoff` builds release 1.2, ECO 1 and ECO 2 and gives each configuration its own verdict;
  make keeps going past a failed stage, so an ECO 2 failure leaves the other two verdicts standing.
- CI adds `signoff run signoff/ksip_eco2.toml --only lock,design` (17 s).
- `make signoff` from a clean checkout of the release 1.4 commit `412ff2e` passes all three
  configurations, every own check and the 69 release 1.4 target rows in 3 hours 10 minutes, and the
  release run of `ksip_eco2` passes with nothing open (`signoff-19`, `release-7`). Every release 1.2
  and 1.3 database equals `signoff-17`'s, and ECO 2's outputs repeat byte for byte (`eco2-1`,
  `signoff-18`, `signoff-19`).
- Review rows L1 to L5 (`doc/design_review.rst`).
- The release 1.4 targets check was seen to refuse eleven faulty copies of its inputs, one row of each
  kind, and to pass the unchanged copy (`tests/release14_targets/faults.sh`, run `targets-faults-1`).

Closed in release 1.5 (see Release 1.5 above):
- The repair of both faults in the RTL, bench and model patches of `eco/eco3/`, each with a bench
  test that fails on release 1.4's RTL and passes on release 1.5's.
- The ECO stage (`flow/scripts/eco3_patch.py`, `flow/scripts/eco3.tcl`), `signoff/ksip_eco3.toml`
  with its `[frozen]` table and goals, the views in `views/eco3/` and the `ksip_eco3` rows of
  `runs/signoff.csv`: SIGNOFF PASS with `signoff/pending` empty (`eco3-3`).
- `make signoff` from a clean checkout of the release 1.5 commit `862e0cb` passes all four
  configurations, every own check and the 39 release 1.5 target rows in 3 hours 0 minutes, and the
  release run of `ksip_eco3` passes with nothing open (`signoff-20`, `release-8`). Every release 1.2
  to 1.4 database equals `signoff-17`'s and `signoff-19`'s, and release 1.5's final database,
  netlist and views equal `eco3-3`'s.
- `make signoff-own-eco3` with every release 1.5 target row, and the fault cases of its targets
  check (`targets-faults-2`).

Open in release 1.5 (sign-off had none: `signoff/pending` is empty), besides the clock driver miss:
- Thin margins: the clock slew at `u_datapath.u_result_queue.result_stall`'s clock pin is 59.5 ps
  against 60 ps, and it rests on where the router takes the nets that the patch touches: in
  `eco3-2` a rerouted start net ran beside that leaf and made it 60.0 ps (`runs/eco3-3.rst`). The
  stage does not keep rerouted nets away from clock leaves; the clean-checkout rebuild `signoff-20`
  gave a final database equal to `eco3-3`'s, so the figure repeated. Setup at SS is +25.7 ps against
  +25 ps.
- `signoff-20`'s GDS, whose header holds the time it was streamed, was compared with `eco3-3`'s only
  through its sources (final database and DEF, both equal), since `eco3-3`'s GDS is not kept; the
  views' mode SDCs differ from `eco3-3`'s in the order of two lines (`runs/signoff-20.rst`).
- The repair's margin when the front end's first synchronizer flop goes metastable (about 1 ns) is
  derived in the plan and not simulated; it rests on `cfg_clk` at 4.0 ns (review row F4).
- `scan_en` is held constant in both sign-off modes: its change between shift and capture is not
  timed and the views carry no timing for it or for `scan_in` (review row F9).
- Repeated code (`duplicates --change --base a213c2d`): `flow/scripts/eco3.tcl` repeats the patch,
  placement and scan procedures of `eco1.tcl`, which stays as release 1.3 ran it, since an edit
  would rebuild release 1.3 and everything after it; `scripts/release15_targets.py` and
  `tests/release15_targets/faults.sh` repeat parts of their release 1.4 counterparts, which could
  move into `scripts/release_targets.py`.

Open in release 1.4 (sign-off has none: `signoff/pending` is empty):
- Thin margins: setup at SS is +26.0 ps against the +25 ps target, since recovery runs to a 26 ps
  guard; the clock slew at the event flop's clock pin is 59.4 ps against 60 ps (its leaf buffer
  was already LVT; the slew rose with the tree above it); hold at FF is +6.8 ps.
- The clock pass stops after 16 trials, so 6 SLVT buffers nearest the root were never tried, and 10
  more stay SLVT because their swap failed setup at SS (the 16 clock buffers left SLVT).
- Flop and logic batches are timed in the functional mode in one session with SS and FF loaded;
  the shift mode is judged only in the fresh sessions at the end of the pass (no swap went back
  there in `eco2-1`). TT is not judged by the stage; sign-off and the own clock check time it.
- The order of recovery uses each cell's added delay from the kit's SS views at one slew and load,
  not the slack that the swap uses on its paths.

Closed in release 1.3:
- `RESULT_STALL_COUNT` and `ID` version 0x02 in the interface document, marked as interface version
  0x02, with the RTL, bench and model changes as patches in `eco/` (`rtl.patch`, `tb.patch`,
  `model.patch`). `rtl/`, `tb/`, `model/`, `constraints/` and release 1.2's flow scripts are
  unchanged, and the locked copies compare equal (`lock` 3 of 3).
- The ECO bench, written from the edited interface document: every test compares the counter with
  the bench's own count once traffic stops, and the `backpressure` run ends with the new test
  `result_stall` (random result back-pressure, CLEAR, both resets, a read as the first access after
  each core reset, writes to 0x1C, its unmapped neighbours and `ID`). Each new check was seen to
  fail once on a deliberately wrong copy (`doc/verification.rst`, ECO 1 bench).
- The ECO stage on a copy of release 1.2's final database (`flow/scripts/eco1.tcl`), with the patch
  derived from the resynthesized RTL and proven against it by sign-off's `equiv`, start cells locked,
  the new gate at `u_gate_stall`'s clock node, the new flops stitched into one hop each, repair that
  touches only new cells and nets between them, a rule check before and after, recovery of the new
  cells only, fill, GDS, netlist, SPEF and views (`views/eco1/`).
- The derived counts written down before the run (`doc/plan.rst`, Derived counts) and held by the
  `frozen` figures and the release 1.3 targets check.
- `signoff/ksip_eco1.toml` with its `[frozen]` table and goals; `make signoff` runs release 1.2's
  sign-off and own checks beside the ECO stage, then the ECO's sign-off and the own checks on its
  database, and fails on any miss.
- CI runs `signoff run signoff/ksip_eco1.toml --only lock,design,bench` after release 1.2's function
  checks, the patched model's self-test and the counter's formal proof.
- The counter's formal proof (`make eco1-counter-proof`, `tests/eco1_counter/`): `RESULT_STALL_COUNT`
  equals an independent count of stall cycles after every core reset, by k-induction, so from every
  count including the wrap at 2^32; three mutants (frozen high half, saturation, reset by CLEAR) are
  each refused (`doc/verification.rst`, Formal proof of the counter).
- The ECO's four leaf buffers are LVT `BUFx6f`, as new cells start LVT (`runs/eco1-2.rst`), and the
  ECO's views name `make eco1-views` in their first line.
- The release 1.2 and ECO databases rebuild byte for byte from a clean checkout (`signoff-16`,
  `signoff-17`).
- `make signoff` from a clean checkout of `5db7697` passes (`signoff-17`), and so does the ECO's
  release run (`release-5`, SIGNOFF PASS with nothing open).
- D7: the integration notes say which arrival each clock figure uses (`doc/integration.rst`, Clock
  insertion delay).

Open from release 1.3 (sign-off has none: `signoff/pending` is empty):
- Thin margins in release 1.3: the sign-off mean `clk` arrival at SS is 0.14 ps inside its
  window (313.06 against 313.2 ps), the latest `clk` sink 3.3 ps inside 360 ps (release 1.2's
  `w1_data[122]`; the counter flops are earlier), and the clock slew at the event flop's clock pin
  55.1 ps against 60, the load that it adds to the earliest free-running leaf, which it joins to
  hold the mean. Hold at FF is +5.8 ps. The longest `clk` chain is 1,097 flops against 1,100.
- The ECO bench never counts past 33,781 stalls, so counter bits 16 to 31 only ever read 0 and the
  wrap at 2^32 is not simulated. The formal proof covers them on the RTL, and sign-off's `equiv`
  carries the RTL to the netlist, but a mutant there would still survive the bench and its gate
  simulation.
- The ECO stage's rule check needed four rounds in `signoff-15` for a marker at the read leg's
  `core_rdata[5]` input; with the LVT leaf buffers the placement differs and `signoff-16` added no
  marker in its first round, and neither did `signoff-17`. The repeat-detection of those rounds was not changed, so a marker that
  moves between nets can still take several rounds.
- Repeated code: the ECO's route and rule-check procedures (`flow/scripts/eco_route.tcl`) and its
  recovery repeat parts of release 1.2's `eco.tcl` and `recover.tcl`, which stay unchanged so that
  they rebuild release 1.2.
- Carried over from release 1.2: three mutants survive the bench alone (survivors 11, 17 and 18; the
  pin probes catch them); the `rtl` check rests 2 of its compare points on random cycles; paths
  through the SRAM and register-file macros, power and IR drop are estimates; the Liberty views
  carry no OCV derate; repeated code between release 1.2's flow stages is left as it is.
- CI aims at 20 minutes: a clean clone of `4b54ff8` with an empty home folder passed in 21.1
  minutes (1,265 s), beside the routing of `signoff-16` on the same machine; the CI run of
  `5db7697` passed in 890 s.

## Building

```
make synth           # ORFS synthesis into build/flow/1_synth.v
make floorplan       # frozen outline, macros, pins, taps, power grid
make place           # scan swap and stitching, placement
make cts             # clock trees (4_1_tree), then slew repair, leaf and clock-gate balancing,
                     # scan order on the tree and timing repair at SS and FF (4_cts)
make route           # global and detailed routing on M2 to M7
make eco             # slew, setup and hold repair on extracted wires, touched nets routed again
make recover         # leakage recovery: logic cells with slack to RVT, wires unchanged
make final           # fill, database, DEF, netlist, GDS, SPEF, layout picture, final timing
make views           # hand-off set in build/flow/views: GDS, abstract LEF, Liberty at SS, TT and FF,
                     # netlist, SPEF, and the func and shift constraints written out in full
make views-commit    # copy the abstract and the Liberty views into views/ (committed)
make eco-sources     # copies of rtl/, tb/ and model/ with the patches of eco/ in build/eco1/src
make eco-synth       # the patched RTL synthesized with release 1.2's settings (build/eco1/flow)
make eco1            # the ECO: patch derived (eco1_patch.py), applied to a copy of release 1.2's
                     # final database (eco1.tcl), new cells recovered, fill, GDS, SPEF, netlist
make eco1-views      # the ECO's hand-off set in build/eco1/flow/views
make eco1-views-commit # copy the ECO's abstract and Liberty views into views/eco1/ (committed)
make eco2            # the leakage ECO: Vt swaps on a copy of release 1.3's final database
                     # (eco2.py), then GDS, netlist and extraction written again
make eco2-views      # the leakage ECO's hand-off set in build/eco2/flow/views
make eco2-views-commit # copy its abstract and Liberty views into views/eco2/ (committed)
make eco3-sources    # copies of rtl/, tb/ and model/ with the patches of eco/ and then eco/eco3/
                     # in build/eco3/src
make eco3-synth      # release 1.5's patched RTL synthesized with release 1.2's settings
make eco3            # the repair ECO: patch derived (eco3_patch.py) against release 1.4's final
                     # netlist, applied to a copy of its final database (eco3.tcl), clock drivers
                     # over 60 ps to SLVT (clock_drivers.tcl), fill, GDS
make eco3-views      # the repair ECO's hand-off set in build/eco3/flow/views
make eco3-views-commit # copy its abstract and Liberty views into views/eco3/ (committed)
make signoff         # everything above; release 1.2's sign-off and own checks beside ECO 1's stage,
                     # ECO 1's beside ECO 2's stage, ECO 2's beside ECO 3's stage, then ECO 3's;
                     # fails on any miss
make signoff-record  # signoff run --record for ksip: rewrites its rows of runs/signoff.csv
make signoff-record-eco1 # the same for ksip_eco1
make signoff-record-eco2 # the same for ksip_eco2
make signoff-record-eco3 # the same for ksip_eco3
make signoff-own-eco3 # the own checks and release 1.6 targets on ECO 3's final database
make signoff-own-eco2 # the own checks and release 1.4 targets on ECO 2's final database
make signoff-own-eco1 # the own checks and release 1.3 targets on the ECO's final database
make eco1-counter-proof # RESULT_STALL_COUNT by k-induction on the patched RTL, and three mutants
make view-review     # the views read as the chip level reads them, against the final database
make tree-report     # every clk sink's arrival at SS, by gate, stage and place
make vt-report       # Vt mix and leakage at SS before and after leakage recovery
make handoff-figures # the figures that this README and the integration notes quote, from build/
make handoff-figures-eco1 # the same for the ECO's final database
make reports         # timing, area and the layout picture of the placed design
make check           # floorplan, pin, chain and Vt-mix checks on the placed design
make early           # signoff run --early on the placed design
make scan-check      # scan shift simulation through every chain
make reset-check     # four-state reset simulation of the synthesized and placed netlists
make ci              # the test command: what .ci/run runs
```

Every flow stage runs at eight threads (`FLOW_THREADS` in the Makefile), the count that built the
recorded database, since the placer and the router repeat their results only at the same count.
The flow uses no mirroring step, whose choice varied between builds at the same count
(`runs/signoff-5.rst`).
`THREADS` (default 8) sets the sign-off command's jobs. Each stage writes its database to
`build/flow/` and restarts from the stage before. A stage reruns when the content of its scripts or
sources changes, not their dates, so a fresh checkout over an existing `build/` redoes only what
changed.

The test command is `make ci`. It runs the model's self-test and release 1.5's patched model's, the
counter's formal proof, `signoff run signoff/ksip.toml --only lock,design,bench,coverage,mutants` and
then `signoff run signoff/ksip_eco3.toml --only lock,design,bench` on release 1.5's patched copies,
the flow through placement, the floorplan and Vt checks, the scan shift and four-state reset
simulations, and `signoff run --early` on the placed database. Releases 1.3 and 1.4 are checked by
`make signoff` only. The function checks run beside the flow, and the four checks of the placed
design side by side. On a clean clone with an empty home folder and no variable set but PATH it passed
in 15.3 minutes at `63384dc`, beside a sign-off run at seven threads; synthesis and
placement at the flow's eight threads take most of it. CI does
not run the routing stages or the whole sign-off, which `make signoff` does (1 hour 58 minutes
from a clean checkout in `signoff-14` on this machine for release 1.2 alone, 2 hours 13 minutes in
`signoff-17` for releases 1.2 and 1.3, 3 hours 10 minutes in `signoff-19` for releases 1.2 to 1.4,
3 hours 0 minutes in `signoff-20` for releases 1.2 to 1.5).

## Tools

- `signoff` (the project's sign-off command; only SIGNOFF PASS signs off)
- OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD and OpenSTA
- Yosys with `read_slang`, Verilator, Icarus Verilog
- SymbiYosys (`sby`) with Yices (`yices-smt2`), for the counter's formal proof
- Python 3.11 (standard library only) for the reference model, the clock tree summary, the targets checks and the leakage ECO's driver
- ImageMagick `convert`, only to reduce the committed layout pictures

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `models/` | simulation models of the two SRAM macros, written from their pins |
| `tb/` | the top-level bench and its pin probes |
| `model/` | the reference model |
| `tests/cases/` | inputs written by the project (the prime list, generated by the model) |
| `tests/eco1_counter/` | the formal proof of `RESULT_STALL_COUNT` on the patched RTL, with its clock-gate model |
| `tests/release14_targets/` | fault cases of the release 1.4 targets check, run on a built `eco2` folder (`doc/verification.rst`) |
| `tests/release15_targets/` | fault cases of the release 1.5 targets check, run on a built `eco3` folder |
| `constraints/` | SDC by mode, with shared files by clock and interface |
| `flow/` | ORFS synthesis settings and the OpenROAD stage scripts |
| `scripts/` | own checks that sign-off does not make, and the tree, Vt and leakage reports |
| `signoff/` | sign-off configurations (`ksip` for release 1.2, `ksip_eco1` for release 1.3, `ksip_eco2` for release 1.4, `ksip_eco3` for release 1.5), locked limits, the declared clock move of release 1.4 and the pending list |
| `views/` | release 1.2's hand-off abstract and Liberty views, written by `make views` and copied by `make views-commit`; release 1.3's in `views/eco1/` (`make eco1-views-commit`) release 1.4's in `views/eco2/` (`make eco2-views-commit`) and release 1.5's in `views/eco3/` (`make eco3-views-commit`) |
| `eco/` | release 1.3's RTL, bench and model patches and its design file, which make applies to copies in `build/eco1/src`; in `eco/eco3/` release 1.5's, which make applies after them in `build/eco3/src` |
| `doc/` | specification, interface, review table, integration and verification notes |
| `runs/` | the run table, run records, report excerpts and layout pictures |
