#!/usr/bin/env python3
# Ports, arcs and corner order of the block's Liberty models
import argparse
import fnmatch
import re
import sys
from bisect import bisect_right

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|\n|[(){}:;,]|[^\s(){}:;,"]+')


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def value(self, name, default=None):
        values = self.attributes.get(name)
        return values[0] if values else default


def unquote(token):
    if token.startswith('"') and token.endswith('"'):
        return token[1:-1]
    return token


# Liberty parser
# Groups are "kind (args) { ... }", simple attributes "name : value ;" and
# complex attributes "name (args) ;". A line break may stand for the semicolon.
def read_liberty(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\r\n", " ").replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("file", [path])
    stack = [root]
    position = 0
    count = len(tokens)

    def line_of(index):
        return tokens[:index].count("\n") + 1

    while position < count:
        token = tokens[position]
        if token in ("\n", ";"):
            position += 1
            continue
        if token == "}":
            if len(stack) == 1:
                raise LibertyError(f"{path}: unbalanced brace at line {line_of(position)}")
            stack.pop()
            position += 1
            continue
        name = token
        position += 1
        while position < count and tokens[position] == "\n":
            position += 1
        if position >= count:
            raise LibertyError(f"{path}: file ends after {name}")
        mark = tokens[position]
        if mark == ":":
            position += 1
            words = []
            while position < count and tokens[position] not in (";", "\n", "}"):
                words.append(unquote(tokens[position]))
                position += 1
            if not words:
                raise LibertyError(f"{path}: attribute {name} without a value at line {line_of(position)}")
            stack[-1].attributes.setdefault(name, []).append(" ".join(words))
        elif mark == "(":
            position += 1
            args = []
            current = []
            while position < count and tokens[position] != ")":
                part = tokens[position]
                if part == ",":
                    args.append(" ".join(current))
                    current = []
                elif part != "\n":
                    current.append(unquote(part))
                position += 1
            if position >= count:
                raise LibertyError(f"{path}: unclosed parenthesis after {name}")
            if current:
                args.append(" ".join(current))
            position += 1
            while position < count and tokens[position] == "\n":
                position += 1
            if position < count and tokens[position] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attributes.setdefault(name, []).append(args)
        else:
            raise LibertyError(f"{path}: cannot read '{name} {mark}' at line {line_of(position)}")
    if len(stack) != 1:
        raise LibertyError(f"{path}: {len(stack) - 1} groups left open")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise LibertyError(f"{path}: expected one library group, found {len(libraries)}")
    return libraries[0]


def numbers(text, where):
    try:
        return [float(field) for field in text.replace(" ", "").split(",") if field != ""]
    except ValueError:
        raise LibertyError(f"{where}: not a list of numbers: {text[:60]}")


# Lookup tables
class Table:
    def __init__(self, variables, indices, values):
        self.variables = variables
        self.indices = indices
        self.values = values

    def at(self, point):
        """Value at a point given as {variable: value}, interpolated and
        extrapolated linearly along each axis as a timer does."""
        if not self.variables:
            return self.values[0][0]
        missing = [name for name in self.variables if name not in point]
        if missing:
            raise LibertyError(f"no value given for table axis {', '.join(missing)}")
        if len(self.variables) == 1:
            return interpolate(self.indices[0], self.values[0], point[self.variables[0]])
        first, second = self.indices[0], self.indices[1]
        across = [interpolate(second, row, point[self.variables[1]]) for row in self.values]
        return interpolate(first, across, point[self.variables[0]])

    def entries(self):
        """Every index point of the table with its value."""
        if not self.variables:
            yield {}, self.values[0][0]
        elif len(self.variables) == 1:
            for index, value in zip(self.indices[0], self.values[0]):
                yield {self.variables[0]: index}, value
        else:
            for row, first in zip(self.values, self.indices[0]):
                for value, second in zip(row, self.indices[1]):
                    yield {self.variables[0]: first, self.variables[1]: second}, value


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    segment = min(max(bisect_right(axis, x) - 1, 0), len(axis) - 2)
    x0, x1 = axis[segment], axis[segment + 1]
    y0, y1 = values[segment], values[segment + 1]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def templates_of(library):
    found = {}
    for group in library.find("lu_table_template"):
        variables = []
        indices = []
        for number in (1, 2, 3):
            variable = group.value(f"variable_{number}")
            if variable is None:
                break
            variables.append(variable)
            index = group.attributes.get(f"index_{number}")
            indices.append(numbers(index[0][0], f"template {group.name()}") if index else None)
        found[group.name()] = (variables, indices)
    return found


def read_table(group, templates, where):
    template = group.name()
    if template == "scalar":
        variables, indices = [], []
    elif template in templates:
        variables, indices = templates[template]
        variables = list(variables)
        indices = list(indices)
    else:
        raise LibertyError(f"{where}: unknown table template {template}")
    if len(variables) > 2:
        raise LibertyError(f"{where}: table with {len(variables)} axes")
    for number in range(len(variables)):
        own = group.attributes.get(f"index_{number + 1}")
        if own:
            indices[number] = numbers(own[0][0], where)
        if indices[number] is None:
            raise LibertyError(f"{where}: axis {variables[number]} has no index")
    values = group.attributes.get("values")
    if not values:
        raise LibertyError(f"{where}: table without values")
    rows = [numbers(row, where) for row in values[0]]
    if len(variables) == 1 and len(rows) == 1:
        expected = [len(indices[0])]
    elif len(variables) == 2:
        expected = [len(indices[1])] * len(indices[0])
    else:
        expected = [1]
    if [len(row) for row in rows] != expected:
        raise LibertyError(f"{where}: table values do not fit its index")
    return Table(variables, indices, rows)


# Pins of the model cell
class Pin:
    def __init__(self, name, direction, group):
        self.name = name
        self.direction = direction
        self.group = group

    def capacitance(self, edge=None):
        if edge:
            value = self.group.value(f"{edge}_capacitance")
            if value is not None:
                return float(value)
        value = self.group.value("capacitance")
        if value is not None:
            return float(value)
        rise = self.group.value("rise_capacitance")
        fall = self.group.value("fall_capacitance")
        if rise is not None and fall is not None:
            return max(float(rise), float(fall))
        return None

    def arcs(self, timing_type, related):
        return [timing for timing in self.group.find("timing")
                if timing.value("timing_type") == timing_type
                and related in timing.value("related_pin", "").split()]


def bus_bits(library, bus):
    type_name = bus.value("bus_type")
    for group in library.find("type"):
        if group.name() == type_name:
            low = int(group.value("bit_to"))
            high = int(group.value("bit_from"))
            step = 1 if high >= low else -1
            return [f"{bus.name()}[{bit}]" for bit in range(low, high + step, step)]
    raise LibertyError(f"bus {bus.name()}: no type {type_name}")


def model_cell(library, cell_name):
    cells = library.find("cell")
    chosen = [cell for cell in cells if cell.name() == cell_name] if cell_name else cells
    if len(chosen) != 1:
        raise LibertyError(f"expected one cell {cell_name or ''} in library {library.name()}, found {len(chosen)}")
    cell = chosen[0]
    pins = {}
    for group in cell.find("pin"):
        pins[group.name()] = Pin(group.name(), group.value("direction"), group)
    for bus in cell.find("bus"):
        members = bus.find("pin")
        if members:
            for group in members:
                pins[group.name()] = Pin(group.name(), group.value("direction", bus.value("direction")), group)
        else:
            for bit in bus_bits(library, bus):
                pins[bit] = Pin(bit, bus.value("direction"), bus)
    return cell, pins


class Model:
    def __init__(self, path, cell_name):
        self.path = path
        self.library = read_liberty(path)
        self.templates = templates_of(self.library)
        self.cell, self.pins = model_cell(self.library, cell_name)

    def table(self, timing, kind, pin_name):
        groups = timing.find(kind)
        if len(groups) != 1:
            raise LibertyError(f"{self.path}: pin {pin_name}: {len(groups)} {kind} tables in one arc")
        return read_table(groups[0], self.templates, f"{self.path}: pin {pin_name} {kind}")


def is_early(timing):
    # The early (min) clock-to-output times are the group that carries an sdf_cond.
    return timing.value("sdf_cond") is not None


# Netlist ports
def netlist_ports(path, top):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise LibertyError(f"{path}: no module {top}")
    body = match.group(1)
    ports = {}
    declaration = re.compile(r"\b(input|output|inout)\b\s*(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]*);")
    for direction, high, low, names in declaration.findall(body):
        for name in names.split(","):
            name = name.strip()
            if not name:
                continue
            if high:
                high_bit, low_bit = int(high), int(low)
                step = 1 if high_bit >= low_bit else -1
                for bit in range(low_bit, high_bit + step, step):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        raise LibertyError(f"{path}: module {top} declares no ports")

    # Names and bits that any connection or assignment reads
    referenced = set()
    expressions = re.findall(r"\.\w+\s*\(([^()]*)\)", body)
    expressions += re.findall(r"\bassign\b([^;]*);", body)
    for expression in expressions:
        for name, bit in re.findall(r"(?<![\w$.\\])([A-Za-z_][\w$]*)\s*(?:\[\s*(\d+)\s*\])?", expression):
            referenced.add(f"{name}[{bit}]" if bit else name)
    read = {port for port in ports
            if port in referenced or port.split("[")[0] in referenced}
    return ports, read


# Constants from the model's constraints
def constant_ports(sdc_path, port_names):
    held = {}
    with open(sdc_path) as stream:
        lines = stream.read().replace("\\\n", " ").splitlines()
    for line in lines:
        line = line.strip()
        if not line.startswith("set_case_analysis"):
            continue
        match = re.fullmatch(r"set_case_analysis\s+(\S+)\s+\[get_ports\s+(\{[^}]*\}|\S+?)\]\s*;?", line)
        if not match:
            if "[get_ports" in line:
                raise LibertyError(f"{sdc_path}: cannot read: {line}")
            continue
        patterns = match.group(2).strip("{}").split()
        for pattern in patterns:
            hits = [name for name in port_names
                    if fnmatch.fnmatchcase(name, pattern) or fnmatch.fnmatchcase(name.split("[")[0], pattern)]
            if not hits:
                raise LibertyError(f"{sdc_path}: set_case_analysis names no port: {pattern}")
            for name in hits:
                held[name] = match.group(1)
    return held


# Checks of one model
def check_model(model, ports, read, held, clock, faults):
    counts = {"checked": 0, "exempt": 0, "outputs": 0}
    label = model.path
    for name, direction in sorted(ports.items()):
        pin = model.pins.get(name)
        if pin is None:
            faults.append(f"{label}: port {name} ({direction}) is missing")
            continue
        if pin.direction != direction:
            faults.append(f"{label}: port {name} is {pin.direction} in the model, {direction} in the netlist")
            continue
        if direction == "input":
            # An input that no cell reads has only its own wire, which the
            # extraction may leave out, so zero is taken there.
            capacitance = pin.capacitance()
            if capacitance is None:
                faults.append(f"{label}: input {name} has no capacitance")
            elif capacitance <= 0 and name in read:
                faults.append(f"{label}: input {name} has capacitance {capacitance:g}")
            if name == clock:
                continue

            # The reset is synchronous and the scan flops keep their test-input
            # checks in functional mode, so rst_n and scan_in need arcs like any
            # data input. Only inputs held constant by the constraints (scan_en)
            # or read by no cell (bas_tlast) go without.
            if name in held or name not in read:
                counts["exempt"] += 1
                continue
            counts["checked"] += 1
            for kind, arcs in (("setup", pin.arcs("setup_rising", clock)), ("hold", pin.arcs("hold_rising", clock))):
                if not arcs:
                    faults.append(f"{label}: input {name} has no {kind} arc against {clock}")
                for arc in arcs:
                    for table in ("rise_constraint", "fall_constraint"):
                        try:
                            model.table(arc, table, name)
                        except LibertyError as error:
                            faults.append(str(error))
        elif direction == "output":
            counts["outputs"] += 1
            arcs = pin.arcs("rising_edge", clock)
            if not arcs:
                faults.append(f"{label}: output {name} has no clock-to-output arc from {clock}")
            for arc in arcs:
                for table in ("cell_rise", "cell_fall"):
                    try:
                        model.table(arc, table, name)
                    except LibertyError as error:
                        faults.append(str(error))
    for name in sorted(set(model.pins) - set(ports)):
        faults.append(f"{label}: pin {name} is not a port of the netlist")
    return counts


# Fast against slow, clock-to-output
# The two corners' tables may have different index points, so each fast entry
# is compared with the slow table at the same point. Where the axes agree,
# that is the same entry.
def compare_corners(slow, fast, ports, clock, faults):
    entries = 0
    worst = None
    for name, direction in sorted(ports.items()):
        if direction != "output" or name not in slow.pins or name not in fast.pins:
            continue
        slow_arcs = {is_early(arc): arc for arc in slow.pins[name].arcs("rising_edge", clock)}
        for fast_arc in fast.pins[name].arcs("rising_edge", clock):
            early = is_early(fast_arc)
            side = "early" if early else "late"
            if early not in slow_arcs:
                faults.append(f"output {name}: fast model has a {side} clock-to-output arc, slow has none")
                continue
            for kind in ("cell_rise", "cell_fall"):
                try:
                    fast_table = fast.table(fast_arc, kind, name)
                    slow_table = slow.table(slow_arcs[early], kind, name)
                except LibertyError as error:
                    faults.append(str(error))
                    continue
                for point, fast_value in fast_table.entries():
                    slow_value = slow_table.at(point)
                    entries += 1
                    margin = slow_value - fast_value
                    if worst is None or margin < worst[0]:
                        worst = (margin, f"{name} {side} {kind}")
                    if fast_value >= slow_value:
                        where = ", ".join(f"{axis}={value:g}" for axis, value in point.items())
                        faults.append(f"output {name} {side} {kind}: fast {fast_value:.5f} not below "
                                      f"slow {slow_value:.5f} ns at {where}")
    return entries, worst


def main():
    parser = argparse.ArgumentParser(description="Ports, arcs and corner order of the block's Liberty models")
    parser.add_argument("--slow", required=True, help="slow-corner model")
    parser.add_argument("--fast", required=True, help="fast-corner model")
    parser.add_argument("--netlist", required=True, help="netlist whose top module gives the ports")
    parser.add_argument("--sdc", required=True, help="constraints the models were written with")
    parser.add_argument("--top", default="psa")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--list", type=int, default=40, help="faults to print")
    args = parser.parse_args()

    faults = []
    try:
        ports, read = netlist_ports(args.netlist, args.top)
        held = constant_ports(args.sdc, list(ports))
        models = {"slow": Model(args.slow, args.top), "fast": Model(args.fast, args.top)}
    except (LibertyError, OSError, ValueError) as error:
        print(f"error: {error}")
        print("CHECK-LIBERTY FAIL inputs could not be read")
        return 1

    inputs = [name for name, direction in ports.items() if direction == "input"]
    outputs = [name for name, direction in ports.items() if direction == "output"]
    print(f"netlist {args.netlist}: {len(ports)} ports, {len(inputs)} inputs, {len(outputs)} outputs")

    # Inputs that need no setup or hold arc
    for name in sorted(held):
        if ports[name] == "input" and name != args.clock:
            print(f"input {name}: no arc needed, held at {held[name]} by set_case_analysis in {args.sdc}")
    for name in sorted(inputs):
        if name not in read and name not in held and name != args.clock:
            print(f"input {name}: no arc needed, no cell of the netlist reads it")

    counts = {}
    for corner, model in models.items():
        counts[corner] = check_model(model, ports, read, held, args.clock, faults)
        print(f"{corner} model {model.path}: {len(model.pins)} pins, {counts[corner]['checked']} inputs "
              f"with setup and hold, {counts[corner]['outputs']} outputs")
    entries, worst = compare_corners(models["slow"], models["fast"], ports, args.clock, faults)
    if worst:
        print(f"fast below slow: {entries} clock-to-output entries, least margin {worst[0]:.5f} ns ({worst[1]})")

    summary = (f"ports={len(ports)} inputs={len(inputs)} with_arcs={counts['slow']['checked']} "
               f"exempt={counts['slow']['exempt']} outputs={len(outputs)} corner_entries={entries}")
    if entries == 0:
        faults.append("no clock-to-output entry was compared between the corners")
    if faults:
        for fault in faults[:args.list]:
            print(f"fault: {fault}")
        if len(faults) > args.list:
            print(f"... {len(faults) - args.list} more faults")
        print(f"CHECK-LIBERTY FAIL {summary} faults={len(faults)}")
        return 1
    print(f"CHECK-LIBERTY PASS {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
