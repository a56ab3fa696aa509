#!/usr/bin/env python3
"""Write a bad input for the strict antenna check (scripts/klayout_decks.py antenna).

One sg13g2_inv_1 from the kit's cell layout, and a Metal1 line of 400 x 0.3 um
running west from its input pin A: 120 um2 of metal on a 0.24 um2 gate, a
ratio near 500 with no diode on the net. The check must fail on it.

    $PYTHON_EXE tests/cases/antenna/make_bad_gds.py OUT.gds     (top cell: bad)
"""

import os
import sys

import klayout.db as db


def main(out):
    cells = db.Layout()
    cells.read(os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
    layout = db.Layout()
    layout.dbu = cells.dbu
    top = layout.create_cell("bad")
    inverter = layout.create_cell("sg13g2_inv_1")
    inverter.copy_tree(cells.cell("sg13g2_inv_1"))
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans()))
    # pin A lies at x 0.31 to 0.625, y 1.52 to 1.85 (the cell's LEF); Metal1 is layer 8/0
    top.shapes(layout.layer(8, 0)).insert(db.DBox(-400.0, 1.52, 0.625, 1.82))
    layout.write(out)
    print(f"wrote {out}")


if __name__ == "__main__":
    main(sys.argv[1])
