#!/usr/bin/env python3
# Scan description of the hand-off netlist: chains, scan enable, shift clock and clock gates
import argparse
import re
import sys

from scan_chains import read_netlist, trace

SCAN_ENABLE_PORT = "scan_en"
CLOCK_PORT = "clk"


def liberty_cells(path):
    """Pins of each cell with direction and function, its clock-gate test pin, and its scan pins."""
    with open(path) as stream:
        text = stream.read()
    cells = {}
    for found in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        depth = 1
        end = found.end()
        for brace in re.finditer(r"[{}]", text[end:]):
            depth += 1 if brace.group() == "{" else -1
            if depth == 0:
                end += brace.end()
                break
        body = text[found.end():end]
        cell = {"pins": {}, "clock_gate": "clock_gating_integrated_cell" in body, "gate_test_pin": None,
                "scan": {}, "next_state": None}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            head = body[pin.end():pin.end() + 400]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", head)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", head)
            cell["pins"].setdefault(pin.group(1), (direction.group(1) if direction else None,
                                                   function.group(1) if function else None))
            if re.search(r"clock_gate_test_pin\s*:\s*\"?true", head):
                cell["gate_test_pin"] = pin.group(1)
            signal = re.search(r"signal_type\s*:\s*\"?(test_scan_\w+)", head)
            if signal:
                cell["scan"][signal.group(1)] = pin.group(1)
        state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", body)
        if state:
            cell["next_state"] = state.group(1)
        cells[found.group(1)] = cell
    return cells


def scan_enable_active_high(cell):
    """True when the enable selects the scan input at 1, as in (SCE*SCD)+(!SCE*D)."""
    enable = cell["scan"].get("test_scan_enable")
    scan_in = cell["scan"].get("test_scan_in")
    if not enable or not scan_in or not cell["next_state"]:
        return None
    for term in cell["next_state"].replace(" ", "").split("+"):
        if re.search(rf"\b{scan_in}\b", term):
            if re.search(rf"!{enable}\b", term):
                return False
            if re.search(rf"\b{enable}\b", term):
                return True
    return None


class Netlist:
    def __init__(self, path, cells):
        self.instances, self.aliases = read_netlist(path)
        self.sources = {target: source for source, target in self.aliases.items()}
        self.cells = cells
        self.drivers = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if cells.get(master, {}).get("pins", {}).get(pin, (None, None))[0] == "output":
                    self.drivers[net] = (name, pin)

    def origin(self, net):
        """Net, instance and pin where a signal starts, followed back through buffers and inverters,
        with the number of inversions on the way."""
        inversions = 0
        seen = set()
        while net not in seen:
            seen.add(net)
            if net not in self.drivers:
                if net in self.sources:
                    net = self.sources[net]
                    continue
                return net, None, None, inversions
            name, pin = self.drivers[net]
            master, pins = self.instances[name]
            function = self.cells[master]["pins"][pin][1] or ""
            function = function.replace(" ", "").replace("(", "").replace(")", "")
            inputs = [other for other, (direction, _) in self.cells[master]["pins"].items() if direction == "input"]
            if len(inputs) == 1 and function in (inputs[0], "!" + inputs[0]):
                inversions += function.startswith("!")
                net = pins.get(inputs[0], "")
                continue
            return net, name, pin, inversions
        return net, None, None, inversions


def shift_clock(sdc_path):
    variables = {}
    with open(sdc_path) as stream:
        lines = stream.read().splitlines()
    clock = None
    held = None
    for line in lines:
        found = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
        if found:
            variables[found.group(1)] = found.group(2)
        found = re.match(r"\s*create_clock\s+.*-name\s+(\w+)\s+-period\s+(\S+)\s+\[get_ports\s+(\w+)\]", line)
        if found:
            period = found.group(2)
            if period.startswith("$"):
                period = variables.get(period[1:], period)
            clock = (found.group(1), float(period), found.group(3))
        found = re.match(rf"\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+{SCAN_ENABLE_PORT}\]", line)
        if found:
            held = found.group(1)
    return clock, held


def main():
    parser = argparse.ArgumentParser(description="describe the scan chains of the hand-off netlist")
    parser.add_argument("netlist")
    parser.add_argument("--sdc", required=True, help="constraints of the shift mode")
    parser.add_argument("--liberty", required=True, help="standard-cell Liberty")
    parser.add_argument("--chains", type=int, default=6)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        cells = liberty_cells(args.liberty)
        netlist = Netlist(args.netlist, cells)
        clock, held = shift_clock(args.sdc)
    except (OSError, ValueError) as error:
        print(f"SCAN DESCRIPTION FAIL cannot read the inputs: {error}")
        return 1
    faults = []
    unknown = sorted({master for master, _ in netlist.instances.values() if master not in cells
                      and not master.startswith("RM_IHPSG13")})
    if unknown:
        faults.append(f"cells missing from {args.liberty}: {', '.join(unknown)}")
        cells.update({master: {"pins": {}, "clock_gate": False, "gate_test_pin": None, "scan": {},
                               "next_state": None} for master in unknown})
    memory = {"pins": {}, "clock_gate": False, "gate_test_pin": None, "scan": {}, "next_state": None}
    for master, _ in netlist.instances.values():
        cells.setdefault(master, memory)

    # shift clock
    if clock is None:
        faults.append(f"no create_clock on a port in {args.sdc}")
    elif clock[2] != CLOCK_PORT:
        faults.append(f"the shift clock is on port {clock[2]}, not {CLOCK_PORT}")
    if held != "1":
        faults.append(f"{args.sdc} does not hold {SCAN_ENABLE_PORT} at 1 by case analysis")

    # scan flops and their enable
    flops = {name: master for name, (master, _) in netlist.instances.items() if cells[master]["scan"]}
    polarities = {master: scan_enable_active_high(cells[master]) for master in set(flops.values())}
    for master, high in polarities.items():
        if high is None:
            faults.append(f"the scan enable polarity of {master} cannot be read from its Liberty next_state")
        elif not high:
            faults.append(f"{master} takes its scan input with the enable low")
    wrong_enable = []
    for name, master in flops.items():
        pin = cells[master]["scan"].get("test_scan_enable")
        net, driver, _, inversions = netlist.origin(netlist.instances[name][1].get(pin, ""))
        if driver is not None or net != SCAN_ENABLE_PORT or inversions % 2:
            wrong_enable.append(f"{name}/{pin} from {driver or net}{' inverted' if inversions % 2 else ''}")
    if wrong_enable:
        faults.append(f"{len(wrong_enable)} scan flops have their enable elsewhere than {SCAN_ENABLE_PORT}, "
                      f"e.g. {wrong_enable[0]}")

    # clock gates and their test enables
    gates = sorted(name for name, (master, _) in netlist.instances.items() if cells[master]["clock_gate"])
    gate_masters = sorted({netlist.instances[name][0] for name in gates})
    for name in gates:
        master, pins = netlist.instances[name]
        pin = cells[master]["gate_test_pin"]
        if pin is None:
            faults.append(f"clock gate {name} ({master}) has no test enable, so shift cannot open it")
            continue
        net, driver, _, inversions = netlist.origin(pins.get(pin, ""))
        if driver is not None or net != SCAN_ENABLE_PORT or inversions % 2:
            faults.append(f"clock gate {name} has its test enable {pin} driven from {driver or net}"
                          f"{' inverted' if inversions % 2 else ''}, not from {SCAN_ENABLE_PORT}")
    if not gates:
        faults.append("the netlist has no clock gate")

    # chains, traced back from each scan_out and checked against the forward trace
    lengths, _, forward_faults = trace(netlist.instances, netlist.aliases, args.chains)
    faults += [f"forward trace: {fault}" for fault in forward_faults]
    chains = []
    on_chain = set()
    for chain in range(args.chains):
        order = []
        net = f"scan_out[{chain}]"
        while True:
            start, driver, pin, inversions = netlist.origin(net)
            if inversions % 2:
                faults.append(f"chain {chain} is inverted before {order[0] if order else net}")
            if driver is None:
                if start != f"scan_in[{chain}]":
                    faults.append(f"chain {chain} starts at {start}, not scan_in[{chain}]")
                break
            master = netlist.instances[driver][0]
            if pin != cells[master]["scan"].get("test_scan_out") or driver in on_chain:
                faults.append(f"chain {chain} is broken or loops at {driver}/{pin}")
                break
            order.append(driver)
            on_chain.add(driver)
            net = netlist.instances[driver][1].get(cells[master]["scan"]["test_scan_in"], "")
        order.reverse()
        chains.append(order)
        if chain < len(lengths) and lengths[chain] != len(order):
            faults.append(f"chain {chain} has {len(order)} flops traced back and {lengths[chain]} traced forward")
    off_chain = len(flops) - len(on_chain)
    if off_chain:
        faults.append(f"{off_chain} of {len(flops)} scan flops are on no chain")

    if faults:
        for fault in faults:
            print(f"fault: {fault}")
        print(f"SCAN DESCRIPTION FAIL {len(faults)} faults")
        return 1

    name, period, port = clock
    lines = [
        "Scan of psa",
        "",
        f"Netlist: {args.netlist}",
        f"Shift clock: {name} on port {port}, period {period:g} ns ({1000 / period:g} MHz), "
        f"from the shift-mode constraints, which hold {SCAN_ENABLE_PORT} at 1.",
        f"Scan enable: port {SCAN_ENABLE_PORT}, active high. It reaches the scan enable of all {len(flops)} scan "
        "flops through buffers, and a high enable selects the scan input.",
        f"Clock gates: {len(gates)} ({', '.join(gate_masters)}), each with its test enable driven by "
        f"{SCAN_ENABLE_PORT} through buffers, so every gate passes the clock in shift.",
        "",
        f"{'chain':<6} {'scan_in':<12} {'scan_out':<12} {'length':>6}",
    ]
    for chain, order in enumerate(chains):
        lines.append(f"{chain:<6} {f'scan_in[{chain}]':<12} {f'scan_out[{chain}]':<12} {len(order):>6}")
    lines.append("")
    lines.append("Clock gates")
    lines += [f"  {name}" for name in gates]
    for chain, order in enumerate(chains):
        lines.append("")
        lines.append(f"Chain {chain}, from scan_in[{chain}] (position 1) to scan_out[{chain}] (position {len(order)})")
        lines += [f"  {position:>5}  {flop}" for position, flop in enumerate(order, 1)]
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"SCAN DESCRIPTION PASS {len(chains)} chains of {' '.join(str(len(order)) for order in chains)} flops, "
          f"{len(gates)} clock gates on {SCAN_ENABLE_PORT}, shift clock {period:g} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
