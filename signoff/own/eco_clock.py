import argparse
import re
import sys

from eco_cells import SEQUENTIAL, ParseError, components, examples, nets, read_text, units

KEYS = ("eco_clock_tree", "eco_clock_sinks", "eco_clock_registers")
CLOCK_PORT = "clk"
KINDS = (("buffer", re.compile(r"(BUFx|HB\d)"), "A", "Y"),
         ("inverter", re.compile(r"(INVx|CKINVDCx)"), "A", "Y"),
         ("gate", re.compile(r"ICGx"), "CLK", "GCLK"))
NEAREST = 3


def kind(master):
    for name, pattern, input_pin, output_pin in KINDS:
        if pattern.match(master):
            return name, input_pin, output_pin
    return None


# LAYOUT
class Clock:
    """The clock network of one DEF: every net reached from the port through buffers, inverters and
    clock gates, the cells that drive them and the pins they end on."""

    def __init__(self, path):
        text = read_text(path)
        self.cells = components(text, path)
        self.scale = units(text, path)
        loads = {}
        net_of = {}
        for name, pins, _ in nets(text, path):
            loads[name] = pins
            for pin in pins:
                net_of[pin] = name
        del text
        start = net_of.get(("PIN", CLOCK_PORT))
        if start is None:
            raise ParseError(f"no net of {path} reaches the port {CLOCK_PORT}")

        self.driver = {start: None}
        self.tree = {}
        self.sinks = {}
        self.trunks = set()
        queue = [start]
        for net in queue:
            for instance, pin in loads[net]:
                if instance == "PIN":
                    continue
                if instance not in self.cells:
                    raise ParseError(f"net {net} of {path} reaches {instance}, which is not a component")
                role = kind(self.cells[instance][0])
                if role and pin == role[1]:
                    output = net_of.get((instance, role[2]))
                    self.tree[instance] = (role[0], net, output)
                    self.trunks.add(net)
                    if output is not None and output not in self.driver:
                        self.driver[output] = instance
                        queue.append(output)
                elif not (role and pin == role[2]):
                    self.sinks[(instance, pin)] = net

    def gate(self, net):
        """The clock gate or port above a net, and whether the net is a leaf: driven by a buffer or
        inverter, and feeding no further clock cell."""
        driver = self.driver[net]
        leaf = driver is not None and self.tree[driver][0] != "gate" and net not in self.trunks
        while driver is not None and self.tree[driver][0] != "gate":
            driver = self.driver[self.tree[driver][1]]
        return (driver or CLOCK_PORT), leaf

    def distance(self, first, second):
        one, other = self.cells[first], self.cells[second]
        if one[2] is None or other[2] is None:
            return float("inf")
        return (abs(one[2] - other[2]) + abs(one[3] - other[3])) / self.scale


# SYNTHESIZED NETLIST
INSTANCE = re.compile(r"(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)", re.S)
PORT = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
DECLARATION = re.compile(r"(module|input|output|inout|wire|reg|assign|supply0|supply1)\b")


def synthesized_gates(path):
    """The clock gate (or the port) that drives each register's clock pin, by register name."""
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    gates = {}
    registers = {}
    for item in text.split(";"):
        item = re.sub(r"^\s*endmodule\b", "", item).strip()
        if not item or DECLARATION.match(item):
            continue
        found = INSTANCE.fullmatch(item)
        if not found:
            raise ParseError(f"{path}: statement not understood: {' '.join(item.split())[:80]}")
        master, name = found.group(1), found.group(2).lstrip("\\")
        ports = {pin: net.lstrip("\\").strip() for pin, net in PORT.findall(found.group(3))}
        if re.match(r"ICGx", master) and "GCLK" in ports:
            gates[ports["GCLK"]] = name
        elif SEQUENTIAL.match(master) and "CLK" in ports:
            registers[name] = ports["CLK"]
    if not registers:
        raise ParseError(f"no registers in {path}")
    return {name: gates.get(net, CLOCK_PORT if net == CLOCK_PORT else f"no gate (net {net})")
            for name, net in registers.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base_def")
    parser.add_argument("eco_def")
    parser.add_argument("synthesized_netlist")
    arguments = parser.parse_args()

    try:
        base = Clock(arguments.base_def)
        eco = Clock(arguments.eco_def)
        synthesized = synthesized_gates(arguments.synthesized_netlist)
    except ParseError as error:
        for key in KEYS:
            print(f"FAIL {key} not measured: {error}")
        return 1
    failures = 0

    def verdict(passed, key, text):
        nonlocal failures
        print(f"{'PASS' if passed else 'FAIL'} {key} {text}")
        failures += not passed

    # CLOCK CELLS
    added = set(eco.tree) - set(base.tree)
    dropped = set(base.tree) - set(eco.tree)
    changed = {name for name in set(base.tree) & set(eco.tree)
               if base.cells[name] != eco.cells[name] or base.tree[name] != eco.tree[name]}
    counts = {role: sum(1 for cell in base.tree.values() if cell[0] == role) for role, *_ in KINDS}
    verdict(base.tree and not (added or dropped or changed), "eco_clock_tree",
            f"{len(base.tree)} clock cells of the base ({counts['buffer']} buffers, {counts['inverter']} inverters, "
            f"{counts['gate']} gates) on {len(base.driver)} nets; {len(changed)} changed in master, place or nets"
            f"{examples(changed)}, {len(dropped)} off the clock network{examples(dropped)}, "
            f"{len(added)} added to it{examples(added)}")

    # SINKS
    lost = {f"{instance}/{pin}" for (instance, pin), net in base.sinks.items() if eco.sinks.get((instance, pin)) != net}
    new_sinks = {sink: net for sink, net in eco.sinks.items() if sink not in base.sinks}
    new_registers = {name for name, cell in eco.cells.items() if name not in base.cells and SEQUENTIAL.match(cell[0])}
    foreign = {f"{instance}/{pin}" for instance, pin in new_sinks if instance not in new_registers or pin != "CLK"}
    unclocked = {name for name in new_registers if (name, "CLK") not in eco.sinks}
    verdict(base.sinks and not (lost or foreign or unclocked), "eco_clock_sinks",
            f"{len(base.sinks) - len(lost)} of {len(base.sinks)} sinks of the base on the same clock net"
            f"{examples(lost)}; {len(new_sinks)} new sinks, {len(foreign)} of them not a new register's clock pin"
            f"{examples(foreign)}; {len(unclocked)} new registers not clocked from {CLOCK_PORT}{examples(unclocked)}")

    # NEW REGISTERS
    wrong = set()
    for (instance, pin), net in sorted(new_sinks.items()):
        gate, leaf = eco.gate(net)
        expected = synthesized.get(instance, "not in the synthesized netlist")
        if instance in new_registers and gate != expected:
            wrong.add(f"{instance} below {gate}, not {expected}")
        if instance in new_registers and not leaf:
            wrong.add(f"{instance} on {net}, not a leaf")
        neighbours = sorted((eco.distance(instance, other), other) for other, _ in
                            (sink for sink, sink_net in eco.sinks.items() if sink_net == net and sink in base.sinks))
        nearest = ", ".join(f"{other} {distance:.1f} um" for distance, other in neighbours[:NEAREST]) or "none"
        driver = eco.driver[net]
        print(f"  {instance}/{pin} on {net}, driven by {driver or 'the port'}"
              f"{'' if leaf else ' (not a leaf)'}; gate {gate}, synthesized {expected}; "
              f"{len(neighbours)} sinks of the base on the net, nearest {nearest}")
    placed_right = new_registers & {instance for instance, _ in new_sinks}
    placed_right -= {text.split()[0] for text in wrong}
    verdict(not wrong, "eco_clock_registers",
            f"{len(placed_right)} of {len(new_registers)} new registers on a leaf below the clock gate that "
            f"synthesis gave them{examples(wrong)}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
