#!/usr/bin/env python3
"""Copy a structural netlist with some output ports of its top turned into internal wires."""

import argparse
import re
import sys


def drop(text, top, ports):
    start = re.search(rf"^\s*module\s+{re.escape(top)}\s*\(", text, re.M)
    if not start:
        sys.exit(f"drop_ports: no module {top}")
    end = text.index(");", start.end())
    header = text[start.end():end]
    names = [name.strip() for name in header.split(",")]
    kept = [name for name in names if name not in ports]
    if len(names) - len(kept) != len(ports):
        sys.exit(f"drop_ports: {top} lacks some of {' '.join(ports)}")
    text = text[:start.end()] + ", ".join(kept) + text[end:]

    body_end = text.index("endmodule", start.end())
    body = text[start.end():body_end]
    for port in ports:
        body, count = re.subn(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;",
                              rf"\1wire\2{port};", body, flags=re.M)
        if count != 1:
            sys.exit(f"drop_ports: no single output declaration of {port}")
    return text[:start.end()] + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="output port to drop")
    args = parser.parse_args()
    with open(args.netlist) as stream:
        text = stream.read()
    with open(args.output, "w") as stream:
        stream.write(drop(text, args.top, args.port))


if __name__ == "__main__":
    main()
