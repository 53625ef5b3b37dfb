#!/usr/bin/env python3
import argparse
from pathlib import Path

from release13_targets import chain_target, clock_targets, declared_means, differing, report_of
from release_targets import fail, find, read

# RELEASE 1.3 FIGURES
# From the clean-checkout build of commit 5db7697 (run signoff-17), in ps unless named otherwise
SETUP_SLACK = 30.5
HOLD_SLACK = 5.8
SKEW = 37.3
LATEST_SINK = 356.7
CLOCK_SLEW = 55.1
PORT_ARRIVAL = {"SS": 313.06, "TT": 242.20, "FF": 204.21}
POWER_MW = 68.643
IR_DROP_PCT = 1.09
LEAKAGE_MW = {"flops": 0.228, "logic": 0.361, "clock": 0.423}
MACRO_LEAKAGE_MW = 0.773
LVT_PCT = 55.1
SLVT_PCT = 6.4
RVT_PCT = 38.5
LONGEST_CHAIN = 1097

# RELEASE 1.4 LIMITS
SETUP_SLACK_MIN = 25.0
SKEW_MAX = 60.0
LATEST_SINK_MAX = 400.0
CLOCK_SLEW_MAX = 60.0
LEAKAGE_MAX_MW = 0.727
IR_DROP_MAX_PCT = 2.0
RVT_MIN_PCT = 35.0
SLVT_MAX_PCT = 25.0
LONGEST_CHAIN_MAX = 1100
# The declared mean must be the one that sign-off measures, to the rounding of the declaration
DECLARED_TOLERANCE = 0.05

# The moved mean of the ECO, declared to the chip level
INTERFACE_SHIFT = Path(__file__).resolve().parent.parent / "signoff/interface_shift_eco2.txt"
# report_power's groups: sequential cells, combinational cells and the clock network. They are close to
# the stage's classes but not the same: report_power counts clock gates and the tree's loads as
# clock network, as the stage does, and takes its own view of which cells are sequential.
LEAKAGE_GROUPS = {"flops": "Sequential", "logic": "Combinational", "clock": "Clock"}


def leakage(path):
    text = read(path)
    return {group: float(value) for group, value in find(r"^(\w+)\s+([\d.]+) mW", text, path)}


def main():
    parser = argparse.ArgumentParser(description="Release 1.4 targets of one build")
    parser.add_argument("--checks", type=Path, required=True, help="own check reports of ECO 2")
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off output of ksip_eco2")
    parser.add_argument("--frozen-signoff", type=Path, nargs=2, required=True,
                        help="sign-off outputs of ksip and ksip_eco1")
    parser.add_argument("--flow", type=Path, required=True, help="ECO 2's flow folder")
    parser.add_argument("--hashes", type=Path, required=True, help="release 1.2 and 1.3 database hashes")
    arguments = parser.parse_args()
    rows = []

    def target(name, before, measured, limit, passed):
        rows.append((name, before, measured, limit, passed))

    # RELEASES 1.2 AND 1.3
    for name, path in zip(("ksip", "ksip_eco1"), arguments.frozen_signoff):
        report, _, _ = report_of(path)
        target(f"{name} sign-off", "PASS", report.get("verdict", "none"), "PASS", report.get("verdict") == "PASS")
    differ = differing(arguments.hashes)
    target("release 1.2 and 1.3 databases equal to signoff-17", "", f"{len(differ)} differ", "0 differ",
           not differ)

    # ECO 2 SIGN-OFF
    report, figures, checks = report_of(arguments.signoff)

    def figure(name):
        if not isinstance(figures.get(name), (int, float)):
            fail(f"{arguments.signoff}/report.json has no figure {name}")
        return figures[name]

    target("ksip_eco2 sign-off", "none", report.get("verdict", "none"), "PASS", report.get("verdict") == "PASS")
    items = checks.get("frozen", {}).get("items", [])
    if not items:
        fail(f"{arguments.signoff}/report.json has no frozen items")
    for item in items:
        status = item.get("status", "none")
        target(f"frozen {item.get('name')}", "", status, "pass", status == "pass")
    for name in ("cells_added", "cells_removed", "cells_moved", "nets_rerouted"):
        value = figure(name)
        target(name.replace("_", " "), "", f"{value:.0f}", "0", value == 0)

    # SWAPS BY CLASS
    path = arguments.flow / "reports/eco2_swaps.tsv"
    swaps = [line.split("\t") for line in read(path).splitlines() if line and not line.startswith("#")]
    resized = figure("cells_resized")
    target("cells resized, sign-off against the stage's list", "", f"{resized:.0f}", f"{len(swaps)}",
           resized == len(swaps))
    for cell_class in ("clock", "flop", "logic"):
        count = sum(swap[1] == cell_class for swap in swaps)
        target(f"cells resized, {cell_class}", "", f"{count}", "", True)

    # LEAKAGE AT SS
    before = leakage(arguments.checks / "vt/leakage_before.txt")
    after = leakage(arguments.checks / "vt/leakage_after.txt")
    for cell_class, group in LEAKAGE_GROUPS.items():
        if group not in after or group not in before:
            fail(f"no {group} leakage in the Vt reports")
        target(f"SS leakage, {cell_class} (mW)", f"{before[group]:.3f}", f"{after[group]:.3f}", "", True)
    cells = sum(after[group] for group in LEAKAGE_GROUPS.values())
    cells_before = sum(before[group] for group in LEAKAGE_GROUPS.values())
    target("SS leakage of the standard cells (mW)", f"{cells_before:.3f}", f"{cells:.3f}",
           f"<= {LEAKAGE_MAX_MW:.3f}", cells <= LEAKAGE_MAX_MW)
    target("macro leakage, typical views, an estimate (mW)", f"{MACRO_LEAKAGE_MW:.3f}", f"{after['Macro']:.3f}",
           "reported apart", True)

    # VT MIX
    for name, text_path in (("before", "vt/before.txt"), ("after", "vt/after.txt")):
        path = arguments.checks / text_path
        text = read(path)
        for cell_class, low, standard, regular in find(r"^class (\w+)\s+(\d+)\s+(\d+)\s+(\d+)", text, path):
            target(f"Vt {name}, {cell_class} (LVT/SLVT/RVT)", "", f"{low}/{standard}/{regular}", "", True)
    path = arguments.checks / "vt/after.txt"
    text = read(path)
    counts = dict((flavor, int(count)) for flavor, count in find(r"^(LVT|SLVT|RVT)\s+(\d+)\s", text, path))
    total = int(find(r"^all\s+(\d+)", text, path)[0])
    shares = {flavor: 100.0 * count / total for flavor, count in counts.items()}
    target("LVT share (%)", f"{LVT_PCT:.1f}", f"{shares['LVT']:.1f}", "", True)
    target("SLVT share (%)", f"{SLVT_PCT:.1f}", f"{shares['SLVT']:.1f}", f"<= {SLVT_MAX_PCT:.0f}",
           shares["SLVT"] <= SLVT_MAX_PCT)
    target("RVT share (%)", f"{RVT_PCT:.1f}", f"{shares['RVT']:.1f}", f">= {RVT_MIN_PCT:.0f}",
           shares["RVT"] >= RVT_MIN_PCT)

    # TIMING
    slack = figure("setup_slack_func_SS_ns") * 1000
    target("setup slack SS func (ps)", f"{SETUP_SLACK:+.1f}", f"{slack:+.1f}", f">= {SETUP_SLACK_MIN:+.1f}",
           slack >= SETUP_SLACK_MIN)
    for mode in ("func", "shift"):
        for corner in ("SS", "FF"):
            slack = figure(f"hold_slack_{mode}_{corner}_ns") * 1000
            target(f"hold slack {corner} {mode} (ps)", f"{HOLD_SLACK:+.1f}", f"{slack:+.1f}", ">= 0", slack >= 0)

    # CLOCKS
    declared = declared_means(INTERFACE_SHIFT)
    for corner, before_ps in PORT_ARRIVAL.items():
        if corner not in declared:
            fail(f"{INTERFACE_SHIFT} declares no mean at {corner}")
        mean = figure(f"clock_arrival_clk_func_{corner}_ns") * 1000
        target(f"sign-off mean clk arrival {corner} (ps)", f"{before_ps:.2f}", f"{mean:.2f}",
               f"declared {declared[corner]:.2f}, moved {mean - before_ps:+.2f}",
               abs(mean - declared[corner]) <= DECLARED_TOLERANCE)
    clock_targets(target, arguments.checks, (SKEW, LATEST_SINK, CLOCK_SLEW), SKEW_MAX, LATEST_SINK_MAX,
                  CLOCK_SLEW_MAX)

    # POWER AND LAYOUT
    power = figure("power_mw")
    target("workload power (mW)", f"{POWER_MW:.3f}", f"{power:.3f}", f"<= {POWER_MW:.3f}", power <= POWER_MW)
    drop = figure("ir_drop_pct")
    target("static IR drop (%)", f"{IR_DROP_PCT:.2f}", f"{drop:.2f}", f"<= {IR_DROP_MAX_PCT:.0f}",
           drop <= IR_DROP_MAX_PCT)
    for name in ("router_violations", "drc_violations"):
        value = figure(name)
        target(name.replace("_", " "), "0", f"{value:.0f}", "0", value == 0)
    lvs = checks.get("lvs", {}).get("status", "none")
    target("lvs", "pass", lvs, "pass", lvs == "pass")

    # SCAN
    chain_target(target, arguments.flow, LONGEST_CHAIN, LONGEST_CHAIN_MAX)

    # VERDICT
    print(f"{'target':52} {'release 1.3':>11} {'measured':>12}  {'limit':30} verdict")
    for name, before_text, measured, limit, passed in rows:
        print(f"{name:52} {before_text:>11} {measured:>12}  {limit:30} {'PASS' if passed else 'MISS'}")
    missed = sum(not passed for *_, passed in rows)
    if missed:
        fail(f"{missed} of {len(rows)} release 1.4 targets missed")
    print("PASS")


if __name__ == "__main__":
    main()
