# Power by group and kind
import argparse
import glob
import math
import os
import re
import sys
import tomllib

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
KINDS = ["leakage", "internal", "switching"]
GROUPS = ["registers", "combinational", "clock tree", "hold buffers", "spare cells", "SRAMs", "fill and taps"]

# Sort by instance name or cell; the first rule that matches wins
# Names come from the steps that made the cells: clock_tree_synthesis (clkbuf, clkload, delaybuf), clock_leaves.tcl
# (clkbuf_..._splitN), offsets.tcl (clkoffset pairs), repair_timing -hold (hold), repair_design and repair_timing
# (place, load_slew, max_length, wire, rebuffer, fanout, split, clone), buffer_ports (input, output) and synthesis (_N_).
RULES = [
    ("fill and taps", None, r"^(FILLER|TAPCELL)"),
    ("spare cells", r"^spare_", None),
    ("SRAMs", None, r"^fake(ram|regfile)"),
    ("clock tree", r"^(clkbuf|clkload|delaybuf|clkoffset)_?", None),
    ("clock tree", None, r"^ICG"),
    ("hold buffers", r"^(eco_)?hold\d+$", None),
    ("registers", None, r"^(SDF|DFF|DHL|DLL)"),
    ("combinational", r"^(_\d+_|(place|load_slew|max_length|wire|rebuffer|fanout|split|clone|input|output)\d*)$", None),
    ("combinational", None, r"^TIE(HI|LO)"),
]

# Refuse unknown buffers and inverters
# A buffer or inverter under a name that no rule knows may belong to a tree or a hold repair; any other gate is logic.
NOT_PLAIN = r"^(BUF|INV|CKINV|HB\d)"


# Stop with a message
def fail(message):
    sys.exit(f"power_groups: {message}")


# Find an instance's group
def classify(name, cell):
    for group, name_rule, cell_rule in RULES:
        if (name_rule is None or re.search(name_rule, name)) and (cell_rule is None or re.search(cell_rule, cell)):
            return group
    if re.search(NOT_PLAIN, cell):
        fail(f"cannot classify {name} ({cell}): no rule knows its name, and it is not plain logic")
    return "combinational"


# Read cell sizes from LEF
def read_areas(paths):
    areas = {}
    for path in paths:
        with open(path) as file:
            text = file.read()
        for macro, width, height in re.findall(r"^MACRO (\S+)\s.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            area = float(width) * float(height)
            if areas.setdefault(macro, area) != area:
                fail(f"{macro} has two sizes in {', '.join(paths)}")
    return areas


# Read instances and cells from Verilog
def read_netlist(path):
    with open(path) as file:
        found = re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", file.read(), re.M)
    return {name.lstrip("\\"): cell for cell, name in found if cell != "module"}


# Read the arguments
parser = argparse.ArgumentParser(description="Power by group and kind from a sign-off instance power table")
parser.add_argument("table", help="power/instances.tsv of a sign-off run")
parser.add_argument("--netlist", help="Verilog netlist of the same layout, to check that the table covers it")
parser.add_argument("--lef", nargs="+", help="LEF files with the cells' sizes (default: the platform's)")
parser.add_argument("--limits", help="sign-off limits file, to add its power.macro_mw allowance as a note")
args = parser.parse_args()
lefs = args.lef or sorted(glob.glob(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef/*.lef")))
areas = read_areas(lefs)

# Check the header
try:
    file = open(args.table)
except OSError as error:
    fail(f"cannot read {args.table}: {error.strerror}")
header = file.readline().rstrip("\n").split("\t")
for column in COLUMNS:
    if column not in header:
        fail(f"{args.table} has no column {column}")
index = {column: header.index(column) for column in COLUMNS}

# Add up the groups
sums = {group: {"cells": 0, "area": 0.0, **{kind: 0.0 for kind in KINDS}, "total": 0.0} for group in GROUPS}
table_total = 0.0
cells = {}
for number, line in enumerate(file, 2):
    fields = line.rstrip("\n").split("\t")
    if len(fields) != len(header):
        fail(f"{args.table} line {number}: {len(fields)} fields, the header has {len(header)}")
    name, cell = fields[index["instance"]], fields[index["cell"]]
    try:
        watts = {kind: float(fields[index[f"{kind}_w"]]) for kind in KINDS + ["total"]}
    except ValueError:
        fail(f"{args.table} line {number}: a power that is no number")
    # Allow negative internal power
    # Liberty tables give some idle gates a little below zero.
    if not all(math.isfinite(value) for value in watts.values()) or watts["leakage"] < 0 or watts["switching"] < 0:
        fail(f"{args.table} line {number}: a power that is not finite, or negative leakage or switching")
    if not math.isclose(sum(watts[kind] for kind in KINDS), watts["total"], rel_tol=1e-6, abs_tol=1e-18):
        fail(f"{args.table} line {number}: total_w is not the sum of the three kinds")
    if not name or name in cells:
        fail(f"{args.table} line {number}: instance '{name}' is empty or named twice")
    if cell not in areas:
        fail(f"{args.table} line {number}: no LEF gives the size of {cell}")
    cells[name] = cell
    group = sums[classify(name, cell)]
    group["cells"] += 1
    group["area"] += areas[cell]
    for kind, value in watts.items():
        group[kind] += value
    table_total += watts["total"]
file.close()

# Compare with the netlist
if args.netlist:
    netlist = read_netlist(args.netlist)
    if netlist != cells:
        missing = sorted(set(netlist) - set(cells))[:3]
        other = sorted(name for name in cells if netlist.get(name) != cells[name])[:3]
        fail(f"{args.table} does not match {args.netlist}: missing {missing}, other or unknown {other}")

# Check the sum
if not math.isclose(sum(sums[group]["total"] for group in GROUPS), table_total, rel_tol=1e-12):
    fail("the groups do not add up to the table")

# Print the table in mW
print(f"Power by group and kind, mW, from {args.table}")
print(f"{'group':<15}{'cells':>8}{'area_um2':>12}{'leakage':>11}{'internal':>11}{'switching':>11}{'total':>11}")
for group in GROUPS + ["total"]:
    row = sums[group] if group != "total" else {key: sum(sums[name][key] for name in GROUPS) for key in sums[GROUPS[0]]}
    print(f"{group:<15}{row['cells']:>8}{row['area']:>12.3f}" + "".join(f"{row[kind] * 1e3:>11.4f}" for kind in KINDS + ["total"]))

print(f"table sum {table_total * 1e3:.4f} mW over {len(cells)} instances")

# Note sign-off's SRAM allowance
if args.limits:
    with open(args.limits, "rb") as limits:
        allowance = tomllib.load(limits).get("power", {}).get("macro_mw", {})
    extra = sum(allowance.get(cell, 0.0) for cell in cells.values())
    print(f"sign-off adds power.macro_mw of {args.limits} to each SRAM: {extra:.4f} mW more, "
          f"{table_total * 1e3 + extra:.4f} mW in all; the kinds above leave it out")
