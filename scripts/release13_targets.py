#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
from pathlib import Path

from release_targets import driver_slews, fail, find, read

# RELEASE 1.2 FIGURES
# From the clean-checkout build of commit 126291a (run signoff-14), in ps unless named otherwise
SETUP_SLACK = 32.0
HOLD_SLACK = 5.8
SKEW = 37.3
LATEST_SINK = 356.8
CLOCK_SLEW = 51.1
PORT_ARRIVAL = {"SS": 313.0, "TT": 242.2, "FF": 204.2}
POWER_MW = 68.730
RVT_PCT = 38.4
SLVT_PCT = 6.4
LONGEST_CHAIN = 1065

# RELEASE 1.3 LIMITS
# The window of the port-register mean counts from release 1.1's figures, and the cell and net
# bounds are 1.5 times the counts derived in doc/plan.rst
RELEASE_11_ARRIVAL = {"SS": 303.2, "TT": 238.1, "FF": 204.1}
ARRIVAL_WINDOW = 10.0
SETUP_SLACK_MIN = 25.0
SKEW_MAX = 60.0
LATEST_SINK_MAX = 360.0
CLOCK_SLEW_MAX = 60.0
POWER_MAX_MW = 68.83
RVT_MIN_PCT = 35.0
SLVT_MAX_PCT = 25.0
CELLS_DERIVED = 207
NETS_DERIVED = 257
NEIGHBOURS_MAX = 1000
LONGEST_CHAIN_MAX = 1100

# A moved mean of the ECO is declared in a file of its own, since release 1.2's targets read theirs
INTERFACE_SHIFT = Path(__file__).resolve().parent.parent / "signoff/interface_shift_eco1.txt"


def differing(hashes):
    names = []
    for line in read(hashes).splitlines():
        digest, name = line.split()
        path = Path(name)
        if not path.is_file() or hashlib.sha256(path.read_bytes()).hexdigest() != digest:
            names.append(name)
    return names


def declared_means(path):
    declared = {}
    for line in read(path).splitlines():
        line = line.split("#")[0].strip()
        if line:
            found = re.fullmatch(r"(SS|TT|FF)\s+([\d.]+)", line)
            if not found:
                fail(f"{path}: unparsed line {line!r}")
            declared[found.group(1)] = float(found.group(2))
    return declared


# Skew and latest sink at SS in both modes, and the worst clock slew over every corner and mode, at
# the tree's input pins and sinks and at the pins that drive its nets, from the own clock checks;
# before holds the earlier release's skew, latest sink and slew (that release's figure at input pins
# and sinks, as its targets check read it). A driver check that misses still gives its figure, so
# the slew row shows it and fails.
def clock_targets(target, checks, before, skew_max, latest_max, slew_max):
    slews = []
    for corner in ("SS", "TT", "FF"):
        for mode in ("func", "shift"):
            path = checks / f"clock/{corner}-{mode}.txt"
            text = read(path)
            if not text.rstrip().endswith("PASS"):
                fail(f"{path} does not pass")
            found = find(r"^(clk|cfg_clk)\s+\d+ tree and sink pins, worst slew ([\d.]+) ps", text, path)
            slews += [float(slew) for clock, slew in found]
            if corner == "SS":
                latest, skew = (float(value) for value in find(
                    r"^clk\s+\d+ sinks, insertion [\d.]+ ps at \S+ to ([\d.]+) ps at \S+, skew ([\d.]+) ps",
                    text, path)[0])
                target(f"clk skew SS {mode} (ps)", f"{before[0]:.1f}", f"{skew:.1f}", f"<= {skew_max:.1f}",
                       skew <= skew_max)
                target(f"latest clk sink SS {mode} (ps)", f"{before[1]:.1f}", f"{latest:.1f}",
                       f"<= {latest_max:.1f}", latest <= latest_max)
            slews += [slew for clock, slew in driver_slews(checks, corner, mode)]
    target("clock slew, all pins, corners and modes (ps)", f"{before[2]:.1f}", f"{max(slews):.1f}",
           f"<= {slew_max:.1f}", max(slews) <= slew_max)


def chain_target(target, flow, before, longest_max):
    path = flow / "reports/scan_chains.txt"
    lengths = [int(length) for length in find(r"^chain\s+\d+\s+clk\s+(\d+) flops", read(path), path)]
    target("longest clk chain (flops)", f"{before:,}", f"{max(lengths):,}", f"<= {longest_max:,}",
           max(lengths) <= longest_max)


def report_of(path):
    report = json.loads(read(path / "report.json"))
    checks = report.get("checks", {})
    return report, report.get("figures", {}), checks


def main():
    parser = argparse.ArgumentParser(description="Release 1.3 targets of one build")
    parser.add_argument("--checks", type=Path, required=True, help="own check reports of the ECO")
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off output of ksip_eco1")
    parser.add_argument("--frozen-signoff", type=Path, required=True, help="sign-off output of ksip")
    parser.add_argument("--flow", type=Path, required=True, help="the ECO's flow folder")
    parser.add_argument("--hashes", type=Path, required=True, help="release 1.2 database hashes")
    arguments = parser.parse_args()
    rows = []

    def target(name, before, measured, limit, passed):
        rows.append((name, before, measured, limit, passed))

    # RELEASE 1.2 SIGN-OFF AND DATABASES
    frozen, _, _ = report_of(arguments.frozen_signoff)
    target("ksip sign-off", "PASS", frozen.get("verdict", "none"), "PASS", frozen.get("verdict") == "PASS")
    differ = differing(arguments.hashes)
    target("release 1.2 databases equal to signoff-14", "", f"{len(differ)} differ", "0 differ",
           not differ)

    # ECO SIGN-OFF
    report, figures, checks = report_of(arguments.signoff)

    def figure(name):
        if not isinstance(figures.get(name), (int, float)):
            fail(f"{arguments.signoff}/report.json has no figure {name}")
        return figures[name]

    target("ksip_eco1 sign-off", "none", report.get("verdict", "none"), "PASS",
           report.get("verdict") == "PASS")
    frozen_items = {item["name"]: item for item in checks.get("frozen", {}).get("items", [])}
    for keep in ("ports", "pins", "pin_order", "outline", "placement", "clock_tree"):
        item = frozen_items.get(keep)
        status = item.get("status", "none") if item else "none"
        target(f"frozen {keep}", "", status, "pass", status == "pass")
    moved = figure("cells_moved")
    target("start cells moved", "", f"{moved:.0f}", "0", moved == 0)
    added = figure("cells_added")
    target("cells added", "", f"{added:.0f}", f"<= 1.5 x {CELLS_DERIVED}", added <= 1.5 * CELLS_DERIVED)
    patch_nets = set(read(arguments.flow / "reports/eco1_nets.txt").split())
    neighbours = set(read(arguments.flow / "reports/eco1_neighbours.txt").split())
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
            target(f"hold slack {corner} {mode} (ps)", f"{HOLD_SLACK:+.1f}", f"{slack:+.1f}", ">= 0",
                   slack >= 0)

    # CLOCKS
    declared = declared_means(INTERFACE_SHIFT) if INTERFACE_SHIFT.is_file() else {}
    # Sign-off's mean is that of the early and late arrival's midpoint over every clk flop
    for corner, before in PORT_ARRIVAL.items():
        mean = figure(f"clock_arrival_clk_func_{corner}_ns") * 1000
        reference = declared.get(corner, RELEASE_11_ARRIVAL[corner])
        label = "declared" if corner in declared else "release 1.1"
        target(f"sign-off mean clk arrival {corner} (ps)", f"{before:.1f}", f"{mean:.1f}",
               f"{label} {reference:.1f} +- {ARRIVAL_WINDOW:.0f}", abs(mean - reference) <= ARRIVAL_WINDOW)
    clock_targets(target, arguments.checks, (SKEW, LATEST_SINK, CLOCK_SLEW), SKEW_MAX, LATEST_SINK_MAX,
                  CLOCK_SLEW_MAX)

    # POWER, VT AND LAYOUT
    power = figure("power_mw")
    target("workload power (mW)", f"{POWER_MW:.3f}", f"{power:.3f}", f"<= {POWER_MAX_MW:.2f}",
           power <= POWER_MAX_MW)
    path = arguments.checks / "vt/after.txt"
    text = read(path)
    counts = dict((flavor, int(count)) for flavor, count in find(r"^(LVT|SLVT|RVT)\s+(\d+)\s", text, path))
    total = int(find(r"^all\s+(\d+)", text, path)[0])
    rvt = 100.0 * counts["RVT"] / total
    slvt = 100.0 * counts["SLVT"] / total
    target("RVT share (%)", f"{RVT_PCT:.1f}", f"{rvt:.1f}", f">= {RVT_MIN_PCT:.0f}", rvt >= RVT_MIN_PCT)
    target("SLVT share (%)", f"{SLVT_PCT:.1f}", f"{slvt:.1f}", f"<= {SLVT_MAX_PCT:.0f}", slvt <= SLVT_MAX_PCT)
    for name in ("router_violations", "drc_violations"):
        value = figure(name)
        target(name.replace("_", " "), "0", f"{value:.0f}", "0", value == 0)
    lvs = checks.get("lvs", {}).get("status", "none")
    target("lvs", "pass", lvs, "pass", lvs == "pass")

    # SCAN
    chain_target(target, arguments.flow, LONGEST_CHAIN, LONGEST_CHAIN_MAX)

    # VERDICT
    print(f"{'target':50} {'release 1.2':>11} {'measured':>10}  {'limit':26} verdict")
    for name, before, measured, limit, passed in rows:
        print(f"{name:50} {before:>11} {measured:>10}  {limit:26} {'PASS' if passed else 'MISS'}")
    missed = sum(not passed for *_, passed in rows)
    if missed:
        fail(f"{missed} of {len(rows)} release 1.3 targets missed")
    print("PASS")


if __name__ == "__main__":
    main()
