#!/usr/bin/env python3
"""Functional ECO patch between two synthesized netlists"""

# Registers, macros, ports and tie cells are the leaves; every register and macro input and every output port is an
# endpoint. Endpoints whose cones match gate for gate are kept. The others are proved equal by Yosys or, where the
# proof fails, patched: the register's input is XORed with the difference of its old and new cones, which ABC maps
# on its own, so that only that difference enters the routed layout.

import argparse
import gzip
import os
import re
import subprocess
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;]+?)\s*;", re.M)


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_liberty(paths):
    """Pin directions and output functions of every cell"""
    directions = {}
    functions = {}
    cell = pin = None
    for path in paths:
        with (gzip.open(path, "rt") if path.endswith(".gz") else open(path)) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and cell and pin:
                    directions[(cell, pin)] = match.group(1)
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions[(cell, pin)] = match.group(1)
    return directions, functions


class Netlist:
    def __init__(self, path, directions, sequential):
        with open(path) as handle:
            text = handle.read()
        body = text[text.index(");", text.index("module")) + 2:]
        self.inputs = set()
        self.outputs = set()
        for kind, high, low, name in PORT.findall(body):
            bits = [name] if not high else [f"{name}[{index}]" for index in range(int(low), int(high) + 1)]
            (self.inputs if kind == "input" else self.outputs).update(bits)
        self.directions = directions
        self.cells = {}
        self.driver = {}
        for master, name, pins in INSTANCE.findall(body):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            name = clean(name)
            connections = {}
            for pin, net in CONNECTION.findall(pins):
                if net.startswith("{"):
                    bits = [clean(bit) for bit in net.strip("{} ").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{index}]"] = bit
                else:
                    connections[pin] = clean(net)
            kind = "sequential" if any(re.match(pattern, master) for pattern in sequential) else "logic"
            self.cells[name] = (master, connections, kind)
            for pin, net in connections.items():
                if self.direction(master, pin) == "output" and net:
                    self.driver[net] = (name, pin)
        self.aliases = {clean(left): clean(right) for left, right in ASSIGN.findall(body)}
        self.memo = {}

    def direction(self, master, pin):
        direction = self.directions.get((master, pin.split("[")[0]))
        if direction is None:
            sys.exit(f"cone_patch: no direction for {master}/{pin} in the Liberty files")
        return direction

    def inputs_of(self, name):
        master, connections, _ = self.cells[name]
        return [(pin, net) for pin, net in sorted(connections.items()) if self.direction(master, pin) == "input"]

    def resolve(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net

    def leaf(self, net):
        """The leaf that a net is, or None for a logic gate's output"""
        net = self.resolve(net)
        if re.fullmatch(r"1'[bh][01]", net):
            return ("constant", net[-1])
        if net not in self.driver:
            if net not in self.inputs:
                sys.exit(f"cone_patch: net {net} has no driver")
            return ("port", net)
        name, pin = self.driver[net]
        master, _, kind = self.cells[name]
        if master.startswith("TIE"):
            return ("constant", "1" if master.startswith("TIEHI") else "0")
        if kind == "sequential":
            return ("register", name, pin)
        return None

    def signature(self, net):
        """Structural signature of a net, as an integer shared by both netlists"""
        net = self.resolve(net)
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf:
                self.memo[current] = intern(leaf)
            else:
                name, pin = self.driver[current]
                inputs = [self.resolve(input_net) for _, input_net in self.inputs_of(name)]
                pending = [input_net for input_net in inputs if input_net not in self.memo]
                if pending:
                    stack.extend(pending)
                    continue
                master = self.cells[name][0]
                self.memo[current] = intern((master, pin, tuple((input_pin, self.memo[self.resolve(input_net)])
                                                                for input_pin, input_net in self.inputs_of(name))))
            stack.pop()
        return self.memo[net]

    def endpoints(self):
        found = {}
        for name, (master, connections, kind) in self.cells.items():
            if kind != "sequential":
                continue
            for pin, net in connections.items():
                if self.direction(master, pin) == "input" and net:
                    found[(name, pin)] = self.resolve(net)
        for port in self.outputs:
            found[("port", port)] = self.resolve(port)
        return found

    def cone(self, nets):
        """Logic gates in the fan-in of some nets, down to the leaves"""
        gates = set()
        stack = [self.resolve(net) for net in nets]
        while stack:
            net = stack.pop()
            if self.leaf(net) or self.driver[net][0] in gates:
                continue
            name = self.driver[net][0]
            gates.add(name)
            stack.extend(self.resolve(input_net) for _, input_net in self.inputs_of(name))
        return gates


SIGNATURES = {}
KEYS = []


def intern(key):
    if key not in SIGNATURES:
        SIGNATURES[key] = len(KEYS)
        KEYS.append(key)
    return SIGNATURES[key]


def verilog_function(function):
    return function.replace("!", "~").replace("*", "&").replace("+", "|")


class Writer:
    """Combinational copies of netlist cones as Verilog, with the leaves as shared input ports"""

    def __init__(self, functions):
        self.functions = functions
        self.leaves = {}

    def leaf_name(self, leaf):
        if leaf[0] == "constant":
            return f"1'b{leaf[1]}"
        if leaf not in self.leaves:
            self.leaves[leaf] = f"leaf_{len(self.leaves)}"
        return self.leaves[leaf]

    def body(self, netlist, gates, tag):
        names = {}

        def wire(net):
            net = netlist.resolve(net)
            leaf = netlist.leaf(net)
            if leaf:
                return self.leaf_name(leaf)
            if net not in names:
                names[net] = f"{tag}_{len(names)}"
            return names[net]

        lines = []
        for gate in sorted(gates):
            master, connections, _ = netlist.cells[gate]
            for pin, net in sorted(connections.items()):
                if netlist.direction(master, pin) != "output" or not net:
                    continue
                function = self.functions.get((master, pin))
                if function is None:
                    sys.exit(f"cone_patch: no function for {master}/{pin}")
                expression = verilog_function(function)
                for input_pin, input_net in sorted(netlist.inputs_of(gate), key=lambda item: -len(item[0])):
                    expression = re.sub(rf"\b{re.escape(input_pin)}\b", "(" + wire(input_net) + ")", expression)
                lines.append(f"  assign {wire(net)} = {expression};")
        return wire, lines, names

    def module(self, name, outputs, lines, wires):
        text = [f"module {name}({', '.join(sorted(self.leaves.values()) + [port for port, _ in outputs])});"]
        text += [f"  input {leaf};" for leaf in sorted(self.leaves.values())]
        text += [f"  output {port};" for port, _ in outputs]
        text += [f"  wire {wire};" for wire in sorted(wires)]
        text += lines
        text += [f"  assign {port} = {expression};" for port, expression in outputs]
        text.append("endmodule")
        return "\n".join(text) + "\n"


def run_yosys(script, log):
    result = subprocess.run(["yosys", "-q", "-l", log, "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"cone_patch: yosys failed, see {log}: {result.stderr.strip()[-500:]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("patch")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--dont-use", nargs="*", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--xor", default="XOR2x2_ASAP7_75t_R")
    parser.add_argument("--sequential", nargs="+", default=["DFF", "SDF", "ICG", "DHL", "DLL", "fake"])
    parser.add_argument("--prefix", default="eco1_")
    arguments = parser.parse_args()
    sys.setrecursionlimit(100000)
    os.makedirs(arguments.work, exist_ok=True)

    directions, functions = read_liberty(arguments.liberty)
    print(f"cone_patch: reading {arguments.old}", flush=True)
    old = Netlist(arguments.old, directions, arguments.sequential)
    print(f"cone_patch: reading {arguments.new}", flush=True)
    new = Netlist(arguments.new, directions, arguments.sequential)

    # Check that both have the same registers, macros and ports
    for kind, old_set, new_set in (
            ("register or macro", {name for name, cell in old.cells.items() if cell[2] == "sequential"},
             {name for name, cell in new.cells.items() if cell[2] == "sequential"}),
            ("input port", old.inputs, new.inputs), ("output port", old.outputs, new.outputs)):
        if old_set != new_set:
            sys.exit(f"cone_patch: the {kind}s differ: {sorted(old_set ^ new_set)[:10]}")

    # Keep the endpoints whose cones match gate for gate
    old_ends = old.endpoints()
    new_ends = new.endpoints()
    if set(old_ends) != set(new_ends):
        sys.exit(f"cone_patch: the endpoints differ: {sorted(set(old_ends) ^ set(new_ends))[:10]}")
    differing = sorted(end for end in new_ends if old.signature(old_ends[end]) != new.signature(new_ends[end]))
    print(f"cone_patch: {len(new_ends) - len(differing)} of {len(new_ends)} endpoints match gate for gate", flush=True)

    # Prove the others equal: ABC's SAT sweeping turns each difference that it proves zero into a constant
    writer = Writer(functions)
    old_wire, old_lines, old_names = writer.body(old, old.cone(old_ends[end] for end in differing), "old")
    new_wire, new_lines, new_names = writer.body(new, new.cone(new_ends[end] for end in differing), "new")
    differences = [(f"difference_{index}", f"({old_wire(old_ends[end])}) ^ ({new_wire(new_ends[end])})")
                   for index, end in enumerate(differing)]
    compare = os.path.join(arguments.work, "compare.v")
    swept = os.path.join(arguments.work, "compare_swept.v")
    with open(compare, "w") as out:
        out.write(writer.module("compare", differences, old_lines + new_lines,
                                list(old_names.values()) + list(new_names.values())))
    print(f"cone_patch: comparing {len(differing)} endpoints in ABC, {len(old_lines)} old and {len(new_lines)} new gates",
          flush=True)
    run_yosys(f"read_verilog {compare}; proc; opt_clean; techmap; opt -fast; abc -g AND,OR,XOR,MUX; opt -fast; "
              f"opt_clean -purge; write_verilog -noattr {swept}", os.path.join(arguments.work, "compare.log"))
    with open(swept) as handle:
        text = handle.read()
    constants = dict(re.findall(r"^\s*assign\s+difference_(\d+)\s*=\s*1'h([01])\s*;", text, re.M))
    outputs = set(re.findall(r"^\s*output\s+difference_(\d+)\s*;", text, re.M))
    if len(outputs) != len(differing):
        sys.exit(f"cone_patch: {swept} has {len(outputs)} of {len(differing)} differences")
    if "1" in constants.values():
        sys.exit("cone_patch: an endpoint is inverted everywhere, which this patch does not handle")
    changed = [end for index, end in enumerate(differing) if str(index) not in constants]
    print(f"cone_patch: {len(differing) - len(changed)} proved equal, {len(changed)} changed: "
          f"{', '.join('/'.join(end) for end in changed)}", flush=True)
    if any(end[0] == "port" for end in changed):
        sys.exit("cone_patch: an output port changed, which this patch does not handle")

    # Map the difference of each changed cone
    writer = Writer(functions)
    old_wire, old_lines, old_names = writer.body(old, old.cone(old_ends[end] for end in changed), "old")
    new_wire, new_lines, new_names = writer.body(new, new.cone(new_ends[end] for end in changed), "new")
    differences = [(f"delta_{index}", f"({old_wire(old_ends[end])}) ^ ({new_wire(new_ends[end])})")
                   for index, end in enumerate(changed)]
    delta = os.path.join(arguments.work, "delta.v")
    mapped = os.path.join(arguments.work, "delta_mapped.v")
    with open(delta, "w") as out:
        out.write(writer.module("delta", differences, old_lines + new_lines,
                                list(old_names.values()) + list(new_names.values())))
    liberty = " ".join(f"-liberty {path}" for path in arguments.liberty)
    dont_use = " ".join(f"-dont_use {pattern}" for pattern in arguments.dont_use)
    # Collapse each difference to its BDD first, which leaves only the inputs that it really depends on
    script = "+strash;fraig;collapse;strash;dc2;fraig;&get,-n;&dch,-f;&nf;&put"
    run_yosys(f"read_verilog {delta}; proc; opt -full; techmap; opt -full; abc {liberty} {dont_use} -script {script}; "
              f"opt_merge -share_all; opt_clean -purge; write_verilog -noattr -noexpr {mapped}",
              os.path.join(arguments.work, "delta.log"))
    leaf_of = {name: leaf for leaf, name in writer.leaves.items()}

    # Write the patch: leaves, difference gates and one XOR in front of each changed input
    result = Netlist(mapped, directions, arguments.sequential)
    new_net = {}

    # Merge gates that ABC left twice, once for each difference
    merged = True
    while merged:
        merged = False
        seen = {}
        for gate in sorted(result.cells):
            master = result.cells[gate][0]
            key = (master, tuple((pin, result.resolve(net)) for pin, net in result.inputs_of(gate)))
            if key not in seen:
                seen[key] = gate
                continue
            kept = result.cells[seen[key]][1]
            for pin, net in result.cells[gate][1].items():
                if result.direction(master, pin) == "output":
                    result.aliases[net] = kept[pin]
            del result.cells[gate]
            merged = True
            break

    def net_reference(net):
        net = result.resolve(net)
        if net in leaf_of:
            leaf = leaf_of[net]
            return f"{{{leaf[0]} {{{leaf[1]}}} {leaf[2] if len(leaf) > 2 else '-'}}}"
        if re.fullmatch(r"1'[bh][01]", net) or net not in result.driver:
            sys.exit(f"cone_patch: the difference reads {net}, which is no leaf")
        if net not in new_net:
            new_net[net] = f"{arguments.prefix}net_{len(new_net)}"
        return f"{{new {new_net[net]} -}}"

    lines = [f"# Functional patch from {arguments.old} to {arguments.new}, written by eco/cone_patch.py"]
    count = 0
    for gate in sorted(result.cells, key=lambda name: [int(part) if part.isdigit() else part
                                                       for part in re.split(r"(\d+)", name)]):
        master, connections, _ = result.cells[gate]
        pins = " ".join(f"{{{pin} {net_reference(net)}}}" for pin, net in sorted(connections.items()))
        lines.append(f"patch_cell {arguments.prefix}cell_{count} {master} {{{pins}}}")
        count += 1
    for index, end in enumerate(changed):
        instance, pin = end
        lines.append(f"patch_xor {arguments.prefix}cell_{count} {arguments.xor} {{{instance}}} {pin} "
                     f"{net_reference(f'delta_{index}')}")
        count += 1
    with open(arguments.patch, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"cone_patch: {count} new cells ({count - len(changed)} for the differences, {len(changed)} XOR), "
          f"written to {arguments.patch}", flush=True)


if __name__ == "__main__":
    main()
