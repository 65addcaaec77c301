#!/usr/bin/env python3
"""Hand-off SDC against the flow's constraints"""

import argparse
import math
import re
import sys
from collections import Counter
from pathlib import Path

GROUPS = ("inputs", "outputs", "ring", "scan")
CHECKS = ("setup", "hold")
REFERENCE_PIN = re.compile(r"-reference_pin \[get_pins \{[^}]*\}\]")


class Unusable(Exception):
    """An input that the compare cannot read"""


def read_slacks(path, side):
    found = {"ports": {}, "plain": None, "feedthroughs": None}
    header = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or line.startswith("#"):
            continue
        if fields[0] in ("mode", "side") and len(fields) == 2:
            header[fields[0]] = fields[1]
        elif fields[0] == "plain" and len(fields) >= 2 and fields[1] in ("ok", "fail"):
            found["plain"] = line.split(None, 1)[1]
        elif fields[0] == "feedthroughs" and len(fields) == 2 and fields[1].isdigit():
            found["feedthroughs"] = int(fields[1])
        elif fields[0] == "port" and len(fields) == 5 and fields[1] in GROUPS and fields[2] in CHECKS:
            value = fields[4] if fields[4] == "none" else float(fields[4])
            if value != "none" and not math.isfinite(value):
                raise Unusable(f"{path}:{number}: slack {fields[4]}")
            key = (fields[1], fields[2], fields[3])
            if key in found["ports"]:
                raise Unusable(f"{path}:{number}: {fields[3]} {fields[2]} given twice")
            found["ports"][key] = value
        else:
            raise Unusable(f"{path}:{number}: unparsed line: {line}")
    if header.get("side") != side:
        raise Unusable(f"{path} is not from the {side} side")
    if not found["ports"] or found["feedthroughs"] is None:
        raise Unusable(f"{path} is incomplete")
    if side == "handoff" and found["plain"] is None:
        raise Unusable(f"{path} says nothing of how the file read")
    found["mode"] = header.get("mode")
    return found


def commands(path):
    """The SDC commands of a file, continuation lines joined and reference pins masked"""
    text = re.sub(r"\\\n\s*", " ", Path(path).read_text())
    return Counter(REFERENCE_PIN.sub("-reference_pin PIN", line.strip()) for line in text.splitlines()
                   if line.strip() and not line.lstrip().startswith("#"))


def text_problems(path, helper):
    problems = []
    text = Path(path).read_text()
    for number, line in enumerate(text.splitlines(), 1):
        code = line.split("#", 1)[0]
        if re.search(r"(^|[\s;\[{])source\s", code):
            problems.append(f"line {number} runs source")
    folder = str(Path(helper).parent)
    if folder in text:
        problems.append(f"it names {folder}")
    for name in ("at_mean_arrival", "mean_clock_arrival", "clock_arrival"):
        if name in text:
            problems.append(f"it names the helper's {name}")
    return problems


def format_slack(value):
    return value if isinstance(value, str) else f"{value:.2f}"


def group_figure(group, check, flow, handoff, tolerance):
    keys = sorted(key for key in flow["ports"] if key[:2] == (group, check))
    keys_handoff = sorted(key for key in handoff["ports"] if key[:2] == (group, check))
    if keys != keys_handoff:
        missing = sorted(set(keys) ^ set(keys_handoff))
        return "FAIL", f"the two sides time other ports, first {missing[0][2]}"
    worst = {}
    largest = (0.0, None)
    mismatched = []
    timed = 0
    for key in keys:
        pair = (flow["ports"][key], handoff["ports"][key])
        for side, value in zip(("flow", "handoff"), pair):
            if isinstance(value, float) and (side not in worst or value < worst[side][0]):
                worst[side] = (value, key[2])
        if any(isinstance(value, str) for value in pair):
            if pair[0] != pair[1]:
                mismatched.append(f"{key[2]} {format_slack(pair[0])} against {format_slack(pair[1])}")
            continue
        timed += 1
        difference = pair[1] - pair[0]
        if abs(difference) > abs(largest[0]):
            largest = (difference, key[2])
    if "flow" not in worst:
        return "FAIL", f"no port of the group has a {check} path with the flow's constraints"
    if "handoff" not in worst:
        return "FAIL", f"no port of the group has a {check} path with the hand-off SDC"
    summary = (f"worst {worst['flow'][0]:.2f} ps at {worst['flow'][1]} (flow), {worst['handoff'][0]:.2f} ps at "
               f"{worst['handoff'][1]} (hand-off), difference {worst['handoff'][0] - worst['flow'][0]:+.2f} ps; "
               f"largest port difference {largest[0]:+.2f} ps"
               + (f" at {largest[1]}" if largest[1] else "") + f", {timed} of {len(keys)} ports timed")
    if mismatched:
        return "FAIL", f"{len(mismatched)} ports timed on one side only, first {mismatched[0]}; {summary}"
    if abs(largest[0]) > tolerance:
        return "FAIL", summary
    return "PASS", summary


def compare_mode(mode, sdc, flow_path, handoff_path, helper, tolerance):
    print(f"sdc-check: {mode}: reading {flow_path} and {handoff_path}", flush=True)
    flow = read_slacks(flow_path, "flow")
    handoff = read_slacks(handoff_path, "handoff")
    for found, path in ((flow, flow_path), (handoff, handoff_path)):
        if found["mode"] != mode:
            raise Unusable(f"{path} is for mode {found['mode']}, not {mode}")
    rows = []

    print(f"sdc-check: {mode}: reading {sdc}", flush=True)
    problems = text_problems(sdc, helper)
    if handoff["plain"] != "ok":
        problems.append(f"OpenSTA: {handoff['plain'].partition(' ')[2] or 'failed'}")
    rows.append(("plain", "FAIL" if problems else "PASS",
                 "; ".join(problems) if problems else "no source, no sign-off name, read by sta alone without a warning"))

    written_flow = commands(Path(flow_path).with_suffix(".sdc"))
    written_handoff = commands(Path(handoff_path).with_suffix(".sdc"))
    extra = written_handoff - written_flow
    lacking = written_flow - written_handoff
    if extra or lacking:
        first = next(iter(lacking or extra))
        rows.append(("constraints", "FAIL", f"commands of the flow's missing: {sum(lacking.values())}, added: "
                     f"{sum(extra.values())}; first {'missing' if lacking else 'added'}: {first}"))
    else:
        rows.append(("constraints", "PASS", f"{sum(written_flow.values())} commands as OpenSTA writes them back, "
                     "the same up to the reference pins"))

    for group in GROUPS:
        for check in CHECKS:
            verdict, text = group_figure(group, check, flow, handoff, tolerance)
            rows.append((f"{group} {check}", verdict, text))

    notes = f"{flow['feedthroughs']} input-to-output paths with the flow's constraints, {handoff['feedthroughs']} with the hand-off SDC"
    return rows, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mode", nargs=4, action="append", required=True, metavar=("MODE", "SDC", "FLOW", "HANDOFF"),
                        help="a mode, its hand-off SDC and the slacks of sdc_slacks.tcl on the flow and hand-off sides")
    parser.add_argument("--helper", required=True, help="the sign-off helper that the flow's SDC sources")
    parser.add_argument("--tolerance", type=float, required=True, help="largest slack difference that passes, in ps")
    args = parser.parse_args()

    failed = 0
    total = 0
    for mode, sdc, flow_path, handoff_path in args.mode:
        try:
            rows, notes = compare_mode(mode, sdc, flow_path, handoff_path, args.helper, args.tolerance)
        except (OSError, ValueError, Unusable) as error:
            print(f"sdc-check: {mode}: cannot run: {error}")
            return 2
        print(f"sdc-check: {mode}: {notes}")
        for figure, verdict, text in rows:
            print(f"{verdict} {mode} {figure}: {text}")
            failed += verdict == "FAIL"
            total += 1
    print(f"sdc-check: {total - failed} of {total} figures pass, slack within {args.tolerance:g} ps")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
