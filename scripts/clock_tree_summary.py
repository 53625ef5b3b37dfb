#!/usr/bin/env python3
"""Summary of a clock tree dump from scripts/clock_tree_dump.tcl: the sinks of clk by kind, by
stage count from the root and by clock gate, the spread over the die, and the earliest and latest
sinks with their path from the root."""
import collections
import statistics
import sys


def read_dump(path):
    pins = {}
    for line in open(path):
        inst, master, pin, driver, x, y, arrival = line.rstrip("\n").split("\t")
        value = float(arrival) if arrival else None
        if value is not None and value < -1e20:
            value = None
        pins[(inst, pin)] = dict(master=master, driver=driver, x=float(x), y=float(y), arrival=value)
    return pins


def main(path):
    pins = read_dump(path)
    first_pin = {}
    for inst, pin in pins:
        first_pin.setdefault(inst, pin)

    def path_from_root(inst, pin):
        stages = []
        driver = pins[(inst, pin)]["driver"]
        while driver in first_pin and len(stages) < 64:
            stages.append(driver)
            driver = pins[(driver, first_pin[driver])]["driver"]
        return list(reversed(stages)), driver

    sinks = []
    for (inst, pin), entry in pins.items():
        if not (entry["master"].startswith(("SDFH", "DFF", "fake"))) or entry["arrival"] is None:
            continue
        stages, root = path_from_root(inst, pin)
        if root != "clk":
            continue
        gates = [stage for stage in stages if pins[(stage, first_pin[stage])]["master"].startswith("ICG")]
        sinks.append(dict(name=inst, kind="macro" if entry["master"].startswith("fake") else
                          ("gated" if gates else "free-running"), gate=gates[0] if gates else None,
                          stages=stages, **entry))
    if not sinks:
        sys.exit("no clk sinks with an arrival in " + path)

    def line(label, group):
        values = [sink["arrival"] for sink in group]
        print("%-34s %6d  mean %6.1f  %6.1f to %6.1f ps" % (label, len(values), statistics.mean(values),
                                                              min(values), max(values)))

    arrivals = [sink["arrival"] for sink in sinks]
    print("clk sinks %d, %.1f to %.1f ps, skew %.1f ps, sd %.1f ps" % (
        len(sinks), min(arrivals), max(arrivals), max(arrivals) - min(arrivals), statistics.pstdev(arrivals)))
    for kind in ("free-running", "gated", "macro"):
        line(kind, [sink for sink in sinks if sink["kind"] == kind])
    for count in sorted({len(sink["stages"]) for sink in sinks}):
        line("%d stages from the root" % count, [sink for sink in sinks if len(sink["stages"]) == count])

    print("\nclock gates, by the mean arrival of their sinks:")
    by_gate = collections.defaultdict(list)
    for sink in sinks:
        if sink["gate"]:
            by_gate[sink["gate"]].append(sink)
    for gate, group in sorted(by_gate.items(), key=lambda item: statistics.mean(s["arrival"] for s in item[1])):
        line(gate, group)

    print("\nmean arrival over the die, 30 um squares, north at the top:")
    grid = collections.defaultdict(list)
    for sink in sinks:
        grid[(int(sink["y"] // 30), int(sink["x"] // 30))].append(sink["arrival"])
    columns = max(column for _, column in grid) + 1
    for row in sorted({row for row, _ in grid}, reverse=True):
        print("  " + " ".join("%5.0f" % statistics.mean(grid[(row, column)]) if (row, column) in grid
                              else "    ." for column in range(columns)))

    print("\nearliest and latest sinks:")
    ordered = sorted(sinks, key=lambda sink: sink["arrival"])
    for sink in ordered[:5] + ordered[-5:]:
        print("%6.1f  %s at (%.0f, %.0f)\n        %s" % (sink["arrival"], sink["name"], sink["x"], sink["y"],
                                                   " > ".join(sink["stages"])))


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: clock_tree_summary.py DUMP")
    main(sys.argv[1])
