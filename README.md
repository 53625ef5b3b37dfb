# KSIP slice

KSIP is the evaluation-key inner-product slice of a CKKS/BGV accelerator. It takes NTT-domain digit
coefficients and evaluation-key limb pairs, multiplies each digit coefficient by both key components
in two multiplier lanes, keeps the unreduced 64-bit sums in four 256x128 accumulator SRAMs, and reduces
each sum once per prime with two Barrett reducers. Residues are 28-bit and canonical. The slice is one
flat block on ASAP7 at 1.0 GHz, about 66,000 placed standard cells and six SRAM macros.

![Routed layout, run signoff-3](runs/signoff-3/layout.png)

**Status: release 1.0, signed off on one clean build, which a second clean build did not
repeat.** `make signoff` from a clean checkout (commit `d445663`, run `signoff-3`) rebuilt the
design from synthesis to GDS at the flow's pinned eight threads and gave SIGNOFF PASS, its figures
within the record of `runs/signoff.csv`, with every own check passing. Release 1.0 is commit
`71ba386`: the same design, with the hand-off views committed and the added checks, signed off by
`make signoff` on that clean build (`signoff-4`) and by `signoff run --release` with nothing open
(`release-1`). A fresh clone of the same flow inputs (commit `349dcab`, run `signoff-5`) gave
SIGNOFF FAIL: its Liberty views differ from the committed ones by more than the 1% that `rebuilt`
allows, and its own clock check found two clock pins at 60.5 and 60.9 ps at SS against the 60 ps
limit (59.9 ps at the same pin in `signoff-3`). The flow does not repeat itself: OpenROAD's
mirroring step gave one cell another orientation, and routing followed
(`runs/signoff-5.rst`). The ECO stage now repairs clock slew on extracted wires (commit
`49868fe`). Built on the `signoff-5` routed database (`signoff-6`), it holds every clock pin to
54.8 ps at SS, and every check passes but `rebuilt`, since the committed views are release 1.0's.
What remains open is listed below.

## Targets and measured results

Figures are from the clean-checkout build of `d445663` (runs `signoff-3`, `signoff-4` and
`release-1` on the same database).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS with OCV and 30 ps uncertainty | slack >= 0 at 1.0 GHz | +8.8 ps at SS (+209.3 TT, +289.9 FF; shift mode +324.0 at SS), extracted wires | `signoff-3`, `d445663` |
| Hold at FF (and SS), both modes | slack >= 0 | +12.0 ps at FF, +39.7 at SS, +24.6 at TT; every scan hop timed in the shift mode | `signoff-3`, `d445663` |
| Clock-path slew, every tree pin, every corner and mode | at most 60 ps | 59.9 ps at SS, 54.4 at TT, 54.1 at FF (own check); sign-off: 54.4 ps at TT. Not repeated: 60.9 ps at SS in `signoff-5` (miss); 54.8 ps with the ECO stage's clock slew repair (`signoff-6`) | `signoff-3`, `d445663`; `signoff-5`, `349dcab`; `signoff-6`, `49868fe` |
| `clk` insertion delay and skew at SS | at most 400 ps and 100 ps | 282.9 to 360.6 ps, skew 77.8 ps (both modes) | `signoff-3`, `d445663` |
| Limb of 1,024 coefficients, three digits, limb-major | at most 1,536 cycles | 1,536 | bench `workload`, `signoff-3` |
| Result latency after the last digit | at most 20 cycles | 17 | bench `workload`, `signoff-3` |
| Cell count | about 52,000 | 59,472 synthesized; 66,280 placed standard cells by our Vt count (sign-off's placed_cells: 66,424), no fill or taps | `signoff-3`, `d445663` |
| Outline | 2:1, long edge south, 54% start | die 232.74 x 116.37 um (27,084 um2, goal at most 27,100), 54.1% as sized at RTL freeze, 60.2% routed | `signoff-3`, `d445663` |
| SLVT share during closure | at most 25% of cells | 6.8% before recovery, 6.1% after | `signoff-3`, `d445663` |
| RVT share after recovery | at least 35% of cells | 11.4% before recovery (the hold delay cells), 38.5% after | `signoff-3`, `d445663` |
| Static IR drop | within 2% per rail | 1.08% at 68.9 mW | `signoff-3`, `d445663` |
| Scan shift through all nine chains, four-state reset | no miss | both pass on the final netlist | `signoff-3`, `d445663` |
| Mutants | 26 of 30 and 14 of 20 | 27 of 30 (90%) and 20 of 20 by the bench; 30 of 30 and 20 of 20 with the pin probes | `signoff-3`; probes `signoff-4` |
| Coverage of lines and branches | 90% | 97.9% and 98.3% | `signoff-3`, `d445663` |
| Routed GDS, DRC, LVS, sign-off | SIGNOFF PASS | SIGNOFF PASS; DRC 0 (74,863 markers in rules that stock blocks break too), LVS pass, router 0 | `signoff-3`, `signoff-4`, `release-1` |

Timing figures rest on the typical-only SRAM Liberty with a 10% derate, and power and IR drop on
the macro power that the specification assumes, so those figures are estimates. Run records are in
`runs/` (`runs/runs.rst` holds the table of runs).

Vt mix by placed standard cells (`make vt-report`, `signoff-3` database):

| Flavour | Before recovery | After recovery |
|---|---|---|
| LVT | 54,219 (81.8%) | 36,741 (55.4%) |
| SLVT | 4,525 (6.8%) | 4,011 (6.1%) |
| RVT | 7,536 (11.4%) | 25,528 (38.5%) |
| Leakage at SS, slice | 1.943 mW | 1.812 mW |

## What is closed and what is open

Closed:
- Specification (`doc/plan.rst`), interface (`doc/interface.rst`), review table
  (`doc/design_review.rst`), integration notes, verification notes, and the reference model.
- Full-size RTL and its self-checking bench (twelve runs) with pin probes at the clock gates, the
  accumulator banks and the key FIFO macros, so that every mutant drawn is caught.
- RTL freeze at `818e20b` with the outline figures; the outline is a locked goal.
- Constraints for the `func` and `shift` modes, and the flow from synthesis to GDS at a pinned
  thread count: scan stitching, clock trees to the 60 ps slew limit, routing on M2 to M7 with no
  violation, an ECO stage on the routed database, leakage recovery to 38.5% RVT, fill, GDS and the
  hand-off views.
- `make signoff` from a clean checkout: SIGNOFF PASS with every own check passing (`signoff-3`),
  not repeated by a second clean build (`signoff-5`, see the open items).
  It compares with `runs/signoff.csv`; `make signoff-record` rewrites the record on purpose.
- The shift mode: the sign-off run times every scan hop behind the clock gates, and so does the
  own clock check now (`runs/shift-1.rst`).
- Hand-off views committed in `views/` and compared by sign-off (`rebuilt`), and read as the chip
  level reads them (`make view-review`, `runs/views-1.rst`); integration notes in
  `doc/integration.rst`.
- CI runs coverage with the function checks, beside the flow.

Open (sign-off has none: `signoff/pending` is empty):
- Repeatability: two clean builds of the same flow inputs at eight threads part in the tree repair
  stage, where `optimize_mirroring` gave one hold cell another orientation (`runs/signoff-5.rst`;
  OpenROAD pull request 10573 gives the cause, nets of equal length taken in address order). So
  `rebuilt` passes only on the build whose views were committed, and a release cannot yet be
  repeated from a fresh clone. Taking `optimize_mirroring` out of the placement and tree repair
  stages is the change that this calls for; it moves the placement, so the design must be built
  again and then repeated from a second fresh clone, which did not fit in the time left here.
- The release commit `71ba386` itself was not built from a fresh clone; `signoff-5` built its
  flow inputs and did not repeat `signoff-3`.
- The flow at the head differs from the release's by the ECO stage's clock slew repair
  (`49868fe`); `views/`, `runs/signoff.csv` and the integration notes stay those of release 1.0.
- Clock tree: the attempt of `runs/tree-1.rst` (scan order on the tree, balanced slew splits, leaf
  balancing, a 10 ps hold margin, and the duplicated forwarding select) cut the hold cells from
  7,536 to 409 and raised the flow's setup figure to +31.2 ps, but on its own placement it clocked
  two SRAM banks behind the register tree's delay chain (skew 78.8 ps), left seven clock pins over
  60 ps, and its ECO stage ended with 1,397 router violations. It is not kept. The signed-off tree
  keeps its 77.8 ps of skew and 7,536 hold cells.
- Setup margin is thin: +8.8 ps at SS in `signoff-3` (+12.1 in `signoff-5`), on the
  accumulator's forwarding select fanned out to 128 multiplexer bits through three buffers in series.
  Duplicating that register alone (`runs/dup-1.rst`) shortened that part of the path from about 400
  to 211 ps, but the tree clocked the copies on its latest leaves and the figure at global routing
  fell from +6.2 to +0.7 ps; it is not kept. The path is bound by the skew it pays, so the next
  change is in the tree.
- CI aims at 20 minutes; a clean clone of `f2263bd` with an empty home folder, alone on the
  machine, passed in 20.5 minutes (1,229 s). Synthesis and placement at eight threads take most of
  it.
- Estimates: paths through the SRAM and register-file macros rest on their typical-only views under a
  10% derate, and power (68.9 mW) and IR drop rest on the macro power the specification assumes.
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
Even at the same count the installed OpenROAD's mirroring step can vary (`runs/signoff-5.rst`).
`THREADS` (default 8) sets the sign-off command's jobs. Each stage writes its database to
`build/flow/` and restarts from the stage before. A stage reruns when the content of its scripts or
sources changes, not their dates, so a fresh checkout over an existing `build/` redoes only what
changed.

The test command is `make ci`. It runs the model's self-test, `signoff run signoff/ksip.toml --only
lock,design,bench,coverage,mutants`, the flow through placement, the floorplan and Vt checks, the
scan shift and four-state reset simulations, and `signoff run --early` on the placed database. The
function checks run beside the flow, and the four checks of the placed design side by side. On a
clean clone with an empty home folder it passed in 20.5 minutes alone on the machine (commit
`f2263bd`), in 23.4 minutes (commit `71ba386`) with a sign-off
run sharing the machine for the first 15 of them, and in 26.5 minutes (commit `8cbce1a`) beside two
flow runs; synthesis and placement at the flow's eight threads take most of it. CI does
not run the routing stages or the whole sign-off, which `make signoff` does (about two and a half
hours from a clean checkout).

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
