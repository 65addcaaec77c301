#!/usr/bin/env python3
"""Liberty model against the routed block's port timing"""

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"((?:[^"\\]|\\.)*)"|([{}();:,])|([^\s{}();:,"\\]+)', re.S)

# Model arc of each figure: timing type and the table of each edge
ARCS = {
    "setup": ("setup_rising", {"rise": "rise_constraint", "fall": "fall_constraint"}),
    "hold": ("hold_rising", {"rise": "rise_constraint", "fall": "fall_constraint"}),
    "clock_to_output": ("rising_edge", {"rise": "cell_rise", "fall": "cell_fall"}),
}


class Unusable(Exception):
    """An input that the compare cannot read"""


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []

    def find(self, kind, name=None):
        return [child for child in self.children if child.kind == kind and (name is None or child.args[:1] == [name])]


def tokenize(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise Unusable(f"unreadable text at character {position}: {text[position:position + 40]!r}")
        position = match.end()
        quoted, mark, word = match.groups()
        if quoted is not None:
            yield quoted
        elif mark or word:
            yield mark or word
    if position != len(text):
        raise Unusable(f"unreadable text at character {position}")


def parse_liberty(text):
    tokens = list(tokenize(text))
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            if not stack:
                raise Unusable("unbalanced braces")
            index += 1
            continue
        if index + 1 >= len(tokens):
            raise Unusable(f"text ends after {token!r}")
        following = tokens[index + 1]
        if following == ":":
            stack[-1].attributes[token] = tokens[index + 2]
            index += 3
        elif following == "(":
            end = tokens.index(")", index)
            args = [item for item in tokens[index + 2:end] if item != ","]
            index = end + 1
            if index < len(tokens) and tokens[index] == "{":
                group = Group(token, args)
                stack[-1].children.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].attributes[token] = args
        else:
            raise Unusable(f"unexpected {following!r} after {token!r}")
        if index < len(tokens) and tokens[index] == ";":
            index += 1
    if len(stack) != 1:
        raise Unusable("unbalanced braces")
    return root


def numbers(values):
    return [float(item) for value in values for item in value.split(",") if item.strip()]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    for lower in range(len(axis) - 1):
        if point <= axis[lower + 1] or lower == len(axis) - 2:
            span = axis[lower + 1] - axis[lower]
            return values[lower] + (point - axis[lower]) * (values[lower + 1] - values[lower]) / span
    raise Unusable("empty table")


def model_value(cell, check, port, edge, clock, load):
    pins = [pin for pin in cell.find("pin", port)]
    for bus in cell.find("bus"):
        pins.extend(bus.find("pin", port))
    if len(pins) != 1:
        raise Unusable(f"model has {len(pins)} pins named {port}")
    timing_type, tables = ARCS[check]
    arcs = [timing for timing in pins[0].find("timing")
            if timing.attributes.get("related_pin") == clock and timing.attributes.get("timing_type") == timing_type]
    if len(arcs) != 1:
        raise Unusable(f"model has {len(arcs)} {timing_type} arcs from {clock} at {port}")
    found = arcs[0].find(tables[edge])
    if len(found) != 1:
        raise Unusable(f"model has no {tables[edge]} table at {port}")
    table = found[0]
    values = numbers(table.attributes.get("values", []))
    if "index_1" not in table.attributes:
        if len(values) != 1:
            raise Unusable(f"{tables[edge]} at {port} has {len(values)} values and no index")
        return values[0]
    axis = numbers(table.attributes["index_1"])
    if len(axis) != len(values):
        raise Unusable(f"{tables[edge]} at {port} has {len(axis)} loads and {len(values)} values")
    return interpolate(axis, values, load)


def read_block(path):
    conditions = {}
    figures = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or line.startswith("#"):
            continue
        if fields[0] == "condition" and len(fields) == 3:
            conditions[fields[1]] = fields[2]
        elif fields[0] in ARCS and len(fields) == 5 and fields[2] in ("rise", "fall"):
            figures.append((fields[0], fields[1], fields[2], float(fields[3]), fields[4]))
        else:
            raise Unusable(f"{path}:{number}: unparsed line: {line}")
    for name in ("clock", "load_ff"):
        if name not in conditions:
            raise Unusable(f"{path} gives no condition {name}")
    if not figures:
        raise Unusable(f"{path} holds no figure")
    return conditions, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model", help="Liberty model of the block")
    parser.add_argument("block", help="port timing written by tests/handoff/block_timing.tcl")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference that passes, in ps")
    args = parser.parse_args()

    try:
        print(f"compare: reading block timing {args.block}", flush=True)
        conditions, figures = read_block(args.block)
        clock = conditions["clock"]
        load = float(conditions["load_ff"])
        print(f"compare: reading model {args.model}", flush=True)
        library = parse_liberty(Path(args.model).read_text())
        libraries = library.find("library")
        if len(libraries) != 1 or len(libraries[0].find("cell")) != 1:
            raise Unusable(f"{args.model} does not hold one library with one cell")
        cell = libraries[0].find("cell")[0]
        print(f"compare: library {libraries[0].args[0]}, clock {clock}, model tables read at {load:g} fF", flush=True)
        rows = [(figure, model_value(cell, *figure[:3], clock, load)) for figure in figures]
    except (OSError, ValueError, Unusable) as error:
        print(f"compare: cannot run: {error}")
        return 2

    print(f"{'':4} {'figure':16} {'port':18} {'edge':4} {'model':>9} {'block':>9} {'diff':>8}  block path")
    failed = 0
    for (check, port, edge, block, path), model in rows:
        difference = model - block
        verdict = "PASS" if abs(difference) <= args.tolerance else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict} {check:16} {port:18} {edge:4} {model:9.1f} {block:9.1f} {difference:+8.1f}  {path}")
    print(f"compare: {len(rows) - failed} of {len(rows)} figures within {args.tolerance:g} ps of the block")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
