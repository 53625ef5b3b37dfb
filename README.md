# KSIP slice

KSIP is the evaluation-key inner-product slice of a CKKS/BGV accelerator. It takes NTT-domain digit
coefficients and evaluation-key limb pairs, multiplies each digit coefficient by both key components
in two multiplier lanes, keeps the unreduced 64-bit sums in four 256x128 accumulator SRAMs, and reduces
each sum once per prime with two Barrett reducers. Residues are 28-bit and canonical. The slice is one
flat block on ASAP7 at 1.0 GHz, about 60,000 placed standard cells and six SRAM macros.

![Routed layout of release 1.2, build signoff-13, whose final database signoff-14 repeats byte for byte](runs/signoff-13/layout.png)

**Status: release 1.2 (clock tree and scan order), commit `126291a`, signed off by `make signoff`
from a clean checkout of that commit (`signoff-14`), with its release run (`release-4`) passing with
nothing open.** A fresh clone at `126291a` with an empty build folder ran a plain `make signoff` at
the flow's eight threads: it rebuilt the design from synthesis to the hand-off views, gave SIGNOFF
PASS (29 passed, `rebuilt` 4 of 4 against the committed views, `record` 17 of 17 against
`runs/signoff.csv`), every own check passed and every row of the release 1.2 targets check passed
(`make signoff rc=0`, 1 hour 58 minutes). `signoff run --release` on the same build then gave
SIGNOFF PASS with nothing open (30 passed). Every database of that build equals byte for byte those
of `signoff-13`, the build from which the views and the record were written (`runs/signoff-13.rst`,
`runs/signoff-14.rst`). The previous release is release 1.1, commit `1170c52` (`signoff-9`,
`release-3`); it stays buildable at that commit.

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
| Clock-tree slew, every pin, corner and mode | 54.3 ps | at most 60 ps, no clock buffer after routing | 51.1 ps at SS; the ECO stage added no clock buffer |
| Workload power | 68.774 mW | lower | 68.730 mW |
| SS leakage | 1.815 mW | not higher | 1.783 mW |
| RVT after recovery, SLVT | 38.4%, 6.1% | at least 35%, at most 25% | 38.4%, 6.4% |
| Router violations, DRC, LVS | 0, 0, pass | the same | 0, 0, pass |

Attempts behind the figures (`runs/tree-1.rst`, `runs/tree-2.rst`): the latest sink was missed by
`tree-1` (390.5 ps) and `signoff-10` (364.5 ps) before the tree stage's fixes met it; power was
missed by `signoff-11` (68.804 mW, its 459 balancing buffers taking back what the fewer hold cells
saved) before gate balancing (trial t11, `5dc9778`) met it by 0.044 mW.

## Targets and measured results

Figures are from `signoff-14`, the clean-checkout `make signoff` of the release 1.2 commit
`126291a`, and its release run `release-4` (`runs/signoff-14/`); its databases equal those of
`signoff-13`, whose build folder gave `make vt-report` and `make handoff-figures`
(`runs/signoff-13/`). Release 1.1's are in `runs/signoff-9.rst` and release 1.0's in
`runs/signoff-3.rst`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS with OCV and 30 ps uncertainty | slack >= 0 at 1.0 GHz | +32.0 ps at SS (+208.6 TT, +288.0 FF; shift mode +281.3 at SS), extracted wires | `signoff-14`, `126291a` |
| Hold at FF (and SS), both modes | slack >= 0 | +5.8 ps at FF, +25.7 at SS, +13.8 at TT; every scan hop timed in the shift mode | `signoff-14`, `126291a` |
| Clock-path slew, every tree pin, every corner and mode | at most 60 ps | 51.1 ps at SS, 46.6 at TT, 47.6 at FF (own check, both modes) | `signoff-14`, `126291a` |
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

Closed:
- Specification (`doc/plan.rst`), interface (`doc/interface.rst`), review table
  (`doc/design_review.rst`, with the release 1.2 rows T1 to T5), integration notes for release 1.2,
  verification notes, and the reference model.
- Full-size RTL and its self-checking bench (twelve runs) with pin probes at the clock gates, the
  accumulator banks and the key FIFO macros, so that every mutant drawn is caught.
- RTL freeze at `818e20b` with the outline figures; the outline is a locked goal. Release 1.2 keeps
  the RTL and the testbench as frozen.
- Constraints for the `func` and `shift` modes, and the flow from synthesis to GDS at a pinned
  thread count: scan stitching, then restitching on the built tree, clock trees built and repaired
  to 50 ps on estimated wires with leaf and clock-gate balancing, routing on M2 to M7 with no
  violation, an ECO stage on the routed database that adds no clock buffer, leakage recovery to
  38.4% RVT, fill, GDS and the hand-off views.
- Release 1.2's targets, every one met (table above), with views and record written from
  `signoff-13` and repeated by the clean checkout `signoff-14` (`126291a`).
- `make signoff` from a clean checkout: SIGNOFF PASS with every own check passing for release 1.2
  at `126291a` (`signoff-14`), release 1.1 at `1170c52` (`signoff-9`) and release 1.0
  (`signoff-3`), each with its release run passing with nothing open. It compares with
  `runs/signoff.csv`; `make signoff-record` rewrites the record on purpose.
- Repeatability: the clean build `signoff-14` gave databases, netlist and views byte-equal to those
  of `signoff-13`, as three clean builds of release 1.1 did (`runs/signoff-7.rst`,
  `runs/signoff-9.rst`, `runs/signoff-14.rst`).
- The ECO stage compares a whole-block rule check before and after itself, marker by marker, routes
  again the nets of added markers for up to five rounds, and fails on an added marker or a short.
  On a pin without access (DRT-1231) it first clears only the nets of that pin's cell; in
  `signoff-13` that routed with no marker added, where clearing 10 um had left 19 that did not go
  away (`runs/tree-2.rst`).
- The shift mode: the sign-off run times every scan hop behind the clock gates, and so does the
  own clock check (`runs/shift-1.rst`).
- Hand-off views committed in `views/` and compared by sign-off (`rebuilt`), and read as the chip
  level reads them (`make view-review`, `runs/views-1.rst`); integration notes in
  `doc/integration.rst`.
- CI runs coverage with the function checks, beside the flow.

Open (sign-off has none: `signoff/pending` is empty):
- Three mutants survive the bench alone (survivors 11, 17 and 18 of the release run: a clock gate's
  test enable stuck at 1, a bank's write enable stuck at 1 and a key FIFO's write clock inverted),
  as in release 1.1. The pin probes catch all three; the bench is locked for this release, so no
  test was added.
- In the clean checkout's `make signoff` the `lock` check was not applicable, because that clone lay
  where the command finds no locked copies; the release run's checkout of the same commit, over the
  same build, compared them (`lock` 3 of 3).
- Margins that release 1.2 leaves thin: the latest `clk` sink at SS is 3.2 ps inside its 360 ps
  target, power 0.044 mW below release 1.1's, and the port-register mean 0.2 ps inside the 10 ps
  window at SS. Hold at FF is +5.8 ps.
- The sign-off command's `rtl` check, which compares the RTL with the synthesized netlist, is not
  a full proof: 2 of its 27,152 compare points (row 119 of residue level 4 in each Barrett reducer)
  rest on 20,000 random cycles (note in `runs/signoff-9/summary.txt`, and again in
  `runs/signoff-14/summary.txt`). The check passes with that note.
- Estimates: paths through the SRAM and register-file macros rest on their typical-only views under a
  10% derate, and power (68.7 mW) and IR drop rest on the macro power the specification assumes.
- The Liberty views carry no on-chip variation derate; the chip level applies its own
  (`doc/integration.rst`).
- CI aims at 20 minutes: clean clones with an empty home folder passed in 16.1 minutes at
  `9470b04` with nothing else running, and in 12.7 minutes at `5dc9778` beside a flow run, on this
  machine; on earlier machines clean clones alone took 26.9 and 27.5 minutes (`e74eabe`,
  `ce713ee`).
- Repeated code between flow stages (parasitics and report blocks in `eco.tcl`, `route.tcl` and
  `final.tcl`; the repair steps of `cts_repair.tcl` and `global_route.tcl`), found by the duplicates
  tool, is left as it is so that the committed scripts stay those that built the signed-off database.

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
clean clone with an empty home folder it passed in 16.1 minutes on this machine (commit `9470b04`,
nothing else running) and in 12.7 minutes beside a flow run (`5dc9778`); on earlier machines it
passed in 26.9 minutes alone on the machine (commit
`e74eabe`; 20.5 minutes at `f2263bd`), in 23.4 minutes (commit `71ba386`) with a sign-off
run sharing the machine for the first 15 of them, and in 26.5 minutes (commit `8cbce1a`) beside two
flow runs; synthesis and placement at the flow's eight threads take most of it. CI does
not run the routing stages or the whole sign-off, which `make signoff` does (1 hour 58 minutes
from a clean checkout in `signoff-14` on this machine; 3 hours 2 minutes in `signoff-9`).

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
