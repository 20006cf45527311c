#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
import time
from collections import defaultdict


class CheckError(Exception):
    pass


# THREE-VALUED LOGIC
X = 2
NOT = (1, 0, X)
AND = (0, 0, 0, 0, 1, X, 0, X, X)
OR = (0, 1, X, 1, 1, 1, X, 1, X)
XOR = (0, 1, X, 1, 0, X, X, X, X)
SYMBOL = {0: "0", 1: "1", X: "X"}


# LIBERTY GROUPS
# Some kit files end a simple attribute at the line end instead of a semicolon, so both are taken.
LIBERTY_ITEM = re.compile(r"""\s*(?:
    /\*.*?\*/
  | \\[ \t]*\r?\n
  | (?P<close>\})
  | (?P<group>[A-Za-z_][\w.]*)\s*\((?P<args>(?:"(?:[^"\\]|\\.)*"|[^()"])*)\)\s*(?P<open>\{|;)?
  | (?P<name>[A-Za-z_][\w.]*)\s*:\s*(?P<value>"(?:[^"\\]|\\.)*"|[^;"\n{}]*?)[ \t]*(?:;|(?=\r?\n))
)""", re.X | re.S)

LIBRARY_ENTRY = re.compile(r'\b(cell|type)\s*\(\s*"?([^"\s)]+)"?\s*\)\s*\{')


class Group:
    __slots__ = ("name", "args", "attrs", "complex", "groups")

    def __init__(self, name, args):
        self.name = name
        self.args = args
        self.attrs = {}
        self.complex = {}
        self.groups = []

    def children(self, name):
        return [group for group in self.groups if group.name == name]


def unquote(value):
    value = re.sub(r"\\\s*\n", " ", value.strip())
    if len(value) >= 2 and value[0] == '"' and value[-1] == '"':
        value = value[1:-1]
    return value.strip()


def split_args(text):
    return [unquote(arg) for arg in re.findall(r'\s*("(?:[^"\\]|\\.)*"|[^,]+)', text) if arg.strip()]


TABLE_ATTRIBUTES = {"values", "index_1", "index_2", "index_3"}


def parse_liberty_group(text, start, source):
    stack = []
    position = start
    while True:
        match = LIBERTY_ITEM.match(text, position)
        if not match or match.end() == position:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"{source}:{line}: Liberty syntax not understood")
        position = match.end()
        if match.group("close"):
            if not stack:
                raise CheckError(f"{source}: unbalanced brace")
            group = stack.pop()
            if not stack:
                return group, position
        elif match.group("group"):
            if match.group("open") == "{":
                group = Group(match.group("group"), split_args(match.group("args")))
                if stack:
                    stack[-1].groups.append(group)
                stack.append(group)
            elif stack and match.group("group") not in TABLE_ATTRIBUTES:
                stack[-1].complex[match.group("group")] = split_args(match.group("args"))
        elif match.group("name"):
            if stack:
                stack[-1].attrs[match.group("name")] = unquote(match.group("value"))
        if not stack:
            raise CheckError(f"{source}:{text.count(chr(10), 0, start) + 1}: group expected")


# BOOLEAN FUNCTIONS
FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|(.))")


def parse_function(text, source):
    tokens = []
    for match in FUNCTION_TOKEN.finditer(text):
        if match.group(1):
            tokens.append(("var", match.group(1)))
        elif match.group(2):
            tokens.append(("const", int(match.group(2))))
        elif match.group(3) and not match.group(3).isspace():
            tokens.append(("op", match.group(3)))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", None)

    def take():
        nonlocal position
        token = peek()
        position += 1
        return token

    def parse_or():
        node = parse_and()
        while peek() in (("op", "+"), ("op", "|")):
            take()
            node = ("or", node, parse_and())
        return node

    def parse_and():
        node = parse_xor()
        while True:
            token = peek()
            if token in (("op", "*"), ("op", "&")):
                take()
            elif not (token[0] in ("var", "const") or token in (("op", "!"), ("op", "("))):
                return node
            node = ("and", node, parse_xor())

    def parse_xor():
        node = parse_unary()
        while peek() == ("op", "^"):
            take()
            node = ("xor", node, parse_unary())
        return node

    def parse_unary():
        token = take()
        if token == ("op", "!"):
            node = ("not", parse_unary())
        elif token == ("op", "("):
            node = parse_or()
            if take() != ("op", ")"):
                raise CheckError(f"{source}: unbalanced parenthesis in function '{text}'")
        elif token[0] in ("var", "const"):
            node = token
        else:
            raise CheckError(f"{source}: function '{text}' not understood")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if position != len(tokens):
        raise CheckError(f"{source}: function '{text}' not understood")
    return tree


def function_variables(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "var":
        found.add(tree[1])
    elif tree[0] != "const":
        for child in tree[1:]:
            function_variables(child, found)
    return found


def function_code(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return str(tree[1])
    if kind == "not":
        return f"NOT[{function_code(tree[1], names)}]"
    table = {"and": "AND", "or": "OR", "xor": "XOR"}[kind]
    return f"{table}[{function_code(tree[1], names)}*3+{function_code(tree[2], names)}]"


def evaluate_function(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return NOT[evaluate_function(tree[1], values)]
    left = evaluate_function(tree[1], values)
    right = evaluate_function(tree[2], values)
    return {"and": AND, "or": OR, "xor": XOR}[kind][left * 3 + right]


def compile_function(tree, pins):
    names = {pin: f"v[n[{index}]]" for index, pin in enumerate(pins)}
    return eval(f"lambda v, n: {function_code(tree, names)}",
                {"NOT": NOT, "AND": AND, "OR": OR, "XOR": XOR})


def truth_vector(tree, pins):
    vector = []
    for code in range(1 << len(pins)):
        vector.append(evaluate_function(tree, {pin: (code >> index) & 1 for index, pin in enumerate(pins)}))
    return tuple(vector)


# CELL MODELS
class Cell:
    def __init__(self, name, kind):
        self.name = name
        self.kind = kind              # comb, flop, gate, macro or physical
        self.inputs = []
        self.outputs = []
        self.widths = {}
        self.power_pins = set()
        self.functions = {}           # output pin: (tree, input pins)
        self.clock_pin = None
        self.state = None             # flop variables (true, complement)
        self.next_state = None
        self.enable_pin = None
        self.test_pin = None
        self.latch_table = None       # gate: {(pin values): latched value}
        self.latch_pins = ()
        self.macro_clocks = set()


def statetable_latch(cell, group, source):
    inputs = group.args[0].split()
    internal = group.args[1].split()
    if len(internal) != 1:
        raise CheckError(f"{source}: {cell.name} statetable with {len(internal)} internal nodes not supported")
    rows = []
    for row in unquote(group.attrs.get("table", "")).split(","):
        fields = [field.split() for field in row.split(":")]
        if len(fields) != 3 or len(fields[0]) != len(inputs):
            raise CheckError(f"{source}: {cell.name} statetable row '{row.strip()}' not understood")
        rows.append((fields[0], fields[2][0]))
    others = [pin for pin in inputs if pin != cell.clock_pin]
    table = {}
    for code in range(1 << len(others)):
        values = {pin: (code >> index) & 1 for index, pin in enumerate(others)}
        for clock in (0, 1):
            values[cell.clock_pin] = clock
            results = {row[1] for row in rows
                       if all(level == "-" or level == "LH"[values[pin]] for pin, level in zip(inputs, row[0]))}
            expected = {"L", "H"} if clock == 0 else {"N"}
            if len(results) != 1 or not results <= expected:
                raise CheckError(f"{source}: {cell.name} is not a latch open while {cell.clock_pin} is low")
            if clock == 0:
                table[tuple(values[pin] for pin in others)] = 1 if results == {"H"} else 0
    return internal[0], others, table


def build_cell(group, macro, types, source):
    name = group.args[0]
    cell = Cell(name, "macro" if macro else "comb")
    for power in group.children("pg_pin"):
        cell.power_pins.update(power.args)
    pin_groups = []
    for pin_group in group.groups:
        if pin_group.name == "pin":
            for pin in pin_group.args:
                pin_groups.append((pin, pin_group, 1))
        elif pin_group.name == "bus":
            bus_type = pin_group.attrs.get("bus_type")
            if bus_type not in types:
                raise CheckError(f"{source}: {name} bus {pin_group.args[0]} has no known bus_type")
            pin_groups.append((pin_group.args[0], pin_group, types[bus_type]))
        elif pin_group.name == "bundle":
            raise CheckError(f"{source}: {name} has bundles, which are not supported")
    for pin, pin_group, width in pin_groups:
        direction = pin_group.attrs.get("direction")
        cell.widths[pin] = width
        if direction == "input":
            cell.inputs.append(pin)
            if pin_group.attrs.get("clock") == "true":
                cell.macro_clocks.add(pin)
        elif direction == "output":
            cell.outputs.append(pin)
        elif direction != "internal":
            raise CheckError(f"{source}: {name} pin {pin} has direction {direction}, which is not supported")
    if macro:
        return cell

    ffs = group.children("ff")
    latches = group.children("latch")
    tables = group.children("statetable")
    gating = group.attrs.get("clock_gating_integrated_cell")
    if group.children("ff_bank") or group.children("latch_bank") or len(ffs) > 1:
        raise CheckError(f"{source}: {name} has banked or several flops, which is not supported")

    if gating is not None:
        cell.kind = "gate"
        if not gating.startswith("latch_posedge"):
            raise CheckError(f"{source}: {name} clock gate style {gating} not supported")
        roles = {}
        for pin, pin_group, _ in pin_groups:
            for role in ("clock", "enable", "test", "out"):
                if pin_group.attrs.get(f"clock_gate_{role}_pin") == "true":
                    roles[role] = pin
        if not {"clock", "enable", "out"} <= roles.keys() or len(cell.outputs) != 1:
            raise CheckError(f"{source}: {name} clock gate pins not identified")
        cell.clock_pin = roles["clock"]
        cell.enable_pin = roles["enable"]
        cell.test_pin = roles.get("test")
        if len(tables) == 1 and not latches:
            node, others, table = statetable_latch(cell, tables[0], source)
        elif len(latches) == 1 and not tables:
            latch = latches[0]
            node = latch.args[0]
            enable = parse_function(latch.attrs.get("enable", ""), f"{source}: {name}")
            if enable != ("not", ("var", cell.clock_pin)):
                raise CheckError(f"{source}: {name} latch is not open while {cell.clock_pin} is low")
            tree = parse_function(latch.attrs.get("data_in", ""), f"{source}: {name}")
            others = sorted(function_variables(tree))
            table = {}
            for code, value in enumerate(truth_vector(tree, others)):
                table[tuple((code >> index) & 1 for index in range(len(others)))] = value
        else:
            raise CheckError(f"{source}: {name} clock gate has no latch model")
        pin_group = next(group for pin, group, _ in pin_groups if pin == roles["out"])
        out_function = pin_group.attrs.get("state_function") or pin_group.attrs.get("function")
        tree = parse_function(out_function or "", f"{source}: {name}")
        if truth_vector(tree, [cell.clock_pin, node]) != (0, 0, 0, 1):
            raise CheckError(f"{source}: {name} output is not {cell.clock_pin} & {node}")
        if set(others) - set(cell.inputs):
            raise CheckError(f"{source}: {name} latch reads pins it does not have")
        cell.latch_pins = tuple(others)
        cell.latch_table = table
        return cell

    if latches or tables:
        raise CheckError(f"{source}: {name} is a latch or state table cell, which is not supported")

    if ffs:
        ff = ffs[0]
        cell.kind = "flop"
        if len(ff.args) != 2:
            raise CheckError(f"{source}: {name} ff group needs two variables")
        for attribute in ("clear", "preset", "clear_preset_var1", "clear_preset_var2"):
            if attribute in ff.attrs:
                raise CheckError(f"{source}: {name} has asynchronous {attribute}, which is not supported")
        clocked = parse_function(ff.attrs.get("clocked_on", ""), f"{source}: {name}")
        if clocked[0] != "var" or clocked[1] not in cell.inputs:
            raise CheckError(f"{source}: {name} is not clocked on a rising pin edge ({ff.attrs.get('clocked_on')})")
        cell.clock_pin = clocked[1]
        cell.state = tuple(ff.args)
        cell.next_state = parse_function(ff.attrs.get("next_state", ""), f"{source}: {name}")
        data_pins = [pin for pin in cell.inputs if pin != cell.clock_pin]
        if not function_variables(cell.next_state) <= set(data_pins):
            raise CheckError(f"{source}: {name} next_state reads pins it does not have")
        for pin, pin_group, _ in pin_groups:
            if pin in cell.outputs:
                tree = parse_function(pin_group.attrs.get("function", ""), f"{source}: {name}.{pin}")
                if not function_variables(tree) <= set(cell.state):
                    raise CheckError(f"{source}: {name}.{pin} depends on more than the flop state")
                cell.functions[pin] = (tree, cell.state)
        return cell

    for pin, pin_group, _ in pin_groups:
        if pin in cell.outputs:
            if "function" not in pin_group.attrs:
                raise CheckError(f"{source}: {name}.{pin} has no function")
            tree = parse_function(pin_group.attrs["function"], f"{source}: {name}.{pin}")
            if not function_variables(tree) <= set(cell.inputs):
                raise CheckError(f"{source}: {name}.{pin} function reads unknown pins")
            cell.functions[pin] = (tree, tuple(cell.inputs))
    if not cell.outputs:
        cell.kind = "physical"
    return cell


def read_text(path):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt", encoding="latin-1") as stream:
                return stream.read()
        with open(path, encoding="latin-1") as stream:
            return stream.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


def read_liberty(paths, macro_paths, wanted):
    cells = {}
    for path in list(paths) + list(macro_paths):
        macro = path in macro_paths
        text = read_text(path)
        types = {}
        for match in LIBRARY_ENTRY.finditer(text):
            kind, name = match.groups()
            if kind == "type":
                group, _ = parse_liberty_group(text, match.start(), path)
                if "bit_width" not in group.attrs:
                    raise CheckError(f"{path}: type {name} has no bit_width")
                types[name] = int(group.attrs["bit_width"])
            elif name in wanted and name not in cells:
                group, _ = parse_liberty_group(text, match.start(), path)
                cells[name] = build_cell(group, macro, types, path)
    return cells


def read_lef_physical(paths):
    physical = {}
    for path in paths:
        macro = None
        pins = {}
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro, pins, pin = words[1], {}, None
            elif macro and words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                pins[pin] = "SIGNAL"
            elif macro and pin and words[0] == "USE" and len(words) > 1:
                pins[pin] = words[1].rstrip(";")
            elif macro and words[0] == "END" and len(words) > 1:
                if words[1] == macro:
                    if all(use in ("POWER", "GROUND") for use in pins.values()):
                        physical[macro] = set(pins)
                    macro = None
                elif words[1] == pin:
                    pin = None
    return physical


# NETLIST
VERILOG_TOKEN = re.compile(r"""\s*(
    //[^\n]*
  | /\*.*?\*/
  | \\\S+
  | [A-Za-z_][A-Za-z0-9_$]*
  | \d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+
  | \d+
  | [()\[\]{},;.:=\#]
  | \S
)""", re.X | re.S)
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
BASED_NUMBER = re.compile(r"(\d*)'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)")


class Netlist:
    def __init__(self):
        self.module = None
        self.net_index = {}
        self.net_names = []
        self.vectors = {}
        self.scalars = set()
        self.ports = {}               # name: (direction, [net ids])
        self.instances = []           # (name, cell type, {pin: [net ids]}, token index)
        self.aliases = []

    def net(self, name):
        index = self.net_index.get(name)
        if index is None:
            index = self.net_index[name] = len(self.net_names)
            self.net_names.append(name)
        return index


CONSTANT_NETS = ("1'b0", "1'b1", "1'bx")


def parse_netlist(path):
    text = read_text(path)
    tokens = [token for token in VERILOG_TOKEN.findall(text) if token[:2] not in ("//", "/*")]
    if text.strip() and not tokens:
        raise CheckError(f"{path}: no Verilog found")
    netlist = Netlist()
    for name in CONSTANT_NETS:
        netlist.net(name)
    position = 0

    def fail(message, index=None):
        index = position if index is None else index
        line = 1
        count = 0
        for match in VERILOG_TOKEN.finditer(text):
            if match.group(1)[:2] in ("//", "/*"):
                continue
            if count == index:
                line = text.count("\n", 0, match.start(1)) + 1
                break
            count += 1
        else:
            line = text.count("\n") + 1
        raise CheckError(f"{path}:{line}: {message}")

    def peek():
        return tokens[position] if position < len(tokens) else ""

    def take(expected=None):
        nonlocal position
        token = peek()
        if expected is not None and token != expected:
            fail(f"expected '{expected}', found '{token}'")
        if not token:
            fail("unexpected end of file")
        position += 1
        return token

    def identifier():
        token = take()
        if token.startswith("\\"):
            return token[1:]
        if SIMPLE_NAME.fullmatch(token) and token not in KEYWORDS:
            return token
        fail(f"identifier expected, found '{token}'", position - 1)

    def number():
        token = take()
        if not token.isdigit():
            fail(f"number expected, found '{token}'", position - 1)
        return int(token)

    def constant_bits(token):
        match = BASED_NUMBER.fullmatch(token)
        base = {"b": 1, "o": 3, "h": 4}.get(match.group(2).lower())
        digits = match.group(3).replace("_", "").lower()
        if base is None:
            if not digits.isdigit():
                fail(f"constant {token} not supported", position - 1)
            bits = bin(int(digits))[2:]
        else:
            bits = ""
            for digit in digits:
                if digit in "xz?":
                    bits += "x" * base
                else:
                    bits += bin(int(digit, 16))[2:].zfill(base)
        width = int(match.group(1)) if match.group(1) else len(bits)
        bits = bits[-width:].rjust(width, "0")
        return [netlist.net_index[{"0": "1'b0", "1": "1'b1"}.get(bit, "1'bx")] for bit in bits]

    def declared_range():
        if peek() != "[":
            return None
        take("[")
        msb = number()
        take(":")
        lsb = number()
        take("]")
        return msb, lsb

    def range_bits(msb, lsb):
        step = -1 if msb >= lsb else 1
        return list(range(msb, lsb + step, step))

    def bit_name(name, index):
        return f"{name}[{index}]"

    # An escaped name such as \bus[3] is a scalar of its own, so it must not meet a vector bit.
    def declare(name, bounds):
        if bounds is None:
            if name in netlist.vectors or (name in netlist.net_index and name not in netlist.scalars):
                fail(f"{name} is declared both as a vector bit and as a scalar", position - 1)
            netlist.scalars.add(name)
            return [netlist.net(name)]
        if name in netlist.scalars or (name in netlist.vectors and netlist.vectors[name] != bounds):
            fail(f"{name} is declared twice with different ranges", position - 1)
        netlist.vectors[name] = bounds
        bits = [bit_name(name, bit) for bit in range_bits(*bounds)]
        if any(bit in netlist.scalars for bit in bits):
            fail(f"a bit of {name} is also declared as a scalar", position - 1)
        return [netlist.net(bit) for bit in bits]

    def select(name, bits):
        bounds = netlist.vectors.get(name)
        if bounds is None or not all(min(bounds) <= bit <= max(bounds) for bit in bits):
            fail(f"select of {name} outside its declaration", position - 1)
        return [netlist.net_index[bit_name(name, bit)] for bit in bits]

    def reference():
        token = peek()
        if BASED_NUMBER.fullmatch(token):
            take()
            return constant_bits(token)
        if token.isdigit():
            fail(f"unsized constant {token} not supported")
        name = identifier()
        if peek() == "[":
            take("[")
            first = number()
            last = first
            if peek() == ":":
                take(":")
                last = number()
            take("]")
            return select(name, range_bits(first, last))
        if name in netlist.vectors:
            return select(name, range_bits(*netlist.vectors[name]))
        if name not in netlist.scalars:
            fail(f"net {name} is not declared", position - 1)
        return [netlist.net_index[name]]

    def expression():
        if peek() == "{":
            take("{")
            bits = []
            while True:
                bits += expression()
                if peek() == ",":
                    take(",")
                    continue
                take("}")
                return bits
        return reference()

    # MODULE HEADER
    take("module")
    netlist.module = identifier()
    header_ports = []
    if peek() == "#":
        fail("module parameters not supported")
    if peek() == "(":
        take("(")
        while peek() != ")":
            header_ports.append(identifier())
            if peek() == ",":
                take(",")
            elif peek() != ")":
                fail(f"port list not understood at '{peek()}'")
        take(")")
    take(";")

    # MODULE ITEMS
    while True:
        token = peek()
        if token == "endmodule":
            take()
            break
        if token in ("input", "output", "inout", "wire"):
            take()
            if token == "inout":
                fail("inout ports are not supported", position - 1)
            if peek() in ("wire", "reg", "logic", "signed"):
                fail(f"'{peek()}' in a declaration is not supported")
            bounds = declared_range()
            while True:
                start = position
                name = identifier()
                bits = declare(name, bounds)
                if token != "wire":
                    if name in netlist.ports:
                        fail(f"port {name} declared twice", start)
                    netlist.ports[name] = (token, bits)
                if peek() == ",":
                    take(",")
                    continue
                take(";")
                break
        elif token == "assign":
            take()
            start = position
            left = expression()
            take("=")
            right = expression()
            take(";")
            if len(left) != len(right):
                fail("assignment widths differ", start)
            if any(netlist.net_names[bit] in CONSTANT_NETS for bit in left):
                fail("assignment to a constant", start)
            netlist.aliases += list(zip(left, right))
        elif token.startswith("\\") or (SIMPLE_NAME.fullmatch(token) and token not in KEYWORDS):
            start = position
            cell_type = identifier()
            if peek() == "#":
                fail("instance parameters are not supported")
            instance = identifier()
            take("(")
            connections = {}
            while peek() != ")":
                if peek() != ".":
                    fail("only named port connections are supported")
                take(".")
                pin = identifier()
                take("(")
                bits = [] if peek() == ")" else expression()
                take(")")
                if pin in connections:
                    fail(f"pin {pin} of {instance} connected twice", start)
                connections[pin] = bits
                if peek() == ",":
                    take(",")
                elif peek() != ")":
                    fail(f"connection list not understood at '{peek()}'")
            take(")")
            take(";")
            netlist.instances.append((instance, cell_type, connections, start))
        else:
            fail(f"statement not understood at '{token}'")
    if position != len(tokens):
        fail("only one flat module is supported")
    missing = [name for name in header_ports if name not in netlist.ports]
    if missing:
        raise CheckError(f"{path}: ports {', '.join(missing)} have no direction")
    netlist.fail = fail
    return netlist


KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "logic", "always",
            "initial", "generate", "endgenerate", "parameter", "localparam", "supply0", "supply1", "tri",
            "function", "task", "begin", "end", "specify", "primitive", "defparam"}


# DESIGN GRAPH
class Design:
    def __init__(self, netlist, cells, physical):
        self.netlist = netlist
        self.names = netlist.net_names
        size = len(self.names)
        self.parent = list(range(size))
        for left, right in netlist.aliases:
            self.join(left, right)
        self.constant = {self.find(netlist.net_index[name]): value
                         for name, value in zip(CONSTANT_NETS, (0, 1, X))}
        if len(set(self.constant)) != 3:
            raise CheckError("constant nets are shorted by an assignment")

        self.combinational = []       # (instance, pin, function, output net, input nets)
        self.flops = []
        self.gates = []
        self.macro_outputs = []
        self.driver = {}
        self.sinks = defaultdict(list)
        self.physical_count = 0
        self.macro_count = 0
        self.undriven_inputs = 0
        floating = self.find(netlist.net_index["1'bx"])

        for port, (direction, bits) in netlist.ports.items():
            for bit in bits:
                if direction == "input":
                    self.drive(self.find(bit), ("port", port))
        for net, value in self.constant.items():
            self.drive(net, ("constant", value))

        seen = set()
        for index, (instance, cell_type, connections, token) in enumerate(netlist.instances):
            if instance in seen:
                netlist.fail(f"instance {instance} appears twice", token)
            seen.add(instance)
            cell = cells.get(cell_type)
            if cell is None:
                if cell_type in physical:
                    if connections:
                        netlist.fail(f"physical cell {instance} ({cell_type}) has connections", token)
                    self.physical_count += 1
                    continue
                netlist.fail(f"cell {cell_type} of {instance} is not described by the Liberty files", token)
            pins = {}
            for pin, bits in connections.items():
                if pin in cell.power_pins:
                    continue
                if pin not in cell.widths:
                    netlist.fail(f"{cell_type} has no pin {pin} ({instance})", token)
                if bits and len(bits) != cell.widths[pin]:
                    netlist.fail(f"{instance}.{pin} connects {len(bits)} bits to a {cell.widths[pin]}-bit pin",
                                 token)
                pins[pin] = [self.find(bit) for bit in bits]
            for pin in cell.inputs:
                if not pins.get(pin):
                    self.undriven_inputs += 1
                    pins[pin] = [floating] * cell.widths[pin]
            for pin in cell.outputs:
                for bit in pins.get(pin, []):
                    self.drive(bit, (instance, pin))
            for pin in cell.inputs:
                for bit in pins[pin]:
                    self.sinks[bit].append((index, pin))

            if cell.kind == "comb":
                for pin, (tree, order) in cell.functions.items():
                    if pins.get(pin):
                        self.combinational.append((index, pin, compile_cached(cell, pin, tree, order),
                                                   pins[pin][0], tuple(pins[p][0] for p in order)))
            elif cell.kind == "flop":
                self.flops.append({"index": index, "name": instance, "cell": cell, "pins": pins,
                                   "outputs": {pin: pins[pin][0] for pin in cell.outputs if pins.get(pin)}})
            elif cell.kind == "gate":
                self.gates.append({"index": index, "name": instance, "cell": cell, "pins": pins,
                                   "out": (pins.get(cell.outputs[0]) or [None])[0]})
            elif cell.kind == "macro":
                self.macro_count += 1
                for pin in cell.outputs:
                    self.macro_outputs += pins.get(pin, [])
            else:
                self.physical_count += 1
        self.cell_of = {index: cells.get(netlist.instances[index][1]) for index in range(len(netlist.instances))}

    def find(self, net):
        root = net
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def drive(self, net, driver):
        if net in self.driver and self.driver[net] != driver:
            raise CheckError(f"net {self.names[net]} has two drivers: {describe(self.driver[net])} and "
                             f"{describe(driver)}")
        self.driver[net] = driver


def describe(driver):
    if driver[0] == "port":
        return f"port {driver[1]}"
    if driver[0] == "constant":
        return f"constant {SYMBOL[driver[1]]}"
    return f"{driver[0]}/{driver[1]}"


COMPILED = {}


def compile_cached(cell, pin, tree, order):
    key = (cell.name, pin)
    if key not in COMPILED:
        COMPILED[key] = compile_function(tree, order)
    return COMPILED[key]


# CLOCK NETWORK
def trace_clock(design, clock_port):
    direction, bits = design.netlist.ports.get(clock_port, (None, None))
    if direction != "input" or len(bits) != 1:
        raise CheckError(f"clock {clock_port} is not a one-bit input port")
    root = design.find(bits[0])
    gate_of_instance = {gate["index"]: number for number, gate in enumerate(design.gates)}
    flop_of_instance = {flop["index"]: number for number, flop in enumerate(design.flops)}
    clock_nets = {root: None}      # net: nearest gate number above it, None at the root
    buffers = set()
    queue = [root]
    outputs_of = defaultdict(list)
    for entry in design.combinational:
        outputs_of[entry[0]].append(entry[3])
    for gate in design.gates:
        gate["parent"] = "tied"
    for flop in design.flops:
        flop["gate"] = "tied"
    port_nets = {design.find(bit): port for port, (direction, bits) in design.netlist.ports.items()
                 if direction == "output" for bit in bits}
    while queue:
        net = queue.pop()
        above = clock_nets[net]
        if net in port_nets:
            raise CheckError(f"clock {clock_port} reaches output port {port_nets[net]}, which is not supported")
        for index, pin in design.sinks.get(net, []):
            cell = design.cell_of[index]
            name = design.netlist.instances[index][0]
            if cell.kind == "gate" and pin == cell.clock_pin:
                gate = design.gates[gate_of_instance[index]]
                gate["parent"] = above
                if gate["out"] is not None:
                    clock_nets[gate["out"]] = gate_of_instance[index]
                    queue.append(gate["out"])
            elif cell.kind == "flop" and pin == cell.clock_pin:
                design.flops[flop_of_instance[index]]["gate"] = above
            elif cell.kind == "macro" and pin in cell.macro_clocks:
                pass
            elif cell.kind == "comb" and len(cell.inputs) == 1 and len(cell.outputs) == 1:
                tree, order = cell.functions[cell.outputs[0]]
                vector = truth_vector(tree, order)
                if vector == (1, 0):
                    raise CheckError(f"inverter {name} ({cell.name}) on the clock path from {clock_port} "
                                     f"is not supported")
                if vector != (0, 1):
                    raise CheckError(f"cell {name} ({cell.name}) on the clock path is not a buffer")
                buffers.add(index)
                for output in outputs_of[index]:
                    clock_nets[output] = above
                    queue.append(output)
            else:
                raise CheckError(f"clock {clock_port} reaches {name}/{pin} ({cell.name}), which is not a "
                                 f"clock pin, a buffer or a clock gate")
    design.clock_nets = clock_nets
    design.clock_buffers = buffers
    design.combinational = [entry for entry in design.combinational if entry[0] not in buffers]


# LEVELIZATION
def levelize(design):
    producer = {}
    for position, entry in enumerate(design.combinational):
        producer[entry[3]] = position
    waiting = [0] * len(design.combinational)
    users = defaultdict(list)
    for position, entry in enumerate(design.combinational):
        for net in set(entry[4]):
            if net in design.clock_nets:
                name = design.netlist.instances[entry[0]][0]
                raise CheckError(f"clock net {design.names[net]} drives logic at {name}, which is not supported")
            if net in producer:
                waiting[position] += 1
                users[producer[net]].append(position)
    ready = [position for position, count in enumerate(waiting) if count == 0]
    order = []
    while ready:
        position = ready.pop()
        order.append(position)
        for user in users[position]:
            waiting[user] -= 1
            if waiting[user] == 0:
                ready.append(user)
    if len(order) != len(design.combinational):
        stuck = next(position for position, count in enumerate(waiting) if count)
        name = design.netlist.instances[design.combinational[stuck][0]][0]
        raise CheckError(f"combinational loop through {name}")
    design.combinational = [design.combinational[position] for position in order]


def evaluate(design, values):
    for _, _, function, output, inputs in design.combinational:
        values[output] = function(values, inputs)


# SIMULATION
def simulate(design, options):
    size = len(design.names)
    base = [X] * size
    for net, value in design.constant.items():
        base[net] = value
    held = {}
    for name, value in options.hold:
        direction, bits = design.netlist.ports.get(name, (None, None))
        if direction != "input":
            raise CheckError(f"held input {name} is not an input port")
        for bit in bits:
            held[design.find(bit)] = value
    direction, bits = design.netlist.ports.get(options.reset, (None, None))
    if direction != "input" or len(bits) != 1:
        raise CheckError(f"reset {options.reset} is not a one-bit input port")
    reset_net = design.find(bits[0])
    if reset_net in held:
        raise CheckError("the reset port is also held")
    for net, value in held.items():
        base[net] = value

    # Nets known with every register and free input at X are fixed by ties and held inputs.
    values = list(base)
    evaluate(design, values)
    design.structural = values
    check_tied_clocks(design)

    flop_outputs = []
    for flop in design.flops:
        cell = flop["cell"]
        for pin, net in flop["outputs"].items():
            flop_outputs.append((flop, compile_cached(cell, pin, *cell.functions[pin]), net))
    for flop in design.flops:
        cell = flop["cell"]
        flop["next"] = compile_cached(cell, "next_state", cell.next_state,
                                      tuple(pin for pin in cell.inputs if pin != cell.clock_pin))
        flop["data"] = tuple(flop["pins"][pin][0] for pin in cell.inputs if pin != cell.clock_pin)
        flop["state"] = X

    asserted = options.reset_level
    history = []
    for gate in design.gates:
        gate["latched"] = []
    for flop in design.flops:
        flop["d"] = []
        flop["edge"] = []
        flop["q"] = []
    for edge in range(options.edges):
        values = list(base)
        values[reset_net] = asserted if edge < options.reset_edges else NOT[asserted]
        for flop, function, net in flop_outputs:
            values[net] = function((flop["state"], NOT[flop["state"]]), (0, 1))
        for net in design.macro_outputs:
            values[net] = X
        evaluate(design, values)
        history.append(values)

        opens = {}
        for number, gate in enumerate(design.gates):
            cell = gate["cell"]
            pin_values = [values[gate["pins"][pin][0]] for pin in cell.latch_pins]
            gate["latched"].append(latch_value(cell, pin_values))

        def gate_open(number):
            if number is None:
                return 1
            if number == "tied":
                return 0
            if number not in opens:
                gate = design.gates[number]
                opens[number] = AND[gate["latched"][-1] * 3 + gate_open(gate["parent"])]
            return opens[number]

        for flop in design.flops:
            data = flop["next"](values, flop["data"])
            clock = gate_open(flop["gate"])
            flop["d"].append(data)
            flop["edge"].append(clock)
            # An unknown edge keeps the state only where D already equals it.
            if clock == 1:
                flop["state"] = data
            elif clock == X and not (data == flop["state"] and data != X):
                flop["state"] = X
            flop["q"].append(flop["state"])
    design.history = history
    design.reset_net = reset_net


def check_tied_clocks(design):
    tied_gates = set()
    for gate in design.gates:
        if gate["parent"] == "tied":
            net = gate["pins"][gate["cell"].clock_pin][0]
            if design.structural[net] == X:
                raise CheckError(f"clock pin of {gate['name']} is neither reached from the clock nor tied")
            if gate["out"] is not None:
                tied_gates.add(gate["out"])
    for flop in design.flops:
        if flop["gate"] == "tied":
            net = flop["pins"][flop["cell"].clock_pin][0]
            if design.structural[net] == X and net not in tied_gates:
                raise CheckError(f"clock pin of {flop['name']} is neither reached from the clock nor tied")


def latch_value(cell, pin_values):
    results = set()
    unknown = [index for index, value in enumerate(pin_values) if value == X]
    for code in range(1 << len(unknown)):
        completion = list(pin_values)
        for bit, index in enumerate(unknown):
            completion[index] = (code >> bit) & 1
        results.add(cell.latch_table[tuple(completion)])
        if len(results) > 1:
            return X
    return results.pop()


# RESET ANALYSIS
SUPPORT = {}


# Data pins are those the next state depends on once the held inputs are applied, so that SI of a
# scan flop does not count while SE is held low.
def support(flop, structural):
    cell = flop["cell"]
    pins = [pin for pin in cell.inputs if pin != cell.clock_pin]
    fixed = {pin: structural[flop["pins"][pin][0]] for pin in pins if structural[flop["pins"][pin][0]] != X}
    key = (cell.name, tuple(sorted(fixed.items())))
    if key not in SUPPORT:
        SUPPORT[key] = support_of(cell, pins, fixed)
    return SUPPORT[key]


def support_of(cell, pins, fixed):
    free = [pin for pin in pins if pin not in fixed]
    used = set()
    for code in range(1 << len(free)):
        assignment = dict(fixed)
        assignment.update({pin: (code >> index) & 1 for index, pin in enumerate(free)})
        base = evaluate_function(cell.next_state, assignment)
        for pin in free:
            if pin in used:
                continue
            assignment[pin] ^= 1
            if evaluate_function(cell.next_state, assignment) != base:
                used.add(pin)
            assignment[pin] ^= 1
    return [pin for pin in pins if pin in used]


def analyze(design, options):
    prefix = options.reset_tree + "."
    tree_flops = [flop for flop in design.flops if flop["name"].startswith(prefix)]
    if not tree_flops:
        raise CheckError(f"no registers of the reset tree {options.reset_tree} found")

    # A reset net is X until the reset reaches it, so its first known value is the asserted one.
    reset_nets = [design.reset_net]
    origin = {design.reset_net: f"port {options.reset}"}
    for flop in tree_flops:
        for pin, net in sorted(flop["outputs"].items()):
            reset_nets.append(net)
            origin[net] = f"{flop['name']}/{pin}"
    acting = {}
    for net in reset_nets:
        for edge, values in enumerate(design.history):
            if values[net] != X:
                acting[net] = (edge, values[net])
                break
        else:
            raise CheckError(f"reset net {design.names[net]} ({origin[net]}) stays unknown for "
                             f"{options.edges} edges, so the reset tree itself is not reset")
    bit_of = {net: 1 << position for position, net in enumerate(reset_nets)}

    mask = defaultdict(int)
    for net in reset_nets:
        mask[net] |= bit_of[net]
    for _, _, _, output, inputs in design.combinational:
        combined = 0
        for net in inputs:
            combined |= mask.get(net, 0)
        if combined:
            mask[output] |= combined

    tree_names = {flop["name"] for flop in tree_flops}
    results = {"tree": len(tree_flops), "independent": 0, "uncleared": [], "passed": [], "failed": [],
               "unclocked": 0}
    for flop in design.flops:
        if flop["gate"] == "tied":
            results["unclocked"] += 1
        if flop["name"] in tree_names:
            continue
        combined = 0
        for pin in support(flop, design.structural):
            combined |= mask.get(flop["pins"][pin][0], 0)
        if not combined:
            results["independent"] += 1
            continue
        # The register is judged at the earliest acting edge of its reset nets that sets D to a constant.
        candidates = sorted((acting[net][0], design.names[net], net) for net in reset_nets if combined & bit_of[net])
        verdict = None
        for edge, _, net in candidates:
            if flop["d"][edge] != X:
                verdict = (edge, net)
                break
        if verdict is None:
            results["uncleared"].append(flop)
            continue
        edge, net = verdict
        flop["reset"] = (edge, net)
        if flop["edge"][edge] == 1:
            results["passed"].append(flop)
            continue
        closed = []
        number = flop["gate"]
        while number not in (None, "tied"):
            gate = design.gates[number]
            if gate["latched"][edge] != 1:
                closed.append(number)
            number = gate["parent"]
        flop["closed"] = closed
        results["failed"].append(flop)
    results["acting"] = acting
    results["origin"] = origin
    return results


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else "(top)"


def gate_enable_net(design, gate):
    return design.names[gate["pins"][gate["cell"].enable_pin][0]]


def trace(sequence):
    return " ".join(SYMBOL[value] for value in sequence)


# REPORT
def write_report(design, results, options, elapsed):
    failed = results["failed"]
    origin = results["origin"]
    groups = defaultdict(list)
    for flop in failed:
        groups[flop["closed"][0] if flop["closed"] else None].append(flop)
    units = {unit_of(flop["name"]) for flop in failed}
    skipped = results["tree"] + results["independent"] + len(results["uncleared"])
    judged = len(results["passed"]) + len(failed)
    counts = (f"judged {judged}, skipped {skipped} (reset tree {results['tree']}, no reset in D fan-in "
              f"{results['independent']}, reset in D fan-in but D not constant {len(results['uncleared'])})")
    if failed:
        summary = (f"FAIL reset_clocking {len(failed)} registers in {len(units)} units behind {len(groups)} gates "
                   f"not clocked on the reset's first acting edge, {counts}")
    else:
        summary = (f"PASS reset_clocking every register that the reset clears is clocked on its first acting "
                   f"edge, {counts}")

    def reset_name(net):
        return f"{design.names[net]} ({origin[net]})"

    last = options.edges - 1
    held = ", ".join(f"{name} = {value}" for name, value in options.hold)
    lines = [
        f"Netlist      {options.netlist}",
        f"Module       {design.netlist.module}",
        f"Cells        {len(design.netlist.instances)} ({len(design.flops)} registers, {len(design.gates)} clock "
        f"gates, {design.macro_count} macros, {design.physical_count} physical only)",
        f"Stimulus     {options.reset} = {options.reset_level} on edges 0 to {options.reset_edges - 1} and "
        f"{NOT[options.reset_level]} after them"
        f"{', ' + held if held else ''}, other inputs X, every register X at power-up, edges 0 to {last}",
        f"Clocks       {results['unclocked']} registers have a tied clock pin, "
        f"{design.undriven_inputs} cell inputs are unconnected and read as X",
        f"Runtime      {elapsed:.1f} s",
        "",
        "RESET NETS",
        f"{'net':24} {'driver':48} {'asserted':>8} {'edge':>4}"]
    for net, (edge, value) in sorted(results["acting"].items(), key=lambda item: (item[1][0], origin[item[0]])):
        lines.append(f"{design.names[net]:24} {origin[net]:48} {SYMBOL[value]:>8} {edge:>4}")

    lines += ["", "FAILING REGISTERS BY GATE"]
    if not failed:
        lines.append("none")

    def group_order(item):
        return -len(item[1]), design.gates[item[0]]["name"] if item[0] is not None else ""

    for number, flops in sorted(groups.items(), key=group_order):
        if number is None:
            lines.append("gate none, the clock pin is tied")
        else:
            gate = design.gates[number]
            lines.append(f"gate {gate['name']}")
            lines.append(f"  enable net          {gate_enable_net(design, gate)}")
            lines.append(f"  latched enable      {trace(gate['latched'])} (edges 0 to {last})")
        resets = sorted({flop["reset"] for flop in flops})
        unknown = sum(flop["edge"][flop["reset"][0]] == X for flop in flops)
        lines.append(f"  units               {', '.join(sorted({unit_of(flop['name']) for flop in flops}))}")
        lines.append(f"  registers           {len(flops)} ({unknown} unknown edge, {len(flops) - unknown} no edge)")
        for edge, net in resets:
            lines.append(f"  reset net, edge     {reset_name(net)}, {edge}")
        lines.append(f"  still X at edge {last}   {sum(flop['q'][-1] == X for flop in flops)}")
        for flop in sorted(flops, key=lambda flop: flop["name"])[:5]:
            lines.append(f"  example             {flop['name']}")
        lines.append("")

    lines += ["FAILING REGISTERS",
              "register; unit; reset net; edge; clock; first gate; enable net; gates not open; "
              "next state by edge; state by edge"]
    for flop in sorted(failed, key=lambda flop: flop["name"]):
        edge, net = flop["reset"]
        first = design.gates[flop["closed"][0]] if flop["closed"] else None
        variable = flop["cell"].state[0]
        lines.append("; ".join([
            flop["name"], unit_of(flop["name"]), design.names[net], str(edge),
            "unknown" if flop["edge"][edge] == X else "none",
            first["name"] if first else "tied",
            gate_enable_net(design, first) if first else "-",
            " ".join(design.gates[number]["name"] for number in flop["closed"]) or "-",
            f"{variable} {trace(flop['d'])}", f"{variable} {trace(flop['q'])}"]))
    if not failed:
        lines.append("none")

    lines += ["", "RESET IN D FAN-IN BUT D NOT CONSTANT, BY UNIT"]
    by_unit = defaultdict(int)
    for flop in results["uncleared"]:
        by_unit[unit_of(flop["name"])] += 1
    lines += [f"{unit:24} {count}" for unit, count in sorted(by_unit.items())] or ["none"]

    lines += ["", "JUDGED REGISTERS BY UNIT", f"{'unit':24} {'passed':>7} {'failed':>7}"]
    tally = defaultdict(lambda: [0, 0])
    for flop in results["passed"]:
        tally[unit_of(flop["name"])][0] += 1
    for flop in failed:
        tally[unit_of(flop["name"])][1] += 1
    lines += [f"{unit:24} {passed:>7} {failing:>7}" for unit, (passed, failing) in sorted(tally.items())]

    lines += ["", summary]
    with open(options.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return summary, not failed


# MAIN
def held_value(text):
    name, _, value = text.partition("=")
    if value not in ("0", "1") or not name:
        raise argparse.ArgumentTypeError(f"'{text}' is not PORT=0 or PORT=1")
    return name, int(value)


def main():
    parser = argparse.ArgumentParser(description="Registers cleared by a synchronous reset must be clocked on "
                                                 "the reset's first acting edge.")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro-liberty", nargs="*", default=[])
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files naming cells with power pins only")
    parser.add_argument("--report", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--reset", default="rst_n")
    parser.add_argument("--reset-level", type=int, choices=(0, 1), default=0)
    parser.add_argument("--reset-edges", type=int, default=1, help="edges on which the reset port is asserted")
    parser.add_argument("--reset-tree", default="u_reset")
    parser.add_argument("--hold", type=held_value, action="append", default=[])
    parser.add_argument("--edges", type=int, default=6)
    parser.add_argument("--name", help="netlist label for the summary line")
    options = parser.parse_args()
    started = time.monotonic()
    written = False
    try:
        if options.edges < 2 or not 1 <= options.reset_edges < options.edges:
            raise CheckError("the reset must be asserted from edge 0 and released within the simulated edges")
        netlist = parse_netlist(options.netlist)
        wanted = {cell_type for _, cell_type, _, _ in netlist.instances}
        cells = read_liberty(options.liberty, options.macro_liberty, wanted)
        physical = read_lef_physical(options.lef)
        design = Design(netlist, cells, physical)
        trace_clock(design, options.clock)
        levelize(design)
        simulate(design, options)
        results = analyze(design, options)
        if not results["passed"] and not results["failed"]:
            raise CheckError("no register is cleared by the reset, so nothing was judged")
        summary, passed = write_report(design, results, options, time.monotonic() - started)
        written = True
    except CheckError as error:
        summary, passed = f"FAIL reset_clocking {error}", False
    except Exception as error:
        summary, passed = f"FAIL reset_clocking stopped on {type(error).__name__}: {error}", False
    if not written:
        try:
            with open(options.report, "w") as stream:
                stream.write(summary + "\n")
        except OSError:
            pass
    if options.name:
        summary += f", {options.name} netlist"
    print(summary)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
