# Scan-out fault case: scan_en gates bypassed
import re
import sys

NET = r"(\\\S+\s|[^()\s]+)"


def pins(statement):
    return dict(re.findall(r"\.(\w+)\(\s*" + NET + r"\s*\)", statement))


def main():
    netlist_path, output_path = sys.argv[1:3]
    chains = [int(chain) for chain in sys.argv[3:]]
    if not chains:
        sys.exit("fault: no chain to bypass")
    with open(netlist_path) as source:
        netlist = source.read()

    for chain in chains:
        # Find the gate and its A and Y nets
        name = f"scan_out_gate_{chain}"
        gate = re.search(r"^\s*(\w+)\s+" + name + r"\s*\((.*?)\);", netlist, re.M | re.S)
        if gate is None:
            sys.exit(f"fault: no instance {name} in {netlist_path}")
        if not gate.group(1).startswith("AND2x"):
            sys.exit(f"fault: {name} is a {gate.group(1)}, not an AND2")
        gate_pins = pins(gate.group(2))
        if "A" not in gate_pins or "Y" not in gate_pins:
            sys.exit(f"fault: {name} lacks an A or a Y connection")
        source_net = gate_pins["A"]
        gated_net = gate_pins["Y"].strip()

        # Move every load of the Y net to the A net, outside the gate itself
        load = re.compile(r"(\.\w+\(\s*)" + re.escape(gated_net) + r"(\s*\))")
        before, count_before = load.subn(lambda match: match.group(1) + source_net + match.group(2),
                                         netlist[:gate.start()])
        after, count_after = load.subn(lambda match: match.group(1) + source_net + match.group(2),
                                       netlist[gate.end():])
        netlist = before + gate.group(0) + after

        # Check that the port now takes the A net, through the port buffer and any buffers that repair added
        drivers = {}
        for buffer in re.finditer(r"^\s*(?:BUF|HB)\w*\s+\S+\s*\((.*?)\);", netlist, re.M | re.S):
            buffer_pins = pins(buffer.group(1))
            if "A" in buffer_pins and "Y" in buffer_pins:
                drivers[buffer_pins["Y"].strip()] = buffer_pins["A"].strip()
        net = f"scan_out[{chain}]"
        hops = 0
        while net in drivers and net != source_net.strip() and hops < 100:
            net = drivers[net]
            hops += 1
        if net != source_net.strip() or hops == 0:
            sys.exit(f"fault: {gated_net} does not feed the buffers of scan_out[{chain}]")
        print(f"fault: scan_out[{chain}] takes {source_net.strip()} past {name} "
              f"({count_before + count_after} connections moved from {gated_net})")

    with open(output_path, "w") as output:
        output.write(netlist)


main()
