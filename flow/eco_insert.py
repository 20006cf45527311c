import re
import sys

# The synthesized insertion as a Tcl list for the ECO stage: each cell's name, master and pins, where
# a pin's net is a port bit of the insertion (port:NAME) or a net of its own (net:NAME).
netlist, out, prefix, synthesized, base = sys.argv[1:6]
text = open(netlist).read()
body = text[text.index(");", text.index("module ")) + 2:text.rindex("endmodule")]

ports = {}
for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
    for name in names.split(","):
        name = name.strip()
        if width:
            high, low = map(int, width[1:-1].split(":"))
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction

if re.search(r"^\s*assign\b", body, re.M):
    sys.exit("eco_insert: the netlist has assign statements, which the stage cannot place")


def net_of(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].strip()
    if text in ports:
        return f"port:{text}"
    if re.fullmatch(r"1'b[01]", text):
        sys.exit(f"eco_insert: constant {text} on a pin")
    return "net:" + prefix + re.sub(r"[^A-Za-z0-9]+", "_", text).strip("_")


cells = []
for master, name, pins in re.findall(r"^\s*(\w+_ASAP7_\w+)\s+(\\?\S+)\s*\((.*?)\);", body, re.M | re.S):
    name = prefix + re.sub(r"[^A-Za-z0-9]+", "_", name.lstrip("\\")).strip("_")
    connections = re.findall(r"\.(\w+)\(([^()]*)\)", pins)
    cells.append((name, master, [(pin, net_of(net)) for pin, net in connections if net.strip()]))

if not cells:
    sys.exit(f"eco_insert: no cells in {netlist}")


# NEW REGISTERS
# The registers of the resynthesized netlist that release 1.2 lacks, each with the clock gate that
# drives its clock there, or the clock port.
def instances(path):
    found = {}
    for master, name, pins in re.findall(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", open(path).read(), re.M | re.S):
        found[name.lstrip("\\")] = (master, dict((pin, net.strip().lstrip("\\").strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins)))
    return found


new = instances(synthesized)
old = instances(base)
gates = {pins["GCLK"]: name for name, (master, pins) in new.items() if master.startswith("ICG")}
# A register that synthesis names by another inferred type is the same register.
kept = {name.split("$")[0] for name in old}
registers = []
for name, (master, pins) in sorted(new.items()):
    if re.match(r"(DFF|SDF)", master) and name.split("$")[0] not in kept:
        if pins["CLK"] == "clk":
            registers.append((name, "clk"))
        elif pins["CLK"] in gates:
            registers.append((name, gates[pins["CLK"]]))
        else:
            sys.exit(f"eco_insert: the clock of {name} comes from neither a gate nor the port")
with open(out, "w") as file:
    file.write(f"# Written by flow/eco_insert.py from {netlist}; not edited by hand.\n")
    file.write("set insert_ports {\n")
    for port in sorted(ports):
        file.write(f"  {{{port}}} {ports[port]}\n")
    file.write("}\nset insert_cells {\n")
    for name, master, connections in cells:
        pins = " ".join(f"{pin} {{{net}}}" for pin, net in connections)
        file.write(f"  {name} {master} {{{pins}}}\n")
    file.write("}\nset insert_registers {\n")
    for name, gate in registers:
        file.write(f"  {{{name}}} {{{gate}}}\n")
    file.write("}\n")
print(f"eco_insert: {len(cells)} cells, {len(ports)} port bits, {len(registers)} new registers")
