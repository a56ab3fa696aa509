#!/usr/bin/env python3
"""Write a bad input for the base-layer check (scripts/check_base_layers.py).

The copy of the base GDS gets a 0.16 um Cont square inside the first logic
cell of the top cell, where the base has no Cont, and the metal edits below.
The check must fail on it and name Cont.drawing 6/0 alone.

With --metal-only the copy gets the metal edits alone, and the check must
pass: one 0.2 um square on each of Metal1 to Metal5 and Via1 to Via4 where
that layer is empty, one Metal1 label, and one top-level Metal2 shape removed.

    $PYTHON_EXE tests/cases/base_layers/make_bad_gds.py BASE.gds OUT.gds [--metal-only]

Write OUT.gds outside the repository (/var/cache/psa-build/base_layers_test/).
"""

import argparse

import klayout.db as db

# kit layer numbers, drawing datatype 0
CONT = 6
METALS = {"Metal1": 8, "Via1": 19, "Metal2": 10, "Via2": 29, "Metal3": 30,
          "Via3": 49, "Metal4": 50, "Via4": 66, "Metal5": 67}
METAL1_TEXT = (8, 25)


def free_box(layout, top, layer, near, size):
    # first spot on a 0.2 um grid over the cell that the layer leaves empty
    index = layout.layer(layer, 0)
    side = int(round(size / layout.dbu))
    step = int(round(0.2 / layout.dbu))
    for row in range((near.height() - side) // step + 1):
        for column in range((near.width() - side) // step + 1):
            corner = db.Point(near.left + column * step, near.bottom + row * step)
            box = db.Box(corner, corner + db.Vector(side, side))
            used = db.Region(top.begin_shapes_rec_touching(index, box.enlarged(1, 1)))
            if (db.Region(box) & used).is_empty():
                return index, box
    raise SystemExit(f"no free spot for layer {layer} near {near}")


def main():
    parser = argparse.ArgumentParser(description="copy of a block GDS with one base-layer change")
    parser.add_argument("base")
    parser.add_argument("out")
    parser.add_argument("--top", default="psa")
    parser.add_argument("--metal-only", action="store_true", help="change only metal and via layers")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.base)
    top = layout.cell(args.top)
    logic = next(instance for instance in top.each_inst()
                 if instance.cell.name.startswith("sg13g2_")
                 and not any(word in instance.cell.name for word in ("fill", "decap", "tap", "sram")))
    near = logic.bbox()
    print(f"near {logic.cell.name} at {near.to_dtype(layout.dbu)}")

    # base-layer change
    if not args.metal_only:
        index, box = free_box(layout, top, CONT, near, 0.16)
        top.shapes(index).insert(box)
        print(f"added Cont {CONT}/0 {box.to_dtype(layout.dbu)}")

    # metal and via edits
    metal2 = top.shapes(layout.layer(METALS["Metal2"], 0))
    removed = next(iter(metal2.each()))
    print(f"removed Metal2 {removed.dbbox()}")
    metal2.erase(removed)
    for name, number in METALS.items():
        index, box = free_box(layout, top, number, near, 0.2)
        top.shapes(index).insert(box)
        print(f"added {name} {number}/0 {box.to_dtype(layout.dbu)}")
    label = db.Text("ECO_LABEL", db.Trans(near.center()))
    top.shapes(layout.layer(*METAL1_TEXT)).insert(label)
    print(f"added Metal1 label {METAL1_TEXT[0]}/{METAL1_TEXT[1]} at {near.center().to_dtype(layout.dbu)}")

    layout.write(args.out)
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
