#!/usr/bin/env python3
"""Functional patch of ECO 1 for the release 1.2 database, written as a Tcl list for eco1.tcl."""
import argparse
import re
import sys
from collections import defaultdict

OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fake)")
FUNCTION = re.compile(r"^([A-Z]+[0-9]*?)(x[0-9a-z]+)?(f)?_ASAP7_75t_(L|SL|R)$")


# NETLIST
def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        match = re.match(r"^\\(\S+)\s*(\[\d+\])?$", text)
        return match.group(1) + (match.group(2) or "")
    return text.replace(" ", "")


def split_bus(text):
    text = text.strip()
    if text.startswith("{"):
        return [net_name(part) for part in text[1:-1].split(",")]
    return [net_name(text)]


def read_netlist(path):
    with open(path) as channel:
        text = re.sub(r"\(\*.*?\*\)", "", channel.read())
    cells = {}
    aliases = {}
    inputs = set()
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "endmodule", "wire", "output")):
            if statement.startswith("module"):
                statement = statement.split(")", 1)[-1].strip()
            else:
                continue
        if statement.startswith("input"):
            match = re.match(r"input\s+(\[(\d+):(\d+)\])?\s*(\S+)", statement)
            name = match.group(4)
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                inputs.update(f"{name}[{bit}]" for bit in range(low, high + 1))
            else:
                inputs.add(name)
            continue
        if statement.startswith("assign"):
            target, source = statement[len("assign"):].split("=", 1)
            aliases[net_name(target)] = net_name(source)
            continue
        match = re.match(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not match:
            continue
        cell_type, instance, pins = match.groups()
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\{[^}]*\})*)\)", pins, re.S):
            connections[pin] = split_bus(net)
        cells[net_name(instance)] = (cell_type, connections)
    return cells, aliases, inputs


class Netlist:
    def __init__(self, path):
        self.cells, self.aliases, self.inputs = read_netlist(path)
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

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 100:
            net = self.aliases[net]
            seen += 1
        return net

    def sequential(self, name):
        return bool(SEQUENTIAL.match(self.cells[name][0]))

    # A net's structure up to registers, ports and constants, as a number shared by both netlists.
    # Buffers are transparent, so that a net that repair buffered still matches.
    def signature(self, net):
        net = self.resolve(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            if re.match(r"^1'h[01]$", current):
                self.signatures[current] = intern(("const", current))
                stack.pop()
                continue
            if current not in self.driver:
                kind = "port" if current in self.inputs else "open"
                self.signatures[current] = intern((kind, current))
                stack.pop()
                continue
            name, pin = self.driver[current]
            cell_type, connections = self.cells[name]
            if self.sequential(name):
                self.signatures[current] = intern(("reg", name, pin))
                stack.pop()
                continue
            inputs = [(input_pin, self.resolve(nets[0])) for input_pin, nets in sorted(connections.items())
                      if input_pin not in OUTPUTS]
            pending = [input_net for _, input_net in inputs if input_net not in self.signatures]
            if pending:
                stack.extend(pending)
                continue
            function = FUNCTION.match(cell_type)
            base = function.group(1) if function else cell_type
            if base == "BUF":
                self.signatures[current] = self.signatures[inputs[0][1]]
            else:
                self.signatures[current] = intern((base, pin, tuple((input_pin, self.signatures[input_net])
                                                                    for input_pin, input_net in inputs)))
            stack.pop()
        return self.signatures[net]


SHAPES = {}


def intern(shape):
    return SHAPES.setdefault(shape, len(SHAPES))


# PATCH FROM THE RESYNTHESIZED NETLIST
# The fan-in cones of the new registers and clock gates, copied up to nets whose structure the
# release 1.2 netlist already has
def derive(new, old):
    known = {}
    for net in list(old.driver) + sorted(old.inputs):
        signature = old.signature(net)
        if signature not in known or not re.match(r"^_\d+_$", net):
            known[signature] = net
    registers = sorted(name for name in new.cells if new.sequential(name) and name not in old.cells)
    copied = {}
    references = {}

    def reference(net):
        net = new.resolve(net)
        if net in references:
            return references[net]
        driver = new.driver.get(net)
        if driver and driver[0] in registers:
            result = ("new", new_net_name(net))
        elif driver and new.sequential(driver[0]):
            result = ("pin", driver[0], driver[1])
        elif new.signature(net) in known:
            result = ("old", known[new.signature(net)])
        elif driver:
            name = driver[0]
            if name not in copied:
                copied[name] = None
                cell_type, connections = new.cells[name]
                copied[name] = (cell_type, {pin: reference(nets[0]) for pin, nets in connections.items()})
            result = ("new", new_net_name(net))
        else:
            sys.exit(f"eco1_patch: net {net} of the new netlist has no driver and no match")
        references[net] = result
        return result

    patch = []
    for name in registers:
        cell_type, connections = new.cells[name]
        pins = {}
        for pin, nets in connections.items():
            if pin in ("CLK",):
                pins[pin] = ("clock", new.resolve(nets[0]))
            elif pin in OUTPUTS:
                pins[pin] = ("new", new_net_name(new.resolve(nets[0])))
            else:
                pins[pin] = reference(nets[0])
        patch.append(("register", name, cell_type, pins))
    for name, (cell_type, pins) in sorted(copied.items()):
        for pin, nets in new.cells[name][1].items():
            if pin in OUTPUTS:
                pins[pin] = ("new", new_net_name(new.resolve(nets[0])))
        patch.append(("logic", "eco1" + name, cell_type, pins))
    return patch


# New nets get a prefix of their own, apart from the cells', because the SPEF reader takes a node
# "NAME:N" for pin N of a cell NAME wherever such a cell exists
def new_net_name(net):
    return "eco1_net" + net if re.match(r"^_\d+_$", net) else net


# READ LEG BY HAND
# core_rdata[i] gains (address 0x1C read) & RESULT_STALL_COUNT[i], and the version field moves from
# 0x01 to 0x02 on an ID read. The registers' QN pins give inverted values.
def read_leg(patch):
    count_out = {}
    for kind, name, cell_type, pins in patch:
        match = re.match(r"^u_regs\.result_stall_count\[(\d+)\]", name)
        if match:
            count_out[int(match.group(1))] = pins["QN"]
    if sorted(count_out) != list(range(32)):
        sys.exit("eco1_patch: the new netlist has no 32-bit result_stall_count")
    address = [("pin", f"u_regs.access_addr[{bit}]$_DFF_P_", "QN") for bit in range(8)]
    write = ("pin", "u_regs.access_write$_DFF_P_", "QN")
    cells = []

    def cell(name, cell_type, pins):
        output = ("new", "eco1_net_" + name)
        pins = dict(pins, Y=output)
        cells.append(("logic", "eco1_" + name, cell_type, pins))
        return output

    # Address 0x1C is 0001_1100, address 0x00 all zero; QN is high where a bit is 0
    upper = cell("read_upper", "AND4x1_ASAP7_75t_L", {"A": address[7], "B": address[6], "C": address[5], "D": write})
    lower = cell("read_lower", "AND2x2_ASAP7_75t_L", {"A": address[1], "B": address[0]})
    middle_ones = cell("read_middle_ones", "NOR3x1_ASAP7_75t_L", {"A": address[4], "B": address[3], "C": address[2]})
    middle_zeros = cell("read_middle_zeros", "AND3x1_ASAP7_75t_L", {"A": address[4], "B": address[3], "C": address[2]})
    stall_select_n = cell("stall_select_n", "NAND3x1_ASAP7_75t_L", {"A": upper, "B": lower, "C": middle_ones})
    id_select_n = cell("id_select_n", "NAND3x1_ASAP7_75t_L", {"A": upper, "B": lower, "C": middle_zeros})
    id_select = cell("id_select", "INVx1_ASAP7_75t_L", {"A": id_select_n})
    for bit in range(32):
        flop = f"u_regs.core_rdata[{bit}]$_SDFF_PP0_"
        old_next = ("pin", flop, "D")
        term = cell(f"stall_read_{bit}", "NOR2x1_ASAP7_75t_L", {"A": count_out[bit], "B": stall_select_n})
        if bit == 0:
            next_state = cell(f"read_next_{bit}", "AO21x1_ASAP7_75t_L", {"A1": old_next, "A2": id_select_n, "B": term})
        elif bit == 1:
            next_state = cell(f"read_next_{bit}", "OR3x1_ASAP7_75t_L", {"A": old_next, "B": id_select, "C": term})
        else:
            next_state = cell(f"read_next_{bit}", "OR2x2_ASAP7_75t_L", {"A": old_next, "B": term})
        cells.append(("rewire", flop, None, {"D": next_state}))
    return cells


# TCL
def tcl_word(value):
    if re.search(r"[{}\s]", value):
        sys.exit(f"eco1_patch: name {value!r} can't be written as a Tcl word")
    return "{" + value.replace("[", "\\[").replace("]", "\\]") + "}"


def tcl_reference(reference):
    return "{" + " ".join([reference[0]] + [tcl_word(part) for part in reference[1:]]) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="resynthesized netlist of the patched RTL")
    parser.add_argument("--old", required=True, help="release 1.2 synthesized netlist")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    new = Netlist(arguments.new)
    old = Netlist(arguments.old)
    patch = derive(new, old)
    patch += read_leg(patch)
    counts = defaultdict(int)
    with open(arguments.out, "w") as channel:
        channel.write(f"# Generated by flow/scripts/eco1_patch.py from {arguments.new} and {arguments.old}\n")
        channel.write("set eco_patch {\n")
        for kind, name, cell_type, pins in patch:
            counts[kind] += 1
            words = " ".join(f"{pin} {tcl_reference(reference)}" for pin, reference in sorted(pins.items()))
            channel.write(f"  {{{kind} {tcl_word(name)} {cell_type or '-'} {{{words}}}}}\n")
        channel.write("}\n")
    print(f"eco1_patch: {counts['register']} registers and clock gates, {counts['logic']} logic cells, "
          f"{counts['rewire']} pins rewired")
    for kind, name, cell_type, pins in patch:
        if kind == "register":
            print(f"  {name} {cell_type}")


if __name__ == "__main__":
    main()
