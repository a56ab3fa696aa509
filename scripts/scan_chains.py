#!/usr/bin/env python3
# Scan chains of a flat netlist, traced from scan_in[k] to scan_out[k]
import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*$", re.S)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text.replace(" ", "")


def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    instances = {}
    aliases = {}
    for statement in text.split(";"):
        match = ASSIGN.match(statement)
        if match:
            aliases[net_name(match.group(2))] = net_name(match.group(1))
            continue
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(match.group(3))
                if net and not net.startswith("{")}
        instances[net_name(match.group(2))] = (match.group(1), pins)
    return instances, aliases


def trace(instances, aliases, chains):
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ("A", "SCD"):
                loads[net].append((name, master, pin))

    def follow(net, inversions, path):
        # scan flops and port reached from a net through buffers and inverters
        found = []
        if aliases.get(net, net).startswith("scan_out["):
            found.append(("port", aliases.get(net, net), inversions))
        for name, master, pin in loads[net]:
            if pin == "SCD" and master.startswith("sg13g2_sdfrbpq"):
                found.append(("flop", name, inversions))
            elif pin == "A" and re.match(r"sg13g2_(buf|dlygate)", master):
                output = instances[name][1].get("X")
                if output and output not in path:
                    found += follow(output, inversions, path | {output})
            elif pin == "A" and master.startswith("sg13g2_inv"):
                output = instances[name][1].get("Y")
                if output and output not in path:
                    found += follow(output, inversions + 1, path | {output})
        return found

    flops = {name for name, (master, _) in instances.items() if master.startswith("sg13g2_sdfrbpq")}
    seen = set()
    lengths = []
    faults = []
    for chain in range(chains):
        net = f"scan_in[{chain}]"
        order = []
        while True:
            steps = follow(net, 0, {net})
            ports = [step for step in steps if step[0] == "port"]
            nexts = [step for step in steps if step[0] == "flop"]
            if ports and ports[0][1] == f"scan_out[{chain}]" and not nexts:
                if ports[0][2] % 2:
                    faults.append(f"chain {chain} reaches its scan_out inverted")
                break
            if len(nexts) != 1 or ports:
                what = ", ".join(f"{kind} {name}" for kind, name, _ in steps) or "nothing"
                faults.append(f"chain {chain} is open or forks after {len(order)} flops at net {net} (next: {what})")
                break
            _, flop, inversions = nexts[0]
            if inversions % 2:
                faults.append(f"chain {chain} reaches {flop} inverted")
            if flop in seen:
                faults.append(f"chain {chain} meets {flop} a second time")
                break
            seen.add(flop)
            order.append(flop)
            net = instances[flop][1].get("Q", "")
        lengths.append(len(order))
    missing = len(flops - seen)
    if missing:
        faults.append(f"{missing} of {len(flops)} scan flops are on no chain")
    return lengths, len(flops), faults


def main():
    parser = argparse.ArgumentParser(description="trace the scan chains of a flat netlist")
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=6)
    parser.add_argument("--plusargs", help="write the chain lengths as plusargs to this file")
    args = parser.parse_args()

    instances, aliases = read_netlist(args.netlist)
    lengths, flops, faults = trace(instances, aliases, args.chains)
    print(f"{args.netlist}: {flops} scan flops, chain lengths {' '.join(map(str, lengths))}")
    for fault in faults:
        print(f"fault: {fault}")
    if args.plusargs:
        with open(args.plusargs, "w") as stream:
            for chain, length in enumerate(lengths):
                stream.write(f"+length{chain}={length}\n")
    print("CHAINS FAIL" if faults else "CHAINS PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
