#!/usr/bin/env python3
# Operating point for the model check, and the model against flat timing
import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_liberty import LibertyError, Model, is_early, read_liberty, read_table, templates_of  # noqa: E402

def sdc_lines(path):
    with open(path) as stream:
        text = stream.read().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.split(";")[0].strip()
        if line and not line.startswith("#"):
            yield line


def port_patterns(text):
    match = re.fullmatch(r"\[get_ports\s+(\{[^}]*\}|\S+?)\]", text.strip())
    if not match:
        return None
    return match.group(1).strip("{}").split()


def matches(name, pattern):
    return fnmatch.fnmatchcase(name, pattern) or fnmatch.fnmatchcase(name.split("[")[0], pattern)


# Output loads of the constraints, in pF
def sdc_loads(path, outputs):
    loads = {}
    for line in sdc_lines(path):
        if not line.startswith("set_load"):
            continue
        match = re.fullmatch(r"set_load\s+([-+0-9.eE]+)\s+(\[get_ports\s+.*\])", line)
        patterns = port_patterns(match.group(2)) if match else None
        if patterns is None:
            raise LibertyError(f"{path}: cannot read: {line}")
        for pattern in patterns:
            hits = [name for name in outputs if matches(name, pattern)]
            if not hits:
                raise LibertyError(f"{path}: set_load names no output: {pattern}")
            for name in hits:
                loads[name] = float(match.group(1))
    return loads


# Cell-delay derates of the constraints
# The model's delay arcs are written without the derates and its check arcs
# with them, because a timer at the top derates a cell's delays but not its
# checks. The model's clock-to-output times are therefore derated here, as
# the top will do.
def sdc_derates(path):
    derates = {"early": 1.0, "late": 1.0}
    for line in sdc_lines(path):
        if not line.startswith("set_timing_derate"):
            continue
        words = line.split()[1:]
        sides = [side for side in ("early", "late") if f"-{side}" in words]
        rest = [word for word in words if word not in ("-early", "-late", "-cell_delay", "-net_delay")]
        if len(sides) != 1 or len(rest) != 1:
            raise LibertyError(f"{path}: cannot use this derate for the model: {line}")
        if "-net_delay" in words and "-cell_delay" not in words:
            continue
        derates[sides[0]] = float(rest[0])
    return derates


def driver_transitions(library_path, cell_name, pin_name):
    library = read_liberty(library_path)
    templates = templates_of(library)
    cells = [cell for cell in library.find("cell") if cell.name() == cell_name]
    if len(cells) != 1:
        raise LibertyError(f"{library_path}: no cell {cell_name}")
    pins = [pin for pin in cells[0].find("pin") if pin.name() == pin_name]
    if len(pins) != 1:
        raise LibertyError(f"{library_path}: cell {cell_name} has no pin {pin_name}")
    arcs = [timing for timing in pins[0].find("timing") if timing.value("timing_type", "combinational") == "combinational"]
    if not arcs:
        raise LibertyError(f"{library_path}: {cell_name}/{pin_name} has no combinational arc")
    where = f"{library_path}: {cell_name}/{pin_name}"
    return {edge: read_table(arcs[0].find(f"{edge}_transition")[0], templates, where) for edge in ("rise", "fall")}


# Slews of a driving cell at each input, and the constraints' output loads
def write_point(args):
    model = Model(args.model, args.top)
    transitions = driver_transitions(args.cell_library, args.driver, args.driver_pin)
    outputs = [name for name, pin in model.pins.items() if pin.direction == "output"]
    loads = sdc_loads(args.sdc, outputs)
    lines = [f"# input slews of {args.driver}/{args.driver_pin} (input slew {args.driver_slew:g} ns) into each "
             f"input's own capacitance, output loads of {args.sdc} over each output's own capacitance"]
    for name, pin in sorted(model.pins.items()):
        if pin.direction == "input":
            slews = []
            for edge in ("rise", "fall"):
                load = pin.capacitance(edge) or 0.0
                slews.append(transitions[edge].at({"input_net_transition": args.driver_slew,
                                                   "total_output_net_capacitance": load}))
            lines.append(f"slew {name} {slews[0]:.5f} {slews[1]:.5f}")
        elif pin.direction == "output":
            lines.append(f"load {name} {loads.get(name, 0.0):.5f}")
    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"operating point: {len(lines) - 1} ports written to {args.output}")
    return 0


def read_point(path):
    slews = {}
    loads = {}
    description = ""
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            if fields[0].startswith("#"):
                description = description or line.lstrip("# ").strip()
                continue
            if fields[0] == "slew" and len(fields) == 4:
                slews[fields[1]] = {"rise": float(fields[2]), "fall": float(fields[3])}
            elif fields[0] == "load" and len(fields) == 3:
                loads[fields[1]] = float(fields[2])
            else:
                raise LibertyError(f"{path}: cannot read: {line.strip()}")
    return slews, loads, description


def read_flat(path):
    values = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 4:
                raise LibertyError(f"{path}: cannot read: {line.strip()}")
            port, kind, value, _ = fields
            values[(port, kind)] = None if value == "none" else float(value)
    if not values:
        raise LibertyError(f"{path}: no flat timing values")
    return values


# Model values at the operating point
def model_values(model, slews, loads, derates, clock):
    if clock not in slews:
        raise LibertyError(f"operating point has no slew for {clock}")
    clock_slew = slews[clock]["rise"]
    values = {}
    for name, pin in model.pins.items():
        if pin.direction == "input" and name != clock:
            for kind, timing_type in (("setup", "setup_rising"), ("hold", "hold_rising")):
                arcs = pin.arcs(timing_type, clock)
                for edge in ("rise", "fall"):
                    found = None
                    for arc in arcs:
                        table = model.table(arc, f"{edge}_constraint", name)
                        value = table.at({"related_pin_transition": clock_slew,
                                          "constrained_pin_transition": slews[name][edge]})
                        found = value if found is None else max(found, value)
                    values[(name, f"{kind}_{edge}")] = found
        elif pin.direction == "output":
            arcs = pin.arcs("rising_edge", clock)
            for side in ("late", "early"):
                chosen = [arc for arc in arcs if is_early(arc) == (side == "early")]
                for edge in ("rise", "fall"):
                    found = None
                    for arc in chosen:
                        table = model.table(arc, f"cell_{edge}", name)
                        load = (pin.capacitance(edge) or 0.0) + loads.get(name, 0.0)
                        value = table.at({"input_net_transition": clock_slew,
                                          "total_output_net_capacitance": load}) * derates[side]
                        if found is None:
                            found = value
                        else:
                            found = max(found, value) if side == "late" else min(found, value)
                    values[(name, f"{side}_{edge}")] = found
    return values


def compare(args):
    try:
        derates = sdc_derates(args.sdc)
    except (LibertyError, OSError, ValueError) as error:
        print(f"error: {error}")
        print("CHECK-MODEL FAIL inputs could not be read")
        return 1
    print(f"tolerance {args.tolerance * 1000:.0f} ps; model clock-to-output derated by "
          f"{derates['late']:g} late and {derates['early']:g} early")
    faults = []
    compared = 0
    for corner, model_path, flat_path, point_path in args.corner:
        try:
            model = Model(model_path, args.top)
            slews, loads, description = read_point(point_path)
            flat = read_flat(flat_path)
            modelled = model_values(model, slews, loads, derates, args.clock)
        except KeyError as error:
            faults.append(f"{corner}: operating point has no slew for {error}")
            continue
        except (LibertyError, OSError, ValueError) as error:
            faults.append(f"{corner}: {error}")
            continue

        print()
        print(f"corner {corner}: model {model_path}, flat {flat_path}")
        print(f"operating point: {description}")
        print(f"clock slew {slews[args.clock]['rise']:.4f} ns at {args.clock}")
        print("difference = model - flat, in ns")
        print(f"{'port':<16} {'kind':<11} {'model':>9} {'flat':>9} {'difference':>10}")
        worst = {}
        for key in sorted(set(modelled) | set(flat)):
            port, kind = key
            model_value = modelled.get(key)
            flat_value = flat.get(key)
            if key not in flat:
                faults.append(f"{corner}: {port} {kind}: not in the flat timing")
                continue
            if key not in modelled:
                faults.append(f"{corner}: {port} {kind}: not a port of the model")
                continue
            if model_value is None and flat_value is None:
                print(f"{port:<16} {kind:<11} {'none':>9} {'none':>9} {'':>10}")
                continue
            if model_value is None or flat_value is None:
                shown_model = "none" if model_value is None else f"{model_value:.4f}"
                shown_flat = "none" if flat_value is None else f"{flat_value:.4f}"
                print(f"{port:<16} {kind:<11} {shown_model:>9} {shown_flat:>9} {'missing':>10}")
                faults.append(f"{corner}: {port} {kind}: model {shown_model}, flat {shown_flat}")
                continue
            difference = model_value - flat_value
            compared += 1
            print(f"{port:<16} {kind:<11} {model_value:9.4f} {flat_value:9.4f} {difference:10.4f}")
            group = kind.split("_")[0]
            if group not in worst or abs(difference) > abs(worst[group][0]):
                worst[group] = (difference, port, kind)
            if abs(difference) > args.tolerance:
                faults.append(f"{corner}: {port} {kind}: model {model_value:.4f}, flat {flat_value:.4f} ns, "
                              f"difference {difference * 1000:+.1f} ps")
        print()
        labels = {"setup": "setup", "hold": "hold", "late": "clock-to-output late", "early": "clock-to-output early"}
        for group, label in labels.items():
            if group in worst:
                difference, port, kind = worst[group]
                print(f"worst {corner} {label}: {difference * 1000:+.1f} ps ({port} {kind})")
            else:
                faults.append(f"{corner}: no {group} value compared")

    print()
    summary = f"corners={len(args.corner)} compared={compared} tolerance={args.tolerance * 1000:.0f}ps"
    if faults:
        for fault in faults[:args.list]:
            print(f"fault: {fault}")
        if len(faults) > args.list:
            print(f"... {len(faults) - args.list} more faults")
        print(f"CHECK-MODEL FAIL {summary} faults={len(faults)}")
        return 1
    print(f"CHECK-MODEL PASS {summary}")
    return 0


# A top that holds the model, timed by the router's timer, against the block's flat timing. Both files have
# the flat timing's format, and the top derates the model's delays as the integration notes ask.
def compare_results(args):
    faults = []
    compared = 0
    for corner, top_path, flat_path in args.corner:
        try:
            top = read_flat(top_path)
            flat = read_flat(flat_path)
        except (LibertyError, OSError, ValueError) as error:
            faults.append(f"{corner}: {error}")
            continue
        worst = None
        for key in sorted(set(top) | set(flat)):
            port, kind = key
            if key not in top or key not in flat:
                faults.append(f"{corner}: {port} {kind}: only in {'the top' if key in top else 'flat timing'}")
                continue
            if top[key] is None or flat[key] is None:
                if top[key] is not flat[key]:
                    faults.append(f"{corner}: {port} {kind}: top {top[key]}, flat {flat[key]}")
                continue
            difference = top[key] - flat[key]
            compared += 1
            if worst is None or abs(difference) > abs(worst[0]):
                worst = (difference, port, kind)
            if abs(difference) > args.tolerance:
                faults.append(f"{corner}: {port} {kind}: top {top[key]:.4f}, flat {flat[key]:.4f} ns, "
                              f"difference {difference * 1000:+.1f} ps")
        if worst is None:
            faults.append(f"{corner}: nothing compared")
        else:
            print(f"corner {corner}: top {top_path} against flat {flat_path}, largest difference "
                  f"{worst[0] * 1000:+.1f} ps ({worst[1]} {worst[2]})")
    summary = f"corners={len(args.corner)} compared={compared} tolerance={args.tolerance * 1000:.0f}ps"
    if faults:
        for fault in faults[:args.list]:
            print(f"fault: {fault}")
        if len(faults) > args.list:
            print(f"... {len(faults) - args.list} more faults")
        print(f"CHECK-MODEL-TOP FAIL {summary} faults={len(faults)}")
        return 1
    print(f"CHECK-MODEL-TOP PASS {summary}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Operating point for the model check, and the model against flat timing")
    parser.add_argument("--top", default="psa")
    parser.add_argument("--clock", default="clk")
    commands = parser.add_subparsers(dest="command", required=True)

    point = commands.add_parser("point", help="input slews from a driving cell and output loads from the constraints")
    point.add_argument("--model", required=True)
    point.add_argument("--cell-library", required=True, help="standard-cell Liberty of the same corner")
    point.add_argument("--driver", default="sg13g2_buf_4")
    point.add_argument("--driver-pin", default="X")
    point.add_argument("--driver-slew", type=float, default=0.0, help="slew at the driving cell's input, ns")
    point.add_argument("--sdc", required=True)
    point.add_argument("--output", required=True)

    check = commands.add_parser("compare", help="model against flat timing, one table per corner")
    check.add_argument("--sdc", required=True)
    check.add_argument("--corner", nargs=4, action="append", required=True,
                       metavar=("NAME", "MODEL", "FLAT", "POINT"))
    # Flat timing is exact at the operating point, while the model is read by
    # linear interpolation between index points (here up to 0.16 ns of clock
    # slew and 21 fF of load apart), whose curvature costs a few picoseconds.
    # 10 ps covers that and is a fifth of the hold uncertainty.
    check.add_argument("--tolerance", type=float, default=0.010, help="largest difference, ns")
    check.add_argument("--list", type=int, default=40, help="faults to print")

    top = commands.add_parser("compare-top", help="a top holding the model against flat timing")
    top.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "TOP", "FLAT"))
    top.add_argument("--tolerance", type=float, default=0.010, help="largest difference, ns")
    top.add_argument("--list", type=int, default=40, help="faults to print")

    args = parser.parse_args()
    if args.command == "compare-top":
        return compare_results(args)
    if args.command == "point":
        try:
            return write_point(args)
        except (LibertyError, OSError, ValueError) as error:
            print(f"error: {error}")
            return 1
    return compare(args)


if __name__ == "__main__":
    sys.exit(main())
