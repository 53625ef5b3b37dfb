#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
from collections import deque
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

# GUARDS
# Sign-off keeps 25 ps of setup at SS and no negative hold. The stage's fresh sessions time as
# sign-off does, and keep a little more.
SETUP_GUARD = 26.0
HOLD_GUARD = 1.0
SKEW_MAX = 60.0
LATEST_SINK_MAX = 400.0
CLOCK_SLEW_MAX = 60.0
# Trials of the clock pass, each a set of fresh sessions of about a minute
CLOCK_TRIALS = 16
CORNERS = ("SS", "FF")
MODES = ("func", "shift")


def log(text=""):
    print(text, flush=True)


class Stage:
    def __init__(self, arguments):
        self.start = arguments.start
        self.spef = arguments.spef
        self.flow = arguments.flow
        self.threads = arguments.threads
        self.work = self.flow / "work"
        self.reports = self.flow / "reports"
        self.logs = self.flow / "logs"
        for folder in (self.work, self.reports, self.logs):
            folder.mkdir(parents=True, exist_ok=True)
        self.environment = dict(os.environ, FLOW_DIR=str(self.flow))
        self.sessions = 0

    # SESSIONS
    def openroad(self, script, tag, threads, **variables):
        self.sessions += 1
        environment = dict(self.environment, **{name: str(value) for name, value in variables.items()})
        log_path = self.logs / f"eco2_{tag}.log"
        with open(log_path, "w") as stream:
            result = subprocess.run(["openroad", "-threads", str(threads), "-exit", "-no_init", script],
                                    env=environment, stdout=stream, stderr=subprocess.STDOUT)
        if result.returncode != 0:
            sys.exit(f"eco2: {script} ({tag}) failed with {result.returncode}, see {log_path}")
        return log_path

    def apply(self, swaps, name):
        swap_path = self.work / f"{name}.tsv"
        write_swaps(swap_path, swaps)
        odb = self.work / f"{name}.odb"
        self.openroad("flow/scripts/eco2_apply.tcl", f"apply_{name}", 1, ECO2_START=self.start,
                      ECO2_SWAPS=swap_path, ECO2_OUT=odb)
        return odb, swap_path

    # TRIAL
    # Each corner and mode in a fresh session, as sign-off times them, and the clock check of
    # scripts/clock_check.tcl at SS and FF in both modes
    def judge(self, odb, swap_path, name):
        jobs = {}
        with ThreadPoolExecutor(max_workers=8) as pool:
            for corner in CORNERS:
                for mode in MODES:
                    result = self.work / f"{name}_{corner}_{mode}.txt"
                    jobs[("timing", corner, mode)] = (result, pool.submit(
                        self.openroad, "flow/scripts/eco2_judge.tcl", f"judge_{name}_{corner}_{mode}", 2,
                        ECO2_DB=odb, ECO2_SPEF=self.spef, ECO2_MODE=mode, ECO2_CORNER=corner,
                        ECO2_SWAPS=swap_path, ECO2_SETUP_GUARD=SETUP_GUARD, ECO2_HOLD_GUARD=HOLD_GUARD,
                        ECO2_RESULT=result))
                    report = self.work / f"{name}_clock_{corner}_{mode}.txt"
                    jobs[("clock", corner, mode)] = (report, pool.submit(
                        self.clock_check, odb, corner, mode, report))
        figures = {}
        for key, (path, job) in jobs.items():
            job.result()
            figures[key] = read_timing(path) if key[0] == "timing" else read_clock(path)
        return figures

    def clock_check(self, odb, corner, mode, report):
        report.unlink(missing_ok=True)
        environment = dict(self.environment, CHECK_DB=str(odb), CHECK_SPEF=str(self.spef),
                           CHECK_CORNER=corner, CHECK_MODE=mode, CHECK_REPORT=str(report))
        log_path = self.logs / f"eco2_{report.stem}.log"
        with open(log_path, "w") as stream:
            # A clock miss exits 1 and is judged from the report
            subprocess.run(["openroad", "-threads", "1", "-exit", "-no_init", "scripts/clock_check.tcl"],
                           env=environment, stdout=stream, stderr=subprocess.STDOUT)
        self.sessions += 1
        if not report.is_file():
            sys.exit(f"eco2: clock check {corner} {mode} wrote no report, see {log_path}")


# FILES
def write_swaps(path, swaps):
    with open(path, "w") as out:
        out.write("# instance\tclass\tfrom\tto\tpass\n")
        for swap in swaps:
            out.write("\t".join(swap[:5]) + "\n")


def read_table(path):
    rows = []
    for line in Path(path).read_text().splitlines():
        if line and not line.startswith("#"):
            rows.append(line.split("\t"))
    return rows


def read_timing(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        name, *values = line.split("\t")
        if name in ("setup", "hold") and len(values) == 1:
            figures[name] = float(values[0])
        elif name in ("slew", "capacitance", "fanout") and len(values) == 1:
            figures[name] = int(values[0])
        elif name.startswith("failing_") and values:
            figures[name] = (int(values[0]), values[1:])
        else:
            sys.exit(f"eco2: unparsed line in {path}: {line!r}")
    for name in ("setup", "hold", "slew", "capacitance", "fanout", "failing_max", "failing_min"):
        if name not in figures:
            sys.exit(f"eco2: {path} has no {name}")
    return figures


def read_clock(path):
    text = Path(path).read_text()
    slews = [float(value) for value in re.findall(r"^\S+\s+\d+ tree and sink pins, worst slew ([\d.]+) ps",
                                                  text, re.M)]
    found = re.search(r"^clk\s+\d+ sinks, insertion ([\d.]+) ps at \S+ to ([\d.]+) ps at \S+, skew ([\d.]+) ps",
                      text, re.M)
    if len(slews) != 2 or not found:
        sys.exit(f"eco2: unparsed clock check {path}")
    return {"passed": text.rstrip().endswith("PASS"), "slew": max(slews),
            "earliest": float(found.group(1)), "latest": float(found.group(2)), "skew": float(found.group(3))}


# VERDICT
def failures(figures, base):
    failed = []
    for (kind, corner, mode), values in figures.items():
        if kind == "timing":
            if corner == "SS" and values["setup"] < SETUP_GUARD:
                failed.append(f"setup {corner} {mode}")
            if values["hold"] < min(HOLD_GUARD, base[(kind, corner, mode)]["hold"]):
                failed.append(f"hold {corner} {mode}")
            for limit in ("slew", "capacitance", "fanout"):
                if values[limit] > base[(kind, corner, mode)][limit]:
                    failed.append(f"{limit} {corner} {mode}")
        else:
            if not values["passed"] or values["slew"] > CLOCK_SLEW_MAX:
                failed.append(f"clock check {corner} {mode}")
            if corner == "SS" and values["skew"] > SKEW_MAX:
                failed.append(f"skew {mode}")
            if corner == "SS" and values["latest"] > LATEST_SINK_MAX:
                failed.append(f"latest sink {mode}")
    return failed


def slack_table(figures):
    lines = ["corner mode    setup (ps)  hold (ps)  slew cap fanout | clk earliest latest  skew  slew (ps)"]
    for corner in CORNERS:
        for mode in MODES:
            timing = figures[("timing", corner, mode)]
            clock = figures[("clock", corner, mode)]
            lines.append(f"{corner:6} {mode:6} {timing['setup']:10.1f} {timing['hold']:10.1f} "
                         f"{timing['slew']:5d} {timing['capacitance']:3d} {timing['fanout']:6d} | "
                         f"{clock['earliest']:12.1f} {clock['latest']:6.1f} {clock['skew']:5.1f} "
                         f"{clock['slew']:5.1f}")
    return "\n".join(lines)


# CLOCK PASS
def split_by_subtree(batch, chains):
    # Groups of the batch under the first cell of the tree at which their chains part
    depth = 0
    while True:
        keys = {}
        for swap in batch:
            chain = chains[swap[0]]
            keys.setdefault(chain[depth] if depth < len(chain) else swap[0], []).append(swap)
        if len(keys) > 1 or depth > 64:
            return list(keys.values())
        depth += 1


def clock_pass(stage, base):
    tree = read_table(stage.reports / "eco2_tree.tsv")
    chains = {row[0]: row[4].split(",") for row in tree}
    loads, levels = [], {}
    for name, master, depth, height, chain, sinks in tree:
        flavour = master.rsplit("_", 1)[1]
        if name.startswith("clkload") and int(height) == 0 and flavour != "R":
            # The tree builder's loads drive nothing; only their input loads the tree
            loads.append([name, "clock", master, master.rsplit("_", 1)[0] + "_R", "clock_loads"])
        elif int(height) > 0 and flavour == "SL" and master.startswith("BUF"):
            levels.setdefault(int(height), []).append(
                [name, "clock", master, master.rsplit("_", 1)[0] + "_L", f"clock_height_{height}"])
    queue = deque([loads] + [levels[height] for height in sorted(levels)])
    log(f"clock pass: {len(loads)} loads to RVT, SLVT buffers to LVT by height above the sinks: " +
        ", ".join(f"{height}: {len(levels[height])}" for height in sorted(levels)))

    accepted, refused, last = [], [], base
    trial = 0
    while queue:
        batch = queue.popleft()
        if not batch:
            continue
        if trial == CLOCK_TRIALS:
            refused += [swap + ["trial limit"] for swap in batch]
            continue
        trial += 1
        name = f"clock_{trial}"
        odb, swap_path = stage.apply(accepted + batch, name)
        figures = stage.judge(odb, swap_path, name)
        failed = failures(figures, base)
        label = f"trial {trial}: {len(batch)} cells of {batch[0][4]}"
        if not failed:
            accepted += batch
            last = figures
            log(f"{label}, kept")
            log(slack_table(figures))
            continue
        log(f"{label}, refused by {', '.join(failed)}")
        groups = split_by_subtree(batch, chains)
        if len(batch) >= 8 and len(groups) > 1:
            queue.extendleft(reversed(groups))
            log(f"  split into {len(groups)} subtrees of {', '.join(str(len(group)) for group in groups)} cells")
        else:
            refused += [swap + [failed[0]] for swap in batch]
    return accepted, refused, last


def main():
    parser = argparse.ArgumentParser(description="Leakage ECO: Vt swaps on the release 1.3 final database")
    parser.add_argument("--start", type=Path, required=True, help="ECO 1 final database")
    parser.add_argument("--spef", type=Path, required=True, help="its extracted parasitics")
    parser.add_argument("--flow", type=Path, required=True, help="the ECO's flow folder")
    parser.add_argument("--threads", type=int, default=8)
    arguments = parser.parse_args()
    stage = Stage(arguments)
    platform = Path(os.environ["PLATFORM_DIR"])

    # START
    costs = stage.flow / "vt_costs.tsv"
    subprocess.run([sys.executable, "flow/scripts/vt_costs.py", "--platform", str(platform), "--out", str(costs)],
                   check=True)
    stage.openroad("flow/scripts/eco2_tree.tcl", "tree", 1, ECO2_START=stage.start,
                   ECO2_TREE=stage.reports / "eco2_tree.tsv")
    odb, swap_path = stage.apply([], "start")
    base = stage.judge(odb, swap_path, "start")
    log("slack table of the start database, fresh sessions")
    log(slack_table(base))

    # CLOCK PASS
    clock_swaps, clock_refused, after_clock = clock_pass(stage, base)
    clock_odb, _ = stage.apply(clock_swaps, "clock")
    log(f"clock pass: {len(clock_swaps)} swaps kept, {len(clock_refused)} refused")
    log("slack table after the clock pass, fresh sessions")
    log(slack_table(after_clock))

    # FLOPS AND LOGIC
    kept_path = stage.work / "recover_kept.tsv"
    refused_path = stage.work / "recover_refused.tsv"
    stage.openroad("flow/scripts/eco2_recover.tcl", "recover", arguments.threads, ECO2_DB=clock_odb,
                   ECO2_SPEF=stage.spef, ECO2_COSTS=costs, ECO2_SETUP_GUARD=SETUP_GUARD,
                   ECO2_HOLD_GUARD=HOLD_GUARD, ECO2_KEPT=kept_path, ECO2_REFUSED=refused_path)
    text = (stage.logs / "eco2_recover.log").read_text()
    log("\n".join(line for line in text.splitlines() if re.match(r"(to_rvt|slvt_to_lvt)\s+\d+ candidates|candidates for|SLVT cells|flops and logic|guards", line)))
    recover_swaps = read_table(kept_path)
    recover_refused = read_table(refused_path)

    # BOTH MODES, FRESH SESSIONS
    # The recovery session timed the functional mode; a swap that a fresh session in either mode
    # finds on a failing path goes back, and the rest is judged again
    for round_number in range(1, 4):
        name = f"final_{round_number}"
        odb, swap_path = stage.apply(clock_swaps + recover_swaps, name)
        final = stage.judge(odb, swap_path, name)
        failed = failures(final, base)
        if not failed:
            break
        blamed = set()
        for key, values in final.items():
            if key[0] == "timing":
                blamed.update(values["failing_max"][1] if values["setup"] < SETUP_GUARD else [])
                blamed.update(values["failing_min"][1] if values["hold"] < HOLD_GUARD else [])
        back = [swap for swap in recover_swaps if swap[0] in blamed]
        log(f"final round {round_number}: refused by {', '.join(failed)}; {len(back)} swaps go back")
        if not back:
            sys.exit("eco2: the final database fails and no flop or logic swap is on a failing path")
        recover_swaps = [swap for swap in recover_swaps if swap[0] not in blamed]
        recover_refused += [swap + [failed[0] + " (fresh session)"] for swap in back]
    else:
        sys.exit("eco2: the final database still fails after three rounds")

    # RESULT
    swaps = clock_swaps + recover_swaps
    write_swaps(stage.reports / "eco2_swaps.tsv", swaps)
    with open(stage.reports / "eco2_refused.tsv", "w") as out:
        out.write("# instance\tclass\tfrom\tto\tpass\tcheck\n")
        for swap in clock_refused + recover_refused:
            out.write("\t".join(swap[:6]) + "\n")
    shutil.copyfile(odb, stage.flow / "5_recover.odb")
    log("slack table of the final database, fresh sessions")
    log(slack_table(final))
    summary = summarize(swaps, clock_refused + recover_refused)
    (stage.reports / "eco2_summary.txt").write_text(
        summary + "\n\nstart, fresh sessions\n" + slack_table(base) +
        "\n\nafter the clock pass, fresh sessions\n" + slack_table(after_clock) +
        "\n\nfinal, fresh sessions\n" + slack_table(final) + "\n")
    log(summary)
    log(f"eco2: {len(swaps)} swaps, {stage.sessions} sessions, {stage.flow / '5_recover.odb'} written")


# Passes in the order that the stage runs them
def pass_order(name):
    if name.startswith("clock_height_"):
        return 1, int(name.rsplit("_", 1)[1])
    return {"clock_loads": (0, 0), "to_rvt": (2, 0), "slvt_to_lvt": (3, 0)}[name]


def summarize(swaps, refused):
    lines = ["pass             class  candidates   kept  refused  refused by"]
    passes = sorted({swap[4] for swap in swaps} | {swap[4] for swap in refused}, key=pass_order)
    for name in passes:
        for cell_class in ("clock", "flop", "logic"):
            kept = [swap for swap in swaps if swap[4] == name and swap[1] == cell_class]
            lost = [swap for swap in refused if swap[4] == name and swap[1] == cell_class]
            if not kept and not lost:
                continue
            causes = {}
            for swap in lost:
                causes[swap[5]] = causes.get(swap[5], 0) + 1
            lines.append(f"{name:16} {cell_class:6} {len(kept) + len(lost):10d} {len(kept):6d} {len(lost):8d}  " +
                         ", ".join(f"{cause} {count}" for cause, count in sorted(causes.items())))
    return "\n".join(lines)


if __name__ == "__main__":
    main()
