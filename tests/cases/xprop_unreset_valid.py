# Reset fault case: a control output from a flop with no reset
import re
import sys


def main():
    netlist_path, port, clock, output_path = sys.argv[1:5]
    with open(netlist_path) as source:
        netlist = source.read()
    if not re.search(r"^\s*output\s+" + re.escape(port) + r"\s*;", netlist, re.M):
        sys.exit(f"fault: {port} is not a scalar output of the netlist")

    # Move the port's driver and loads to a new net, leaving the port declarations alone
    header_end = netlist.index(");") + 2
    token = re.compile(r"(?<![\w$\\.])" + re.escape(port) + r"(?![\w$])")
    body = netlist[header_end:]
    body = re.sub(r"^(\s*output\s+)" + re.escape(port) + r"(\s*;)", r"\1@PORT@\2", body, flags=re.M)
    body, count = token.subn("xprop_fault_set", body)
    body = body.replace("@PORT@", port)
    if count == 0:
        sys.exit(f"fault: nothing drives {port}")

    # Drive the port from a set-only flop with no reset, which stays unknown until its first set
    flop = (f" NOR2x1_ASAP7_75t_R xprop_fault_hold (.A(xprop_fault_set), .B({port}), .Y(xprop_fault_next));\n"
            f" DFFHQNx1_ASAP7_75t_R xprop_fault_flop (.CLK({clock}), .D(xprop_fault_next), .QN({port}));\n")
    end = body.rindex("endmodule")
    body = "\n wire xprop_fault_set;\n wire xprop_fault_next;" + body[:end] + flop + body[end:]
    print(f"fault: {port} comes from a flop on {clock} with no reset ({count} connections moved)")

    with open(output_path, "w") as output:
        output.write(netlist[:header_end] + body)


main()
