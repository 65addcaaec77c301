# Scan fault case: broken chains
import re
import sys


def read_chains(path):
    chains = {}
    current = None
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if line.startswith("chain "):
                current = int(fields[1])
                chains[current] = []
            elif line.startswith("  ") and fields:
                chains[current].append(fields[0].replace("\\", ""))
    return chains


# Find an instance statement, its name escaped or plain, and its SI connection
def scan_input(netlist, name):
    label = "(" + re.escape("\\" + name + " ") + "|" + re.escape(name) + r"(?![\w$]))"
    statement = re.search(r"\s" + label + r"\s*\(.*?\);", netlist, re.S)
    if statement is None:
        sys.exit(f"fault: instance {name} is not in the netlist")
    pin = re.compile(r"\.SI\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    connection = pin.search(netlist, statement.start(), statement.end())
    if connection is None:
        sys.exit(f"fault: instance {name} has no SI connection")
    return connection


def main():
    netlist_path, chains_path, output_path, bypass_chain, tie_chain = sys.argv[1:6]
    with open(netlist_path) as source:
        netlist = source.read()
    chains = read_chains(chains_path)

    # Bypass the middle flop of one chain: it takes the scan input of the flop before it
    flops = chains[int(bypass_chain)]
    position = len(flops) // 2
    before = scan_input(netlist, flops[position - 1]).group(1)
    target = scan_input(netlist, flops[position])
    netlist = netlist[:target.start(1)] + before + netlist[target.end(1):]
    print(f"fault: chain {bypass_chain} skips flop {position - 1} ({flops[position - 1]}), "
          f"so it has {len(flops) - 1} flops instead of {len(flops)}")

    # Tie the scan input of the middle flop of another chain low
    flops = chains[int(tie_chain)]
    position = len(flops) // 2
    target = scan_input(netlist, flops[position])
    netlist = netlist[:target.start(1)] + "1'b0" + netlist[target.end(1):]
    print(f"fault: flop {position} of chain {tie_chain} ({flops[position]}) takes 0 on SI")

    with open(output_path, "w") as output:
        output.write(netlist)


main()
