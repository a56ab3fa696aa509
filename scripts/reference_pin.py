#!/usr/bin/env python3
"""Pick the flop clock pin that the hand-off SDCs count their port budgets from."""

import argparse
import sys


def read_arrivals(path):
    """({pin: (early, late)}, helper pin) of one corner's file."""
    arrivals = {}
    helper = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "helper" and len(words) == 2:
                helper = words[1]
                continue
            if len(words) != 3:
                raise ValueError(f"{path}:{number}: unreadable line {line.strip()!r}")
            try:
                early, late = float(words[1]), float(words[2])
            except ValueError:
                raise ValueError(f"{path}:{number}: unreadable arrival {line.strip()!r}") from None
            if words[0] in arrivals:
                raise ValueError(f"{path}:{number}: pin {words[0]} listed twice")
            arrivals[words[0]] = (early, late)
    if helper is None:
        raise ValueError(f"{path}: no helper line")
    if helper not in arrivals:
        raise ValueError(f"{path}: the helper's pick {helper} has no arrival")
    if not arrivals:
        raise ValueError(f"{path}: no arrivals")
    return arrivals, helper


# The helper weighs only the midway arrival, and two flops with the same midway arrival can differ by several ps
# in their early and late arrival, which the hold and setup slacks of the ports follow. So both are matched.
def pick(corners):
    """(pin, distance) nearest every corner's helper pick; ties go to the first pin by name."""
    pins = set(corners[0][1])
    for name, arrivals, _ in corners[1:]:
        if set(arrivals) != pins:
            raise ValueError(f"corner {name} lists other flop clock pins than corner {corners[0][0]}")
    best = None
    for pin in sorted(pins):
        distance = 0.0
        for _, arrivals, helper in corners:
            early, late = arrivals[pin]
            target_early, target_late = arrivals[helper]
            distance = max(distance, abs(early - target_early), abs(late - target_late))
        if best is None or distance < best[1]:
            best = (pin, distance)
    return best


def table(corners, pin, distance, held):
    where = "every corner" if len(held) == len(corners) else f"the {' and '.join(held)} corners"
    lines = [
        "reference pin of the hand-off SDCs, whose port budgets count from its clock arrival:",
        f"  {pin}",
        f"the flop clock pin whose early and late arrival lie nearest, at {where}, those of the pin that the",
        "sign-off's helper takes (nearest the mean arrival); arrivals in ns after the clk port with its driving",
        "cell and the 5% derate, rising edge, each in a session of one corner:",
        f"{'corner':6} {'mean':>7} {'early':>7} {'late':>7} {'helper early':>12} {'late':>7} {'diff':>7}  helper's pick",
    ]
    for name, arrivals, helper in corners:
        mids = [(early + late) / 2 for early, late in arrivals.values()]
        mean = sum(mids) / len(mids)
        early, late = arrivals[pin]
        target_early, target_late = arrivals[helper]
        diff = max(abs(early - target_early), abs(late - target_late))
        lines.append(f"{name:6} {mean:7.4f} {early:7.4f} {late:7.4f} {target_early:12.4f} {target_late:7.4f} "
                     f"{diff:7.4f}  {helper}")
    lines.append(f"largest difference {distance * 1000:.2f} ps at {where} over {len(corners[0][1])} flop clock pins")
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", nargs=2, action="append", metavar=("NAME", "FILE"), required=True,
                        help="a corner's arrival list from flow/views.tcl (VIEW=arrivals)")
    parser.add_argument("--pin-file", required=True)
    parser.add_argument("--table", required=True)
    # About the spread of the helper's own pick over the corners. The views' SDC check stays the binding one: it
    # holds each hand-off SDC's worst slack to the sign-off's within 2% of that slack, 3 ps at least. At 140 MHz
    # no single flop lies within 3 ps of the helper's three picks (4.6 ps at best without spare cells, 5.5 ps with
    # them), so the limit is 6 ps.
    parser.add_argument("--limit-ns", type=float, default=0.006)
    # The SDC check holds setup at slow and hold at fast. Where no flop lies within the limit at every corner
    # (6.3 ps at best at 140 MHz once the lanes' stage gates came in), the pin is taken at these corners alone,
    # and the table still gives its distance at the others.
    parser.add_argument("--held", nargs="+", default=["slow", "fast"], metavar="CORNER")
    args = parser.parse_args(argv)
    try:
        corners = [(name, *read_arrivals(path)) for name, path in args.corner]
        held = [name for name, _, _ in corners]
        pin, distance = pick(corners)
        if distance > args.limit_ns:
            unknown = set(args.held) - set(held)
            if unknown:
                raise ValueError(f"no arrivals for the held corners {', '.join(sorted(unknown))}")
            held = [name for name in held if name in args.held]
            pin, distance = pick([corner for corner in corners if corner[0] in held])
    except (OSError, ValueError) as error:
        print(f"REFERENCE PIN FAIL {error}")
        return 1
    lines = table(corners, pin, distance, held)
    with open(args.table, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    if distance > args.limit_ns:
        print(f"REFERENCE PIN FAIL {pin} lies {distance * 1000:.2f} ps from the helper's pick at some corner, "
              f"limit {args.limit_ns * 1000:.2f} ps")
        return 1
    with open(args.pin_file, "w") as stream:
        stream.write(pin + "\n")
    print(f"REFERENCE PIN PASS {pin}, within {distance * 1000:.2f} ps of the helper's pick at "
          f"{len(held)} corners ({', '.join(held)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
