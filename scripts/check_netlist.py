#!/usr/bin/env python3
# Hand-off netlist against the final DEF: the same instances and cells, fill cells aside
import argparse
import re
import sys

from scan_chains import read_netlist

FILL = re.compile(r"sg13g2_fill_\w+$")


def read_components(path):
    components = {}
    section = []
    inside = False
    declared = None
    with open(path) as stream:
        for line in stream:
            if not inside:
                found = re.match(r"COMPONENTS\s+(\d+)\s*;", line)
                if found:
                    declared = int(found.group(1))
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            section.append(line)
    if declared is None:
        raise ValueError(f"{path} has no COMPONENTS section")
    for statement in " ".join(section).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise ValueError(f"unreadable component: {statement.strip()[:80]}")
        components[words[1].replace("\\", "")] = words[2]
    if len(components) != declared:
        raise ValueError(f"COMPONENTS declares {declared} and lists {len(components)}")
    return components


def main():
    parser = argparse.ArgumentParser(description="compare the hand-off netlist's instances with the final DEF")
    parser.add_argument("netlist")
    parser.add_argument("def_file", metavar="def")
    parser.add_argument("--show", type=int, default=5, help="names to print for each fault")
    args = parser.parse_args()

    try:
        components = read_components(args.def_file)
        instances, _ = read_netlist(args.netlist)
    except (OSError, ValueError) as error:
        print(f"NETLIST CHECK FAIL cannot read the inputs: {error}")
        return 1

    fills = {name for name, master in components.items() if FILL.match(master)}
    placed = {name: master for name, master in components.items() if name not in fills}
    faults = []

    def listed(names):
        names = sorted(names)
        more = f" and {len(names) - args.show} more" if len(names) > args.show else ""
        return ", ".join(names[:args.show]) + more

    missing = placed.keys() - instances.keys()
    extra = instances.keys() - placed.keys()
    if missing:
        faults.append(f"{len(missing)} instances of the DEF are not in the netlist: {listed(missing)}")
    if extra:
        faults.append(f"{len(extra)} instances of the netlist are not in the DEF: {listed(extra)}")
    fill_in_netlist = [name for name, (master, _) in instances.items() if FILL.match(master)]
    if fill_in_netlist:
        faults.append(f"{len(fill_in_netlist)} fill cells are in the netlist: {listed(fill_in_netlist)}")
    other_cell = [name for name in placed.keys() & instances.keys() if instances[name][0] != placed[name]]
    if other_cell:
        faults.append(f"{len(other_cell)} instances have another cell in the netlist: {listed(other_cell)}")
    if not placed:
        faults.append("the DEF places no instance apart from fill cells")

    for fault in faults:
        print(f"fault: {fault}")
    counts = (f"netlist {len(instances)} instances, DEF {len(components)} components of which "
              f"{len(fills)} fill cells")
    if faults:
        print(f"NETLIST CHECK FAIL {counts}, {len(faults)} faults")
        return 1
    print(f"NETLIST CHECK PASS {counts}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
