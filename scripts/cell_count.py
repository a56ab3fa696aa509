#!/usr/bin/env python3
"""Cells, flops and area of a flat psa netlist by unit."""

import argparse
import json
import os
import re
import sys
from collections import defaultdict

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_LIB = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")
SRAM_MASTER = os.environ.get("SRAM_MASTER", "RM_IHPSG13_2P_512x32_c2_bm_bist")
SRAM_LEF = os.path.join(KIT, "sg13g2_sram", "lef", SRAM_MASTER + ".lef")

# Units by instance name prefix; the first match wins
UNITS = [
    ("lanes", r"g_lane\[\d+\]\.u_lane\."),
    ("ingest", r"u_ingest\."),
    ("packet", r"u_packet\."),
    ("loader", r"u_loader\."),
    ("sequencer", r"u_sequencer\."),
    ("reduce", r"u_reduce\."),
    ("result", r"u_result\."),
    ("stream inputs", r"u_(event|basis)_input\."),
]
ORDER = [name for name, _ in UNITS] + ["SRAMs", "others"]

KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.M)


def read_liberty(path):
    """Area of every cell, and the names of the flip-flops."""
    areas, flops = {}, set()
    cell = None
    with open(path) as stream:
        for line in stream:
            found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if found:
                cell = found.group(1)
                continue
            if cell is None:
                continue
            found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if found and cell not in areas:
                areas[cell] = float(found.group(1))
            elif re.match(r"\s*ff\s*\(", line):
                flops.add(cell)
    return areas, flops


def read_macro_sizes(path):
    sizes, macro = {}, None
    with open(path) as stream:
        for line in stream:
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                macro = found.group(1)
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if found and macro:
                sizes[macro] = float(found.group(1)) * float(found.group(2))
    return sizes


def scan_area(cell, areas):
    """Area of the scan twin that the layout swaps in, else the cell's own."""
    twin = re.sub(r"^sg13g2_d", "sg13g2_sd", cell)
    return areas.get(twin, areas[cell])


def count(netlist, top, areas, flops, macros):
    with open(netlist) as stream:
        text = stream.read()
    start = re.search(rf"^\s*module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        sys.exit(f"cell_count: no module {top} in {netlist}")
    body = text[start.end():text.index("endmodule", start.end())]

    table = defaultdict(lambda: defaultdict(float))
    unknown = set()
    for cell, name in INSTANCE.findall(body):
        if cell in KEYWORDS:
            continue
        name = name.lstrip("\\")
        if cell in macros:
            unit = "SRAMs"
        else:
            unit = next((unit for unit, pattern in UNITS if re.match(pattern, name)), "others")
        row = table[unit]
        row["cells"] += 1
        if cell in macros:
            row["macro_area"] += macros[cell]
        elif cell in areas:
            row["area"] += areas[cell]
            row["scan_area"] += scan_area(cell, areas) if cell in flops else areas[cell]
            if cell in flops:
                row["flops"] += 1
        else:
            unknown.add(cell)
    if unknown:
        sys.exit(f"cell_count: cells with no area: {' '.join(sorted(unknown))}")
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="psa")
    parser.add_argument("--lib", default=CELL_LIB)
    parser.add_argument("--lef", action="append", default=[SRAM_LEF], help="macro LEF")
    parser.add_argument("--json", help="also write the table as JSON")
    args = parser.parse_args()

    areas, flops = read_liberty(args.lib)
    macros = {}
    for lef in args.lef:
        macros.update(read_macro_sizes(lef))
    table = count(args.netlist, args.top, areas, flops, macros)

    total = defaultdict(float)
    print(f"{'unit':<14} {'cells':>7} {'flops':>7} {'area um2':>12} {'with scan':>12}")
    for unit in ORDER:
        row = table.get(unit)
        if not row:
            continue
        area = row["area"] + row["macro_area"]
        scan = row["scan_area"] + row["macro_area"]
        print(f"{unit:<14} {row['cells']:>7.0f} {row['flops']:>7.0f} {area:>12.0f} {scan:>12.0f}")
        for key in ("cells", "flops", "area", "scan_area", "macro_area"):
            total[key] += row[key]
    print(f"{'total':<14} {total['cells']:>7.0f} {total['flops']:>7.0f} "
          f"{total['area'] + total['macro_area']:>12.0f} {total['scan_area'] + total['macro_area']:>12.0f}")
    print(f"standard cells {total['cells'] - table['SRAMs']['cells']:.0f}, "
          f"area {total['area']:.0f} um2, {total['scan_area']:.0f} um2 with scan flops; "
          f"macros {table['SRAMs']['cells']:.0f}, area {total['macro_area']:.0f} um2")

    if args.json:
        with open(args.json, "w") as stream:
            json.dump({unit: dict(table[unit]) for unit in ORDER if unit in table}, stream, indent=1)


if __name__ == "__main__":
    main()
