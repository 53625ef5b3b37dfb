# KSIP slice

KSIP is the evaluation-key inner-product slice of a CKKS/BGV accelerator. It takes NTT-domain digit
coefficients and evaluation-key limb pairs, multiplies each digit coefficient by both key components
in two multiplier lanes, keeps the unreduced 64-bit sums in four 256x128 accumulator SRAMs, and reduces
each sum once per prime with two Barrett reducers. Residues are 28-bit and canonical. The slice is one
flat block on ASAP7 at 1.0 GHz, about 66,000 placed standard cells and six SRAM macros.

![Routed layout, run signoff-7, whose final database signoff-9 repeats byte for byte](runs/signoff-7/layout.png)

**Status: release 1.1, commit `1170c52`, signed off by `make signoff` from a clean checkout of
that commit (`signoff-9`), with its release run (`release-3`) passing with nothing open.** A fresh
clone at `1170c52` with an empty build folder ran a plain `make signoff` at the flow's eight
threads: it rebuilt the design from synthesis to the hand-off views, gave SIGNOFF PASS (29 passed,
`rebuilt` 4 of 4 against the committed views, `record` 17 of 17 against `runs/signoff.csv`), and
every own check passed (`make signoff rc=0`, 3 hours 2 minutes). `signoff run --release` on the same
build then gave SIGNOFF PASS with nothing open. Every database of that build equals byte for byte
those of the two earlier clean builds `signoff-7` and `signoff-8` (`runs/signoff-9.rst`), so the
flow repeats itself from a fresh clone. Release 1.0 (`71ba386`) was signed off on one clean build
(`signoff-3`), which a second clean build of its flow inputs did not repeat (`signoff-5`); the two
causes, OpenROAD's `optimize_mirroring` and the tree stage's numbering of the macro clock buffers by
database handle, were removed before release 1.1 (`runs/signoff-7.rst`). What remains open is listed
below.

**Release 1.2 (clock tree and scan order) is in progress and not signed off.** The flow at the head
rebuilds the clock tree stage, restitches the scan chains on the built tree, clocks the macros at
the mean flop arrival and adds no clock buffer after routing (`doc/plan.rst`, Clock trees and Scan).
Its builds so far (`runs/tree-2.rst`):
- `signoff-10`, a fresh clone of `f214cc4`, stopped in the ECO stage on rule-check markers that
  the ECO added. Since `44ab4df` and `7fc5e03` the ECO stage clears only the changed cells' nets
  and routes again only the nets of added markers; on that database it then converged.
- `signoff-11` (`7fc5e03`, not a clean checkout) ran to a full sign-off run: SIGNOFF FAIL. Its
  `equiv`, `rtl` and `gatesim` checks failed on one register, `u_result_queue.result_data[17]`,
  whose logic the scan restitch had changed at the end of chain 1. `2e21e7a` fixes the restitch.
- `signoff-12` (`2e21e7a`, not a clean checkout) had routed, with no overflow and +29.4 ps of setup
  at SS extracted, and was in its ECO stage when this was written, so it has no sign-off figures.

Release 1.2 still needs, from a build of its flow, its views and record rewritten
(`make views-commit`, `make signoff-record`), and then a `make signoff` from a fresh clone of that
commit.

## Release 1.2 against release 1.1

Release 1.1 figures are from `signoff-9` (`1170c52`). Release 1.2 figures are from `signoff-11`
(`7fc5e03`): sign-off, and the own clock check, Vt report and leakage report on its final database. The scan restitch defect of that
build changes one register's logic and not these figures; `signoff-12` is to repeat them.

| Figure | Release 1.1 | Release 1.2 target | Release 1.2, `signoff-11` |
|---|---|---|---|
| Hold delay cells | 7,437 in the final database (7,536 in `signoff-3`) | at most 1,200 | 959 (873 tree stage, 51 global routing, 35 ECO) |
| Placed standard cells | 66,200 | at most 62,000 | 60,171 (`make vt-report`'s script on the final database) |
| Clock buffers by Vt | 1,076 tree, 40 latency, 55 balancing, 10 split, 3 repeater, 2 root, 10 macro, all SLVT | balancing, split, repeater not SLVT | 459 balancing, 15 split, 2 repeater, 2 root, 11 macro, all LVT; 1,076 tree and 40 latency buffers SLVT; load cells 271 LVT and 328 SLVT |
| `clk` skew at SS | 98.3 ps | at most 60 ps | 37.0 ps (final database, extracted, functional mode) |
| Latest `clk` sink at SS | 387.9 ps | at most 360 ps | 357.0 ps |
| Port-register mean `clk` arrival, SS, TT, FF | 303.2, 238.1, 204.1 ps | within 10 ps, or declared | 313.7, 242.8, 204.7 ps: 10.5 ps later at SS, so it is to be declared as an interface change |
| Setup slack at SS | +12.3 ps | at least +25 ps | +32.0 ps |
| Hold slack, worst | +9.6 ps | not negative | +5.6 ps |
| Clock-tree slew | 54.3 ps | at most 60 ps, no clock buffer after routing | 51.2 ps at SS; the ECO stage added no clock buffer |
| Workload power | 68.774 mW | lower | 68.804 mW: missed by 0.03 mW |
| SS leakage, RVT and SLVT after recovery | 1.815 mW, 38.4%, 6.1% | not higher, at least 35%, at most 25% | 1.785 mW, 38.1%, 6.4% (before recovery 1.949 mW, 6.9% SLVT) |
| Router violations, DRC, LVS | 0, 0, pass | the same | 0, 0, pass |

## Targets and measured results

Figures are from `signoff-9`, the clean-checkout `make signoff` of the release commit `1170c52`
(own checks, `make vt-report` and `make handoff-figures` in its build folder), and its release run
`release-3`. Its databases equal those of `signoff-7`, whose views and record are committed.
Release 1.0's figures (`signoff-3`, `d445663`) are in `runs/signoff-3.rst`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS with OCV and 30 ps uncertainty | slack >= 0 at 1.0 GHz | +12.3 ps at SS (+205.9 TT, +279.5 FF; shift mode +318.3 at SS), extracted wires | `signoff-9`, `1170c52` |
| Hold at FF (and SS), both modes | slack >= 0 | +9.6 ps at FF, +38.7 at SS, +22.4 at TT; every scan hop timed in the shift mode | `signoff-9`, `1170c52` |
| Clock-path slew, every tree pin, every corner and mode | at most 60 ps | 54.3 ps at SS, 49.6 at TT, 49.9 at FF (own check, both modes) | `signoff-9`, `1170c52` |
| `clk` insertion delay and skew at SS | at most 400 ps and 100 ps | 289.5 to 387.9 ps, skew 98.3 ps (both modes) | `signoff-9`, `1170c52` |
| Limb of 1,024 coefficients, three digits, limb-major | at most 1,536 cycles | 1,536 | bench `workload`, `signoff-9` |
| Result latency after the last digit | at most 20 cycles | 17 | bench `workload`, `signoff-9` |
| Cell count | about 52,000 | 59,472 synthesized; 66,200 placed standard cells by our Vt count (sign-off's placed_cells: 66,344), no fill or taps | `signoff-9`, `1170c52` |
| Outline | 2:1, long edge south, 54% start | die 232.74 x 116.37 um (27,084 um2, goal at most 27,100), 54.1% as sized at RTL freeze, 60.2% routed | `signoff-9`, `1170c52` |
| SLVT share during closure | at most 25% of cells | 6.9% before recovery, 6.1% after | `signoff-9`, `1170c52` |
| RVT share after recovery | at least 35% of cells | 11.2% before recovery (the hold delay cells), 38.4% after | `signoff-9`, `1170c52` |
| Static IR drop | within 2% per rail | 1.08% at 68.8 mW | `signoff-9`, `1170c52` |
| Scan shift through all nine chains, four-state reset | no miss | both pass on the final netlist | `signoff-9`, `1170c52` |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 with the pin probes; by the bench alone, which binds at a release, 27 of 30 and 20 of 20 | `signoff-9`; bench alone `release-3`, `1170c52` |
| Coverage of lines and branches | 90% | 97.9% and 98.3% | `signoff-9`, `1170c52` |
| Routed GDS, DRC, LVS, sign-off | SIGNOFF PASS | SIGNOFF PASS (`make signoff` from a clean checkout, and the release run with nothing open); DRC 0 (74,865 markers in rules that stock blocks break too), LVS pass, router 0 | `signoff-9`, `release-3`, `1170c52` |

Timing figures rest on the typical-only SRAM Liberty with a 10% derate, and power and IR drop on
the macro power that the specification assumes, so those figures are estimates. Run records are in
`runs/` (`runs/runs.rst` holds the table of runs). `make handoff-figures` prints these figures from
a build folder.

Vt mix by placed standard cells (`make vt-report`, `signoff-9` database):

| Flavour | Before recovery | After recovery |
|---|---|---|
| LVT | 54,218 (81.9%) | 36,723 (55.5%) |
| SLVT | 4,545 (6.9%) | 4,040 (6.1%) |
| RVT | 7,437 (11.2%) | 25,437 (38.4%) |
| Leakage at SS, slice | 1.947 mW | 1.815 mW |

## What is closed and what is open

Closed:
- Specification (`doc/plan.rst`), interface (`doc/interface.rst`), review table
  (`doc/design_review.rst`), integration notes, verification notes, and the reference model.
- Full-size RTL and its self-checking bench (twelve runs) with pin probes at the clock gates, the
  accumulator banks and the key FIFO macros, so that every mutant drawn is caught.
- RTL freeze at `818e20b` with the outline figures; the outline is a locked goal.
- Constraints for the `func` and `shift` modes, and the flow from synthesis to GDS at a pinned
  thread count: scan stitching, clock trees to the 60 ps slew limit, routing on M2 to M7 with no
  violation, an ECO stage on the routed database, leakage recovery to 38.4% RVT, fill, GDS and the
  hand-off views.
- `make signoff` from a clean checkout: SIGNOFF PASS with every own check passing, for release 1.1
  at `1170c52` (`signoff-9`) as for release 1.0 (`signoff-3`). It compares with
  `runs/signoff.csv`; `make signoff-record` rewrites the record on purpose.
- Repeatability: three clean builds of the release's flow give byte-equal databases after every
  stage and byte-equal views, netlist and constraints (`signoff-7`, `signoff-8`, `signoff-9`;
  `runs/signoff-7.rst`, `runs/signoff-9.rst`).
- Clock slew on extracted wires: the tree stage builds and repairs the tree to 50 ps on estimated
  wires, and the ECO stage adds no clock buffer and fails on a clock pin over 60 ps (51.3 ps at most
  on the routed wires of `signoff-10`; release 1.1 repaired clock nets after routing, 54.3 ps).
- The router's markers after the ECO stage are its tiles' view, not the database's
  (`runs/eco-drc-1.rst`), so the ECO stage compares a whole-block rule check before and after
  itself, marker by marker, routes again the nets of added markers for up to five rounds, and fails
  on an added marker or a short that remains (`runs/tree-2.rst`; no marker added in `signoff-11`).
- The shift mode: the sign-off run times every scan hop behind the clock gates, and so does the
  own clock check now (`runs/shift-1.rst`).
- Hand-off views committed in `views/` and compared by sign-off (`rebuilt`), and read as the chip
  level reads them (`make view-review`, `runs/views-1.rst`); integration notes in
  `doc/integration.rst`.
- CI runs coverage with the function checks, beside the flow.

Open (sign-off has none: `signoff/pending` is empty):
- Release 1.2 is not signed off. No build of the head's flow (`2e21e7a`) has finished yet: the
  build `signoff-12` was in its ECO stage, whose first route had stopped on a pin without access
  (DRT-1231) and was being routed again after a 10 um rip-up. So the scan restitch fix has not yet
  been judged by sign-off's `equiv`, `rtl` and `gatesim`. The views and `runs/signoff.csv` are still release 1.1's,
  so a sign-off run of a release 1.2 build reports `rebuilt` and `record` misses until
  `make views-commit` and `make signoff-record` are run on a release build, and then the release
  needs a `make signoff` from a fresh clone of its commit and `signoff run --release`.
- Workload power: 68.804 mW in `signoff-11` against release 1.1's 68.774 mW, so the "lower" target
  is missed by 0.03 mW (first measured attempt). By sign-off's per-instance table, the 6,478 fewer
  hold cells saved 0.60 mW and the 459 LVT balancing buffers cost 0.62 mW of it back
  (`runs/tree-2.rst`). Trial t11 balances a clock gate whose leaves are all early with one buffer
  at the gate, which halves the balancing buffers (244) with the same skew and latest sink at the
  tree stage and 0.16 mW less estimated there, and at global routing no overflow, +32.1 ps of setup
  and 122 hold cells added; it is not in the flow yet.
- Port-register mean arrival: 313.7, 242.8 and 204.7 ps at SS, TT and FF in `signoff-11`, 10.5 ps
  later at SS than release 1.1's 303.2 ps, so beyond the 10 ps allowed. It is to be declared as an
  interface change (`signoff/interface_shift.txt`, the integration notes and the views) from the
  release build; until then the release targets check fails on it. Trial t9, which left the port
  registers' leaves unbalanced, held the mean back but raised the skew to 93 ps, and was not kept.
- `doc/integration.rst` and the committed views still describe release 1.1 (`signoff-9`); they are
  rewritten from the release 1.2 build.
- Latest `clk` sink at SS: met in `signoff-11` (357.0 ps against 360 ps) after two misses
  (`tree-1` 390.5 ps, `signoff-10` 364.5 ps); trials t8 and t10 removed the two late leaves.
- Own checks of `signoff-11`: scan shift through every chain and the four-state reset passed, and
  the clock check at SS in the functional mode passed; the other clock checks, the view review and
  the release targets check were stopped unfinished to give the machine to `signoff-12`.
- Release 1.1's clock tree, for reference: skew 98.3 ps at SS and latest sink 387.9 ps, after the
  ECO stage's clock repeater (release 1.0: 77.8 ps and 360.6 ps). The earlier rebuild of
  `runs/tree-1.rst` was not kept.
- Setup margin in release 1.1 is thin: +12.3 ps at SS in `signoff-9` (+8.8 in `signoff-3`), on the
  accumulator's forwarding select fanned out to 128 multiplexer bits. Duplicating that register
  alone (`runs/dup-1.rst`) did not help, since the tree clocked the copies late; release 1.2 keeps
  the RTL as frozen and reaches +32.0 ps at sign-off in `signoff-11` by the tree stage's balancing
  rule and setup repair to a margin.
- CI aims at 20 minutes and misses it: clean clones of `e74eabe` and `ce713ee` with an empty home
  folder, alone on the machine, passed in 26.9 and 27.5 minutes (1,615 and 1,648 s), of which
  placement took 15 and 15.5 minutes at the flow's eight threads. At `f2263bd` the same placement
  steps, with the mirroring step that was removed since, took 11.5 minutes and CI 20.5. CI runs the
  release's own placement at its thread count, so that it checks the database that the release
  builds.
- The sign-off command's `rtl` check, which compares the RTL with the synthesized netlist, is not
  a full proof: 2 of its 27,152 compare points (row 119 of residue level 4 in each Barrett reducer)
  rest on 20,000 random cycles (note in `runs/signoff-9/summary.txt`; the logs of `signoff-7` and
  `signoff-8` carry it too). The check passes with that note.
- Estimates: paths through the SRAM and register-file macros rest on their typical-only views under a
  10% derate, and power (68.8 mW) and IR drop rest on the macro power the specification assumes.
- The Liberty views carry no on-chip variation derate; the chip level applies its own
  (`doc/integration.rst`).
- Repeated code between flow stages (parasitics and report blocks in `eco.tcl`, `route.tcl` and
  `final.tcl`; the repair steps of `cts_repair.tcl` and `global_route.tcl`), found by the duplicates
  tool, is left as it is so that the committed scripts stay those that built the signed-off database.

## Building

```
make synth           # ORFS synthesis into build/flow/1_synth.v
make floorplan       # frozen outline, macros, pins, taps, power grid
make place           # scan swap and stitching, placement
make cts             # clock trees (4_1_tree), then slew repair, leaf balancing, scan order on the
                     # tree and timing repair at SS and FF (4_cts)
make route           # global and detailed routing on M2 to M7
make eco             # slew, setup and hold repair on extracted wires, touched nets routed again
make recover         # leakage recovery: logic cells with slack to RVT, wires unchanged
make final           # fill, database, DEF, netlist, GDS, SPEF, layout picture, final timing
make views           # hand-off set in build/flow/views: GDS, abstract LEF, Liberty at SS, TT and FF,
                     # netlist, SPEF, and the func and shift constraints written out in full
make views-commit    # copy the abstract and the Liberty views into views/ (committed)
make signoff         # everything above, then signoff run (compared with runs/signoff.csv) and our
                     # own checks on the final database, views included
make signoff-record  # signoff run --record: rewrites runs/signoff.csv, run on purpose
make view-review     # the views read as the chip level reads them, against the final database
make tree-report     # every clk sink's arrival at SS, by gate, stage and place
make vt-report       # Vt mix and leakage at SS before and after leakage recovery
make handoff-figures # the figures that this README and the integration notes quote, from build/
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

The test command is `make ci`. It runs the model's self-test, `signoff run signoff/ksip.toml --only
lock,design,bench,coverage,mutants`, the flow through placement, the floorplan and Vt checks, the
scan shift and four-state reset simulations, and `signoff run --early` on the placed database. The
function checks run beside the flow, and the four checks of the placed design side by side. On a
clean clone with an empty home folder it passed in 26.9 minutes alone on the machine (commit
`e74eabe`; 20.5 minutes at `f2263bd`), in 23.4 minutes (commit `71ba386`) with a sign-off
run sharing the machine for the first 15 of them, and in 26.5 minutes (commit `8cbce1a`) beside two
flow runs; synthesis and placement at the flow's eight threads take most of it. CI does
not run the routing stages or the whole sign-off, which `make signoff` does (3 hours 2 minutes
from a clean checkout in `signoff-9`).

## Tools

- `signoff` (the project's sign-off command; only SIGNOFF PASS signs off)
- OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD and OpenSTA
- Yosys with `read_slang`, Verilator, Icarus Verilog
- Python 3.11 (standard library only) for the reference model and the clock tree summary
- ImageMagick `convert`, only to reduce the committed layout pictures

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `models/` | simulation models of the two SRAM macros, written from their pins |
| `tb/` | the top-level bench and its pin probes |
| `model/` | the reference model |
| `tests/cases/` | inputs written by the project (the prime list, generated by the model) |
| `constraints/` | SDC by mode, with shared files by clock and interface |
| `flow/` | ORFS synthesis settings and the OpenROAD stage scripts |
| `scripts/` | own checks that sign-off does not make, and the tree, Vt and leakage reports |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `views/` | the hand-off abstract and Liberty views, written by `make views` and copied by `make views-commit` |
| `doc/` | specification, interface, review table, integration and verification notes |
| `runs/` | the run table, run records, report excerpts and layout pictures |
