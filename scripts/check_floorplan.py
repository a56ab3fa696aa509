#!/usr/bin/env python3
"""Hold a placed layout and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys

UTILIZATION = 53.0
START_TOLERANCE = 0.5
PLACED_GROWTH = 6.0
CHAIN_SPREAD = 0.05
MIN_COLUMN_GAP = 60.0
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
GRID_LAYERS = {"Metal1", "Metal5", "TopMetal1"}
SCAN_CHAINS = 6

# bank orientation by lane, and the trace buffer turned with its pins east
BANK_ORIENT = {0: "N", 1: "N", 2: "FS", 3: "FS", 4: "N", 5: "N"}
TRACE_ORIENT = "W"

OUTPUTS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}


def statements(text, section):
    match = re.search(r"^%s\b[^;]*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def tcl_setting(text, name):
    match = re.search(r"^set %s (\{[^}]*\}|\S+)" % re.escape(name), text, re.M)
    if not match:
        raise SystemExit("setting %s not found" % name)
    return match.group(1).strip("{}")


class Layout:
    def __init__(self, path, sizes):
        with open(path) as stream:
            text = stream.read()
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(v) for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
        self.die = [v / self.dbu for v in die]
        self.rows = []
        for match in re.finditer(r"^ROW \S+ (\S+) (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
            site, x, y, count, _, step, _ = match.groups()
            width, height = sizes[site] if site in sizes else (0.48, 3.78)
            x0, y0 = int(x) / self.dbu, int(y) / self.dbu
            self.rows.append((x0, y0, x0 + int(count) * int(step) / self.dbu, y0 + height))
        self.components = {}
        for item in statements(text, "COMPONENTS"):
            words = item.split()
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", item)
            if not place:
                self.components[words[1]] = (words[2], None, None, None)
                continue
            self.components[words[1]] = (words[2], int(place.group(1)) / self.dbu,
                                         int(place.group(2)) / self.dbu, place.group(3))
        self.pins = {}
        for item in statements(text, "PINS"):
            name = item.split()[1]
            layers = re.findall(r"\+ LAYER (\S+)", item)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \)", item)
            use = re.search(r"\+ USE (\S+)", item)
            point = (int(place.group(1)) / self.dbu, int(place.group(2)) / self.dbu) if place else None
            self.pins[name] = (layers, point, use.group(1) if use else "SIGNAL")
        self.blockages = statements(text, "BLOCKAGES")
        self.regions = {}
        for item in statements(text, "REGIONS"):
            values = [int(v) / self.dbu for v in re.findall(r"-?\d+", item.split(None, 2)[2].split("+")[0])]
            self.regions[item.split()[1]] = values[:4]
        self.special_layers = set()
        for item in statements(text, "SPECIALNETS"):
            for layer, wire_width in re.findall(r"(?:ROUTED|NEW|FIXED|COVER) (\S+) (\d+)", item):
                if int(wire_width) > 0:
                    self.special_layers.add(layer)
        self.nets = {}
        self.net_of = {}
        for item in statements(text, "NETS"):
            name = item.split()[1]
            terms = re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])
            self.nets[name] = terms
            for term in terms:
                self.net_of[term] = name
        self.routed_layers = set(re.findall(r"(?:ROUTED|NEW) (\S+) ", "\n".join(
            s for s in statements(text, "NETS"))))
        self.sizes = sizes

    def box(self, name):
        master, x, y, orient = self.components[name]
        width, height = self.sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        return (x, y, x + width, y + height)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, label, detail):
        print("%s  %-22s %s" % ("PASS" if ok else "FAIL", label, detail))
        if not ok:
            self.failures += 1


def utilization(layout, fill_cells):
    core = [min(r[0] for r in layout.rows), min(r[1] for r in layout.rows),
            max(r[2] for r in layout.rows), max(r[3] for r in layout.rows)]
    area = 0.0
    for master, *_ in layout.components.values():
        if master in fill_cells:
            continue
        width, height = layout.sizes[master]
        area += width * height
    return 100.0 * area / ((core[2] - core[0]) * (core[3] - core[1]))


def edge_of(layout, point):
    x, y = point
    x0, y0, x1, y1 = layout.die
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(distances, key=distances.get)


def trace_chain(layout, start_net, end_port, is_scan_flop):
    """Follow a chain from a net through buffers and inverter pairs to scan_out."""
    chain = []
    net = start_net
    visited = set()
    while True:
        if net is None or net in visited:
            return chain, "open or looped at %s" % net
        visited.add(net)
        steps = successors(layout, net, is_scan_flop, 0)
        if not steps:
            return chain, None if reaches_port(layout, net, end_port) else "ends at net %s" % net
        if len(steps) > 1:
            return chain, "forks at net %s" % net
        flop, inversions = steps[0]
        if inversions % 2:
            return chain, "inverted before %s" % flop
        chain.append(flop)
        net = layout.net_of.get((flop, "Q"))


def successors(layout, net, is_scan_flop, inversions):
    found = []
    for inst, pin in layout.nets.get(net, []):
        if inst == "PIN" or pin in OUTPUTS:
            continue
        master = layout.components[inst][0]
        if is_scan_flop(master) and pin == "SCD":
            found.append((inst, inversions))
        elif repeater(master):
            output = layout.net_of.get((inst, "Y" if "_inv_" in master else "X"))
            if output:
                found += successors(layout, output, is_scan_flop, inversions + ("_inv_" in master))
    return found


def reaches_port(layout, net, port):
    for inst, pin in layout.nets.get(net, []):
        if inst == "PIN" and pin == port:
            return True
        if inst != "PIN" and pin not in OUTPUTS and repeater(layout.components[inst][0]):
            master = layout.components[inst][0]
            output = layout.net_of.get((inst, "Y" if "_inv_" in master else "X"))
            if output and reaches_port(layout, output, port):
                return True
    return False


def repeater(master):
    return "_buf_" in master or "_inv_" in master or "_dlygate" in master


def driven_from_port(layout, net, port, inversions=0, depth=0):
    """True when the net comes from the port through buffers and inverter pairs alone."""
    if depth > 60 or net is None:
        return False
    for inst, pin in layout.nets.get(net, []):
        if inst == "PIN" and pin == port:
            return inversions % 2 == 0
        if inst != "PIN" and pin in OUTPUTS:
            master = layout.components[inst][0]
            if not repeater(master):
                return False
            return driven_from_port(layout, layout.net_of.get((inst, "A")), port,
                                    inversions + ("_inv_" in master), depth + 1)
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="placed", required=True, help="placed layout")
    parser.add_argument("--start", help="floorplan layout after the scan swap")
    parser.add_argument("--flow", default="flow", help="folder of the flow scripts")
    parser.add_argument("--lef", nargs="*", help="cell and memory LEF files")
    args = parser.parse_args()

    setup = open(os.path.join(args.flow, "setup.tcl")).read()
    pdn = open(os.path.join(args.flow, "pdn.tcl")).read()
    halo = float(tcl_setting(setup, "halo"))
    bank_pattern = re.compile(tcl_setting(setup, "bank_regexp"))
    trace_pattern = re.compile(tcl_setting(setup, "trace_buffer_regexp"))
    fill_cells = set(tcl_setting(setup, "fill_cells").split())
    lef_files = args.lef or [
        os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"),
        os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef"),
    ]
    sizes = read_lef_sizes(lef_files)
    sizes.setdefault("CoreSite", (0.48, 3.78))
    layout = Layout(args.placed, sizes)
    report = Report()

    # utilization
    if args.start:
        start = utilization(Layout(args.start, sizes), fill_cells)
        report.check(abs(start - UTILIZATION) <= START_TOLERANCE, "start utilization",
                     "%.2f %% (target %.0f +- %.1f)" % (start, UTILIZATION, START_TOLERANCE))
    placed = utilization(layout, fill_cells)
    report.check(UTILIZATION - START_TOLERANCE <= placed <= UTILIZATION + PLACED_GROWTH, "placed utilization",
                 "%.2f %% (%.0f to %.0f allowed after repair)" % (
                     placed, UTILIZATION - START_TOLERANCE, UTILIZATION + PLACED_GROWTH))

    # memories
    memories = {name: c for name, c in layout.components.items() if c[0] in sizes and sizes[c[0]][0] > 100}
    banks = {}
    trace = None
    for name in memories:
        match = bank_pattern.search(name)
        if match:
            banks[int(match.group(1))] = name
        elif trace_pattern.search(name):
            trace = name
    report.check(sorted(banks) == sorted(BANK_ORIENT) and trace is not None, "memories found",
                 "banks %s, trace buffer %s" % (sorted(banks), trace))
    if sorted(banks) == sorted(BANK_ORIENT) and trace is not None:
        wrong = ["lane %d %s" % (lane, memories[banks[lane]][3]) for lane in BANK_ORIENT
                 if memories[banks[lane]][3] != BANK_ORIENT[lane]]
        if memories[trace][3] != TRACE_ORIENT:
            wrong.append("trace buffer %s" % memories[trace][3])
        report.check(not wrong, "memory orientation", ", ".join(wrong) or "banks N N FS FS N N, trace buffer W")
        boxes = {lane: layout.box(banks[lane]) for lane in banks}
        west = [boxes[lane] for lane in (0, 2, 4)]
        east = [boxes[lane] for lane in (1, 3, 5)]
        gap = min(e[0] for e in east) - max(w[2] for w in west)
        rows_ordered = all(boxes[a][1] > boxes[b][1] for a, b in ((0, 2), (2, 4), (1, 3), (3, 5)))
        report.check(gap >= MIN_COLUMN_GAP and rows_ordered, "bank columns",
                     "gap %.1f um (at least %.0f), rows north to south %s" % (
                         gap, MIN_COLUMN_GAP, "in order" if rows_ordered else "out of order"))
        trace_box = layout.box(trace)
        mouths = trace_box[2] <= min(w[0] for w in west) and trace_box[1] < boxes[2][3] and trace_box[3] > boxes[4][1]
        report.check(mouths, "trace buffer", "west of the banks, spanning both channels" if mouths else
                     "not at the channel mouths: %s" % (trace_box,))

    # lane regions
    if sorted(banks) == sorted(BANK_ORIENT):
        lane_pattern = re.compile(tcl_setting(setup, "lane_regexp"))
        faults = []
        for lane, name in sorted(banks.items()):
            box = layout.box(name)
            pin_side_y = box[1] if memories[name][3] == "N" else box[3]
            fronts = [r for r in layout.regions.values()
                      if abs(r[0] - box[0]) < 1 and abs(r[2] - box[2]) < 1
                      and min(abs(r[3] - pin_side_y), abs(r[1] - pin_side_y)) <= halo + 1]
            if not fronts:
                faults.append("lane %d has no region at its bank's pins" % lane)
                continue
            region = fronts[0]
            outside = 0
            for inst, (master, x, y, orient) in layout.components.items():
                match = lane_pattern.search(inst)
                if match and int(match.group(1)) == lane and x is not None:
                    width, height = sizes[master]
                    if not (region[0] <= x and x + width <= region[2] and region[1] <= y and y + height <= region[3]):
                        outside += 1
            if outside:
                faults.append("lane %d has %d cells outside its region" % (lane, outside))
        report.check(not faults, "lane regions", "; ".join(faults) or
                     "every lane inside a region at its own bank's pins")

    # keep-outs
    rows_in_halo = 0
    cells_in_halo = 0
    for name in memories:
        box = layout.box(name)
        keep_out = (box[0] - halo + 0.01, box[1] - halo + 0.01, box[2] + halo - 0.01, box[3] + halo - 0.01)
        rows_in_halo += sum(1 for row in layout.rows if overlap(row, keep_out))
        for other, (master, x, y, orient) in layout.components.items():
            if other in memories or x is None:
                continue
            width, height = sizes.get(master, (0, 0))
            if overlap((x, y, x + width, y + height), keep_out):
                cells_in_halo += 1
    partial = [b for b in layout.blockages if "PARTIAL" in b]
    report.check(rows_in_halo == 0 and cells_in_halo == 0 and len(partial) >= 2, "keep-outs",
                 "%d rows and %d cells inside the %.0f um halos, %d partial blockages" % (
                     rows_in_halo, cells_in_halo, halo, len(partial)))

    # pins
    height = layout.die[3] - layout.die[1]
    width = layout.die[2] - layout.die[0]
    misplaced = []
    clock_y = None
    for name, (layers, point, use) in sorted(layout.pins.items()):
        if use in ("POWER", "GROUND") or point is None:
            continue
        edge = edge_of(layout, point)
        if name.startswith("bas_"):
            ok = edge == "north" and point[0] < layout.die[0] + width / 2
        elif name in ("clk", "rst_n"):
            ok = edge == "west" and abs(point[1] - height / 2) < 0.1 * height
            if name == "clk":
                clock_y = point[1]
        else:
            ok = edge == "west"
        if not ok:
            misplaced.append("%s (%s, %.0f %.0f)" % (name, edge, point[0], point[1]))
    for name, (layers, point, use) in layout.pins.items():
        if name.startswith("scan_") and point and clock_y is not None and point[1] >= clock_y:
            misplaced.append("%s above clk" % name)
    report.check(not misplaced, "pin sides", ", ".join(misplaced[:8]) or
                 "event, result, clk, rst_n and scan west; basis north over the west half")

    # scan chains
    def is_scan_flop(master):
        return master.startswith("sg13g2_sdfrbp")
    flops = {name for name, c in layout.components.items() if is_scan_flop(c[0])}
    plain = [name for name, c in layout.components.items() if re.match(r"sg13g2_dfrbp", c[0])]
    lengths = []
    covered = []
    problems = []
    for chain in range(SCAN_CHAINS):
        start = layout.net_of.get(("PIN", "scan_in[%d]" % chain))
        members, problem = trace_chain(layout, start, "scan_out[%d]" % chain, is_scan_flop)
        if problem:
            problems.append("chain %d: %s" % (chain, problem))
        lengths.append(len(members))
        covered += members
    duplicates = len(covered) - len(set(covered))
    left_out = len(flops - set(covered))
    mean = sum(lengths) / len(lengths) if lengths else 0
    even = mean > 0 and all(abs(n - mean) <= CHAIN_SPREAD * mean for n in lengths)
    report.check(not problems and not duplicates and not left_out and not plain and even, "scan chains",
                 "lengths %s, %d flops left out, %d twice, %d plain flops %s" % (
                     lengths, left_out, duplicates, len(plain), "; ".join(problems)))
    enable_open = [name for name in flops
                   if not driven_from_port(layout, layout.net_of.get((name, "SCE")), "scan_en")]
    report.check(not enable_open, "scan enable", "%d scan flops off the scan_en buffer tree%s" % (
        len(enable_open), (": " + ", ".join(sorted(enable_open)[:3])) if enable_open else ""))

    # layers
    low, high = tcl_setting(setup, "signal_layers").split("-")
    layer_ok = low in SIGNAL_LAYERS and high in SIGNAL_LAYERS
    pin_layers = {l for layers, _, use in layout.pins.values() if use not in ("POWER", "GROUND") for l in layers}
    stray = (pin_layers | layout.routed_layers) - set(SIGNAL_LAYERS)
    report.check(layer_ok and not stray, "signal layers",
                 "router %s-%s, pins on %s%s" % (low, high, ", ".join(sorted(pin_layers)),
                                                 ", outside Metal1..Metal5: %s" % sorted(stray) if stray else ""))
    stripe_layers = set(re.findall(r"add_pdn_stripe .*-layer (\S+)", pdn))
    supply_pin_layers = {l for layers, _, use in layout.pins.values() if use in ("POWER", "GROUND") for l in layers}
    grid_ok = (stripe_layers <= GRID_LAYERS and layout.special_layers <= GRID_LAYERS
               and {"Metal5", "TopMetal1"} <= layout.special_layers and supply_pin_layers == {"TopMetal1"}
               and "TopMetal2" not in layout.special_layers | layout.routed_layers | pin_layers | supply_pin_layers)
    report.check(grid_ok, "power grid", "straps on %s, wires on %s, supply pins on %s%s" % (
        ", ".join(sorted(stripe_layers)), ", ".join(sorted(layout.special_layers)),
        ", ".join(sorted(supply_pin_layers)), "" if grid_ok else " (allowed: Metal1 rails, Metal5 and TopMetal1)"))

    if report.failures:
        print("%d checks failed" % report.failures)
        return 1
    print("floorplan and scan targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
