#!/usr/bin/env python3
"""Fault cases of the hand-off SDC check"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

# Each damaged copy of the functional SDC, and the figures that the check must fail on it and on no other
FAULTS = {
    "shifted": ("the -max budget of req_in_valid moved 20 ps later", {"func constraints", "func inputs setup"}),
    "dropped": ("the -min budget of pd_count[31] left out", {"func constraints", "func inputs hold"}),
    "sourced": ("the flow's source line of the sign-off helper left in", {"func plain"}),
}


def only_line(lines, pattern, what):
    found = [index for index, line in enumerate(lines) if re.fullmatch(pattern, line)]
    if len(found) != 1:
        raise SystemExit(f"sdc-fault: {len(found)} lines hold {what}, expected one")
    return found[0]


def damage(name, lines, helper):
    if name == "shifted":
        index = only_line(lines, r"set_input_delay \S+ .* -max .*\[get_ports \{req_in_valid\}\]", "the -max budget of req_in_valid")
        value, rest = lines[index].split(" ", 2)[1:]
        lines[index] = f"set_input_delay {float(value) + 20:.4f} {rest}"
    elif name == "dropped":
        del lines[only_line(lines, r"set_input_delay \S+ .* -min .*\[get_ports \{pd_count\[31\]\}\]", "the -min budget of pd_count[31]")]
    elif name == "sourced":
        lines.insert(only_line(lines, r"set_units .*", "set_units") + 1, f"source {helper}")
    return lines


def write(args):
    lines = Path(args.sdc).read_text().splitlines()
    Path(args.output).write_text("\n".join(damage(args.fault, lines, args.helper)) + "\n")
    print(f"sdc-fault: {args.fault}: {FAULTS[args.fault][0]}, in {args.output}")
    return 0


def judge(args):
    what, expected = FAULTS[args.fault]
    print(f"sdc-fault: {args.fault}: {what}; the check must fail on {', '.join(sorted(expected))} alone", flush=True)
    result = subprocess.run(args.command, capture_output=True, text=True)
    print(result.stdout + result.stderr, end="")
    failed = {match.group(1) for match in re.finditer(r"^FAIL (\S+ [^:]+):", result.stdout, re.M)}
    passed = {match.group(1) for match in re.finditer(r"^PASS (\S+ [^:]+):", result.stdout, re.M)}
    if result.returncode != 1:
        print(f"sdc-fault: {args.fault}: FAIL, the check gave exit {result.returncode}, not a failed figure")
        return 1
    if failed != expected or not passed:
        print(f"sdc-fault: {args.fault}: FAIL, the check failed on {', '.join(sorted(failed)) or 'nothing'}")
        return 1
    print(f"sdc-fault: {args.fault}: PASS, the check failed on {', '.join(sorted(failed))} and passed the {len(passed)} others")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="action", required=True)
    damaged = commands.add_parser("write", help="write a damaged copy of the functional hand-off SDC")
    damaged.add_argument("fault", choices=FAULTS)
    damaged.add_argument("sdc")
    damaged.add_argument("output")
    damaged.add_argument("--helper", required=True, help="the sign-off helper that the flow's SDC sources")
    run = commands.add_parser("judge", help="run the compare on a damaged copy and hold it to the expected figures")
    run.add_argument("fault", choices=FAULTS)
    run.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    if args.action == "judge" and args.command[:1] == ["--"]:
        args.command = args.command[1:]
    return write(args) if args.action == "write" else judge(args)


if __name__ == "__main__":
    sys.exit(main())
