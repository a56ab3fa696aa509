#!/usr/bin/env python3
# Layers below Metal1 of two GDS files of one block, after a metal-only ECO
import argparse
import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

METALS = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
          "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]


class LayoutError(Exception):
    pass


def read_layer_names(path):
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name = entry.findtext("name") or ""
        layer, _, datatype = (entry.findtext("source") or "").partition("/")
        if name and layer.isdigit() and datatype.isdigit():
            names[(int(layer), int(datatype))] = name
    return names


def layer_name(names, key):
    if key in names:
        return names[key]
    base = {name.partition(".")[0] for number, name in names.items() if number[0] == key[0]}
    return f"{base.pop()}.{key[1]}" if len(base) == 1 else "unnamed"


def load(path, top_name):
    if not os.path.isfile(path):
        raise LayoutError(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        print(str(error).splitlines()[0])
        raise LayoutError(f"cannot read {path}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise LayoutError(f"no top cell {top_name} in {path}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise LayoutError(f"{len(tops)} top cells in {path}, name one with --top")
        top = tops[0]

    # layers with shapes or labels under the top cell
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not top.begin_shapes_rec(index).at_end():
            layers[(info.layer, info.datatype)] = index
    print(f"{path}: top cell {top.name}, dbu {layout.dbu} um, {len(layers)} layers")
    return layout, top, layers


def side(loaded, key, store):
    _, top, layers = loaded
    index = layers.get(key)
    if index is None:
        return db.Region(), db.Texts()
    return db.Region(top.begin_shapes_rec(index), store), db.Texts(top.begin_shapes_rec(index), store)


def missing_texts(texts, other):
    # Labels become 2 dbu squares that carry their string as a property, so the
    # property-bound NOT finds moved and renamed labels without flattening them.
    return texts.polygons(1, 1).not_(other.polygons(1, 1), db.Region.SamePropertiesConstraint)


def main():
    parser = argparse.ArgumentParser(description="compare every layer below Metal1 of two GDS files")
    parser.add_argument("base", help="base GDS")
    parser.add_argument("eco", help="GDS after the metal-only ECO")
    parser.add_argument("--top", help="top cell; default the only top cell")
    default_properties = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                      "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    parser.add_argument("--layer-properties", default=default_properties, help="kit's KLayout .lyp")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    # layer names from the kit
    try:
        names = read_layer_names(args.layer_properties)
    except (OSError, ElementTree.ParseError) as error:
        print(f"cannot read layer properties: {error}")
        print("BASE LAYERS FAIL no layer names")
        return 1
    metal_numbers = {}
    for (layer, datatype), name in names.items():
        if name.partition(".")[0] in METALS:
            metal_numbers.setdefault(name.partition(".")[0], set()).add(layer)
    missing = [metal for metal in METALS if len(metal_numbers.get(metal, ())) != 1]
    if missing:
        print(f"{args.layer_properties}: no single layer number for {', '.join(missing)}")
        print("BASE LAYERS FAIL no metal layer set")
        return 1
    excluded = {metal_numbers[metal].pop(): metal for metal in METALS}
    print(f"layer names: {args.layer_properties} ({len(names)} entries)")

    # both layouts
    try:
        base = load(args.base, args.top)
        eco = load(args.eco, args.top)
    except LayoutError as error:
        print(f"BASE LAYERS FAIL {error}")
        return 1
    if base[0].dbu != eco[0].dbu:
        print(f"database units differ: {base[0].dbu} and {eco[0].dbu} um")
        print("BASE LAYERS FAIL database units differ")
        return 1
    dbu = base[0].dbu

    # XOR per layer, hierarchical
    keys = sorted(set(base[2]) | set(eco[2]))
    compared = [key for key in keys if key[0] not in excluded]
    store = db.DeepShapeStore()
    store.threads = args.threads
    print()
    print(f"{'layer':<22} {'gds':>7} {'shapes base':>12} {'shapes eco':>12} "
          f"{'texts base':>10} {'texts eco':>10} {'xor um2':>12}  result")
    differ = []
    for key in compared:
        base_region, base_texts = side(base, key, store)
        eco_region, eco_texts = side(eco, key, store)
        xor = base_region ^ eco_region
        area = xor.area() * dbu * dbu
        base_only = missing_texts(base_texts, eco_texts).count()
        eco_only = missing_texts(eco_texts, base_texts).count()
        if key not in eco[2]:
            result = "only in base"
        elif key not in base[2]:
            result = "only in eco"
        elif not xor.is_empty() or base_only or eco_only:
            result = "differs"
        else:
            result = "same"
        name = layer_name(names, key)
        if result != "same":
            differ.append((name, key, xor, base_only, eco_only))
        print(f"{name:<22} {key[0]:>3}/{key[1]:<3} {base_region.count():>12} {eco_region.count():>12} "
              f"{base_texts.count():>10} {eco_texts.count():>10} {area:>12.4f}  {result}")

    # excluded layers
    print()
    print("excluded metal and via layers:")
    for number, metal in excluded.items():
        found = sorted({key[1] for key in keys if key[0] == number})
        present = " ".join(str(datatype) for datatype in found) or "none"
        print(f"  {metal:<10} {number:>3}  datatypes in the files: {present}")

    # where they differ
    if differ:
        print()
    for name, key, xor, base_only, eco_only in differ:
        box = xor.bbox().to_dtype(dbu)
        where = f" within {box}" if not xor.is_empty() else ""
        print(f"{name} {key[0]}/{key[1]}: {xor.count()} XOR polygons{where}, "
              f"{base_only} texts only in base, {eco_only} only in eco")

    print()
    if not compared:
        print("BASE LAYERS FAIL no layer compared")
        return 1
    if differ:
        print(f"BASE LAYERS FAIL {len(differ)} of {len(compared)} layers differ")
        return 1
    print(f"BASE LAYERS PASS {len(compared)} layers identical")
    return 0


if __name__ == "__main__":
    sys.exit(main())
