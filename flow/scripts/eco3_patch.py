#!/usr/bin/env python3
"""Functional patch of the repair ECO for the release 1.4 database, written as a Tcl list for eco3.tcl."""
import argparse
import fnmatch
import re
import sys
from collections import defaultdict

from eco1_patch import OUTPUTS, Netlist, tcl_reference, tcl_word

# Pins that the layout adds to a register and the patch leaves alone
SCAN_PINS = {"SI", "SE"}


# NETLISTS
# Hold buffers are as transparent as buffers, so that a net that hold repair delayed still matches
class LayoutNetlist(Netlist):
    def __init__(self, path):
        super().__init__(path)
        for name, (cell_type, connections) in list(self.cells.items()):
            if re.match(r"^HB\d", cell_type):
                self.aliases[self.resolve(connections["Y"][0])] = self.resolve(connections["A"][0])
                del self.cells[name]
        self.rebuild()

    def rebuild(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell_type, connections) in self.cells.items():
            for pin, nets in connections.items():
                for net in nets:
                    net = self.resolve(net)
                    if pin in OUTPUTS:
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))
        self.signatures = {}


# New nets get a prefix of their own, apart from the cells' and from release 1.3's, and so does a
# named net whose name the start netlist already uses for its old function
def wires_of(netlist):
    wires = {wire for cell_type, connections in netlist.cells.values()
             for nets in connections.values() for wire in nets}
    return wires | set(netlist.aliases) | set(netlist.aliases.values())


def new_net_name(net, old_wires):
    if re.match(r"^_\d+_$", net):
        return "eco3_net" + net
    return "eco3_" + net if net in old_wires else net


# PATCH
# New registers are created with the fan-in cones of their inputs. A register of both netlists
# whose input differs in structure (the listed ones, and every one whose cone reaches a new
# register) has that pin moved to a copy of the new cone. Cones are copied up to nets whose
# structure the start netlist already has.
def derive(new, old, changed_patterns):
    known = {}
    for net in list(old.driver) + sorted(old.inputs):
        signature = old.signature(net)
        if signature not in known or not re.match(r"^_\d+_$", net):
            known[signature] = net
    old_wires = wires_of(old)
    registers = sorted(name for name in new.cells if new.sequential(name) and name not in old.cells)
    new_registers = set(registers)
    copied = {}
    references = {}

    def reference(net):
        net = new.resolve(net)
        if net in references:
            return references[net]
        driver = new.driver.get(net)
        if driver and driver[0] in new_registers:
            result = ("new", new_net_name(net, old_wires))
        elif driver and new.sequential(driver[0]):
            result = ("pin", driver[0], driver[1])
        elif new.signature(net) in known:
            result = ("old", known[new.signature(net)])
        elif driver:
            name = driver[0]
            if name not in copied:
                copied[name] = None
                cell_type, connections = new.cells[name]
                copied[name] = (cell_type, {pin: reference(nets[0]) for pin, nets in connections.items()
                                            if pin not in OUTPUTS})
            result = ("new", new_net_name(net, old_wires))
        else:
            sys.exit(f"eco3_patch: net {net} of the new netlist has no driver and no match")
        references[net] = result
        return result

    def reaches_new(net, seen):
        net = new.resolve(net)
        if net in seen:
            return False
        seen.add(net)
        driver = new.driver.get(net)
        if not driver:
            return False
        if new.sequential(driver[0]):
            return driver[0] in new_registers
        return any(reaches_new(nets[0], seen) for pin, nets in new.cells[driver[0]][1].items()
                   if pin not in OUTPUTS)

    patch = []
    unchanged = 0
    for name in registers:
        cell_type, connections = new.cells[name]
        pins = {}
        for pin, nets in connections.items():
            if pin == "CLK":
                pins[pin] = ("clock", new.resolve(nets[0]))
            elif pin in OUTPUTS:
                pins[pin] = ("new", new_net_name(new.resolve(nets[0]), old_wires))
            else:
                pins[pin] = reference(nets[0])
        patch.append(("register", name, cell_type, pins))

    for name in sorted(new.cells):
        if name in new_registers or not new.sequential(name) or name not in old.cells:
            continue
        listed = any(fnmatch.fnmatchcase(name, pattern) for pattern in changed_patterns)
        pins = {}
        for pin, nets in sorted(new.cells[name][1].items()):
            if pin in OUTPUTS or pin == "CLK" or pin in SCAN_PINS:
                continue
            old_nets = old.cells[name][1].get(pin)
            if old_nets is None:
                sys.exit(f"eco3_patch: {name} has no pin {pin} in the start netlist")
            if new.signature(nets[0]) == old.signature(old_nets[0]):
                continue
            if listed or reaches_new(nets[0], set()):
                pins[pin] = reference(nets[0])
            else:
                unchanged += 1
        if pins:
            patch.append(("rewire", name, None, pins))
    print(f"eco3_patch: {unchanged} register inputs that no changed register reaches differ in structure only and stay")

    for name, (cell_type, pins) in sorted(copied.items()):
        for pin, nets in new.cells[name][1].items():
            if pin in OUTPUTS:
                pins[pin] = ("new", new_net_name(new.resolve(nets[0]), old_wires))
        patch.append(("logic", "eco3" + name, cell_type, pins))
    return patch


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="resynthesized netlist of the patched RTL")
    parser.add_argument("--old", required=True, help="netlist of the start database")
    parser.add_argument("--changed", action="append", default=[], help="registers whose next state changed")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    new = Netlist(arguments.new)
    old = LayoutNetlist(arguments.old)
    patch = derive(new, old, arguments.changed)
    counts = defaultdict(int)
    with open(arguments.out, "w") as channel:
        channel.write(f"# Generated by flow/scripts/eco3_patch.py from {arguments.new} and {arguments.old}\n")
        channel.write("set eco_patch {\n")
        for kind, name, cell_type, pins in patch:
            counts[kind] += 1
            words = " ".join(f"{pin} {tcl_reference(reference)}" for pin, reference in sorted(pins.items()))
            channel.write(f"  {{{kind} {tcl_word(name)} {cell_type or '-'} {{{words}}}}}\n")
        channel.write("}\n")
    print(f"eco3_patch: {counts['register']} registers, {counts['logic']} logic cells, "
          f"{counts['rewire']} registers rewired")
    for kind, name, cell_type, pins in patch:
        if kind != "logic":
            print(f"  {kind} {name} {cell_type or ''} {' '.join(sorted(pins))}")


if __name__ == "__main__":
    main()
