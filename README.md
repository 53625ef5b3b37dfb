# KSIP slice

KSIP is the evaluation-key inner-product slice of a CKKS/BGV accelerator. It takes NTT-domain digit
coefficients and evaluation-key limb pairs, multiplies each digit coefficient by both key components
in two multiplier lanes, keeps the unreduced 64-bit sums in four 256x128 accumulator SRAMs, and reduces
each sum once per prime with two Barrett reducers. Residues are 28-bit and canonical. The slice is one
flat block on ASAP7 at 1.0 GHz, about 57,000 placed cells and six SRAM macros.

![Placed layout, run place-2](runs/place-2/layout.png)

**Status: not signed off.** The design is placed at 1.0 GHz with positive setup slack, and a first
clock tree and global route closed setup and hold on estimated wires. Detailed routing, the GDS and
the full sign-off run are still open, as is leakage recovery to the product Vt mix.

## Targets and measured results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS with OCV and 30 ps uncertainty | slack >= 0 at 1.0 GHz | +74.7 ps placed, ideal clocks | `place-2`, `8ac88d8` |
| Hold at FF (and SS) | slack >= 0 | +19.2 ps at FF and +42.5 ps at SS on global-route wires, before detailed routing (on the older `place-1` database) | `cts-1`, `8ac88d8` |
| Limb of 1,024 coefficients, three digits, limb-major | at most 1,536 cycles | 1,536 | bench `workload`, `40a5fe6` |
| Result latency after the last digit | at most 20 cycles | 17 | bench `workload`, `40a5fe6` |
| Cell count | about 52,000 | 59,478 synthesized (macros included), 56,966 placed | `synth-1` `818e20b`, `place-2` `8ac88d8` |
| Outline | 2:1, long edge south, 54% start | die 232.74 x 116.37 um, 54.1% as sized, 55.7% placed | `place-2`, `8ac88d8` |
| SLVT share during closure | at most 25% of cells | 5.3% | `place-2`, `8ac88d8` |
| RVT share after recovery | at least 35% of cells | 0% (recovery not run) | open |
| Static IR drop | within 2% per rail | not measured at sign-off; an estimate at 185 mW gives 5.5 to 5.9%, which scales to under 2% at the planned 55 mW | `place-1`, `1b9f5f8` |
| Scan shift through all nine chains, four-state reset | no miss | both pass on the placed netlist | `place-2`, `8ac88d8` |
| Mutants | 26 of 30 and 14 of 20 | 27 of 30 and 20 of 20 | `mutants_run`, `40a5fe6` |
| Coverage of lines and branches | 90% | 97.9% and 98.3% | `signoff-0`, `1b9f5f8` |
| Routed GDS, DRC, LVS, sign-off | SIGNOFF PASS | not run | open |

Figures rest on the typical-only SRAM Liberty with a 10% derate, so the timing figures are estimates.
Run records are in `runs/` (`runs/runs.rst` holds the table of runs).

## What is closed and what is open

Closed:
- Specification (`doc/plan.rst`), interface (`doc/interface.rst`), review table
  (`doc/design_review.rst`), integration notes, verification notes, and the reference model.
- Full-size RTL and its self-checking bench: twelve runs pass, with mutants and the model self-test in CI.
- Constraints for the `func` and `shift` modes, the sign-off configuration, and the flow through
  placement on the designed floorplan, held by the early sign-off run and our floorplan and Vt checks.

Open (each stands in `signoff/pending` where sign-off judges it):
- Clock trees to the 60 ps slew limit, detailed routing, fill and GDS, then a `make signoff` target
  that runs the command in full with our own checks.
- RTL freeze and the final outline.
- Leakage recovery to at least 35% RVT.
- The scan shift and four-state reset simulations on the final netlist (they pass on the placed one).

## Building

```
make synth        # ORFS synthesis into build/flow/1_synth.v
make floorplan    # floorplan, macros, pins, taps, power grid
make place        # scan swap and stitching, placement
make cts         # clock trees, timing repair at SS and FF (first runs only)
make route        # global and detailed routing on M1 to M7 (first runs only)
make final        # fill, database, netlist and GDS (not yet run)
make reports      # timing, area and the layout picture
make check        # floorplan, pin, chain and Vt-mix checks on the placed design
make early        # signoff run --early on the placed design
make scan-check   # scan shift simulation through every chain
make reset-check  # four-state reset simulation of the synthesized and placed netlists
make ci           # the test command: what .ci/run runs
```

`THREADS` (default 8) pins the thread count. Each stage writes its database to `build/flow/` and
restarts from the stage before. A stage reruns when the content of its scripts or sources changes,
not their dates, so a fresh checkout over an existing `build/` redoes only what changed.

The test command is `make ci`. It runs the model's self-test, `signoff run signoff/ksip.toml --only
lock,design,bench,mutants`, the flow through placement, the floorplan and Vt checks, the scan shift
and four-state reset simulations, and `signoff run --early` on the placed database. It took 28
minutes on six threads (run `place-2`).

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
