#!/usr/bin/env python3
import argparse
from pathlib import Path

from release13_targets import chain_target, clock_targets, declared_means, differing, report_of
from release14_targets import LEAKAGE_GROUPS, leakage
from release_targets import fail, read

# RELEASE 1.4 FIGURES
# From the clean-checkout build of commit 412ff2e (run signoff-19), in ps unless named otherwise
SETUP_SLACK = 26.0
HOLD_SLACK = 6.8
SKEW = 41.7
LATEST_SINK = 380.8
CLOCK_SLEW = 59.4
POWER_MW = 66.304
IR_DROP_PCT = 1.09
LEAKAGE_MW = 0.242
RVT_PCT = 88.6
SLVT_PCT = 0.9
LONGEST_CHAIN = 1097

# RELEASE 1.6 LIMITS
# Release 1.5's targets, which release 1.6 keeps; its clock slew row reads the pins that drive the
# clock nets too, and its resized cells are those that the clock driver stage lists
# The cell and net bounds are 1.5 times the counts derived in doc/plan.rst
SETUP_SLACK_MIN = 25.0
SKEW_MAX = 60.0
LATEST_SINK_MAX = 400.0
CLOCK_SLEW_MAX = 60.0
LEAKAGE_MAX_MW = 0.727
IR_DROP_MAX_PCT = 2.0
RVT_MIN_PCT = 35.0
SLVT_MAX_PCT = 25.0
LONGEST_CHAIN_MAX = 1100
CELLS_DERIVED = 52
NETS_DERIVED = 94
NEIGHBOURS_MAX = 1000
POWER_MAX_MW = 66.354
ARRIVAL_WINDOW = 2.0

# Release 1.4's declared mean, which the repair keeps
INTERFACE_SHIFT = Path(__file__).resolve().parent.parent / "signoff/interface_shift_eco2.txt"


def main():
    parser = argparse.ArgumentParser(description="Release 1.6 targets of one build")
    parser.add_argument("--checks", type=Path, required=True, help="own check reports of ECO 3")
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off output of ksip_eco3")
    parser.add_argument("--frozen-signoff", type=Path, nargs=3, required=True,
                        help="sign-off outputs of ksip, ksip_eco1 and ksip_eco2")
    parser.add_argument("--flow", type=Path, required=True, help="ECO 3's flow folder")
    parser.add_argument("--hashes", type=Path, nargs="+", required=True,
                        help="release 1.2 to 1.4 database hashes")
    arguments = parser.parse_args()
    rows = []

    def target(name, before, measured, limit, passed):
        rows.append((name, before, measured, limit, passed))

    # RELEASES 1.2 TO 1.4
    for name, path in zip(("ksip", "ksip_eco1", "ksip_eco2"), arguments.frozen_signoff):
        report, _, _ = report_of(path)
        target(f"{name} sign-off", "PASS", report.get("verdict", "none"), "PASS", report.get("verdict") == "PASS")
    differ = [name for hashes in arguments.hashes for name in differing(hashes)]
    target("release 1.2 to 1.4 databases equal to signoff-19", "", f"{len(differ)} differ", "0 differ",
           not differ)

    # ECO 3 SIGN-OFF
    report, figures, checks = report_of(arguments.signoff)

    def figure(name):
        if not isinstance(figures.get(name), (int, float)):
            fail(f"{arguments.signoff}/report.json has no figure {name}")
        return figures[name]

    target("ksip_eco3 sign-off", "none", report.get("verdict", "none"), "PASS", report.get("verdict") == "PASS")
    items = checks.get("frozen", {}).get("items", [])
    if not items:
        fail(f"{arguments.signoff}/report.json has no frozen items")
    for item in items:
        status = item.get("status", "none")
        target(f"frozen {item.get('name')}", "", status, "pass", status == "pass")
    moved = figure("cells_moved")
    target("start cells moved", "", f"{moved:.0f}", "0", moved == 0)
    added = figure("cells_added")
    target("cells added", "", f"{added:.0f}", f"<= 1.5 x {CELLS_DERIVED}", added <= 1.5 * CELLS_DERIVED)
    removed_listed = set(read(arguments.flow / "reports/eco3_removed.txt").split())
    removed = figure("cells_removed")
    target("start cells removed, sign-off against the stage's list", "", f"{removed:.0f}",
           f"{len(removed_listed)}", removed == len(removed_listed))
    swapped = [line.split("\t")[0] for line in read(arguments.flow / "reports/eco3_drivers.txt").splitlines()
               if line and not line.startswith("#")]
    resized = figure("cells_resized")
    target("start cells resized, against the stage's list", "", f"{resized:.0f}",
           f"{len(swapped)}", resized == len(swapped))
    patch_nets = set(read(arguments.flow / "reports/eco3_nets.txt").split())
    neighbours = set(read(arguments.flow / "reports/eco3_neighbours.txt").split())
    rerouted = figure("nets_rerouted")
    target("nets of the patch routed again", "", f"{len(patch_nets)}", f"<= 1.5 x {NETS_DERIVED}",
           len(patch_nets) <= 1.5 * NETS_DERIVED)
    moved_neighbours = max(len(neighbours), rerouted - len(patch_nets))
    target("neighbouring nets moved", "", f"{moved_neighbours:.0f}", f"<= {NEIGHBOURS_MAX}",
           moved_neighbours <= NEIGHBOURS_MAX)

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
    for corner in ("SS", "TT", "FF"):
        if corner not in declared:
            fail(f"{INTERFACE_SHIFT} declares no mean at {corner}")
        mean = figure(f"clock_arrival_clk_func_{corner}_ns") * 1000
        target(f"sign-off mean clk arrival {corner} (ps)", f"{declared[corner]:.2f}", f"{mean:.2f}",
               f"declared {declared[corner]:.2f} +- {ARRIVAL_WINDOW:.0f}",
               abs(mean - declared[corner]) <= ARRIVAL_WINDOW)
    clock_targets(target, arguments.checks, (SKEW, LATEST_SINK, CLOCK_SLEW), SKEW_MAX, LATEST_SINK_MAX,
                  CLOCK_SLEW_MAX)

    # POWER, LEAKAGE AND VT
    power = figure("power_mw")
    target("workload power (mW)", f"{POWER_MW:.3f}", f"{power:.3f}", f"<= {POWER_MAX_MW:.3f}",
           power <= POWER_MAX_MW)
    after = leakage(arguments.checks / "vt/leakage_after.txt")
    if any(group not in after for group in LEAKAGE_GROUPS.values()):
        fail("a leakage group is missing from the Vt report")
    cells = sum(after[group] for group in LEAKAGE_GROUPS.values())
    target("SS leakage of the standard cells (mW)", f"{LEAKAGE_MW:.3f}", f"{cells:.3f}",
           f"<= {LEAKAGE_MAX_MW:.3f}", cells <= LEAKAGE_MAX_MW)
    path = arguments.checks / "vt/after.txt"
    text = read(path)
    counts = {}
    for line in text.splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] in ("LVT", "SLVT", "RVT", "all") and words[1].isdigit():
            counts[words[0]] = int(words[1])
    if set(counts) != {"LVT", "SLVT", "RVT", "all"}:
        fail(f"{path}: no complete Vt count")
    rvt = 100.0 * counts["RVT"] / counts["all"]
    slvt = 100.0 * counts["SLVT"] / counts["all"]
    target("RVT share (%)", f"{RVT_PCT:.1f}", f"{rvt:.1f}", f">= {RVT_MIN_PCT:.0f}", rvt >= RVT_MIN_PCT)
    target("SLVT share (%)", f"{SLVT_PCT:.1f}", f"{slvt:.1f}", f"<= {SLVT_MAX_PCT:.0f}", slvt <= SLVT_MAX_PCT)

    # LAYOUT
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
    print(f"{'target':56} {'release 1.4':>11} {'measured':>12}  {'limit':26} verdict")
    for name, before_text, measured, limit, passed in rows:
        print(f"{name:56} {before_text:>11} {measured:>12}  {limit:26} {'PASS' if passed else 'MISS'}")
    missed = sum(not passed for *_, passed in rows)
    if missed:
        fail(f"{missed} of {len(rows)} release 1.6 targets missed")
    print("PASS")


if __name__ == "__main__":
    main()
