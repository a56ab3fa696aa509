#!/usr/bin/env python3
# TopMetal2 shapes and wide-line spacing (TM2.bR) in a block's GDS
import argparse
import os
import sys

import klayout.db as db


def read_layer_map(path, name):
    found = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) < 4 or fields[0].startswith("#"):
                continue
            if fields[0] == name:
                found[fields[1]] = (int(fields[2]), int(fields[3]))
            elif fields[0] == "NAME" and fields[1] == name + "/PIN":
                found["LABEL"] = (int(fields[2]), int(fields[3]))
    return found


def parallel_run(pair):
    first, second = pair.first, pair.second
    if first.dx() == 0 and second.dx() == 0:
        low = max(min(first.y1, first.y2), min(second.y1, second.y2))
        high = min(max(first.y1, first.y2), max(second.y1, second.y2))
        return high - low
    if first.dy() == 0 and second.dy() == 0:
        low = max(min(first.x1, first.x2), min(second.x1, second.x2))
        high = min(max(first.x1, first.x2), max(second.x1, second.x2))
        return high - low
    return min(first.length(), second.length())


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 shapes and wide-line spacing in a GDS")
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell; default the only top cell")
    default_map = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                               "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map")
    parser.add_argument("--layer-map", default=default_map)
    parser.add_argument("--space", type=float, default=5.0, help="least space in um")
    parser.add_argument("--width", type=float, default=5.0, help="lines wider than this in um")
    parser.add_argument("--run", type=float, default=50.0, help="side by side for more than this in um")
    parser.add_argument("--list", type=int, default=20, help="violations to print")
    args = parser.parse_args()

    # layers from the kit's map
    layers = read_layer_map(args.layer_map, "TopMetal2")
    drawing = next((number for purposes, number in layers.items() if "NET" in purposes.split(",")), None)
    if drawing is None:
        print(f"no TopMetal2 drawing layer in {args.layer_map}")
        print("TM2 FAIL no layer")
        return 1
    metal = {number for purposes, number in layers.items()
             if {"NET", "PIN"} & set(purposes.split(","))}
    label = layers.get("LABEL")
    label_text = f"{label[0]}/{label[1]}" if label else "none"
    print(f"layer map {args.layer_map}: TopMetal2 drawing {drawing[0]}/{drawing[1]}, "
          f"metal datatypes {sorted(number[1] for number in metal)}, labels {label_text}")

    layout = db.Layout()
    layout.read(args.gds)
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            print(f"no cell {args.top} in {args.gds}")
            print("TM2 FAIL no top cell")
            return 1
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            print(f"{len(tops)} top cells in {args.gds}; name one with --top")
            print("TM2 FAIL no top cell")
            return 1
        top = tops[0]
    dbu = layout.dbu

    # every TopMetal2 datatype: shapes and labels, over the whole hierarchy
    shapes = 0
    labels = 0
    region = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != drawing[0]:
            continue
        count = 0
        texts = 0
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            if iterator.shape().is_text():
                texts += 1
            else:
                count += 1
            iterator.next()
        print(f"  {info.layer}/{info.datatype}: {count} shapes, {texts} labels")
        shapes += count
        labels += texts
        if (info.layer, info.datatype) in metal:
            region.insert(top.begin_shapes_rec(index))
    region.merge()
    print(f"TopMetal2 shapes outside labels: {shapes} (labels: {labels})")

    # Lines wider than the limit are what survives shrinking by half of it
    # and growing back. Spacing is then measured from every TopMetal2 edge to
    # theirs, and only facing edges with a longer parallel run count.
    half = int(round(args.width / 2 / dbu))
    wide = region.sized(-half).sized(half)
    space = int(round(args.space / dbu))
    least_run = int(round(args.run / dbu)) + 1
    pairs = region.separation_check(wide, space, False, db.Region.Projection, None, least_run, None, False)
    # Both shapes of a wide pair are in either region, so each pair is found
    # twice. Shielding is off for the same reason: the shape in the other
    # region would hide its own copy.
    unique = {}
    for pair in pairs.each():
        edges = sorted((min(edge.p1, edge.p2).to_s(), max(edge.p1, edge.p2).to_s())
                       for edge in (pair.first, pair.second))
        unique[tuple(edges)] = pair
    violations = sorted(unique.values(), key=lambda pair: (pair.distance(), -parallel_run(pair)))
    print(f"TM2.bR pairs closer than {args.space} um beside a line wider than {args.width} um "
          f"over more than {args.run} um: {len(violations)}")
    for pair in violations[:args.list]:
        box = pair.bbox()
        print(f"  space {pair.distance() * dbu:.3f} um, run {parallel_run(pair) * dbu:.3f} um, "
              f"at ({box.left * dbu:.3f} {box.bottom * dbu:.3f}) ({box.right * dbu:.3f} {box.top * dbu:.3f})")

    verdict = "PASS" if shapes == 0 and not violations else "FAIL"
    print(f"TM2 {verdict} shapes={shapes} labels={labels} spacing={len(violations)} gds={args.gds}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
