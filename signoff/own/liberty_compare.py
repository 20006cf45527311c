import argparse
import re
import sys
from collections import Counter
from pathlib import Path

LIMIT_PS = 1.0
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
CAPACITANCES = ("capacitance", "rise_capacitance", "fall_capacitance")
CAPACITANCE_RANGES = ("rise_capacitance_range", "fall_capacitance_range")
TIME_UNITS = {"ps": 1.0, "ns": 1000.0, "us": 1e6}
CAPACITANCE_UNITS = {"ff": 1.0, "pf": 1000.0}
TIME_VARIABLES = ("input_net_transition", "related_pin_transition", "constrained_pin_transition",
                  "input_transition_time")


class ParseError(Exception):
    pass


# READING
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise ParseError(f"cannot read {path}: {error.strerror}")
    except UnicodeDecodeError:
        raise ParseError(f"{path} is not a text file")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)
    tokens = TOKEN.findall(text)
    position = 0

    def expect(token):
        nonlocal position
        if position >= len(tokens) or tokens[position] != token:
            found = tokens[position] if position < len(tokens) else "the end of the file"
            raise ParseError(f"{path}: expected '{token}' and found '{found}' at token {position}")
        position += 1

    def arguments():
        nonlocal position
        expect("(")
        values = []
        while position < len(tokens) and tokens[position] != ")":
            if tokens[position] != ",":
                values.append(unquote(tokens[position]))
            position += 1
        expect(")")
        return values

    def body(group):
        nonlocal position
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if position < len(tokens) and tokens[position] == ":":
                position += 1
                value = []
                while position < len(tokens) and tokens[position] not in (";", "}") and \
                        not (value and position + 1 < len(tokens) and tokens[position + 1] in (":", "(")):
                    value.append(unquote(tokens[position]))
                    position += 1
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                group.attributes[name] = " ".join(value)
            elif position < len(tokens) and tokens[position] == "(":
                values = arguments()
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = Group(name, values)
                    body(child)
                    expect("}")
                    group.groups.append(child)
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    group.attributes.setdefault(name, values)
            else:
                raise ParseError(f"{path}: '{name}' is neither an attribute nor a group")

    top = Group("file", [])
    body(top)
    if position != len(tokens):
        raise ParseError(f"{path}: unmatched '}}' at token {position}")
    libraries = [group for group in top.groups if group.kind == "library"]
    if len(libraries) != 1:
        raise ParseError(f"{path} holds {len(libraries)} library groups, not one")
    return libraries[0]


def unit(library, name, table, path):
    value = library.attributes.get(name)
    if isinstance(value, list):
        value = "".join(value)
    found = re.fullmatch(r"\s*(\d+(?:\.\d*)?)\s*,?\s*([a-zA-Z]+)\s*", value or "")
    if not found or found.group(2).lower() not in table:
        raise ParseError(f"{path}: {name} '{value}' is not understood")
    return float(found.group(1)) * table[found.group(2).lower()]


def numbers(values, path, where):
    try:
        return [[float(number) for number in row.split(",")] for row in values]
    except ValueError:
        raise ParseError(f"{path}: {where} holds a value that is not a number")


class View:
    """The timing and capacitance of each pin of a Liberty view, in ps and fF."""

    def __init__(self, path):
        self.path = path
        library = parse(path)
        self.time = unit(library, "time_unit", TIME_UNITS, path)
        self.capacitance = unit(library, "capacitive_load_unit", CAPACITANCE_UNITS, path)
        self.templates = {group.arguments[0]: group for group in library.groups
                          if group.kind.endswith("_template") and group.arguments}
        self.pins = {}
        cells = [group for group in library.groups if group.kind == "cell"]
        if not cells:
            raise ParseError(f"{path} describes no cell")
        for cell in cells:
            self.collect(cell, cell.arguments[0] if cell.arguments else "")
        if not self.pins:
            raise ParseError(f"{path} describes no pin")

    def collect(self, group, cell):
        for child in group.groups:
            if child.kind in ("pin", "bus", "bundle") and child.arguments:
                self.pins[(cell, child.arguments[0])] = self.pin(child, cell)
                self.collect(child, cell)

    def pin(self, group, cell):
        capacitances = {}
        for name in CAPACITANCES:
            if name in group.attributes:
                capacitances[name] = [self.value(group.attributes[name], name, cell) * self.capacitance]
        for name in CAPACITANCE_RANGES:
            if name in group.attributes:
                capacitances[name] = [self.value(value, name, cell) * self.capacitance
                                      for value in group.attributes[name]]
        timings = {}
        seen = Counter()
        for timing in (child for child in group.groups if child.kind == "timing"):
            # The views hold early and late groups with the same pin, type and sense; the early
            # group carries an sdf_cond, so the condition is part of the key.
            key = tuple(str(timing.attributes.get(name, "")) for name in
                        ("related_pin", "timing_type", "timing_sense", "sdf_cond", "when"))
            seen[key] += 1
            tables = {}
            for table in (child for child in timing.groups if child.kind in TABLES):
                tables[table.kind] = self.table(table, f"pin {group.arguments[0]} {table.kind}")
            timings[key + (seen[key],)] = tables
        return {"direction": group.attributes.get("direction", ""), "capacitances": capacitances, "timings": timings}

    def value(self, text, name, cell):
        try:
            return float(text[0] if isinstance(text, list) else text)
        except (ValueError, IndexError):
            raise ParseError(f"{self.path}: {name} of cell {cell} is not a number")

    def table(self, group, where):
        template_name = group.arguments[0] if group.arguments else "scalar"
        template = self.templates.get(template_name)
        if template is None and template_name != "scalar":
            raise ParseError(f"{self.path}: {where} names the template {template_name}, which is not defined")
        indices = []
        for number in (1, 2, 3):
            name = f"index_{number}"
            source = group.attributes.get(name) or (template.attributes.get(name) if template else None)
            if source is None:
                continue
            variable = template.attributes.get(f"variable_{number}", "") if template else ""
            scale = self.time if variable in TIME_VARIABLES else self.capacitance
            indices.append((variable, [value * scale for row in numbers(source, self.path, where) for value in row]))
        if "values" not in group.attributes:
            raise ParseError(f"{self.path}: {where} has no values")
        values = [[value * self.time for value in row] for row in numbers(group.attributes["values"], self.path, where)]
        return indices, values


# COMPARISON
# The top point of a transition index follows the slew that the view was written with, so a time
# index may move by up to the limit itself; a load index must stay.
def same_index(first, second):
    if first[0] != second[0] or len(first[1]) != len(second[1]):
        return False
    if first[0] in TIME_VARIABLES:
        return all(abs(a - b) <= LIMIT_PS for a, b in zip(first[1], second[1]))
    return all(abs(a - b) <= 1e-6 * max(1.0, abs(a), abs(b)) for a, b in zip(first[1], second[1]))


def describe(pin, key, table=""):
    related, timing_type, sense, condition, when, number = key
    words = [f"pin {pin[1]}", timing_type or "combinational", f"from {related}" if related else "", sense,
             "with sdf_cond" if condition else "", f"when {when}" if when else "", f"#{number}" if number > 1 else "",
             table]
    return " ".join(word for word in words if word)


def compare(base, eco):
    problems = []
    worst = (0.0, "all equal")
    worst_capacitance = (0.0, "all equal")
    tables = 0
    groups = 0
    for pin in sorted(set(base.pins) | set(eco.pins)):
        if pin not in eco.pins or pin not in base.pins:
            problems.append(f"pin {pin[1]} only in {'the base' if pin in base.pins else 'the ECO view'}")
            continue
        before, after = base.pins[pin], eco.pins[pin]
        if before["direction"] != after["direction"]:
            problems.append(f"pin {pin[1]} changes direction")
        for name in sorted(set(before["capacitances"]) | set(after["capacitances"])):
            first, second = before["capacitances"].get(name), after["capacitances"].get(name)
            if first is None or second is None or len(first) != len(second):
                problems.append(f"pin {pin[1]} {name} only in {'the base' if second is None else 'the ECO view'}")
                continue
            for a, b in zip(first, second):
                if abs(a - b) > worst_capacitance[0]:
                    worst_capacitance = (abs(a - b), f"pin {pin[1]} {name}")
        for key in sorted(set(before["timings"]) | set(after["timings"])):
            if key not in after["timings"] or key not in before["timings"]:
                side = "the base" if key in before["timings"] else "the ECO view"
                problems.append(f"{describe(pin, key)} only in {side}")
                continue
            groups += 1
            for table in TABLES:
                first, second = before["timings"][key].get(table), after["timings"][key].get(table)
                if first is None and second is None:
                    continue
                where = describe(pin, key, table)
                if first is None or second is None:
                    problems.append(f"{where} only in {'the base' if second is None else 'the ECO view'}")
                    continue
                tables += 1
                (first_indices, first_values), (second_indices, second_values) = first, second
                if len(first_indices) != len(second_indices) or \
                        not all(same_index(a, b) for a, b in zip(first_indices, second_indices)):
                    problems.append(f"{where} has other indices")
                    continue
                if [len(row) for row in first_values] != [len(row) for row in second_values]:
                    problems.append(f"{where} has another number of values")
                    continue
                for row, other in zip(first_values, second_values):
                    for a, b in zip(row, other):
                        if abs(a - b) > worst[0]:
                            worst = (abs(a - b), where)
    return problems, worst, worst_capacitance, groups, tables


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", nargs="+", metavar="BASE_LIB ECO_LIB",
                        help="pairs of Liberty views, the base's first in each pair")
    arguments = parser.parse_args()
    if len(arguments.views) % 2:
        print(f"FAIL liberty_compare not measured: {len(arguments.views)} files given, not pairs of base and ECO views")
        return 1

    failures = 0
    for base_path, eco_path in zip(arguments.views[::2], arguments.views[1::2]):
        name = Path(eco_path).name
        try:
            base, eco = View(base_path), View(eco_path)
        except ParseError as error:
            print(f"FAIL liberty_compare {name} not measured: {error}")
            failures += 1
            continue
        problems, worst, worst_capacitance, groups, tables = compare(base, eco)
        if worst[0] > LIMIT_PS:
            problems.append(f"{worst[1]} differs by {worst[0]:.3f} ps")
        passed = not problems and tables > 0
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'} liberty_compare {name} against {Path(base_path).name}: "
              f"{len(eco.pins)} pins, {groups} timing groups, {tables} tables in both; largest difference {worst[0]:.3f} ps "
              f"({worst[1]}, limit {LIMIT_PS:.0f} ps); pin capacitance largest difference {worst_capacitance[0]:.4f} fF "
              f"({worst_capacitance[1]}); {len(problems)} problems"
              + (f" ({'; '.join(problems[:3])}{'; ...' if len(problems) > 3 else ''})" if problems else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
