#!/usr/bin/env python3
"""Workload power of a sign-off run by group, unit and lane stage, alone or two runs side by side."""

import argparse
import collections
import csv
import json
import os
import re
import sys
import types

# The instance table must add up to the sign-off's power_mw within this share.
SUM_TOLERANCE = 0.001

STDCELL_LIBERTY = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

FIGURES = [
    ("power_mw", "total"),
    ("clock_power_mw", "clock"),
    ("sequential_power_mw", "sequential"),
    ("combinational_power_mw", "combinational"),
    ("macro_power_mw", "macro"),
    ("pad_power_mw", "pad"),
    ("internal_power_mw", "internal"),
    ("switching_power_mw", "switching"),
    ("leakage_power_mw", "leakage"),
]

UNITS = {
    "u_trace_buffer": "trace buffer",
    "u_ingest": "ingest",
    "u_packet": "packet",
    "u_loader": "loader",
    "u_sequencer": "sequencer",
    "u_reduce": "reduction",
    "u_result": "result",
    "u_reset": "reset",
    "u_event_input": "inputs",
    "u_basis_input": "inputs",
}

UNIT_ORDER = ["lanes", "banks", "trace buffer", "ingest", "packet", "loader", "sequencer", "reduction", "result",
              "reset", "inputs", "clock tree", "spare cells", "fill and diodes", "unattributed"]

STAGE_ORDER = ["capture", "residual", "partial squares", "squares", "loop", "round best", "result", "read stage",
               "clock gates", "other"]

CLOCK_ORDER = ["main tree", "memory clocks", "lane gated trees", "ingest gated trees", "loader gated trees",
               "other gated trees", "unit clock gates", "other clock cells"]

# Cells that the flow's repairs insert, by name. Each is charged to the unit of the net that it drives.
REPAIR_PREFIXES = ("rebuffer", "load_slew", "hold", "fanout", "max_cap", "max_length", "input", "output",
                   "split", "wire")

PHYSICAL_PREFIXES = ("FILLER", "ANTENNA", "TAP", "DECAP", "PHY")

PORT_UNITS = {"clk": ("clock tree", "main tree"), "rst_n": ("reset", "")}

# memory macros: one per memory, or one per half in the single-port build
MEMORY_MACRO = re.compile(r"(g_lane\[\d+\]\.u_bank|u_trace_buffer)(\.g_half\[\d+\])?\.u_macro")


# Liberty

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]

    def value(self, name, default=None):
        return self.attributes.get(name, default)


LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\r?\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def liberty_tokens(text):
    for match in LIBERTY_TOKEN.finditer(text):
        token = match.group(0)
        if token[0].isspace() or token.startswith("/*") or token.startswith("//") or token[0] == "\\":
            continue
        yield token


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(path):
    with open(path) as stream:
        tokens = list(liberty_tokens(stream.read()))
    root = Group("file", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            if len(stack) == 1:
                raise ValueError(f"{path}: unbalanced braces")
            stack.pop()
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            # A simple attribute holds one token. Some vendor files drop its semicolon.
            stack[-1].attributes[token] = unquote(tokens[position + 2])
            position += 3
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            continue
        if following == "(":
            end = position + 2
            args = []
            while tokens[end] != ")":
                if tokens[end] != ",":
                    args.append(unquote(tokens[end]))
                end += 1
            end += 1
            if end < len(tokens) and tokens[end] == "{":
                group = Group(token, args)
                stack[-1].children.append(group)
                stack.append(group)
                position = end + 1
            else:
                stack[-1].attributes.setdefault(token, args)
                position = end + 1 if end < len(tokens) and tokens[end] == ";" else end
            continue
        raise ValueError(f"{path}: cannot read Liberty near token {position} ({token!r})")
    if len(stack) != 1:
        raise ValueError(f"{path}: unbalanced braces")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ValueError(f"{path}: expected one library group")
    return libraries[0]


class Cell:
    def __init__(self, group):
        self.name = group.args[0]
        self.directions = {}
        self.functions = {}
        self.clock_pins = set()
        self.clock_gate = "clock_gating_integrated_cell" in group.attributes
        for child in group.children:
            if child.kind in ("pin", "bus"):
                self.add_pin(child)
                for pin in child.find("pin"):
                    self.add_pin(pin, child.value("direction"))

    def add_pin(self, group, direction=None):
        direction = group.value("direction", direction)
        for name in group.args:
            base = name.split("[")[0]
            if direction:
                self.directions.setdefault(base, direction)
            if group.value("clock") == "true":
                self.clock_pins.add(base)
            if group.value("function"):
                self.functions[base] = group.value("function")


def read_cells(paths):
    cells = {}
    for path in paths:
        library = parse_liberty(path)
        for group in library.find("cell"):
            cells[group.args[0]] = Cell(group)
    return cells


# netlist

VERILOG_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*"
                           r"|\d+'[bhdo][0-9a-fA-FxzXZ_]+|\d+|[^\s]", re.S)


class Netlist:
    def __init__(self):
        self.ports = {}
        self.instances = {}


def verilog_tokens(text):
    for match in VERILOG_TOKEN.finditer(text):
        token = match.group(0)
        if token[0].isspace() or token.startswith("//") or token.startswith("/*"):
            continue
        yield token[1:] if token[0] == "\\" else token


def read_netlist(path):
    """Flat structural netlist: its ports, and each instance's cell and pin nets (a bus pin's nets MSB first)."""
    with open(path) as stream:
        tokens = list(verilog_tokens(stream.read()))
    netlist = Netlist()
    position = 0

    def net_at(index):
        name = tokens[index]
        if index + 3 < len(tokens) and tokens[index + 1] == "[" and tokens[index + 3] == "]":
            return f"{name}[{tokens[index + 2]}]", index + 4
        return name, index + 1

    while position < len(tokens):
        token = tokens[position]
        if token in ("module", "endmodule", "assign"):
            if token == "assign":
                raise ValueError(f"{path}: assign statements are not read")
            while token != "endmodule" and tokens[position] != ";":
                position += 1
            position += 1
            continue
        if token in ("input", "output", "inout", "wire"):
            end = position + 1
            width = None
            if tokens[end] == "[":
                width = (int(tokens[end + 1]), int(tokens[end + 3]))
                end += 5
            while tokens[end] != ";":
                if tokens[end] != ",":
                    if token != "wire":
                        if width:
                            low, high = min(width), max(width)
                            for bit in range(low, high + 1):
                                netlist.ports[f"{tokens[end]}[{bit}]"] = token
                        else:
                            netlist.ports[tokens[end]] = token
                end += 1
            position = end + 1
            continue
        cell, name = token, tokens[position + 1]
        if tokens[position + 2] != "(":
            raise ValueError(f"{path}: cannot read the statement of {cell} {name}")
        position += 3
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                raise ValueError(f"{path}: instance {name}: expected a named pin")
            pin = tokens[position + 1]
            position += 3
            nets = []
            if tokens[position] == "{":
                position += 1
                while tokens[position] != "}":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    net, position = net_at(position)
                    nets.append(net)
                position += 1
            elif tokens[position] != ")":
                net, position = net_at(position)
                nets.append(net)
            if tokens[position] != ")":
                raise ValueError(f"{path}: instance {name}: cannot read pin {pin}")
            position += 1
            pins[pin] = nets
        if tokens[position + 1] != ";":
            raise ValueError(f"{path}: instance {name}: missing ';'")
        position += 2
        netlist.instances[name] = (cell, pins)
    return netlist


class Connectivity:
    """Driver and loads of every net, with the pin directions of the Liberty cells."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.driver[port] = ("<port>", port)
            else:
                self.loads[port].append(("<port>", port))
        for name, (cell_name, pins) in netlist.instances.items():
            cell = cells.get(cell_name)
            if cell is None:
                if pins:
                    raise ValueError(f"netlist cell {cell_name} ({name}) is in no Liberty file")
                continue
            for pin, nets in pins.items():
                direction = cell.directions.get(pin)
                if direction is None:
                    raise ValueError(f"{cell_name} has no pin {pin} ({name})")
                for net in nets:
                    if direction == "output":
                        if net in self.driver:
                            raise ValueError(f"net {net} has two drivers")
                        self.driver[net] = (name, pin)
                        self.outputs[name].append(net)
                    else:
                        self.loads[net].append((name, pin))
                        self.inputs[name].append(net)

    def cell_of(self, instance):
        return self.cells.get(self.netlist.instances[instance][0])

    def is_clock_pin(self, instance, pin):
        cell = self.cell_of(instance)
        return cell is not None and pin in cell.clock_pins


# run folder

def read_period(folder, figures):
    if "period_ns" in figures:
        return float(figures["period_ns"])
    sdc = os.path.join(folder, "power", "mode.sdc")
    if os.path.exists(sdc):
        with open(sdc) as stream:
            for line in stream:
                found = re.match(r"\s*create_clock\b.*-period\s+([0-9.]+)", line)
                if found:
                    return round(float(found.group(1)), 6)
    return None


def liberty_paths(folder):
    """The Liberty files that the sign-off's power script read, or the kit's typical library and the macro copy."""
    script = os.path.join(folder, "power", "power.tcl")
    if os.path.exists(script):
        with open(script) as stream:
            for line in stream:
                found = re.match(r'\s*set ::so::libs \[list (.*)\]\s*$', line)
                if found:
                    return re.findall(r'"([^"]+)"', found.group(1))
    paths = [os.path.expandvars(STDCELL_LIBERTY)]
    paths += sorted(os.path.join(folder, "power", name) for name in os.listdir(os.path.join(folder, "power"))
                    if name.endswith(".lib"))
    return paths


def read_instances(path):
    rows = []
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            raise ValueError(f"{path}: header {header}, expected {expected}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise ValueError(f"{path}:{number}: {len(fields)} fields")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                raise ValueError(f"{path}:{number}: unreadable power figure") from None
            rows.append((fields[0], fields[1], *values))
    if not rows:
        raise ValueError(f"{path}: no instances")
    return rows


def read_run(folder, period=None, netlist_path=None):
    run = types.SimpleNamespace(folder=folder)
    with open(os.path.join(folder, "report.json")) as stream:
        report = json.load(stream)
    run.name = report.get("name", os.path.basename(folder.rstrip("/")))
    run.figures = report.get("figures", {})
    for key in ("power_mw", "workload_ns"):
        if key not in run.figures:
            raise ValueError(f"{folder}: report.json has no figure {key}")
    run.period = period if period is not None else read_period(folder, run.figures)
    if run.period is None:
        raise ValueError(f"{folder}: no period in report.json or power/mode.sdc; pass --period")
    run.rows = read_instances(os.path.join(folder, "power", "instances.tsv"))
    run.cells = read_cells(liberty_paths(folder))
    run.netlist = read_netlist(netlist_path or os.path.join(folder, "layout", "final.v"))
    run.connectivity = Connectivity(run.netlist, run.cells)
    return run


# grouping

def base_name(local):
    found = re.match(r"[A-Za-z_][A-Za-z0-9_]*", local)
    return found.group(0) if found else ""


def lane_stage(local):
    """Stage of a cell of psa_lane by its register or instance name, None for unnamed logic."""
    base = base_name(local)
    if re.fullmatch(r"_\d+_", base):
        return None
    if base.startswith("u_") and base.endswith("gate"):
        return "clock gates"
    if base.startswith("capture_"):
        return "capture"
    if base == "residual" or base.startswith("residual_"):
        return "residual"
    if base.startswith("partial_"):
        return "partial squares"
    if base == "square" or base.startswith("square_"):
        return "squares"
    if base in ("sum", "count", "stopped", "stop_parity"):
        return "loop"
    if base.startswith("round_") or base.startswith("pending_"):
        return "round best"
    if base == "done" or base.startswith("result_"):
        return "result"
    raise ValueError(f"lane cell {local}: no stage for its name")


def clock_part(name, cell):
    if cell is not None and cell.clock_gate:
        return "unit clock gates"
    if not name.startswith("clkbuf_"):
        return "other clock cells"
    if name.startswith("clkbuf_memory"):
        return "memory clocks"
    if name.endswith("_clk"):
        return "main tree"
    if "g_lane_" in name:
        return "lane gated trees"
    if "u_ingest_" in name:
        return "ingest gated trees"
    if "u_loader_" in name:
        return "loader gated trees"
    return "other gated trees"


def classify(name, cell):
    """(unit, part) of an instance by its name, or 'comb' or 'repair' where the netlist must decide."""
    lane = re.match(r"g_lane\[(\d+)\]\.(.*)$", name)
    if lane:
        number, local = int(lane.group(1)), lane.group(2)
        if local.startswith("u_bank."):
            return ("banks", f"bank {number}")
        if local.startswith("u_lane."):
            stage = lane_stage(local[len("u_lane."):])
            return ("lanes", (number, stage)) if stage else "comb"
        # the lane's read stage, which the top holds beside its bank
        return ("lanes", (number, "read stage"))
    top = name.split(".")[0]
    if "." in name:
        if top not in UNITS:
            raise ValueError(f"instance {name}: unknown unit {top}")
        if cell is not None and cell.clock_gate:
            return ("clock tree", "unit clock gates")
        return (UNITS[top], "")
    if name.startswith("clkbuf_"):
        return ("clock tree", clock_part(name, cell))
    if name.startswith("spare_"):
        return ("spare cells", "")
    if name.startswith(PHYSICAL_PREFIXES):
        return ("fill and diodes", "")
    if re.fullmatch(r"_\d+_", name):
        return "comb"
    if name.startswith(REPAIR_PREFIXES):
        return "repair"
    raise ValueError(f"instance {name}: no group for its name")


def port_label(port):
    base = port.split("[")[0]
    return PORT_UNITS.get(base, ("inputs", ""))


def majority(counter):
    def order(label):
        unit, part = label
        stage = part[1] if isinstance(part, tuple) else ""
        return (UNIT_ORDER.index(unit), STAGE_ORDER.index(stage) if stage in STAGE_ORDER else 0, str(part))
    best = max(counter.values())
    return min((label for label, count in counter.items() if count == best), key=order)


def group_instances(run):
    """Label of every instance of the table, how the flow's repair buffers were charged, and the read
    multiplexers of the single-port memories."""
    connectivity = run.connectivity
    labels = {}
    comb = []
    repair = []
    for name, cell_name, *_ in run.rows:
        cell = run.cells.get(cell_name)
        label = classify(name, cell)
        if label == "comb":
            comb.append(name)
        elif label == "repair":
            repair.append(name)
        else:
            labels[name] = label
        if name not in run.netlist.instances and (label in ("comb", "repair") or label[0] != "fill and diodes"):
            raise ValueError(f"instance {name} is in the power table but not in the netlist")
    listed = {row[0] for row in run.rows}
    missing = [name for name in run.netlist.instances if name not in listed]
    if missing:
        raise ValueError(f"{len(missing)} netlist instances are not in the power table, such as {missing[0]}")
    pending = set(comb) | set(repair)

    def load_label(instance, pin):
        if connectivity.is_clock_pin(instance, pin) and labels[instance][0] != "clock tree":
            return ("clock tree", "other clock cells")
        return labels[instance]

    # A single-port memory's read multiplexer is unnamed logic between its halves' outputs and the registers
    # that capture the word. It goes with the memory rather than with the unit of those registers.
    owners = collections.defaultdict(set)
    for name in labels:
        if not MEMORY_MACRO.fullmatch(name):
            continue
        seen = set()
        frontier = list(connectivity.outputs[name])
        while frontier:
            net = frontier.pop()
            for instance, _pin in connectivity.loads.get(net, []):
                if instance in pending and instance not in seen:
                    seen.add(instance)
                    frontier.extend(connectivity.outputs[instance])
        for instance in seen.intersection(comb):
            owners[instance].add(labels[name])
    multiplexers = sorted(name for name, found in owners.items() if len(found) == 1)
    for name in multiplexers:
        labels[name] = next(iter(owners[name]))

    # Unnamed logic goes with the registers, gates and macros that its outputs reach.
    for name in comb:
        if name in labels:
            continue
        reached = collections.Counter()
        seen = {name}
        frontier = list(connectivity.outputs[name])
        while frontier:
            net = frontier.pop()
            for instance, pin in connectivity.loads.get(net, []):
                if instance == "<port>":
                    continue
                if instance in labels:
                    reached[load_label(instance, pin)] += 1
                elif instance in pending and instance not in seen:
                    seen.add(instance)
                    frontier.extend(connectivity.outputs[instance])
        if reached:
            labels[name] = majority(reached)
        elif name.startswith("g_lane["):
            labels[name] = ("lanes", (int(re.match(r"g_lane\[(\d+)\]", name).group(1)), "other"))
        else:
            labels[name] = ("unattributed", "logic")

    # A repair buffer goes with the unit of the net that it drives: the cells on that net behind any further
    # repair buffers. Where they span units, the net belongs to its source, the first cell before the buffers.
    charged = collections.Counter()
    repair_set = set(repair)
    for name in repair:
        reached = collections.Counter()
        seen = {name}
        frontier = list(connectivity.outputs[name])
        while frontier:
            net = frontier.pop()
            for instance, pin in connectivity.loads.get(net, []):
                if instance == "<port>":
                    continue
                if instance in labels and instance not in repair_set:
                    reached[load_label(instance, pin)] += 1
                elif instance not in seen:
                    seen.add(instance)
                    frontier.extend(connectivity.outputs[instance])
        units = {unit for unit, _ in reached}
        lanes = {part[0] for unit, part in reached if unit == "lanes"}
        if len(units) == 1 and len(lanes) <= 1:
            labels[name] = majority(reached)
            charged["by the cells on its net"] += 1
            continue
        source = name
        for _ in range(len(repair) + 1):
            inputs = connectivity.inputs.get(source, [])
            driver = connectivity.driver.get(inputs[0]) if len(inputs) == 1 else None
            if driver is None or driver[0] not in repair_set:
                break
            source = driver[0]
        if driver is None:
            labels[name] = ("unattributed", "repair buffers")
            charged["unattributed"] += 1
        elif driver[0] == "<port>":
            labels[name] = port_label(driver[1])
            charged["by its source"] += 1
        else:
            labels[name] = labels[driver[0]]
            charged["by its source"] += 1
    return labels, charged, multiplexers


def group_rank(group):
    part = group["part"]
    order = STAGE_ORDER if part in STAGE_ORDER else CLOCK_ORDER if part in CLOCK_ORDER else [part]
    lane = -1 if group["lane"] is None else group["lane"]
    return (UNIT_ORDER.index(group["unit"]), lane, order.index(part), part)


def summarize(run):
    labels, charged, multiplexers = group_instances(run)
    totals = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    repair_totals = collections.defaultdict(lambda: [0, 0.0])
    for name, _cell, internal, switching, leakage, total in run.rows:
        entry = totals[labels[name]]
        entry[0] += 1
        entry[1] += internal * 1e3
        entry[2] += switching * 1e3
        entry[3] += leakage * 1e3
        entry[4] += total * 1e3
        if name.startswith(REPAIR_PREFIXES):
            kind = re.match(r"[a-z_]+", name).group(0).rstrip("_")
            repair_totals[kind][0] += 1
            repair_totals[kind][1] += total * 1e3
    if len(labels) != len(run.rows) or sum(entry[0] for entry in totals.values()) != len(run.rows):
        raise ValueError("an instance landed in no group or in more than one")
    summary = {
        "run": os.path.abspath(run.folder),
        "name": run.name,
        "label": os.path.basename(os.path.abspath(run.folder)),
        "period_ns": run.period,
        "workload_ns": run.figures["workload_ns"],
        "instances": len(run.rows),
        "figures": {key: run.figures[key] for key, _ in FIGURES if key in run.figures},
        "groups": [],
        "repair": {"charged": dict(charged),
                   "kinds": {kind: {"instances": count, "total_mw": power}
                             for kind, (count, power) in sorted(repair_totals.items())}},
    }
    for (unit, part), (count, internal, switching, leakage, total) in totals.items():
        lane, stage = part if isinstance(part, tuple) else (None, part)
        summary["groups"].append({
            "unit": unit, "lane": lane, "part": stage, "instances": count, "internal_mw": internal,
            "switching_mw": switching, "leakage_mw": leakage, "total_mw": total, "energy_pj": total * run.period})
    summary["groups"].sort(key=group_rank)
    if multiplexers:
        power_of = {row[0]: row[5] for row in run.rows}
        units = collections.defaultdict(lambda: [0, 0.0])
        for name in multiplexers:
            units[labels[name][0]][0] += 1
            units[labels[name][0]][1] += power_of[name] * 1e3
        summary["read_multiplexers"] = {unit: {"instances": count, "total_mw": power}
                                        for unit, (count, power) in sorted(units.items())}
    table_sum = sum(group["total_mw"] for group in summary["groups"])
    power = float(run.figures["power_mw"])
    difference = (table_sum - power) / power if power else float("inf")
    summary["check"] = {"instances_mw": table_sum, "power_mw": power, "difference_pct": 100 * difference,
                        "tolerance_pct": 100 * SUM_TOLERANCE, "pass": abs(difference) <= SUM_TOLERANCE}
    return summary


# tables

def unit_totals(summary):
    units = collections.OrderedDict((unit, [0, 0.0]) for unit in UNIT_ORDER)
    for group in summary["groups"]:
        units[group["unit"]][0] += group["instances"]
        units[group["unit"]][1] += group["total_mw"]
    return units


def lane_matrix(summary):
    lanes = sorted({group["lane"] for group in summary["groups"] if group["unit"] == "lanes"})
    matrix = collections.defaultdict(float)
    for group in summary["groups"]:
        if group["unit"] == "lanes":
            matrix[(group["part"], group["lane"])] += group["total_mw"]
        elif group["unit"] == "banks":
            matrix[("bank", int(group["part"].split()[1]))] += group["total_mw"]
    return lanes, matrix


def clock_parts(summary):
    parts = collections.OrderedDict((part, 0.0) for part in CLOCK_ORDER)
    for group in summary["groups"]:
        if group["unit"] == "clock tree":
            parts[group["part"]] += group["total_mw"]
    return parts


def print_report(summary, out):
    period = summary["period_ns"]
    figures = summary["figures"]
    print(f"Power breakdown of {summary['label']}: {summary['run']}", file=out)
    print(f"period {period:g} ns, workload {summary['workload_ns']:.1f} ns "
          f"({summary['workload_ns'] / period:.0f} cycles), {summary['instances']} instances", file=out)
    print("", file=out)
    print(f"{'sign-off group':<16} {'mW':>10} {'pJ/cycle':>10}", file=out)
    for key, label in FIGURES:
        if key in figures:
            print(f"{label:<16} {figures[key]:>10.3f} {figures[key] * period:>10.2f}", file=out)
    print("", file=out)

    total = summary["check"]["power_mw"]
    print(f"{'unit':<22} {'cells':>7} {'mW':>10} {'pJ/cycle':>10} {'share':>7}", file=out)
    for unit, (count, power) in unit_totals(summary).items():
        if count:
            print(f"{unit:<22} {count:>7} {power:>10.3f} {power * period:>10.2f} {100 * power / total:>6.1f}%",
                  file=out)
            if unit == "clock tree":
                for part, value in clock_parts(summary).items():
                    if value:
                        print(f"  {part:<20} {'':>7} {value:>10.3f} {value * period:>10.2f}", file=out)
    check = summary["check"]
    print(f"{'sum of instances':<22} {summary['instances']:>7} {check['instances_mw']:>10.3f} "
          f"{check['instances_mw'] * period:>10.2f}", file=out)
    print("", file=out)

    lanes, matrix = lane_matrix(summary)
    header = "".join(f"{'lane ' + str(lane):>9}" for lane in lanes)
    print(f"{'lane stage, mW':<16}{header}{'all':>9}{'all pJ':>9}", file=out)
    for stage in STAGE_ORDER + ["bank"]:
        values = [matrix.get((stage, lane), 0.0) for lane in lanes]
        if not any(values) and stage == "other":
            continue
        cells = "".join(f"{value:>9.3f}" for value in values)
        print(f"{stage:<16}{cells}{sum(values):>9.3f}{sum(values) * period:>9.2f}", file=out)
    print("", file=out)

    repair = summary["repair"]
    kinds = ", ".join(f"{kind} {entry['instances']} ({entry['total_mw']:.3f} mW)"
                      for kind, entry in repair["kinds"].items())
    charged = ", ".join(f"{count} {how}" for how, count in sorted(repair["charged"].items()))
    print(f"repair buffers: {kinds}", file=out)
    print(f"charged to units: {charged or 'none'}", file=out)
    if "read_multiplexers" in summary:
        units = ", ".join(f"{unit} {entry['instances']} ({entry['total_mw']:.3f} mW)"
                          for unit, entry in summary["read_multiplexers"].items())
        print(f"read multiplexers of the single-port memories, charged to their memories: {units}", file=out)
    left = [group for group in summary["groups"] if group["unit"] == "unattributed"]
    for group in left:
        print(f"unattributed {group['part']}: {group['instances']} cells, {group['total_mw']:.3f} mW, which the "
              "netlist does not tie to one unit, stand as their own group", file=out)


def write_csv(summaries, path):
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["run", "unit", "lane", "part", "instances", "internal_mw", "switching_mw", "leakage_mw",
                         "total_mw", "energy_pj"])
        for summary in summaries:
            for key, label in FIGURES:
                if key in summary["figures"]:
                    value = summary["figures"][key]
                    writer.writerow([summary["label"], "sign-off", "", label, "", "", "", "", f"{value:.6f}",
                                     f"{value * summary['period_ns']:.4f}"])
            for group in summary["groups"]:
                writer.writerow([summary["label"], group["unit"], "" if group["lane"] is None else group["lane"],
                                 group["part"], group["instances"], f"{group['internal_mw']:.6f}",
                                 f"{group['switching_mw']:.6f}", f"{group['leakage_mw']:.6f}",
                                 f"{group['total_mw']:.6f}", f"{group['energy_pj']:.4f}"])


def print_comparison(before, after, out):
    print(f"before: {before['label']} {before['run']} (period {before['period_ns']:g} ns)", file=out)
    print(f"after:  {after['label']} {after['run']} (period {after['period_ns']:g} ns)", file=out)
    print("", file=out)
    header = f"{'':<24} {'before mW':>10} {'after mW':>10} {'before pJ':>10} {'after pJ':>10} {'change pJ':>10}"

    def row(label, first, second):
        first_pj = first * before["period_ns"]
        second_pj = second * after["period_ns"]
        print(f"{label:<24} {first:>10.3f} {second:>10.3f} {first_pj:>10.2f} {second_pj:>10.2f} "
              f"{second_pj - first_pj:>+10.2f}", file=out)

    print(header, file=out)
    for key, label in FIGURES:
        if key in before["figures"] and key in after["figures"]:
            row(label, before["figures"][key], after["figures"][key])
    print("", file=out)
    print(header.replace(" " * 24, f"{'unit':<24}", 1), file=out)
    first_units, second_units = unit_totals(before), unit_totals(after)
    first_clock, second_clock = clock_parts(before), clock_parts(after)
    for unit in UNIT_ORDER:
        if first_units[unit][0] or second_units[unit][0]:
            row(unit, first_units[unit][1], second_units[unit][1])
            if unit == "clock tree":
                for part in CLOCK_ORDER:
                    if first_clock[part] or second_clock[part]:
                        row("  " + part, first_clock[part], second_clock[part])
    print("", file=out)
    print(header.replace(" " * 24, f"{'lane stage (all lanes)':<24}", 1), file=out)
    first_lanes, first_matrix = lane_matrix(before)
    second_lanes, second_matrix = lane_matrix(after)
    for stage in STAGE_ORDER + ["bank"]:
        first = sum(first_matrix.get((stage, lane), 0.0) for lane in first_lanes)
        second = sum(second_matrix.get((stage, lane), 0.0) for lane in second_lanes)
        if first or second:
            row(stage, first, second)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", metavar="RUN",
                        help="sign-off run folder (build/signoff/NAME); two give a before and after table")
    parser.add_argument("--period", type=float, action="append",
                        help="clock period in ns, once for each run, where report.json and power/mode.sdc lack it")
    parser.add_argument("--netlist", action="append", help="final netlist of each run (default RUN/layout/final.v)")
    parser.add_argument("--json", help="write the breakdown (a list of two for a comparison) as JSON")
    parser.add_argument("--csv", help="write the figures and groups of every run as CSV")
    args = parser.parse_args()
    if len(args.runs) > 2:
        parser.error("give one run, or two to compare")
    for option in ("period", "netlist"):
        given = getattr(args, option)
        if given and len(given) != len(args.runs):
            parser.error(f"give --{option} once for each run")

    summaries = []
    status = 0
    for index, folder in enumerate(args.runs):
        try:
            run = read_run(folder, args.period[index] if args.period else None,
                           args.netlist[index] if args.netlist else None)
            summary = summarize(run)
        except (OSError, ValueError, KeyError) as error:
            print(f"POWER BREAKDOWN FAIL: {folder}: {error}")
            return 1
        summaries.append(summary)
        if len(args.runs) == 1:
            print_report(summary, sys.stdout)
    if len(summaries) == 2:
        print_comparison(summaries[0], summaries[1], sys.stdout)

    if args.json:
        with open(args.json, "w") as stream:
            json.dump(summaries[0] if len(summaries) == 1 else summaries, stream, indent=1)
    if args.csv:
        write_csv(summaries, args.csv)

    print("")
    for summary in summaries:
        check = summary["check"]
        verdict = "PASS" if check["pass"] else "FAIL"
        print(f"POWER BREAKDOWN {verdict} {summary['label']}: instances {check['instances_mw']:.4f} mW against "
              f"power_mw {check['power_mw']:.4f} ({check['difference_pct']:+.4f}%, limit "
              f"{check['tolerance_pct']:.1f}%), {summary['instances']} instances in "
              f"{len(summary['groups'])} groups, {check['power_mw'] * summary['period_ns']:.1f} pJ per cycle")
        if not check["pass"]:
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
