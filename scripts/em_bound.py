#!/usr/bin/env python3
"""Bound the supply grid's DC current density from the sign-off's drop analysis."""

import argparse
import bisect
import collections
import csv
import re
import sys

# The drop analysis lists the current of every grid segment, but not its width or a via's cut count. Each
# layer's largest current is therefore held against its limit at the layer's minimum width, and each via's
# against the limit of a single cut. Both bounds are pessimistic, so a pass needs no shape data.


def read_limits(lef_path):
    """{layer: (kind, DC limit in mA per um or per cut, minimum width in um or None)} of the technology LEF."""
    limits = {}
    layer = kind = width = density = None
    with open(lef_path) as stream:
        for line in stream:
            line = line.split("#")[0].strip()
            found = re.match(r"LAYER\s+(\S+)$", line)
            if found:
                layer, kind, width, density = found.group(1), None, None, None
                continue
            if layer is None:
                continue
            found = re.match(r"TYPE\s+(\w+)\s*;", line)
            if found:
                kind = found.group(1)
            found = re.match(r"WIDTH\s+([0-9.]+)\s*;", line)
            if found and width is None:
                width = float(found.group(1))
            found = re.match(r"DCCURRENTDENSITY\s+AVERAGE\s+([0-9.]+)\s*;", line)
            if found:
                density = float(found.group(1))
            if line == f"END {layer}":
                if density is not None and kind in ("ROUTING", "CUT"):
                    if kind == "ROUTING" and width is None:
                        raise ValueError(f"{lef_path}: layer {layer} has a current limit but no width")
                    limits[layer] = (kind, density, width)
                layer = None
    if not limits:
        raise ValueError(f"{lef_path}: no DCCURRENTDENSITY found")
    return limits


def cut_between(lower, upper, limits):
    """The cut layer that joins two routing layers, by the LEF's layer order."""
    names = list(limits)
    if lower in names and upper in names:
        between = names[names.index(lower) + 1:names.index(upper)]
        cuts = [name for name in between if limits[name][0] == "CUT"]
        if len(cuts) == 1:
            return cuts[0]
    return None


def largest_currents(csv_path):
    """{layer or (lower, upper): largest current in mA} of one net's segment list."""
    largest = collections.defaultdict(float)
    with open(csv_path, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if not header or header[-1].strip() != "Current":
            raise ValueError(f"{csv_path}: not a current list (header {header})")
        for number, row in enumerate(rows, 2):
            if len(row) != 7:
                raise ValueError(f"{csv_path}:{number}: unreadable row {row}")
            try:
                current = abs(float(row[6])) * 1e3
            except ValueError:
                raise ValueError(f"{csv_path}:{number}: unreadable current {row[6]!r}") from None
            key = row[0] if row[0] == row[3] else (row[0], row[3])
            largest[key] = max(largest[key], current)
    if not largest:
        raise ValueError(f"{csv_path}: no segments")
    return largest


def read_cells(lef_paths):
    """{master: (width, height in um, draws current)} of the cell and macro LEFs."""
    cells = {}
    for lef_path in lef_paths:
        master = None
        with open(lef_path) as stream:
            for line in stream:
                line = line.split("#")[0].strip()
                found = re.match(r"MACRO\s+(\S+)$", line)
                if found:
                    master, kind = found.group(1), ""
                    continue
                if master is None:
                    continue
                found = re.match(r"CLASS\s+([^;]+);", line)
                if found:
                    kind = found.group(1).split()
                found = re.match(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", line)
                if found:
                    # Fill and decap cells (SPACER) and antenna diodes take no DC current.
                    cells[master] = (float(found.group(1)), float(found.group(2)),
                                     not {"SPACER", "ANTENNACELL"} & set(kind))
                if line == f"END {master}":
                    master = None
    if not cells:
        raise ValueError(f"no MACRO with a SIZE in {' '.join(lef_paths)}")
    return cells


def read_layout(def_path, net_names):
    """Placed cells, and each net's Metal1 rails and the via stacks that feed them, from the DEF (in um)."""
    with open(def_path) as stream:
        text = stream.read()
    found = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not found:
        raise ValueError(f"{def_path}: no UNITS DISTANCE")
    scale = float(found.group(1))

    bottom = {}
    vias = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.S | re.M)
    for statement in (vias.group(1).split(";") if vias else []):
        found = re.search(r"-\s+(\S+).*\+\s*LAYERS\s+(\S+)\s+\S+\s+(\S+)", statement, re.S)
        if found:
            bottom[found.group(1)] = found.group(2)

    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{def_path}: no COMPONENTS")
    placed = []
    for statement in section.group(1).split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                          statement, re.S)
        if found:
            placed.append((found.group(1).replace("\\", ""), found.group(2),
                           int(found.group(3)) / scale, int(found.group(4)) / scale))

    rails = {name: collections.defaultdict(list) for name in net_names}
    feeds = {name: collections.defaultdict(list) for name in net_names}
    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{def_path}: no SPECIALNETS")
    for statement in section.group(1).split(";"):
        found = re.match(r"\s*-\s+(\S+)", statement)
        if not found or found.group(1) not in rails:
            continue
        name = found.group(1)
        for wire in re.split(r"\+\s*ROUTED|\bNEW\b", statement)[1:]:
            rail = re.match(r"\s*Metal1\s+\d+\s.*?FOLLOWPIN\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*"
                            r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)", wire, re.S)
            if rail:
                x0, y = int(rail.group(1)), int(rail.group(2))
                x1 = x0 if rail.group(3) == "*" else int(rail.group(3))
                rails[name][y].append((min(x0, x1) / scale, max(x0, x1) / scale))
                continue
            via = re.match(r"\s*\S+\s+\d+\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)\s*$", wire, re.S)
            if via and bottom.get(via.group(3)) == "Metal1":
                feeds[name][int(via.group(2))].append(int(via.group(1)) / scale)
    for name in net_names:
        if not rails[name]:
            raise ValueError(f"{def_path}: net {name} has no Metal1 rails")
    return scale, placed, rails, feeds


def metal1_segments(csv_path):
    """(current in mA, x0, y0, x1, y1) of every Metal1 segment of one net's list."""
    segments = []
    with open(csv_path, newline="") as stream:
        rows = csv.reader(stream)
        next(rows, None)
        for row in rows:
            if row[0] == "Metal1" and row[3] == "Metal1":
                segments.append((abs(float(row[6])) * 1e3, float(row[1]), float(row[2]), float(row[4]),
                                 float(row[5])))
    return segments


def rail_sections(name, segments, layout, cells, bound, count):
    """The worst segment of each stretch of rail between two feeds, or between a feed and a rail end."""
    scale, placed, rails, feeds = layout
    levels = sorted(rails[name])
    reach = 2.0
    worst = {}
    for segment in segments:
        current, x0, y0, x1, y1 = segment
        middle = (x0 + x1) / 2
        # Pin stubs cross their rail, so a segment goes to the nearest rail that holds its middle.
        best = None
        low = bisect.bisect_left(levels, round((min(y0, y1) - reach) * scale))
        high = bisect.bisect_right(levels, round((max(y0, y1) + reach) * scale))
        for rail_y in levels[low:high]:
            for start, end in rails[name][rail_y]:
                distance = abs(rail_y / scale - (y0 + y1) / 2)
                if start <= middle <= end and (best is None or distance < best[0]):
                    best = (distance, rail_y, start, end)
        if best is None:
            key = (None, round(middle, 2), round(y0, 2))
            bounds = (middle, middle, 0)
        else:
            _, rail_y, start, end = best
            stops = sorted(x for x in feeds[name].get(rail_y, ()) if start <= x <= end)
            ends = [start] + stops + [end]
            place = max(i for i in range(len(ends) - 1) if ends[i] <= middle)
            left, right = ends[place], ends[place + 1]
            fed = (place > 0) + (place + 1 < len(ends) - 1)
            key = (rail_y, left, right)
            bounds = (left, right, fed, start, end, stops)
        if key not in worst or current > worst[key][0]:
            worst[key] = (current, segment, bounds)
    sections = []
    for key, (current, segment, bounds) in sorted(worst.items(), key=lambda item: -item[1][0])[:count]:
        rail_y = key[0]
        x = (segment[1] + segment[3]) / 2
        y = (segment[2] + segment[4]) / 2
        near = []
        if rail_y is not None:
            left, right = bounds[0], bounds[1]
            for inst, master, cell_x, cell_y in placed:
                width, height, draws = cells[master]
                if not draws or cell_x > right or cell_x + width < left:
                    continue
                if round(cell_y * scale) == rail_y or round((cell_y + height) * scale) == rail_y:
                    gap = max(cell_x - x, x - cell_x - width, 0.0)
                    near.append((gap, inst, master, cell_x))
        near.sort()
        sections.append((current / bound, name, x, y, rail_y, bounds, near[:4]))
    return sections


def report_sections(sections, scale, count):
    """Print the worst rail sections of all nets, with the cells nearest their worst segment."""
    print("worst Metal1 rail sections, each between two feeds (via stacks) or a feed and a rail end")
    print(f"{'net':4} {'share':>6} {'x um':>8} {'y um':>8} {'rail x um':>17} {'section x um':>17} "
          f"{'fed':>5}  nearest cells (master, x um)")
    for share, name, x, y, rail_y, bounds, near in sorted(sections, key=lambda item: -item[0])[:count]:
        if rail_y is None:
            print(f"{name:4} {share:6.1%} {x:8.2f} {y:8.2f} {'no rail':>17}")
            continue
        left, right, fed, start, end, stops = bounds
        sides = {0: "none", 1: "one", 2: "both"}[fed]
        cells = ", ".join(f"{inst} ({master}, {cell_x:.2f})" for _, inst, master, cell_x in near) or "none"
        print(f"{name:4} {share:6.1%} {x:8.2f} {rail_y / scale:8.2f} {f'{start:.2f}-{end:.2f}':>17} "
              f"{f'{left:.2f}-{right:.2f}':>17} {sides:>5}  {cells}")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="technology LEF with DCCURRENTDENSITY")
    parser.add_argument("--net", nargs=2, action="append", required=True, metavar=("NAME", "CSV"),
                        help="a net's segment currents from the sign-off's drop analysis (ir/NET.current.csv)")
    parser.add_argument("--def", dest="layout", metavar="DEF",
                        help="the analysed layout, to report where the worst Metal1 segments lie")
    parser.add_argument("--cell-lef", action="append", default=[], metavar="LEF",
                        help="cell and macro LEF for the cells' sizes (with --def)")
    parser.add_argument("--sections", type=int, default=10, help="rail sections to report (with --def)")
    parser.add_argument("--limit", type=float, default=1.0,
                        help="largest share of the bound that passes (default 1.0, the LEF's limit)")
    args = parser.parse_args(argv)
    faults = []
    worst = None
    sections = None
    try:
        limits = read_limits(args.lef)
        nets = [(name, largest_currents(path)) for name, path in args.net]
        if args.layout:
            if not args.cell_lef:
                raise ValueError("--def needs --cell-lef for the cells' sizes")
            cells = read_cells(args.cell_lef)
            layout = read_layout(args.layout, [name for name, _ in args.net])
            unknown = sorted({master for _, master, _, _ in layout[1] if master not in cells})
            if unknown:
                raise ValueError(f"no LEF size for {len(unknown)} masters, such as {unknown[0]}")
            if "Metal1" not in limits:
                raise ValueError(f"{args.lef}: Metal1 has no current limit")
            bound = limits["Metal1"][1] * limits["Metal1"][2]
            sections = []
            for name, path in args.net:
                sections += rail_sections(name, metal1_segments(path), layout, cells, bound, args.sections)
    except (OSError, ValueError) as error:
        print(f"EM BOUND FAIL {error}")
        return 1
    print(f"{'net':4} {'layer':22} {'largest mA':>10} {'bound mA':>9} {'share':>7}")
    for name, largest in nets:
        for key, current in sorted(largest.items(), key=lambda item: str(item[0])):
            if isinstance(key, tuple):
                layer = cut_between(*key, limits)
                label = f"{key[0]}-{key[1]}"
                if layer is None:
                    faults.append(f"{name}: no single cut layer between {key[0]} and {key[1]}")
                    continue
                bound = limits[layer][1]
            else:
                layer = label = key
                if layer not in limits:
                    faults.append(f"{name}: layer {layer} has no current limit")
                    continue
                _, density, width = limits[layer]
                bound = density * width
            share = current / bound
            print(f"{name:4} {label:22} {current:10.4f} {bound:9.3f} {share:7.1%}")
            if worst is None or share > worst[0]:
                worst = (share, name, label)
            if share >= 1.0 or share > args.limit:
                against = f"{bound:.3f} mA" if args.limit >= 1.0 else f"{args.limit:.0%} of {bound:.3f} mA"
                faults.append(f"{name} {label}: {current:.4f} mA against {against}")
    if sections is not None:
        report_sections(sections, layout[0], args.sections)
    if faults:
        for fault in faults:
            print(f"fault: {fault}")
        print(f"EM BOUND FAIL {len(faults)} faults")
        return 1
    limit = "" if args.limit >= 1.0 else f", limit {args.limit:.0%}"
    print(f"EM BOUND PASS worst {worst[0]:.1%} of the bound ({worst[1]} {worst[2]}){limit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
