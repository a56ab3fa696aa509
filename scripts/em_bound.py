#!/usr/bin/env python3
"""Bound the supply grid's DC current density from the sign-off's drop analysis."""

import argparse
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


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="technology LEF with DCCURRENTDENSITY")
    parser.add_argument("--net", nargs=2, action="append", required=True, metavar=("NAME", "CSV"),
                        help="a net's segment currents from the sign-off's drop analysis (ir/NET.current.csv)")
    args = parser.parse_args(argv)
    faults = []
    worst = None
    try:
        limits = read_limits(args.lef)
        nets = [(name, largest_currents(path)) for name, path in args.net]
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
            if share >= 1.0:
                faults.append(f"{name} {label}: {current:.4f} mA against {bound:.3f} mA")
    if faults:
        for fault in faults:
            print(f"fault: {fault}")
        print(f"EM BOUND FAIL {len(faults)} faults")
        return 1
    print(f"EM BOUND PASS worst {worst[0]:.1%} of the bound ({worst[1]} {worst[2]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
