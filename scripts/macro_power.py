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
# moves a bank by about 20% at the released activity.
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
    duties = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as stream:
        for line in stream:
            found = pattern.match(line)
            if found:
                duties[found.group(1).replace("\\", "")] = float(found.group(3))
    return duties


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


def implied_text(reads):
    return f"{reads:>8.0f}" if reads is not None else f"{'n/a':>8}"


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
            counts = json.load(stream)["memories"]
        activity = os.path.join(args.run, "activity", "activity.tcl")
        duties = read_activity(activity) if os.path.exists(activity) else None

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
                                   rows[instance][5], ports, macro, cycles, workload_ns, args.tolerance))
    except (OSError, ValueError, KeyError) as error:
        print(f"MACRO POWER FAIL: {args.run}: {error}")
        return 1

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
