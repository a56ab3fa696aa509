#!/usr/bin/env python3
"""Write bad inputs for the spare-cell check (scripts/check_spares.py).

From a final DEF it writes two copies: moved.def, with the first spare NAND
moved one site (0.48 um) east, and touched.def, with the first spare inverter's
input taken off its tie net and put on the net of a functional flop's output.
The check must fail on both.

    python3 tests/cases/spares/make_bad_def.py LAYOUT.def OUT_FOLDER
"""

import os
import re
import sys


def main(layout, folder):
    with open(layout) as handle:
        text = handle.read()
    os.makedirs(folder, exist_ok=True)

    nand = re.search(r"^( *- (spare_\S+_nand2_1_0) sg13g2_nand2_1 \+ \S+ \( )(\d+)( \d+ \))", text, re.M)
    moved = text[:nand.start(3)] + str(int(nand.group(3)) + 480) + text[nand.end(3):]
    with open(os.path.join(folder, "moved.def"), "w") as handle:
        handle.write(moved)
    print(f"moved.def: {nand.group(2)} moved 0.48 um east")

    inverter = re.search(r"^ *- (spare_\S+_inv_1_0) sg13g2_inv_1", text, re.M).group(1)
    pin = f"( {inverter} A )"
    start = text.index(pin)
    touched = text[:start] + text[start + len(pin):]
    flop_net = re.search(r"^    - (\S+) \( (u_packet\.\S+\$_\S+) Q \)", touched, re.M)
    at = flop_net.end()
    touched = touched[:at] + " " + pin + touched[at:]
    with open(os.path.join(folder, "touched.def"), "w") as handle:
        handle.write(touched)
    print(f"touched.def: {inverter}/A moved to net {flop_net.group(1)}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
