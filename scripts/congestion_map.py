#!/usr/bin/env python3
# Global-route overflow by layer and floorplan region, the detailed route's wire in the same GCells, and a picture
import argparse
import collections
import csv
import math
import re
import sys

LAYER_COLOURS = {
    "Metal2": 0xE0201C,
    "Metal3": 0x1F5FD0,
    "Metal4": 0x1E9A3A,
    "Metal5": 0x9B36C8,
}
REGIONS = ["gaps beside macros", "gap ends", "corridors", "macro pin edges", "channels", "die edge strips",
           "other macro edges", "open rows", "over macros"]


class Box:
    def __init__(self, x0, y0, x1, y1):
        self.x0, self.y0, self.x1, self.y1 = x0, y0, x1, y1

    def overlaps(self, other):
        return self.x0 < other.x1 and other.x0 < self.x1 and self.y0 < other.y1 and other.y0 < self.y1

    def inside(self, other):
        return self.x0 >= other.x0 and self.x1 <= other.x1 and self.y0 >= other.y0 and self.y1 <= other.y1

    def contains(self, x, y):
        return self.x0 <= x <= self.x1 and self.y0 <= y <= self.y1


def read_macros(path):
    macros, die = {}, None
    with open(path) as stream:
        for row in csv.DictReader(stream):
            box = Box(*(float(row[key]) for key in ("x0", "y0", "x1", "y1")))
            if row["name"] == "die":
                die = box
            else:
                macros[row["name"]] = box
    if die is None or not macros:
        sys.exit(f"congestion_map: no die or no macros in {path}")
    return macros, die


# The pin edge of a macro is the outline edge nearest to the middle of its signal pins.
def pin_edges(path, macros):
    sums = collections.defaultdict(lambda: [0.0, 0.0, 0])
    with open(path) as stream:
        for row in csv.DictReader(stream):
            entry = sums[row["macro"]]
            entry[0] += (float(row["x0"]) + float(row["x1"])) / 2
            entry[1] += (float(row["y0"]) + float(row["y1"])) / 2
            entry[2] += 1
    edges = {}
    for name, box in macros.items():
        if name not in sums:
            sys.exit(f"congestion_map: no signal pins of {name} in {path}")
        x, y, count = sums[name]
        x, y = x / count, y / count
        distances = {"south": y - box.y0, "north": box.y1 - y, "west": x - box.x0, "east": box.x1 - x}
        edges[name] = (min(distances, key=distances.get), count)
    return edges


def band(box, edge, depth):
    if edge == "south":
        return Box(box.x0, box.y0 - depth, box.x1, box.y0)
    if edge == "north":
        return Box(box.x0, box.y1, box.x1, box.y1 + depth)
    if edge == "west":
        return Box(box.x0 - depth, box.y0, box.x0, box.y1)
    return Box(box.x1, box.y0, box.x1 + depth, box.y1)


# Two macros of one column whose pin edges face each other form a stack,
# whose outline covers the channel between them.
def stacks(macros, edges):
    found = []
    for name, box in sorted(macros.items(), key=lambda item: (item[1].x0, item[1].y0)):
        for stack, last_name in found:
            last = macros[last_name]
            if (abs(last.x0 - box.x0) < 1 and abs(last.x1 - box.x1) < 1 and box.y0 >= last.y1
                    and edges[last_name][0] == "north" and edges[name][0] == "south"):
                stack.y1 = box.y1
                found.remove((stack, last_name))
                found.append((stack, name))
                break
        else:
            found.append((Box(box.x0, box.y0, box.x1, box.y1), name))
    return [stack for stack, _ in found]


class Floorplan:
    def __init__(self, macros, die, edges, halo, gap_reach, edge_reach):
        self.macros = macros
        self.pin_bands = [band(box, edges[name][0], halo) for name, box in macros.items()]
        self.rings = [Box(box.x0 - halo, box.y0 - halo, box.x1 + halo, box.y1 + halo) for box in macros.values()]
        self.stacks = stacks(macros, edges)
        self.channels = []
        for stack in self.stacks:
            members = sorted((box for box in macros.values() if box.inside(stack)), key=lambda item: item.y0)
            for lower, upper in zip(members, members[1:]):
                self.channels.append(Box(stack.x0, lower.y1, stack.x1, upper.y0))
        self.halo = halo
        self.gaps = []
        self.corridors = []
        self.edge_strips = []
        pairs = [(stack, other) for stack in self.stacks for other in self.stacks
                 if 0 < other.x0 - stack.x1 <= gap_reach]
        facing = [(stack, other) for stack, other in pairs if other.y0 < stack.y1 and stack.y0 < other.y1]
        for stack, other in facing:
            self.gaps.append(Box(stack.x1, max(stack.y0, other.y0), other.x0, min(stack.y1, other.y1)))

        # Stacks side by side but offset in height leave a corridor between
        # them, unless either already faces a stack across that space.
        for stack, other in pairs:
            if any(stack is west or other is east for west, east in facing):
                continue
            self.corridors.append(Box(stack.x1, min(stack.y0, other.y0), other.x0, max(stack.y1, other.y1)))

        # strips between the die edge and a stack with no stack beside it on that side
        for stack in self.stacks:
            overlapping = [other for other in self.stacks if other is not stack
                           and other.y0 < stack.y1 and stack.y0 < other.y1]
            if stack.x0 - die.x0 <= edge_reach and not any(other.x1 <= stack.x0 for other in overlapping):
                self.edge_strips.append(Box(die.x0, stack.y0, stack.x0, stack.y1))
            if die.x1 - stack.x1 <= edge_reach and not any(other.x0 >= stack.x1 for other in overlapping):
                self.edge_strips.append(Box(stack.x1, stack.y0, die.x1, stack.y1))

    def region(self, box):
        if any(box.inside(macro) for macro in self.macros.values()):
            return "over macros"
        if any(box.overlaps(pin_band) for pin_band in self.pin_bands):
            return "macro pin edges"
        x, y = (box.x0 + box.x1) / 2, (box.y0 + box.y1) / 2
        for gap in self.gaps:
            if gap.contains(x, y):
                return "gaps beside macros" if self.flanked(gap, y) else "gap ends"
        if any(corridor.contains(x, y) for corridor in self.corridors):
            return "corridors"
        if any(channel.contains(x, y) for channel in self.channels):
            return "channels"
        if any(strip.contains(x, y) for strip in self.edge_strips):
            return "die edge strips"
        if any(box.overlaps(ring) for ring in self.rings):
            return "other macro edges"
        return "open rows"


    def flanked(self, gap, y):
        west = east = False
        for macro in self.macros.values():
            if macro.y0 - self.halo <= y <= macro.y1 + self.halo:
                west = west or abs(macro.x1 - gap.x0) < 1
                east = east or abs(macro.x0 - gap.x1) < 1
        return west and east


def read_gcells(path):
    gcells = []
    with open(path) as stream:
        for row in csv.DictReader(stream):
            gcells.append((row["layer"], row["direction"], Box(*(float(row[key]) for key in ("x0", "y0", "x1", "y1"))),
                           float(row["capacity"]), float(row["usage"])))
    if not gcells:
        sys.exit(f"congestion_map: no GCells in {path}")
    return gcells


# Wire of the detailed route: length of every routed segment by layer and
# GCell, and the part of it that lies off the layer's tracks, from the NETS
# section of a DEF (supply nets excluded).
def read_routes(path, grid_x, grid_y, directions):
    units = None
    tracks = {}
    length = collections.defaultdict(float)
    off_track = collections.defaultdict(float)
    layer_length = collections.defaultdict(float)
    layer_off_track = collections.defaultdict(float)
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    in_nets = False
    with open(path) as stream:
        for line in stream:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("TRACKS"):
                fields = line.split()
                axis, start, step, layer = fields[1], int(fields[2]), int(fields[6]), fields[8]
                tracks[(layer, axis)] = (start, step)
            elif line.startswith("NETS"):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets:
                text = line.strip()
                if text.startswith("+ ROUTED"):
                    text = text[len("+ ROUTED"):].strip()
                elif text.startswith("NEW"):
                    text = text[3:].strip()
                else:
                    continue
                layer = text.split()[0]
                if layer not in directions or "RECT" in text:
                    continue
                points = point.findall(text)
                if len(points) < 2:
                    continue
                x, y = int(points[0][0]), int(points[0][1])
                for next_x, next_y in points[1:]:
                    x1 = x if next_x == "*" else int(next_x)
                    y1 = y if next_y == "*" else int(next_y)
                    add_segment(layer, x, y, x1, y1, units, tracks, directions[layer], grid_x, grid_y,
                                length, off_track, layer_length, layer_off_track)
                    x, y = x1, y1
    if units is None:
        sys.exit(f"congestion_map: no units in {path}")
    return length, off_track, layer_length, layer_off_track


def add_segment(layer, x0, y0, x1, y1, units, tracks, direction, grid_x, grid_y, length, off_track,
                layer_length, layer_off_track):
    vertical = x0 == x1
    if (vertical and y0 == y1) or (not vertical and y0 != y1):
        return
    if vertical:
        axis, across, low, high, lines, crossing = "X", x0, min(y0, y1), max(y0, y1), grid_y, grid_x
    else:
        axis, across, low, high, lines, crossing = "Y", y0, min(x0, x1), max(x0, x1), grid_x, grid_y
    start, step = tracks.get((layer, axis), (0, 1))
    is_off = vertical == (direction == "vertical") and (across - start) % step != 0
    low, high = low / units, high / units
    across_index = next_index(crossing, across / units)
    layer_length[layer] += high - low
    if is_off:
        layer_off_track[layer] += high - low
    index = next_index(lines, low)
    while index < len(lines) - 1 and lines[index] < high:
        part = min(high, lines[index + 1]) - max(low, lines[index])
        if part > 0:
            key = (layer, across_index, index) if vertical else (layer, index, across_index)
            length[key] += part
            if is_off:
                off_track[key] += part
        index += 1


def next_index(lines, value):
    low, high = 0, len(lines) - 1
    while low < high - 1:
        middle = (low + high) // 2
        if lines[middle] <= value:
            low = middle
        else:
            high = middle
    return low


def read_adjustments(path):
    adjustments = {}
    with open(path) as stream:
        for row in csv.DictReader(stream):
            adjustments[row["layer"]] = float(row["adjustment"])
    return adjustments


# The router counts the tracks that the derating holds back as used, and
# blockages too, so only usage less this reserve can be wire.
def reserve(capacity, adjustment):
    return capacity - math.floor(capacity * (1.0 - adjustment) + 1e-9)


def draw(path, die, macros, floorplan, overflow_cells, width):
    import klayout.db as db
    import klayout.lay as lay

    layout = db.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("congestion")
    layers = {}
    styles = {
        "gaps": (0xC9E3F5, 0xC9E3F5, 0),
        "channels": (0xF6EFC4, 0xF6EFC4, 0),
        "macros": (0x505050, 0xBDBDBD, 0),
        "die": (0x000000, 0xFFFFFF, 1),
    }
    for name, colour in LAYER_COLOURS.items():
        styles[name] = (colour, colour, 0)
    shapes = {
        "gaps": floorplan.gaps + floorplan.corridors,
        "channels": floorplan.channels,
        "macros": list(macros.values()),
        "die": [die],
    }
    shapes.update(overflow_cells)

    # legend in a strip under the die
    labels = {name: f"{name} overflow" for name in LAYER_COLOURS}
    labels.update({"macros": "macros", "channels": "channels", "gaps": "gaps and corridors"})
    styles["text"] = (0x000000, 0xFFFFFF, 1)
    texts = []
    unit = (die.x1 - die.x0) / sum(len(label) + 5 for label in labels.values())
    swatch = 0.012 * (die.x1 - die.x0)
    base = die.y0 - 0.045 * (die.x1 - die.x0)
    x = die.x0
    for name, label in labels.items():
        shapes.setdefault(name, []).append(Box(x, base, x + swatch, base + swatch))
        texts.append(db.DText(label, db.DTrans(db.DVector(x + 1.5 * swatch, base))))
        x += (len(label) + 5) * unit

    for number, name in enumerate(styles, start=1):
        layers[name] = layout.layer(number, 0, name)
        for box in shapes.get(name, []):
            top.shapes(layers[name]).insert(db.DBox(box.x0, box.y0, box.x1, box.y1))
    for text in texts:
        top.shapes(layers["text"]).insert(text)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for name, (frame, fill, pattern) in styles.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{list(styles).index(name) + 1}/0@{index + 1}"
        node.frame_color, node.fill_color, node.dither_pattern, node.width = frame, fill, pattern, 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    margin = 0.01 * die.x1
    area = db.DBox(die.x0 - margin, base - margin, die.x1 + margin, die.y1 + margin)
    height = round(width * area.height() / area.width())
    view.save_image_with_options(path, width, height, 0, 0, 0, area, False)


def main():
    parser = argparse.ArgumentParser(description="global-route overflow by layer and region, with a picture")
    parser.add_argument("folder", help="output folder of scripts/congestion_report.tcl")
    parser.add_argument("--def", dest="def_file", help="routed DEF of the stage, for the wire of the detailed route")
    parser.add_argument("--adjustments", help="derating by layer; default adjustments.csv of the folder")
    parser.add_argument("--halo", type=float, default=10.0, help="depth of the macro edge bands, um")
    parser.add_argument("--gap-reach", type=float, default=120.0, help="widest gap between two stacks, um")
    parser.add_argument("--edge-reach", type=float, default=150.0,
                        help="widest strip between a stack and the die edge, um")
    parser.add_argument("--tile", type=float, default=72.0, help="side of the squares of the hot-spot list, um")
    parser.add_argument("--image", help="PNG file of the die")
    parser.add_argument("--image-width", type=int, default=1000)
    parser.add_argument("--table", help="file for the tables")
    arguments = parser.parse_args()

    macros, die = read_macros(f"{arguments.folder}/macros.csv")
    edges = pin_edges(f"{arguments.folder}/macro_pins.csv", macros)
    floorplan = Floorplan(macros, die, edges, arguments.halo, arguments.gap_reach, arguments.edge_reach)
    adjustments = read_adjustments(arguments.adjustments or f"{arguments.folder}/adjustments.csv")
    gcells = read_gcells(f"{arguments.folder}/gcells.csv")
    grid_x = sorted({box.x0 for _, _, box, _, _ in gcells} | {die.x1})
    grid_y = sorted({box.y0 for _, _, box, _, _ in gcells} | {die.y1})
    directions = {layer: direction for layer, direction, _, _, _ in gcells}
    layers = [name for name in LAYER_COLOURS if name in directions]
    lines = []
    faults = []

    # At the macro pin edges the router holds back less than the derating,
    # anywhere else a GCell that uses fewer tracks than the reserve means
    # that the derating read in is not the router's.
    region_of = {}
    short = collections.Counter()
    for layer, _, box, capacity, usage in gcells:
        if usage < reserve(capacity, adjustments.get(layer, 0.0)):
            key = (box.x0, box.y0)
            if key not in region_of:
                region_of[key] = floorplan.region(box)
            short[(layer, region_of[key] == "macro pin edges")] += 1
    for (layer, at_pins), count in sorted(short.items()):
        if at_pins:
            lines.append(f"{layer}: {count} GCells at macro pin edges use fewer tracks than the derating holds back")
        else:
            faults.append(f"{layer}: {count} GCells use fewer tracks than the derating holds back")

    overflow = collections.defaultdict(float)
    overflow_gcells = collections.defaultdict(int)
    overflow_cells = collections.defaultdict(list)
    hot = collections.defaultdict(list)
    tiles = collections.defaultdict(lambda: collections.Counter())
    for layer, _, box, capacity, usage in gcells:
        if usage <= capacity:
            continue
        key = (box.x0, box.y0)
        if key not in region_of:
            region_of[key] = floorplan.region(box)
        region = region_of[key]
        overflow[(layer, region)] += usage - capacity
        overflow_gcells[(layer, region)] += 1
        overflow_cells[layer].append(box)
        hot[(layer, region)].append((box, capacity, usage))
        tile = (int(box.x0 // arguments.tile), int(box.y0 // arguments.tile))
        tiles[tile][layer] += usage - capacity
        tiles[tile][region] += usage - capacity
    total = sum(overflow.values())

    notes, lines = lines, []
    sides = collections.Counter(edge for edge, _ in edges.values())
    pins = sum(count for _, count in edges.values())
    lines.append(f"macros {len(macros)}, signal pins {pins}, pin edges "
                 + ", ".join(f"{side} {count}" for side, count in sorted(sides.items()))
                 + f", stacks {len(floorplan.stacks)}, channels {len(floorplan.channels)}, gaps {len(floorplan.gaps)}"
                 + f", corridors {len(floorplan.corridors)}")
    lines.append("derating " + ", ".join(f"{layer} {adjustments.get(layer, 0.0):.2f}" for layer in layers))
    lines.extend(notes)
    lines.append("")
    lines.append("overflow (tracks over the derated capacity) by region and layer, GCells in brackets")
    lines.append(f"{'region':<19}" + "".join(f"{layer:>14}" for layer in layers) + f"{'total':>8}{'share':>8}")
    layer_totals = collections.Counter()
    for region in REGIONS:
        row = f"{region:<19}"
        region_total = 0.0
        for layer in layers:
            value = overflow.get((layer, region), 0.0)
            row += f"{value:>7.0f} ({overflow_gcells.get((layer, region), 0):>4})"
            region_total += value
            layer_totals[layer] += value
        share = 100.0 * region_total / total if total else 0.0
        lines.append(row + f"{region_total:>8.0f}{share:>7.1f}%")
    lines.append(f"{'total':<19}" + "".join(f"{layer_totals[layer]:>7.0f}       " for layer in layers)
                 + f"{total:>8.0f}")

    lines.append("")
    lines.append(f"hot spots: overflow in squares of {arguments.tile:g} um, largest first")
    ranked = sorted(tiles.items(), key=lambda item: -sum(item[1][layer] for layer in layers))
    for (i, j), counts in ranked[:10]:
        by_layer = ", ".join(f"{layer} {counts[layer]:.0f}" for layer in layers if counts[layer])
        by_region = ", ".join(f"{region} {counts[region]:.0f}" for region in REGIONS if counts[region])
        lines.append(f"  x {i * arguments.tile:7.1f} to {(i + 1) * arguments.tile:7.1f}, y {j * arguments.tile:7.1f}"
                     f" to {(j + 1) * arguments.tile:7.1f}: {sum(counts[layer] for layer in layers):4.0f} "
                     f"({by_layer}; {by_region})")

    if arguments.def_file:
        length, off_track, layer_length, layer_off_track = read_routes(arguments.def_file, grid_x, grid_y, directions)

        def filled(layer, box):
            i = next_index(grid_x, (box.x0 + box.x1) / 2)
            j = next_index(grid_y, (box.y0 + box.y1) / 2)
            span = (box.y1 - box.y0) if directions[layer] == "vertical" else (box.x1 - box.x0)
            return length.get((layer, i, j), 0.0) / span, off_track.get((layer, i, j), 0.0) / span

        lines.append("")
        lines.append("overflowing GCells, means per GCell: tracks of the layer, what the derating leaves, the global")
        lines.append("route's wires (at most: usage less the derating's reserve), and the detailed route's wire as")
        lines.append("tracks filled end to end (mean and largest) with its share off the layer's tracks")
        lines.append(f"{'layer':<8}{'region':<19}{'GCells':>7}{'tracks':>8}{'derated':>8}{'global':>8}"
                     f"{'detailed':>9}{'largest':>8}{'off track':>10}")
        for layer in layers:
            adjustment = adjustments.get(layer, 0.0)
            for region in REGIONS:
                cells = hot.get((layer, region))
                if not cells:
                    continue
                wires = [filled(layer, box) for box, _, _ in cells]
                tracks = sum(capacity for _, capacity, _ in cells) / len(cells)
                derated = sum(capacity - reserve(capacity, adjustment) for _, capacity, _ in cells) / len(cells)
                routed = sum(usage - reserve(capacity, adjustment) for _, capacity, usage in cells) / len(cells)
                used = [wire for wire, _ in wires]
                off = sum(part for _, part in wires)
                share = 100.0 * off / sum(used) if sum(used) else 0.0
                lines.append(f"{layer:<8}{region:<19}{len(cells):>7}{tracks:>8.1f}{derated:>8.1f}{routed:>8.1f}"
                             f"{sum(used) / len(used):>9.1f}{max(used):>8.1f}{share:>9.1f}%")

        lines.append("")
        lines.append("gaps, the GCell row of most overflow: tracks across the gap, what the derating leaves, the")
        lines.append("global route's wires (at most) and the detailed route's wire as tracks filled end to end")
        vertical = [layer for layer in layers if directions[layer] == "vertical"]
        by_cell = {(layer, box.x0, box.y0): (box, capacity, usage) for layer, _, box, capacity, usage in gcells}
        for gap in sorted(floorplan.gaps, key=lambda item: (item.x0, item.y0)):
            columns = [x for x in grid_x[:-1] if gap.x0 <= x + (grid_x[1] - grid_x[0]) / 2 <= gap.x1]
            best = None
            for y in grid_y[:-1]:
                if not gap.y0 <= y <= gap.y1:
                    continue
                sums = {}
                for layer in vertical:
                    entry = [0.0, 0.0, 0.0, 0.0, 0.0]
                    for x in columns:
                        if (layer, x, y) not in by_cell:
                            continue
                        box, capacity, usage = by_cell[(layer, x, y)]
                        share = reserve(capacity, adjustments.get(layer, 0.0))
                        entry[0] += capacity
                        entry[1] += capacity - share
                        entry[2] += usage - share
                        entry[3] += filled(layer, box)[0]
                        entry[4] += max(0.0, usage - capacity)
                    sums[layer] = entry
                excess = sum(entry[4] for entry in sums.values())
                if best is None or excess > best[0]:
                    best = (excess, y, sums)
            if best is None:
                continue
            excess, y, sums = best
            parts = "; ".join(f"{layer} {entry[0]:.0f} / {entry[1]:.0f} / {entry[2]:.0f} / {entry[3]:.0f}"
                              for layer, entry in sums.items())
            lines.append(f"  x {gap.x0:.2f} to {gap.x1:.2f} ({gap.x1 - gap.x0:.2f} um), row y {y:.1f}: "
                         f"overflow {excess:.0f}; {parts}")

        lines.append("")
        lines.append("detailed route by layer: wire length and its share off the layer's tracks")
        for layer in layers:
            wire = layer_length.get(layer, 0.0)
            share = 100.0 * layer_off_track.get(layer, 0.0) / wire if wire else 0.0
            lines.append(f"{layer:<8}{wire:>12.0f} um{share:>8.1f}% off track")

    for fault in faults:
        lines.append(f"fault: {fault}")
    text = "\n".join(lines)
    print(text)
    if arguments.table:
        with open(arguments.table, "w") as stream:
            stream.write(text + "\n")
    if arguments.image:
        draw(arguments.image, die, macros, floorplan, overflow_cells, arguments.image_width)
        print(f"picture {arguments.image}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
