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
ASPECT = 1.5
ASPECT_TOLERANCE = 0.1
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
GRID_LAYERS = {"Metal1", "Metal5", "TopMetal1"}

# The memory has every pin on its south edge in the N orientation. This is the
# edge that holds them in each placed orientation.
PIN_EDGE = {"N": "south", "FN": "south", "S": "north", "FS": "north",
            "W": "east", "FE": "east", "E": "west", "FW": "west"}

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
        self.partial_boxes = []
        for item in self.blockages:
            corners = re.findall(r"\( (-?\d+) (-?\d+) \)", item)
            if "PARTIAL" in item and len(corners) >= 2:
                (x0, y0), (x1, y1) = corners[:2]
                self.partial_boxes.append([int(v) / self.dbu for v in (x0, y0, x1, y1)])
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


def core_of(layout):
    return [min(r[0] for r in layout.rows), min(r[1] for r in layout.rows),
            max(r[2] for r in layout.rows), max(r[3] for r in layout.rows)]


def utilization(layout, fill_cells):
    core = core_of(layout)
    area = 0.0
    for master, *_ in layout.components.values():
        if master in fill_cells:
            continue
        width, height = layout.sizes[master]
        area += width * height
    return 100.0 * area / ((core[2] - core[0]) * (core[3] - core[1]))


def free_space(box, side, others, core):
    """Open height north or south of a memory, up to the next memory above or below it or the core edge."""
    shadow = [o for o in others if o[0] < box[2] and box[0] < o[2]]
    if side == "north":
        return min([o[1] for o in shadow if o[1] >= box[3]] + [core[3]]) - box[3]
    return box[1] - max([o[3] for o in shadow if o[3] <= box[1]] + [core[1]])


def columns_of(boxes):
    """Banks grouped into columns of overlapping x spans, west to east, each column north to south."""
    columns = []
    for lane in sorted(boxes, key=lambda lane: boxes[lane][0]):
        if columns and boxes[lane][0] < max(boxes[other][2] for other in columns[-1]):
            columns[-1].append(lane)
        else:
            columns.append([lane])
    return [sorted(column, key=lambda lane: -boxes[lane][1]) for column in columns]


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
        if inst == "PIN" or pin in OUTPUTS or inst not in layout.components:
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
        if inst in layout.components and pin not in OUTPUTS and repeater(layout.components[inst][0]):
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
        if inst in layout.components and pin in OUTPUTS:
            master = layout.components[inst][0]
            if not repeater(master):
                return False
            return driven_from_port(layout, layout.net_of.get((inst, "A")), port,
                                    inversions + ("_inv_" in master), depth + 1)
    return False


def check_banks(report, layout, sizes, memories, lanes, bank_pattern, trace_pattern, lane_pattern, halo, core):
    """One two-port bank a lane and the trace buffer: orientation, columns, trace buffer and lane regions."""
    banks = {}
    trace = None
    for name in memories:
        match = bank_pattern.search(name)
        if match:
            banks[int(match.group(1))] = name
        elif trace_pattern.search(name):
            trace = name
    found = sorted(banks) == list(range(lanes)) and trace is not None and len(memories) == lanes + 1
    report.check(found, "memories found", "banks %s, trace buffer %s, %d memories for %d lanes" % (
        sorted(banks), trace, len(memories), lanes))
    if found:
        boxes = {lane: layout.box(banks[lane]) for lane in banks}
        trace_box = layout.box(trace)
        memory_boxes = [layout.box(name) for name in memories]

        # Each bank turns its pins to the wider of the spaces north and south
        # of it, which is its lane's channel, and away from a bank back to back
        # with it. The trace buffer faces east into the channels.
        wrong = []
        for lane in sorted(banks):
            edge = PIN_EDGE.get(memories[banks[lane]][3])
            others = [b for b in memory_boxes if b != boxes[lane]]
            spaces = {side: free_space(boxes[lane], side, others, core) for side in ("north", "south")}
            if edge != max(spaces, key=spaces.get):
                wrong.append("lane %d %s (pins %s, %.1f um north, %.1f um south)" % (
                    lane, memories[banks[lane]][3], edge, spaces["north"], spaces["south"]))
        if PIN_EDGE.get(memories[trace][3]) != "east":
            wrong.append("trace buffer %s" % memories[trace][3])
        report.check(not wrong, "memory orientation", ", ".join(wrong) or "banks %s, trace buffer %s" % (
            " ".join(memories[banks[lane]][3] for lane in sorted(banks)), memories[trace][3]))

        columns = columns_of(boxes)
        gaps = [min(boxes[lane][0] for lane in east) - max(boxes[lane][2] for lane in west)
                for west, east in zip(columns, columns[1:])]
        rows_ordered = all(column == sorted(column) for column in columns)
        report.check(all(gap >= MIN_COLUMN_GAP for gap in gaps) and rows_ordered, "bank columns",
                     "gap %s um (at least %.0f), rows north to south %s" % (
                         ", ".join("%.1f" % gap for gap in gaps) or "none", MIN_COLUMN_GAP,
                         "in order" if rows_ordered else "out of order"))

        # The trace buffer stands west of every bank beside it, and its pin
        # edge reaches into the channel in front of each bank east of it.
        beside = [lane for lane, box in boxes.items() if box[1] < trace_box[3] and trace_box[1] < box[3]]
        channels = set()
        for lane, box in boxes.items():
            if box[0] < trace_box[2]:
                continue
            edge = PIN_EDGE.get(memories[banks[lane]][3])
            others = [b for b in memory_boxes if b != box]
            if edge == "south":
                channels.add((round(box[1] - free_space(box, "south", others, core), 2), round(box[1], 2)))
            elif edge == "north":
                channels.add((round(box[3], 2), round(box[3] + free_space(box, "north", others, core), 2)))
        west = bool(beside) and all(boxes[lane][0] >= trace_box[2] for lane in beside)
        missed = sorted(c for c in channels if not (trace_box[1] < c[1] and c[0] < trace_box[3]))
        if west and channels and not missed:
            detail = "west of the banks, spanning %s channels" % ("both" if len(channels) == 2 else len(channels))
        else:
            detail = "at %.2f %.2f %.2f %.2f, banks beside it %s, channels missed %s" % (*trace_box, beside, missed)
        report.check(west and channels and not missed, "trace buffer", detail)

        # lane regions
        faults = []
        for lane, name in sorted(banks.items()):
            box = boxes[lane]
            edge = PIN_EDGE.get(memories[name][3])
            if edge not in ("north", "south"):
                faults.append("lane %d's bank has its pins on the %s edge" % (lane, edge))
                continue
            pin_side_y = box[1] if edge == "south" else box[3]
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
    return found


def check_stacks(report, layout, sizes, memories, lanes, bank_pattern, trace_pattern, lane_pattern, halo, core):
    """Two single-port halves a memory, stacked: orientation, columns, trace buffer and lane channels."""
    half_pattern = re.compile(r"g_half\\?\[(\d)\\?\]")
    stacks = {}
    for name in memories:
        half = half_pattern.search(name)
        bank = bank_pattern.search(name)
        key = int(bank.group(1)) if bank else ("trace" if trace_pattern.search(name) else None)
        if half and key is not None:
            stacks.setdefault(key, {})[int(half.group(1))] = name
    complete = [key for key, halves in stacks.items() if sorted(halves) == [0, 1]]
    found = sorted(k for k in complete if k != "trace") == list(range(lanes)) and "trace" in complete
    report.check(found, "memories found", "stacks of two halves for banks %s%s, %d memories for %d lanes" % (
        sorted(k for k in complete if k != "trace"), " and the trace buffer" if "trace" in complete else "",
        len(memories), lanes))
    if not found:
        return

    # Half 0 stands above half 1 at the same x, its pins south and half 1's
    # north, so that both face the channel between them.
    wrong = []
    channels = {}
    for key in sorted(stacks, key=str):
        upper, lower = layout.box(stacks[key][0]), layout.box(stacks[key][1])
        edges = (PIN_EDGE.get(memories[stacks[key][0]][3]), PIN_EDGE.get(memories[stacks[key][1]][3]))
        if edges != ("south", "north") or abs(upper[0] - lower[0]) > 0.01 or upper[1] <= lower[3]:
            wrong.append("%s (half 0 pins %s at %.2f %.2f, half 1 pins %s at %.2f %.2f)" % (
                key, edges[0], upper[0], upper[1], edges[1], lower[0], lower[1]))
        channels[key] = (lower[0], lower[3], lower[2], upper[1])
    report.check(not wrong, "memory orientation", ", ".join(wrong) or
                 "%d stacks, half 0 above with pins south, half 1 below mirrored with pins north" % len(stacks))

    boxes = {lane: (channels[lane][0], layout.box(stacks[lane][1])[1], channels[lane][2],
                    layout.box(stacks[lane][0])[3]) for lane in range(lanes)}
    columns = columns_of(boxes)
    gaps = [min(boxes[lane][0] for lane in east) - max(boxes[lane][2] for lane in west)
            for west, east in zip(columns, columns[1:])]
    report.check(all(gap >= MIN_COLUMN_GAP for gap in gaps) and len(columns) >= 2, "bank columns",
                 "%d columns of %s stacks, gaps %s um (at least %.0f)" % (
                     len(columns), "/".join(str(len(c)) for c in columns),
                     ", ".join("%.1f" % gap for gap in gaps) or "none", MIN_COLUMN_GAP))

    # The trace buffer's stack stands west of every bank, between the lowest
    # and the highest lane channel.
    trace_box = (channels["trace"][0], layout.box(stacks["trace"][1])[1], channels["trace"][2],
                 layout.box(stacks["trace"][0])[3])
    west = all(trace_box[2] <= box[0] for box in boxes.values())
    low = min(channels[lane][1] for lane in range(lanes))
    high = max(channels[lane][3] for lane in range(lanes))
    between = low <= trace_box[1] and trace_box[3] <= high
    report.check(west and between, "trace buffer", "stack at %.2f %.2f %.2f %.2f, %s the banks, %s the lane channels" % (
        *trace_box, "west of" if west else "not west of", "between" if between else "outside"))

    # Each lane's region is its channel, and every lane cell lies inside it.
    # The rows run on through the column gaps, and the placer's own check
    # lets a cell at a region's east or west edge stand one site over it.
    site = 0.48
    faults = []
    for lane in range(lanes):
        channel = channels[lane]
        fronts = [r for r in layout.regions.values() if channel[0] - 1 <= r[0] and r[2] <= channel[2] + 1
                  and channel[1] <= r[1] and r[3] <= channel[3]]
        if not fronts:
            faults.append("lane %d has no region in its channel" % lane)
            continue
        region = fronts[0]
        outside = []
        for inst, (master, x, y, orient) in layout.components.items():
            match = lane_pattern.search(inst)
            if match and int(match.group(1)) == lane and x is not None:
                width, height = sizes[master]
                if not (region[0] - site <= x and x + width <= region[2] + site and region[1] <= y
                        and y + height <= region[3]):
                    outside.append("%s at %.2f %.2f" % (inst, x, y))
        if outside:
            faults.append("lane %d has %d cells outside its region (%s)" % (lane, len(outside), ", ".join(outside[:2])))
    report.check(not faults, "lane regions", "; ".join(faults) or
                 "every lane inside a region in its own bank's channel")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="placed", required=True, help="placed layout")
    parser.add_argument("--start", help="floorplan layout after the scan swap")
    parser.add_argument("--flow", default="flow", help="folder of the flow scripts")
    parser.add_argument("--lef", nargs="*", help="cell and memory LEF files")
    parser.add_argument("--lanes", type=int, default=int(os.environ.get("LANES") or 0) or None,
                        help="lanes of the design (default: LANES, else the lanes found in the layout)")
    args = parser.parse_args()

    setup = open(os.path.join(args.flow, "setup.tcl")).read()
    pdn = open(os.path.join(args.flow, "pdn.tcl")).read()
    halo = float(tcl_setting(setup, "halo"))
    bank_pattern = re.compile(tcl_setting(setup, "bank_regexp"))
    trace_pattern = re.compile(tcl_setting(setup, "trace_buffer_regexp"))
    fill_cells = set(tcl_setting(setup, "fill_cells").split())
    lef_files = args.lef or [
        os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"),
        os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/")
        + os.environ.get("SRAM_MASTER", "RM_IHPSG13_2P_512x32_c2_bm_bist") + ".lef",
    ]
    sizes = read_lef_sizes(lef_files)
    sizes.setdefault("CoreSite", (0.48, 3.78))
    layout = Layout(args.placed, sizes)
    report = Report()

    # outline
    core = core_of(layout)
    die_width = layout.die[2] - layout.die[0]
    die_height = layout.die[3] - layout.die[1]
    aspect = die_width / die_height
    report.check(abs(aspect - ASPECT) <= ASPECT_TOLERANCE, "outline",
                 "die %.2f x %.2f um (%.3f mm2, %.2f:1, target %.1f +- %.1f), core %.2f x %.2f um" % (
                     die_width, die_height, die_width * die_height / 1e6, aspect, ASPECT, ASPECT_TOLERANCE,
                     core[2] - core[0], core[3] - core[1]))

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
    # One bank a lane and the trace buffer. Without LANES the lanes are counted
    # from the lane cells of the layout.
    lane_pattern = re.compile(tcl_setting(setup, "lane_regexp"))
    lanes = args.lanes
    if lanes is None:
        lanes = len({int(m.group(1)) for m in map(lane_pattern.search, layout.components) if m})
    memories = {name: c for name, c in layout.components.items() if c[0] in sizes and sizes[c[0]][0] > 100}
    if len(memories) == 2 * (lanes + 1):
        check_stacks(report, layout, sizes, memories, lanes, bank_pattern, trace_pattern, lane_pattern, halo, core)
        found = False
    else:
        found = check_banks(report, layout, sizes, memories, lanes, bank_pattern, trace_pattern, lane_pattern,
                            halo, core)
    stacked = len(memories) == 2 * (lanes + 1)
    columns = columns_of({name: layout.box(name) for name in memories if not trace_pattern.search(name)})

    # keep-outs
    # Every gap between bank columns holds a partial blockage.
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
    open_gaps = 0
    if found or stacked:
        for west, east in zip(columns, columns[1:]):
            x0 = max(layout.box(name)[2] for name in west)
            x1 = min(layout.box(name)[0] for name in east)
            if not any(x0 <= b[0] and b[2] <= x1 for b in layout.partial_boxes):
                open_gaps += 1
    report.check(rows_in_halo == 0 and cells_in_halo == 0 and len(layout.partial_boxes) >= 2 and not open_gaps,
                 "keep-outs", "%d rows and %d cells inside the %.0f um halos, %d partial blockages%s" % (
                     rows_in_halo, cells_in_halo, halo, len(layout.partial_boxes),
                     ", %d column gaps without one" % open_gaps if open_gaps else ""))

    # pins
    height = layout.die[3] - layout.die[1]
    width = layout.die[2] - layout.die[0]
    misplaced = []
    clock_y = None
    for name, (layers, point, use) in sorted(layout.pins.items()):
        if use in ("POWER", "GROUND") or point is None:
            continue
        edge = edge_of(layout, point)
        if name.startswith("bas_") and stacked:
            ok = edge == "north" and min(layout.box(n)[0] for n in sum(columns, [])) <= point[0] <= max(
                layout.box(n)[2] for n in sum(columns, []))
        elif name.startswith("bas_"):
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
                 "event, result, clk, rst_n and scan west; basis north over the %s" % (
                     "bank columns" if stacked else "west half"))

    # scan chains
    def is_scan_flop(master):
        return master.startswith("sg13g2_sdfrbp")
    flops = {name for name, c in layout.components.items() if is_scan_flop(c[0])}
    plain = [name for name, c in layout.components.items() if re.match(r"sg13g2_dfrbp", c[0])]
    lengths = []
    covered = []
    problems = []
    for chain in range(int(tcl_setting(setup, "scan_chains"))):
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
