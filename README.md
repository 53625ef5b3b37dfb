# KSIP slice

KSIP is the evaluation-key inner-product slice of a CKKS/BGV accelerator. It takes NTT-domain digit
coefficients and evaluation-key limb pairs, multiplies each digit coefficient by both key components
in two multiplier lanes, keeps the unreduced 64-bit sums in four 256x128 accumulator SRAMs, and reduces
each sum once per prime with two Barrett reducers. Residues are 28-bit and canonical. The slice is one
flat block on ASAP7 at 1.0 GHz, about 66,000 placed standard cells and six SRAM macros.

![Routed layout, run route-1](runs/route-1/layout.png)

**Status: signed off (SIGNOFF PASS, run `signoff-2`).** The design is routed with no router
violation, filled and streamed to GDS, closes setup and hold at SS, TT and FF in both modes on
extracted wires at 1.0 GHz, and meets the Vt mix after leakage recovery (38.5% RVT). The RTL is
frozen. The project's own checks pass on the final database. What remains open is listed below.

## Targets and measured results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS with OCV and 30 ps uncertainty | slack >= 0 at 1.0 GHz | +7.2 ps at SS (+209.6 TT, +289.3 FF; shift mode +310.9 at SS), extracted wires | `signoff-2`, `72db9e6` |
| Hold at FF (and SS) | slack >= 0 | +11.1 ps at FF, +38.2 at SS, +24.3 at TT | `signoff-2`, `72db9e6` |
| Clock-path slew, every tree pin, every corner and mode | at most 60 ps | 58.1 ps at SS, 54.9 at TT, 54.7 at FF (own check, both modes); sign-off: 54.9 ps at TT | `route-1`, database `72db9e6`, check `7ee91f5` |
| Limb of 1,024 coefficients, three digits, limb-major | at most 1,536 cycles | 1,536 | bench `workload`, `signoff-2` |
| Result latency after the last digit | at most 20 cycles | 17 | bench `workload`, `signoff-2` |
| Cell count | about 52,000 | 59,478 synthesized (macros included); 66,281 placed standard cells after the tree, repair and ECO by our Vt count (sign-off's placed_cells: 66,425), no fill or taps | `synth-1` `818e20b`, `route-1` `72db9e6` |
| Outline | 2:1, long edge south, 54% start | die 232.74 x 116.37 um, 54.1% as sized at RTL freeze, 60.2% routed | `route-1`, `72db9e6` |
| SLVT share during closure | at most 25% of cells | 6.8% before recovery, 6.1% after | `route-1`, `72db9e6` |
| RVT share after recovery | at least 35% of cells | 11.4% before recovery (the hold delay cells), 38.5% after | `route-1`, `72db9e6` |
| Static IR drop | within 2% per rail | 1.08% (7.6 mV) at 68.9 mW | `signoff-2`, `72db9e6` |
| Scan shift through all nine chains, four-state reset | no miss | both pass on the final netlist | `route-1`, database `72db9e6`, check `7ee91f5` |
| Mutants | 26 of 30 and 14 of 20 | 27 of 30 (90%) and 20 of 20 | `signoff-2`, `72db9e6` |
| Coverage of lines and branches | 90% | 97.9% and 98.3% | `signoff-2`, `72db9e6` |
| Routed GDS, DRC, LVS, sign-off | SIGNOFF PASS | SIGNOFF PASS (28 checks passed; antenna N/A, the kit has no rules); DRC 0, LVS pass | `signoff-2`, `72db9e6` |

Timing figures rest on the typical-only SRAM Liberty with a 10% derate, and power and IR drop on
the macro power that the specification assumes, so those figures are estimates. Run records are in
`runs/` (`runs/runs.rst` holds the table of runs).

## What is closed and what is open

Closed:
- Specification (`doc/plan.rst`), interface (`doc/interface.rst`), review table
  (`doc/design_review.rst`), integration notes, verification notes, and the reference model.
- Full-size RTL and its self-checking bench: twelve runs pass, with mutants and the model self-test in CI.
- RTL freeze at `818e20b` with the outline figures (`doc/plan.rst`, RTL freeze).
- Constraints for the `func` and `shift` modes, and the flow from synthesis to GDS: scan stitching,
  clock trees to the 60 ps slew limit, routing on M2 to M7 with no violation, an ECO stage on the
  routed database, leakage recovery to 38.5% RVT, fill, GDS and the hand-off views.
- `make signoff`: the sign-off command in full, with its figures recorded in `runs/signoff.csv`, and
  our own checks (scan shift, four-state reset, Vt mix, floorplan, clock trees) on the final database.

Open (sign-off itself has none: `signoff/pending` is empty):
- `make signoff` has not been run from a clean checkout (about two hours). The recorded database
  was built stage by stage with `make` at `THREADS=12` (the ECO stage at 10); `make signoff
  THREADS=8` then ran on that build, rebuilt nothing, gave SIGNOFF PASS with the same figures in
  `runs/signoff.csv`, and every own check passed. A rebuild at another thread count may route
  differently; the `record` check holds it to `runs/signoff.csv`.
- The hand-off views are built by `make views` but not committed, so sign-off compares none of them
  (`rebuilt` is N/A).
- Setup margin is thin: +7.2 ps at SS, on the accumulator's forwarding select fanned out to 128
  multiplexer bits. Duplicating that select register per 64-bit half is the RTL change that would
  widen it; the frozen RTL does not need it to close.
- Estimates: paths through the SRAM and register-file macros rest on their typical-only views under a
  10% derate, and power (68.9 mW) and IR drop rest on the macro power the specification assumes.
- Three mutants survive with no effect at the ports (`doc/verification.rst`).
- In the shift mode OpenSTA passes no clock edge through a clock gate held open, so the own clock
  check judges insertion delay and skew in the functional mode only; slew is judged in both.
- Repeated code between flow stages (parasitics and report blocks in `eco.tcl`, `route.tcl` and
  `final.tcl`; the repair steps of `cts_repair.tcl` and `global_route.tcl`), found by the duplicates
  tool, is left as it is so that the committed scripts stay those that built the recorded database.

## Building

```
make synth        # ORFS synthesis into build/flow/1_synth.v
make floorplan    # floorplan, macros, pins, taps, power grid
make place        # scan swap and stitching, placement
make cts          # clock trees (4_1_tree), then slew repair and timing repair at SS and FF (4_cts)
make route        # global and detailed routing on M2 to M7
make eco          # slew, setup and hold repair on extracted wires, touched nets routed again
make recover      # leakage recovery: logic cells with slack to RVT, wires unchanged
make final        # fill, database, DEF, netlist, GDS, SPEF, layout picture, final timing
make views        # hand-off set in build/flow/views: GDS, abstract LEF, Liberty at SS, TT and FF,
                  # netlist, SPEF, and the func and shift constraints written out in full
make signoff      # everything above, then signoff run --record and our own checks
make reports      # timing, area and the layout picture of the placed design
make check        # floorplan, pin, chain and Vt-mix checks on the placed design
make early        # signoff run --early on the placed design
make scan-check   # scan shift simulation through every chain
make reset-check  # four-state reset simulation of the synthesized and placed netlists
make ci           # the test command: what .ci/run runs
```

`THREADS` (default 8) pins the thread count; the recorded runs used `THREADS=12`. Each stage writes
its database to `build/flow/` and restarts from the stage before. A stage reruns when the content of
its scripts or sources changes, not their dates, so a fresh checkout over an existing `build/` redoes
only what changed. The whole flow to GDS took about 100 minutes on twelve threads (`route-1`), the
sign-off run about 20 more.

The test command is `make ci`. It runs the model's self-test, `signoff run signoff/ksip.toml --only
lock,design,bench,coverage,mutants`, the flow through placement, the floorplan and Vt checks, the
scan shift and four-state reset simulations, and `signoff run --early` on the placed database. The
function checks run beside the flow, and the four checks of the placed design side by side, on at
most 15 cores. Run one after another, without coverage, the same steps took 27 minutes on eight
threads on a clean clone with an empty home folder (commit `1f680f6`). The parallel form has not been
timed as a whole. From the stage times of that run we expect about 23 minutes, of which synthesis and
placement at the flow's fixed eight threads take 19. CI does not run the routing stages or the whole
sign-off, which `make signoff` does.

## Tools

- `signoff` (the project's sign-off command; only SIGNOFF PASS signs off)
- OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD and OpenSTA
- Yosys with `read_slang`, Verilator, Icarus Verilog
- Python 3.11 (standard library only) for the reference model
- ImageMagick `convert`, only to reduce the committed layout pictures

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `models/` | simulation models of the two SRAM macros, written from their pins |
| `tb/` | the top-level bench |
| `model/` | the reference model |
| `tests/cases/` | inputs written by the project (the prime list, generated by the model) |
| `constraints/` | SDC by mode, with shared files by clock and interface |
| `flow/` | ORFS synthesis settings and the OpenROAD stage scripts |
| `scripts/` | own checks that sign-off does not make |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, review table, integration and verification notes |
| `runs/` | the run table, run records, report excerpts and layout pictures |
