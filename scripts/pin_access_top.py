#!/usr/bin/env python3
"""Write a trial top whose every port wires straight to the same port of the block."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="the block's netlist, for its port list")
    parser.add_argument("--block", default="psa")
    parser.add_argument("--top", default="trial_top")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    start = re.search(rf"^module\s+{args.block}\b", text, re.M)
    if not start:
        sys.exit(f"no module {args.block} in {args.netlist}")
    body = text[start.start():text.index("endmodule", start.start())]
    ports = re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", body, re.M)
    if not ports:
        sys.exit(f"module {args.block} declares no ports")

    names = [name for _, _, name in ports]
    lines = [f"module {args.top} ({', '.join(names)});"]
    lines += [f"  {direction} {width} {name};".replace("  ;", ";") for direction, width, name in ports]
    lines.append(f"  {args.block} u_block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{len(names)} port names of {args.block} in {args.out}")


if __name__ == "__main__":
    main()
