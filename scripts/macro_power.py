#!/usr/bin/env python3
"""Each SRAM's power in a sign-off run against the model's read and write counts times the macro's energies."""

import argparse
import json
import os
import re
import sys

from power_breakdown import Connectivity, parse_liberty, read_cells, read_instances, read_netlist, read_period
from power_breakdown import liberty_paths

# The expected figure holds the clock-pin energies of every cycle and the leakage. The address, data and
# enable pins' own energies (at most 0.12 pJ for a data-pin edge) and the output nets' switching are not in
# the counts: about 1% of a bank at the released activity, and about 3% where most reads are gated.
# 5% leaves room for them and still catches an enable group charged at the square of its duty, which
# moves a bank by about 20% at the released activity. The single-port build is judged on the total of its
# macros. There the duty product takes about 4% off the clock pins, and the data pins add about 6% because
# both halves of a memory see every toggle of its write data.
TOLERANCE = 0.05

ENABLE = "MEN"


# enable expressions of the Liberty

EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!&|*+^()'])")


def parse_expression(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        found = EXPRESSION_TOKEN.match(text, position)
        if not found:
            raise ValueError(f"cannot read the condition {text!r}")
        tokens.append(found.group(1))
        position = found.end()
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def factor():
        token = take()
        if token == "!":
            node = ("not", factor())
        elif token == "(":
            node = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced condition {text!r}")
        elif token in ("0", "1"):
            node = ("const", token == "1")
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise ValueError(f"cannot read the condition {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = factor()
        while peek() in ("&", "*", "^") or (peek() is not None and peek() not in ("|", "+", ")")):
            operator = take() if peek() in ("&", "*", "^") else "&"
            node = ("xor" if operator == "^" else "and", node, factor())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if peek() is not None:
        raise ValueError(f"cannot read the condition {text!r}")
    return tree


def pins_of(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(pins_of(branch) for branch in tree[1:]))


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return not evaluate(tree[1], values)
    first, second = evaluate(tree[1], values), evaluate(tree[2], values)
    return {"and": first and second, "or": first or second, "xor": first != second}[kind]


def probability(tree, duties):
    """Probability of a condition with every pin independent, as a duty-weighted power analysis takes it."""
    kind = tree[0]
    if kind == "pin":
        return duties[tree[1]]
    if kind == "const":
        return 1.0 if tree[1] else 0.0
    if kind == "not":
        return 1.0 - probability(tree[1], duties)
    first, second = probability(tree[1], duties), probability(tree[2], duties)
    if kind == "and":
        return first * second
    if kind == "or":
        return first + second - first * second
    return first * (1 - second) + second * (1 - first)


# macro Liberty

UNIT_SCALE = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}


def unit_value(text, symbol):
    found = re.fullmatch(r"\s*([0-9.eE+-]*)\s*([fpnum]?)" + symbol + r"\s*", text)
    if not found:
        raise ValueError(f"cannot read the unit {text!r}")
    return float(found.group(1) or 1) * UNIT_SCALE[found.group(2)]


def scalar_energy(group, kind):
    tables = group.find(kind)
    if not tables:
        return 0.0
    values = tables[0].value("values")
    if not values or len(values) != 1 or len(values[0].split(",")) != 1:
        raise ValueError(f"{kind} of {group.value('when', 'an unconditional group')} is not a scalar")
    return float(values[0])


class Macro:
    """Clock-pin energy groups and leakage of a memory macro's Liberty, in pJ and W."""

    def __init__(self, path):
        library = parse_liberty(path)
        cells = library.find("cell")
        if len(cells) != 1:
            raise ValueError(f"{path}: expected one cell, found {len(cells)}")
        cell = cells[0]
        self.cell = cell
        self.path = path
        self.name = cell.args[0]
        self.library = library.args[0]
        capacitance = library.value("capacitive_load_unit")
        if not capacitance or len(capacitance) != 2:
            raise ValueError(f"{path}: no capacitive_load_unit")
        farad = float(capacitance[0]) * unit_value(capacitance[1].lower(), "f")
        volt = unit_value(library.value("voltage_unit", "1V"), "V")
        self.energy_pj = farad * volt * volt / 1e-12
        if "cell_leakage_power" not in cell.attributes:
            raise ValueError(f"{path}: no cell_leakage_power")
        self.leakage_w = float(cell.value("cell_leakage_power")) * unit_value(
            library.value("leakage_power_unit", "1nW"), "W")
        self.clocks = {}
        pins = cell.find("pin") + [pin for bus in cell.find("bus") for pin in bus.find("pin")]
        for pin in pins:
            if pin.value("clock") != "true":
                continue
            groups = []
            for power in pin.find("internal_power"):
                if not power.find("rise_power") and not power.find("fall_power"):
                    raise ValueError(f"{path}: pin {pin.args[0]} has an energy group without rise or fall power")
                when = " ".join(power.value("when", "1").split())
                energy = scalar_energy(power, "rise_power") + scalar_energy(power, "fall_power")
                groups.append((when, parse_expression(when), energy * self.energy_pj))
            if groups:
                for name in pin.args:
                    self.clocks[name] = groups
        if not self.clocks:
            raise ValueError(f"{path}: no clock pin with internal_power groups")

    def input_pins(self):
        """Energy groups of every input bit other than the clocks: {bit: [(when, tree, rise pJ, fall pJ)]}."""
        pins = {}
        for bus in self.cell.find("bus"):
            if bus.find("internal_power"):
                raise ValueError(f"{self.path}: bus {bus.args[0]} has energy groups of its own, which are not read")
        members = [(pin, None) for pin in self.cell.find("pin")]
        members += [(pin, bus.value("direction")) for bus in self.cell.find("bus") for pin in bus.find("pin")]
        for pin, direction in members:
            if pin.value("direction", direction) != "input" or pin.value("clock") == "true":
                continue
            for power in pin.find("internal_power"):
                if "related_pin" in power.attributes:
                    raise ValueError(f"{self.path}: input {pin.args[0]} has an energy group with a related pin")
                when = " ".join(power.value("when", "1").split())
                entry = (when, parse_expression(when), scalar_energy(power, "rise_power") * self.energy_pj,
                         scalar_energy(power, "fall_power") * self.energy_pj)
                for name in bit_names(pin.args):
                    pins.setdefault(name, []).append(entry)
        return pins


def bit_names(args):
    """Bits of a pin group's names: the reader splits a range such as A_ADDR[7:0] at its colon."""
    names = []
    position = 0
    while position < len(args):
        name = args[position]
        if position + 2 < len(args) and args[position + 1] == ":":
            name += ":" + args[position + 2]
            position += 2
        position += 1
        found = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", name)
        if found:
            low, high = sorted((int(found.group(2)), int(found.group(3))))
            names += [f"{found.group(1)}[{bit}]" for bit in range(low, high + 1)]
        else:
            names.append(name)
    return names


# wiring of the enables

def function_of(cell, pin):
    return re.sub(r"[\s()]", "", cell.functions.get(pin, ""))


def source_of(connectivity, net):
    """(kind, value, inverted) at the end of any buffers and inverters before a net: a constant, a net or a port."""
    inverted = False
    for _ in range(10000):
        constant = re.fullmatch(r"1'b([01])", net)
        if constant:
            return ("const", (constant.group(1) == "1") != inverted, False)
        driver = connectivity.driver.get(net)
        if driver is None:
            return ("net", net, inverted)
        instance, pin = driver
        if instance == "<port>":
            return ("port", pin, inverted)
        cell = connectivity.cell_of(instance)
        function = function_of(cell, pin)
        if function in ("0", "1"):
            return ("const", (function == "1") != inverted, False)
        inputs = connectivity.netlist.instances[instance][1]
        ins = [name for name in inputs if cell.directions.get(name) == "input"]
        if len(ins) == 1 and function in (ins[0], "!" + ins[0], ins[0] + "'"):
            inverted ^= function != ins[0]
            net = inputs[ins[0]][0]
            continue
        return ("net", net, inverted)
    raise ValueError(f"loop of buffers behind net {net}")


def port_states(connectivity, instance, macro, clock):
    """The pin values of a port's access and idle cycles, with how each pin is wired."""
    prefix = clock[:-len("CLK")] if clock.endswith("CLK") else None
    if prefix is None:
        raise ValueError(f"clock pin {clock} does not end in CLK")
    enable = prefix + ENABLE
    pins = connectivity.netlist.instances[instance][1]
    referenced = set().union(*(pins_of(tree) for _, tree, _ in macro.clocks[clock]))
    if enable not in pins:
        raise ValueError(f"{instance}: pin {enable} is not connected")
    enable_source = source_of(connectivity, pins[enable][0])
    if enable_source[0] == "const":
        raise ValueError(f"{instance}: {enable} is tied")
    access, idle, wiring = {}, {}, []
    for name in sorted(referenced):
        if name == enable:
            access[name], idle[name] = True, False
            continue
        if name not in pins or len(pins[name]) != 1:
            raise ValueError(f"{instance}: pin {name} of the clock's conditions is not connected")
        source = source_of(connectivity, pins[name][0])
        if source[0] == "const":
            access[name] = idle[name] = source[1]
            wiring.append(f"{name} tied {int(source[1])}")
        elif source[:2] == enable_source[:2]:
            inverted = source[2] != enable_source[2]
            access[name], idle[name] = not inverted, inverted
            wiring.append(f"{name} on the {enable} net" + (" inverted" if inverted else ""))
        else:
            raise ValueError(f"{instance}: {name} is neither tied nor on the {enable} net, so a cycle's "
                             "state is not known from the enable alone")
    return enable, access, idle, wiring


def cycle_energy(macro, clock, values):
    matched = [(when, energy) for when, tree, energy in macro.clocks[clock] if evaluate(tree, values)]
    if len(matched) > 1:
        raise ValueError(f"{clock}: conditions {[when for when, _ in matched]} hold together")
    return matched[0] if matched else ("no group", 0.0)


# activity of the power run

def read_activity(path):
    """Duty and toggle rate (transitions per second) of every annotated pin."""
    duties = {}
    rates = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as stream:
        for line in stream:
            found = pattern.match(line)
            if found:
                pin = found.group(1).replace("\\", "")
                rates[pin] = float(found.group(2))
                duties[pin] = float(found.group(3))
    return duties, rates


def memory_instance(name):
    if name == "trace":
        return "u_trace_buffer.u_macro"
    found = re.fullmatch(r"bank(\d+)", name)
    if found:
        return f"g_lane[{found.group(1)}].u_bank.u_macro"
    raise ValueError(f"unknown memory {name!r} in the counts")


def port_figures(connectivity, instance, macro, clock, duties):
    """Role, energies and wiring of one port of a macro instance, or None where its clock is tied."""
    nets = connectivity.netlist.instances[instance][1].get(clock, [])
    if len(nets) != 1:
        raise ValueError(f"{instance}: clock pin {clock} is not connected")
    # A tied clock pin (the BIST clocks) has no edges and spends nothing.
    if source_of(connectivity, nets[0])[0] == "const":
        return None
    enable, access, idle, wiring = port_states(connectivity, instance, macro, clock)
    prefix = clock[:-len("CLK")]
    write = access.get(prefix + "WEN", False)
    read = access.get(prefix + "REN", False)
    if write == read:
        raise ValueError(f"{instance}: port {prefix[:-1]} is neither a read nor a write port")
    access_when, access_pj = cycle_energy(macro, clock, access)
    idle_when, idle_pj = cycle_energy(macro, clock, idle)
    weighted = None
    if duties is not None:
        referenced = set().union(*(pins_of(tree) for _, tree, _ in macro.clocks[clock]))
        pin_duties = {pin: duties.get(f"{instance}.{pin}") for pin in referenced}
        if None not in pin_duties.values():
            weighted = sum(probability(tree, pin_duties) * energy for _, tree, energy in macro.clocks[clock])
    return {"role": "writes" if write else "reads", "port": prefix[:-1], "enable": enable, "wiring": wiring,
            "access_pj": access_pj, "access_when": access_when, "idle_pj": idle_pj, "idle_when": idle_when,
            "weighted_pj_per_cycle": weighted}


def compare(instance, name, accesses, total_w, ports, macro, cycles, workload_ns, tolerance):
    expected_pj = 0.0
    for role, port in ports.items():
        count = int(accesses[role])
        if not 0 <= count <= cycles * 1.001:
            raise ValueError(f"{name}: {count} {role} in {cycles:.0f} cycles")
        expected_pj += count * port["access_pj"] + max(cycles - count, 0.0) * port["idle_pj"]
    leakage_nj = macro.leakage_w * workload_ns
    expected_nj = expected_pj * 1e-3 + leakage_nj
    weighted_nj = None
    if all(port["weighted_pj_per_cycle"] is not None for port in ports.values()):
        weighted_nj = sum(port["weighted_pj_per_cycle"] for port in ports.values()) * cycles * 1e-3 + leakage_nj
    signoff_nj = total_w * workload_ns
    ratio = signoff_nj / expected_nj

    # reads that the sign-off's energy stands for, with the model's writes
    implied = None
    if "reads" in ports and "writes" in ports:
        read, write = ports["reads"], ports["writes"]
        writes = int(accesses["writes"])
        rest_pj = (signoff_nj - leakage_nj) * 1e3 - writes * write["access_pj"] \
            - max(cycles - writes, 0.0) * write["idle_pj"] - cycles * read["idle_pj"]
        implied = rest_pj / (read["access_pj"] - read["idle_pj"])
    return {"memory": name, "instance": instance, "reads": int(accesses["reads"]), "implied_reads": implied,
            "writes": int(accesses["writes"]), "signoff_mw": total_w * 1e3, "signoff_nj": signoff_nj,
            "expected_nj": expected_nj, "weighted_nj": weighted_nj, "ratio": ratio,
            "pass": abs(ratio - 1) <= tolerance, "ports": ports}


def two_port_results(connectivity, macro, rows, counts, duties, cycles, workload_ns, tolerance):
    by_instance = {memory_instance(name): name for name in counts}
    unmatched = sorted(set(rows) ^ set(by_instance))
    if unmatched:
        raise ValueError(f"macros and counts differ: {', '.join(unmatched)}")

    results = []
    for instance in sorted(rows, key=lambda name: (not name.startswith("u_trace"), name)):
        ports = {}
        for clock in sorted(macro.clocks):
            port = port_figures(connectivity, instance, macro, clock, duties)
            if port is None:
                continue
            if port["role"] in ports:
                raise ValueError(f"{instance}: two ports that {port['role'][:-1]}")
            ports[port["role"]] = port
        if set(ports) != {"reads", "writes"}:
            raise ValueError(f"{instance}: expected one read and one write port")
        results.append(compare(instance, by_instance[instance], counts[by_instance[instance]],
                               rows[instance][5], ports, macro, cycles, workload_ns, tolerance))
    return results


def implied_text(reads):
    return f"{reads:>8.0f}" if reads is not None else f"{'n/a':>8}"


# single-port memories

# Each memory of the single-port build is two macros, one per address half. The port's MEN is tied high and its
# WEN and REN are the write and the read of that half, so every edge is a read, a write or no access.
SINGLE_PORT_STATES = {"read": (False, True), "write": (True, False), "no access": (False, False),
                      "read and write": (True, True)}


def half_instance(name, half):
    return memory_instance(name).replace(".u_macro", f".g_half[{half}].u_macro")


def single_port(connectivity, instance, macro, clock, duties):
    """Energies of a port's read, write and idle edges, with how its enables are wired."""
    prefix = clock[:-len("CLK")] if clock.endswith("CLK") else None
    if prefix is None:
        raise ValueError(f"clock pin {clock} does not end in CLK")
    enable, write, read = prefix + ENABLE, prefix + "WEN", prefix + "REN"
    pins = connectivity.netlist.instances[instance][1]
    referenced = set().union(*(pins_of(tree) for _, tree, _ in macro.clocks[clock]))
    sources = {}
    for name in sorted(referenced | {enable, write, read}):
        if name not in pins or len(pins[name]) != 1:
            raise ValueError(f"{instance}: pin {name} of the clock's conditions is not connected")
        sources[name] = source_of(connectivity, pins[name][0])
    if sources[enable] != ("const", True, False):
        raise ValueError(f"{instance}: {enable} is not tied high, so an edge's access is not known from "
                         f"{write} and {read} alone")
    for name in (write, read):
        if sources[name][0] == "const":
            raise ValueError(f"{instance}: {name} is tied {int(sources[name][1])}")
    if sources[write][:2] == sources[read][:2]:
        raise ValueError(f"{instance}: {write} and {read} are on one net")
    fixed = {}
    for name, source in sources.items():
        if name in (write, read):
            continue
        if source[0] != "const":
            raise ValueError(f"{instance}: {name} is neither tied nor one of the enables")
        fixed[name] = source[1]

    energies = {}
    for state, (writing, reading) in SINGLE_PORT_STATES.items():
        when, energy = cycle_energy(macro, clock, dict(fixed, **{write: writing, read: reading}))
        energies[state] = {"when": when, "pj": energy}
    weighted = None
    if duties is not None:
        pin_duties = {pin: duties.get(f"{instance}.{pin}") for pin in referenced}
        if None not in pin_duties.values():
            weighted = sum(probability(tree, pin_duties) * energy for _, tree, energy in macro.clocks[clock])
    wiring = [f"{name} tied {int(value)}" for name, value in sorted(fixed.items())]
    wiring.append(f"{write} and {read} on nets of their own")
    return {"port": prefix[:-1], "wiring": wiring, "energies": energies, "weighted_pj_per_cycle": weighted}


def input_pin_energy(instance, pins, duties, rates, period):
    """pJ per cycle of the input pins' own groups at their toggle rates, weighted as the sign-off weighs them."""
    if rates is None:
        return None
    total = 0.0
    for bit, groups in pins.items():
        rate = rates.get(f"{instance}.{bit}")
        if rate is None:
            return None
        for _, tree, rise, fall in groups:
            pin_duties = {pin: duties.get(f"{instance}.{pin}") for pin in pins_of(tree)}
            if None in pin_duties.values():
                return None
            total += probability(tree, pin_duties) * (rise + fall) / 2 * rate * period * 1e-9
    return total


def add_up(entries, **labels):
    total = dict(labels, reads=0, writes=0, signoff_pj=0.0, expected_pj=0.0, weighted_pj=0.0, inputs_pj=0.0,
                 implied_reads=0.0)
    for entry in entries:
        for key in ("reads", "writes", "signoff_pj", "expected_pj", "implied_reads"):
            total[key] += entry[key]
        for key in ("weighted_pj", "inputs_pj"):
            total[key] = None if total[key] is None or entry[key] is None else total[key] + entry[key]
    total["difference"] = total["signoff_pj"] / total["expected_pj"] - 1
    return total


def single_port_results(connectivity, macro, rows, document, duties, rates, cycles, period, tolerance):
    if "halves" not in document:
        raise ValueError("the counts are not split by half (psa_model.py accesses ... --halves)")
    halves = document["halves"]
    by_instance = {half_instance(name, half): (name, half) for name in halves for half in (0, 1)}
    unmatched = sorted(set(rows) ^ set(by_instance))
    if unmatched:
        raise ValueError(f"macros and counts differ: {', '.join(unmatched)}")
    pins = macro.input_pins()
    leakage_pj = macro.leakage_w * period * 1e3

    macros = []
    for instance in sorted(rows, key=lambda name: (not name.startswith("u_trace"), name)):
        ports = []
        for clock in sorted(macro.clocks):
            nets = connectivity.netlist.instances[instance][1].get(clock, [])
            if len(nets) != 1:
                raise ValueError(f"{instance}: clock pin {clock} is not connected")
            if source_of(connectivity, nets[0])[0] != "const":
                ports.append(single_port(connectivity, instance, macro, clock, duties))
        if len(ports) != 1:
            raise ValueError(f"{instance}: expected one clocked port, found {len(ports)}")
        port = ports[0]
        name, half = by_instance[instance]
        reads, writes = int(halves[name]["reads"][half]), int(halves[name]["writes"][half])
        if min(reads, writes) < 0 or reads + writes > cycles * 1.001:
            raise ValueError(f"{name} half {half}: {reads} reads and {writes} writes in {cycles:.0f} cycles")
        energy = {state: entry["pj"] for state, entry in port["energies"].items()}
        idle = max(cycles - reads - writes, 0.0)
        expected_pj = (reads * energy["read"] + writes * energy["write"] + idle * energy["no access"]) / cycles
        signoff_pj = rows[instance][5] * period * 1e3
        rest_pj = (signoff_pj - leakage_pj) * cycles - writes * energy["write"] \
            - (cycles - writes) * energy["no access"]
        entry = {"memory": name, "half": half, "instance": instance, "reads": reads, "writes": writes,
                 "signoff_pj": signoff_pj, "expected_pj": expected_pj + leakage_pj,
                 "weighted_pj": port["weighted_pj_per_cycle"],
                 "inputs_pj": input_pin_energy(instance, pins, duties, rates, period),
                 "implied_reads": rest_pj / (energy["read"] - energy["no access"]), "port": port}
        entry["difference"] = entry["signoff_pj"] / entry["expected_pj"] - 1
        macros.append(entry)

    memories = [add_up([entry for entry in macros if entry["memory"] == name], memory=name, half="both")
                for name in dict.fromkeys(entry["memory"] for entry in macros)]
    total = add_up(macros, memory="total", half=f"{len(macros)} macros")
    total["pass"] = abs(total["difference"]) <= tolerance
    return {"macros": macros, "memories": memories, "total": total}


def report_single_port(label, args, macro, results, workload_ns, cycles, period):
    macros, memories, total = results["macros"], results["memories"], results["total"]
    print(f"Macro power of {label}: {os.path.abspath(args.run)}")
    print(f"counts {args.counts} (by half); Liberty {macro.path} ({macro.library})")
    print(f"workload {workload_ns:.1f} ns, {cycles:.1f} cycles of {period:g} ns; leakage "
          f"{macro.leakage_w * 1e9:.1f} nW per macro; tolerance {100 * args.tolerance:.1f}% on the total of the "
          f"{len(macros)} macros")
    wirings = {}
    for entry in macros:
        port = entry["port"]
        wirings.setdefault((tuple(port["wiring"]), tuple((state, value["pj"]) for state, value in
                                                          port["energies"].items())), port)
    for port in wirings.values():
        energies = port["energies"]
        states = ", ".join(f"{state} {energies[state]['pj']:.4f} pJ ({energies[state]['when']})"
                           for state in ("read", "write", "no access"))
        both = energies["read and write"]
        print(f"port {port['port']} ({', '.join(port['wiring'])}): {states}; a read and a write of one macro in "
              f"one cycle, which the block never does, {both['pj']:.4f} pJ ({both['when']})")
    print("")

    def optional(value, width, digits):
        return f"{value:>{width}.{digits}f}" if value is not None else f"{'n/a':>{width}}"

    def row(entry, name):
        print(f"{entry['memory']:<7} {entry['half']:<9} {name:<34} {entry['reads']:>7} {entry['writes']:>7} "
              f"{entry['signoff_pj']:>9.3f} {entry['expected_pj']:>9.3f} {100 * entry['difference']:>+7.2f} "
              f"{optional(entry['weighted_pj'], 9, 3)} {optional(entry['inputs_pj'], 9, 3)} "
              f"{entry['implied_reads']:>8.0f}")

    print(f"{'memory':<7} {'half':<9} {'instance':<34} {'reads':>7} {'writes':>7} {'sign-off':>9} {'counts':>9} "
          f"{'diff.':>7} {'clock':>9} {'inputs':>9} {'implied':>8}")
    print(f"{'':<7} {'':<9} {'':<34} {'':>7} {'':>7} {'pJ/cycle':>9} {'pJ/cycle':>9} {'%':>7} {'pJ/cycle':>9} "
          f"{'pJ/cycle':>9} {'reads':>8}")
    for entry in macros:
        row(entry, entry["instance"])
    print("")
    for entry in memories + [total]:
        row(entry, "")
    print("counts: the model's reads and writes of each half times the Liberty's read and write energies, the "
          "other edges at its no-access energy, and the leakage")
    print("clock: the clock pin's groups weighted by the product of their pins' duties in the power run, as the "
          "sign-off weighs them")
    print("inputs: the address, data and enable pins' own energy at their toggle rates in the power run; the "
          "sign-off's figure is clock and inputs plus the output nets' switching and the leakage")
    print("implied reads: the reads that the sign-off's energy stands for, with the model's writes")

    if args.json:
        with open(args.json, "w") as stream:
            json.dump({"run": os.path.abspath(args.run), "counts": os.path.abspath(args.counts),
                       "period_ns": period, "workload_ns": workload_ns, "tolerance": args.tolerance,
                       "build": "single-port halves", "macros": macros, "memories": memories, "total": total},
                      stream, indent=1)

    # Every macro is held, as every memory is in the two-port products: a write that lands in the wrong half leaves
    # the memory's and the total's figures as they were.
    within_memories = sum(abs(entry["difference"]) <= args.tolerance for entry in memories)
    within_macros = sum(abs(entry["difference"]) <= args.tolerance for entry in macros)
    passed = total["pass"] and within_macros == len(macros)
    print("")
    print(f"MACRO POWER {'PASS' if passed else 'FAIL'} {label}: {total['signoff_pj']:.2f} pJ per cycle in the "
          f"{len(macros)} macros against {total['expected_pj']:.2f} pJ from the model's counts times the Liberty "
          f"energies ({100 * total['difference']:+.2f}%, limit {100 * args.tolerance:.1f}%); "
          f"{within_memories} of {len(memories)} memories and {within_macros} of {len(macros)} macros within "
          f"{100 * args.tolerance:.1f}%")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off run folder (build/signoff/NAME)")
    parser.add_argument("--counts", required=True,
                        help="the model's access counts of the workload case (psa_model.py accesses ... --json)")
    parser.add_argument("--period", type=float, help="clock period in ns, where the run does not record it")
    parser.add_argument("--liberty", help="the macro's Liberty (default RUN/power/macro0.lib)")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE,
                        help="largest allowed share between the sign-off's and the expected energy (default 0.05)")
    parser.add_argument("--json", help="write the comparison as JSON")
    args = parser.parse_args()
    label = os.path.basename(os.path.abspath(args.run))

    try:
        with open(os.path.join(args.run, "report.json")) as stream:
            figures = json.load(stream)["figures"]
        workload_ns = float(figures["workload_ns"])
        period = args.period or read_period(args.run, figures)
        if not period:
            raise ValueError("no period in the run; pass --period")
        cycles = workload_ns / period
        macro = Macro(args.liberty or os.path.join(args.run, "power", "macro0.lib"))
        libraries = [path for path in liberty_paths(args.run) if os.path.basename(path) != os.path.basename(macro.path)]
        connectivity = Connectivity(read_netlist(os.path.join(args.run, "layout", "final.v")),
                                    read_cells(libraries + [macro.path]))
        rows = {row[0]: row for row in read_instances(os.path.join(args.run, "power", "instances.tsv"))
                if row[1] == macro.name}
        with open(args.counts) as stream:
            document = json.load(stream)
        activity = os.path.join(args.run, "activity", "activity.tcl")
        duties, rates = read_activity(activity) if os.path.exists(activity) else (None, None)

        single = None
        if any(".g_half[" in name for name in rows):
            single = single_port_results(connectivity, macro, rows, document, duties, rates, cycles, period,
                                         args.tolerance)
        else:
            results = two_port_results(connectivity, macro, rows, document["memories"], duties, cycles,
                                       workload_ns, args.tolerance)
    except (OSError, ValueError, KeyError) as error:
        print(f"MACRO POWER FAIL: {args.run}: {error}")
        return 1
    if single is not None:
        return report_single_port(label, args, macro, single, workload_ns, cycles, period)

    print(f"Macro power of {label}: {os.path.abspath(args.run)}")
    print(f"counts {args.counts}; Liberty {macro.path} ({macro.library})")
    print(f"workload {workload_ns:.1f} ns, {cycles:.1f} cycles of {period:g} ns; leakage "
          f"{macro.leakage_w * 1e9:.1f} nW per macro; tolerance {100 * args.tolerance:.1f}%")
    wirings = {}
    for result in results:
        for role, port in result["ports"].items():
            wirings.setdefault((role, tuple(port["wiring"])), port)
    for (role, wiring), port in wirings.items():
        print(f"{role[:-1]} port {port['port']} ({', '.join(wiring)}): {port['access_pj']:.4f} pJ a cycle "
              f"with {port['enable']} high ({port['access_when']}), {port['idle_pj']:.4f} pJ with it low "
              f"({port['idle_when']})")
    print("")
    print(f"{'memory':<7} {'instance':<26} {'reads':>7} {'writes':>7} {'sign-off':>9} {'sign-off':>9} "
          f"{'expected':>9} {'ratio':>6} {'duty-':>9} {'implied':>8}")
    print(f"{'':<7} {'':<26} {'':>7} {'':>7} {'mW':>9} {'nJ':>9} {'nJ':>9} {'':>6} {'weighted':>9} {'reads':>8}")
    for result in results:
        weighted = f"{result['weighted_nj']:>9.1f}" if result["weighted_nj"] is not None else f"{'n/a':>9}"
        mark = "" if result["pass"] else "  outside"
        print(f"{result['memory']:<7} {result['instance']:<26} {result['reads']:>7} {result['writes']:>7} "
              f"{result['signoff_mw']:>9.4f} {result['signoff_nj']:>9.1f} {result['expected_nj']:>9.1f} "
              f"{result['ratio']:>6.3f} {weighted} {implied_text(result['implied_reads'])}{mark}")
    print("duty-weighted: the clock-pin groups weighted by the product of their pins' duties in the power run, "
          "as the sign-off weighs them")
    print("implied reads: the reads that the sign-off's energy stands for, with the model's writes and the idle "
          "cycles' energy")

    if args.json:
        with open(args.json, "w") as stream:
            json.dump({"run": os.path.abspath(args.run), "counts": os.path.abspath(args.counts),
                       "period_ns": period, "workload_ns": workload_ns, "tolerance": args.tolerance,
                       "memories": results}, stream, indent=1)

    failed = [result["memory"] for result in results if not result["pass"]]
    print("")
    print(f"MACRO POWER {'FAIL' if failed else 'PASS'} {label}: {len(results) - len(failed)} of {len(results)} "
          f"memories within {100 * args.tolerance:.1f}% of the model's counts times the Liberty energies"
          + (f"; outside: {', '.join(failed)}" if failed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
