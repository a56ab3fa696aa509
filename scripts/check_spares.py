#!/usr/bin/env python3
"""Spare cells of a layout against the placement where they were put in.

    python3 scripts/check_spares.py --start PLACED.def LAYOUT.def [--used NAME ...] [--table FILE]

Every spare cell (instance name spare_*) of the start DEF must stand in the
layout with the same master, place and orientation, and every spare that --used
does not name must still be free: logic inputs on the cluster's tie cells and
outputs unloaded, flops with D and RESET_B on their ties, the clock on a clock
net, and the scan pins in a chain. A used spare must not have moved either, and
must no longer be free. The table lists each spare with its place and state,
then the clusters of each region and the farthest logic cell from a cluster.
"""

import argparse
import math
import re
import sys

SPARE = "spare_"
FLOP_PINS = {"D": "low", "RESET_B": "high"}
SCAN_PINS = ("SCD", "SCE")
OUTPUT_PINS = {"Y", "X", "Q", "L_LO", "L_HI"}
SKIPPED_MASTERS = re.compile(r"sg13g2_(fill|decap|antenna)|RM_IHPSG13")
LANE = re.compile(r"g_lane\\?\[(\d+)\\?\]\.")
CLUSTER = re.compile(r"^(spare_([a-z]+\d*)_\d+)_")


def region_of(name):
    lane = LANE.match(name)
    if lane:
        return "lane" + lane.group(1)
    if name.startswith("u_loader.") or name.startswith("u_basis_input."):
        return "loader"
    return "west"


def read_def(path):
    units = None
    components = {}
    nets = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            if statement[0] == "-":
                if section == "COMPONENTS":
                    name, master = statement[1], statement[2]
                    placed = None
                    for index, word in enumerate(statement):
                        if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                            placed = (word, int(statement[index + 2]), int(statement[index + 3]), statement[index + 5])
                    components[name] = (master, placed)
                else:
                    pins = []
                    use = "SIGNAL"
                    index = 2
                    while index < len(statement) and statement[index] == "(":
                        pins.append((statement[index + 1], statement[index + 2]))
                        index += 4
                    if "USE" in statement:
                        use = statement[statement.index("USE") + 1]
                    nets[statement[1]] = (pins, use)
            statement = []
    if units is None or not components or not nets:
        sys.exit(f"SPARES FAIL cannot read {path}: units, components or nets missing")
    return units, components, nets


def pin_nets(nets):
    found = {}
    for net, (pins, _) in nets.items():
        for inst, pin in pins:
            found[(inst, pin)] = net
    return found


def spare_state(name, master, nets, connected, components):
    """'free' or the first reason why the spare is not."""
    own = {pin: net for (inst, pin), net in connected.items() if inst == name}

    def tie_kind(net):
        kinds = {components[inst][0] for inst, _ in nets[net][0] if inst in components}
        if "sg13g2_tielo" in kinds and all(inst.startswith(SPARE) for inst, _ in nets[net][0]):
            return "low"
        if "sg13g2_tiehi" in kinds and all(inst.startswith(SPARE) for inst, _ in nets[net][0]):
            return "high"
        return None

    if master in ("sg13g2_tielo", "sg13g2_tiehi"):
        pin = "L_LO" if master == "sg13g2_tielo" else "L_HI"
        net = own.get(pin)
        if net and any(not inst.startswith(SPARE) for inst, _ in nets[net][0]):
            return f"tie {pin} drives {net} beyond the spares"
        return "free"
    if master.startswith("sg13g2_sdfrbpq"):
        for pin, kind in FLOP_PINS.items():
            if pin not in own or tie_kind(own[pin]) != kind:
                return f"{pin} is not on a tie {kind}"
        clock = own.get("CLK")
        if not clock or nets[clock][1] != "CLOCK":
            return "CLK is not on a clock net"
        for pin in SCAN_PINS:
            if pin not in own:
                return f"{pin} is open"
        if tie_kind(own["SCE"]):
            return "SCE is tied"
        for inst, pin in nets[own["Q"]][0] if "Q" in own else []:
            if inst != name and inst != "PIN" and pin not in ("SCD", "A"):
                return f"Q drives {inst}/{pin}"
        return "free"
    for pin, net in own.items():
        if pin in OUTPUT_PINS:
            if any(inst != name for inst, _ in nets[net][0]):
                return f"{pin} drives {net}"
        elif tie_kind(net) is None:
            return f"{pin} is on {net}"
    return "free"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("layout")
    parser.add_argument("--start", required=True)
    parser.add_argument("--used", nargs="*", default=[])
    parser.add_argument("--table")
    args = parser.parse_args()

    _, start_components, _ = read_def(args.start)
    units, components, nets = read_def(args.layout)
    connected = pin_nets(nets)

    spares = sorted(name for name in start_components if name.startswith(SPARE))
    if not spares:
        sys.exit("SPARES FAIL no spare cells in the start layout")
    faults = []
    lines = [f"{'spare':34s} {'master':18s} {'x':>9s} {'y':>9s} {'orient':6s} {'status':7s} state"]
    extra = sorted(set(name for name in components if name.startswith(SPARE)) - set(spares))
    for name in extra:
        faults.append(f"{name} was not in the start layout")
    for name in args.used:
        if name not in spares:
            faults.append(f"used spare {name} is not a spare of the start layout")
    clusters = {}
    for name in spares:
        master, placed = start_components[name]
        if name not in components:
            faults.append(f"{name} is gone")
            continue
        now_master, now_placed = components[name]
        if now_master != master:
            faults.append(f"{name} changed from {master} to {now_master}")
        if placed is None or now_placed is None or placed[1:] != now_placed[1:]:
            faults.append(f"{name} moved from {placed} to {now_placed}")
        state = spare_state(name, now_master, nets, connected, components)
        if name in args.used:
            if state == "free":
                faults.append(f"{name} is named as used but is still free")
            state = "used (" + state + ")"
        elif state != "free":
            faults.append(f"{name}: {state}")
        status, x, y, orient = now_placed if now_placed else ("NONE", 0, 0, "-")
        lines.append(f"{name:34s} {now_master:18s} {x / units:9.2f} {y / units:9.2f} {orient:6s} {status:7s} {state}")
        clusters.setdefault(CLUSTER.match(name).groups(), []).append((x / units, y / units))

    # regions: clusters and the farthest logic cell from the nearest one
    centres = {}
    for (cluster, region), points in clusters.items():
        centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        centres.setdefault(region, []).append((cluster, centre))
    farthest = {}
    for name, (master, placed) in components.items():
        if name.startswith(SPARE) or SKIPPED_MASTERS.match(master) or placed is None:
            continue
        region = region_of(name)
        if region not in centres:
            faults.append(f"region {region} of {name} has no spare cluster")
            continue
        x, y = placed[1] / units, placed[2] / units
        distance = min(math.hypot(x - cx, y - cy) for sites in centres.values() for _, (cx, cy) in sites)
        if distance > farthest.get(region, (0.0, ""))[0]:
            farthest[region] = (distance, name)
    lines.append("")
    lines.append(f"{'region':8s} {'clusters':>8s} {'farthest logic cell from any cluster (um)':>42s}")
    for region in sorted(centres):
        distance, name = farthest.get(region, (0.0, "-"))
        lines.append(f"{region:8s} {len(centres[region]):8d} {distance:42.1f}  {name}")

    text = "\n".join(lines)
    if args.table:
        with open(args.table, "w") as handle:
            handle.write(text + "\n")
    else:
        print(text)
    for fault in faults[:20]:
        print("fault:", fault)
    used = len(args.used)
    if faults:
        print(f"SPARES FAIL {len(faults)} faults in {len(spares)} spare cells")
        return 1
    print(f"SPARES PASS {len(spares)} spare cells in place, {len(spares) - used} free, {used} used")
    return 0


if __name__ == "__main__":
    sys.exit(main())
