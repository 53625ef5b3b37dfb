#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

# RELEASE 1.1 FIGURES
# From the release 1.1 build (commit 1170c52, run signoff-9), in ps unless named otherwise
HOLD_CELLS = 7437
PLACED_CELLS = 66200
SLVT_CLOCK_BUFFERS = 68
SKEW = 98.3
LATEST_SINK = 387.9
PORT_ARRIVAL = {"SS": 303.2, "TT": 238.1, "FF": 204.1}
SETUP_SLACK = {"func": 12.3, "shift": 318.3}
HOLD_SLACK = {("func", "SS"): 38.7, ("func", "FF"): 9.6, ("shift", "SS"): 38.7, ("shift", "FF"): 9.6}
CLOCK_SLEW = 54.3
POWER_MW = 68.774
LEAKAGE_MW = 1.815
RVT_PCT = 38.4
SLVT_PCT = {"before": 6.9, "after": 6.1}

# RELEASE 1.2 LIMITS
HOLD_CELLS_MAX = 1200
PLACED_CELLS_MAX = 62000
SKEW_MAX = 60.0
LATEST_SINK_MAX = 360.0
ARRIVAL_WINDOW = 10.0
SETUP_SLACK_MIN = 25.0
CLOCK_SLEW_MAX = 60.0
RVT_MIN_PCT = 35.0
SLVT_MAX_PCT = 25.0

# A moved port-register arrival must be declared as an interface change. Its new mean per corner
# ("SS 312.0", in ps) goes in this file, which the integration notes and Liberty views must then
# carry, and the check holds the tree to that figure instead of release 1.1.
INTERFACE_SHIFT = Path(__file__).resolve().parent.parent / "signoff/interface_shift.txt"


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read(path):
    if not path.is_file():
        fail(f"missing {path}")
    return path.read_text()


def find(pattern, text, where):
    found = re.findall(pattern, text, re.M)
    if not found:
        fail(f"no match for {pattern!r} in {where}")
    return found


# The worst slew of each clock at the pins that drive its nets, from one own driver check
# (scripts/clock_driver_check.tcl); a check that misses still gives its figures
def driver_slews(checks, corner, mode):
    path = checks / f"clock/drivers-{corner}-{mode}.txt"
    text = read(path)
    if not text.rstrip().endswith(("PASS", "misses")):
        fail(f"{path} has no verdict")
    found = find(r"^(clk|cfg_clk)\s+\d+ driver pins, worst slew ([\d.]+) ps", text, path)
    if len(found) != 2:
        fail(f"{path}: {len(found)} driver lines, not 2")
    return [(clock, float(slew)) for clock, slew in found]


def main():
    parser = argparse.ArgumentParser(description="Release 1.2 targets of one build")
    parser.add_argument("build", nargs="?", default="build", type=Path)
    parser.add_argument("--checks", type=Path, help="own check reports (BUILD/checks)")
    parser.add_argument("--signoff", type=Path, help="sign-off output (BUILD/signoff/ksip)")
    arguments = parser.parse_args()
    checks = arguments.checks or arguments.build / "checks"
    signoff = arguments.signoff or arguments.build / "signoff/ksip"

    # SIGN-OFF REPORT
    report_path = signoff / "report.json"
    report = json.loads(read(report_path))
    figures = report.get("figures", {})

    def figure(name):
        if not isinstance(figures.get(name), (int, float)):
            fail(f"{report_path} has no figure {name}")
        return figures[name]

    clock_lines = {item["name"]: item["text"]
                   for item in report.get("checks", {}).get("clocks", {}).get("items", [])}
    arrivals = {}
    for mode in ("func", "shift"):
        for corner in PORT_ARRIVAL:
            name = f"port_skew/{mode}/{corner}/clk"
            text = clock_lines.get(name, "")
            found = re.search(r"mean ([\d.]+); \d+ of (\d+) port registers", text)
            if not found:
                fail(f"{report_path}: no port-register mean in the clocks check's {name}")
            arrivals[mode, corner] = (float(found.group(1)) * 1000, int(found.group(2)))

    # OWN CLOCK CHECKS
    slews = []
    sinks = {}
    for corner in ("SS", "TT", "FF"):
        for mode in ("func", "shift"):
            path = checks / f"clock/{corner}-{mode}.txt"
            text = read(path)
            if not text.rstrip().endswith(("PASS", "misses")):
                fail(f"{path} has no verdict")
            found = find(r"^(clk|cfg_clk)\s+\d+ tree and sink pins, worst slew ([\d.]+) ps", text, path)
            slews += [(float(slew), f"{clock} {corner} {mode}") for clock, slew in found]
            slews += [(slew, f"{clock} {corner} {mode} driver")
                      for clock, slew in driver_slews(checks, corner, mode)]
            found = find(r"^clk\s+\d+ sinks, insertion [\d.]+ ps at \S+ to ([\d.]+) ps at \S+, "
                         r"skew ([\d.]+) ps", text, path)
            sinks[corner, mode] = (float(found[0][0]), float(found[0][1]))

    # VT REPORTS
    mix = {}
    for stage in ("before", "after"):
        path = checks / f"vt/{stage}.txt"
        text = read(path)
        counts = dict((flavor, int(count)) for flavor, count in
                      find(r"^(LVT|SLVT|RVT)\s+(\d+)\s", text, path))
        total = int(find(r"^all\s+(\d+)", text, path)[0])
        if set(counts) != {"LVT", "SLVT", "RVT"} or sum(counts.values()) != total:
            fail(f"{path}: flavours missing or not adding up")
        mix[stage] = {flavor: 100.0 * count / total for flavor, count in counts.items()}
        mix[stage]["all"] = total
    path = checks / "vt/after.txt"
    text = read(path)
    hold_cells = int(find(r"^hold delay cells\s+(\d+)$", text, path)[0])
    clock_cells = {role: int(slvt) for role, lvt, slvt, rvt in
                   find(r"^clock (\w+)\s+(\d+)\s+(\d+)\s+(\d+)$", text, path)}
    if not {"balancing", "split", "repeater"} <= set(clock_cells):
        fail(f"{path}: balancing, split or repeater buffers not counted")
    slvt_buffers = sum(clock_cells[role] for role in ("balancing", "split", "repeater"))
    path = checks / "vt/leakage_after.txt"
    leakage = float(find(r"^Total\s+([\d.]+) mW", read(path), path)[0])

    # INTERFACE SHIFT
    declared = {}
    if INTERFACE_SHIFT.is_file():
        for line in INTERFACE_SHIFT.read_text().splitlines():
            line = line.split("#")[0].strip()
            if not line:
                continue
            found = re.fullmatch(r"(SS|TT|FF)\s+([\d.]+)", line)
            if not found:
                fail(f"{INTERFACE_SHIFT}: unparsed line {line!r}")
            declared[found.group(1)] = float(found.group(2))

    # TARGETS
    rows = []

    def target(name, before, measured, limit, passed):
        rows.append((name, before, measured, limit, passed))

    target("hold delay cells", f"{HOLD_CELLS:,}", f"{hold_cells:,}", f"<= {HOLD_CELLS_MAX:,}",
           hold_cells <= HOLD_CELLS_MAX)
    target("placed standard cells", f"{PLACED_CELLS:,}", f"{mix['after']['all']:,}",
           f"<= {PLACED_CELLS_MAX:,}", mix["after"]["all"] <= PLACED_CELLS_MAX)
    target("SLVT balancing, split, repeater buffers", f"{SLVT_CLOCK_BUFFERS}", f"{slvt_buffers}",
           "0", slvt_buffers == 0)
    for mode in ("func", "shift"):
        latest, skew = sinks["SS", mode]
        target(f"clk skew SS {mode} (ps)", f"{SKEW:.1f}", f"{skew:.1f}", f"<= {SKEW_MAX:.1f}",
               skew <= SKEW_MAX)
        target(f"latest clk sink SS {mode} (ps)", f"{LATEST_SINK:.1f}", f"{latest:.1f}",
               f"<= {LATEST_SINK_MAX:.1f}", latest <= LATEST_SINK_MAX)
    for mode in ("func", "shift"):
        for corner, before in PORT_ARRIVAL.items():
            mean, registers = arrivals[mode, corner]
            reference = declared.get(corner, before)
            label = "declared" if corner in declared else "release 1.1"
            target(f"sign-off mean clk arrival {corner} {mode} (ps)", f"{before:.1f}",
                   f"{mean:.1f}", f"{label} {reference:.1f} +- {ARRIVAL_WINDOW:.0f}",
                   abs(mean - reference) <= ARRIVAL_WINDOW)
    for mode, before in SETUP_SLACK.items():
        slack = figure(f"setup_slack_{mode}_SS_ns") * 1000
        target(f"setup slack SS {mode} (ps)", f"{before:+.1f}", f"{slack:+.1f}",
               f">= {SETUP_SLACK_MIN:+.1f}", slack >= SETUP_SLACK_MIN)
    for (mode, corner), before in HOLD_SLACK.items():
        slack = figure(f"hold_slack_{mode}_{corner}_ns") * 1000
        target(f"hold slack {corner} {mode} (ps)", f"{before:+.1f}", f"{slack:+.1f}", ">= 0",
               slack >= 0)
    slew, where = max(slews)
    target(f"clock slew, all pins, worst at {where} (ps)", f"{CLOCK_SLEW:.1f}", f"{slew:.1f}",
           f"<= {CLOCK_SLEW_MAX:.1f}", slew <= CLOCK_SLEW_MAX)
    power = figure("power_mw")
    target("workload power (mW)", f"{POWER_MW:.3f}", f"{power:.3f}", f"< {POWER_MW:.3f}",
           power < POWER_MW)
    target("leakage SS after recovery (mW)", f"{LEAKAGE_MW:.3f}", f"{leakage:.3f}",
           f"<= {LEAKAGE_MW:.3f}", leakage <= LEAKAGE_MW)
    rvt = mix["after"]["RVT"]
    target("RVT after recovery (%)", f"{RVT_PCT:.1f}", f"{rvt:.1f}", f">= {RVT_MIN_PCT:.1f}",
           rvt >= RVT_MIN_PCT)
    for stage, before in SLVT_PCT.items():
        slvt = mix[stage]["SLVT"]
        target(f"SLVT {stage} recovery (%)", f"{before:.1f}", f"{slvt:.1f}",
               f"<= {SLVT_MAX_PCT:.1f}", slvt <= SLVT_MAX_PCT)

    # VERDICT
    print(f"{'target':50} {'release 1.1':>11} {'measured':>9}  {'limit':26} verdict")
    for name, before, measured, limit, passed in rows:
        print(f"{name:50} {before:>11} {measured:>9}  {limit:26} {'PASS' if passed else 'MISS'}")
    missed = sum(not passed for *_, passed in rows)
    if missed:
        fail(f"{missed} of {len(rows)} release 1.2 targets missed")
    print("PASS")


if __name__ == "__main__":
    main()
