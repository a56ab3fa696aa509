#!/usr/bin/env python3
"""Run the kit's antenna deck in a stricter form, or its density deck, on a GDS."""

import argparse
import collections
import os
import pathlib
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

DECKS = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"

# The kit's deck counts a net as protected when any diode joins it, even a driver's diffusion that only a
# higher metal reaches. In our copy only a diode on the net itself protects it. Each edit must still match,
# so that a new release of the deck is not run without one.
STRICT_EDITS = [
    (re.compile(re.escape("put('has_diode', area(d) > 0.16 ? 1 : 0)")), "put('has_diode', 0)",
     "no net is judged against the protected limits"),
    (re.compile(re.escape("{ var => eval(layer.to_s) }")), "{ \"d\" => diode, var => eval(layer.to_s) }",
     "each ratio sees the diodes of its net"),
    (re.compile(re.escape("area(#{var}) / area)")), "area(d) > 0.16 ? 0 : area(#{var}) / area)",
     "a net that a diode joins has no ratio"),
]


def strict_deck(work):
    """Write the stricter antenna deck into work; return its path or raise ValueError."""
    text = (DECKS / "antenna.drc").read_text()
    for pattern, replacement, what in STRICT_EDITS:
        text, count = pattern.subn(lambda _: replacement, text)
        if count == 0:
            raise ValueError(f"the kit's antenna deck no longer has the line for: {what}")
    text, count = re.subn(r"^ *script_dir = .*$", f"script_dir = '{DECKS}'", text, flags=re.M)
    if count != 1:
        raise ValueError("the kit's antenna deck has no single script_dir line")
    path = work / "antenna_strict.drc"
    path.write_text(text)
    return path


def count_markers(report):
    """{rule: markers} of a KLayout marker database; raise ValueError when unreadable."""
    try:
        root = ET.parse(report).getroot()
    except (OSError, ET.ParseError) as error:
        raise ValueError(f"unreadable marker database {report}: {error}") from None
    rules = [category.findtext("name") for category in root.iter("category")]
    if not rules:
        raise ValueError(f"{report} lists no rules")
    counts = collections.Counter()
    for item in root.iter("item"):
        counts[(item.findtext("category") or "").strip("'")] += 1
    return rules, counts


def run_deck(deck, gds, top, work, threads, name):
    report = work / f"{name}.lyrdb"
    log = work / f"{name}.log"
    report.unlink(missing_ok=True)
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"log={work / (name + '_deck.log')}",
               "-rd", f"threads={threads}"]
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise ValueError(f"KLayout stopped with exit {result.returncode}, see {log}")
    if not report.exists():
        raise ValueError(f"KLayout wrote no marker database {report}, see {log}")
    return report, log


# The block draws no fill, so the density deck gives a table and no verdict on it.
DENSITY_LINE = re.compile(r":\s+(\w+)\s+Density %\s*=\s*([0-9.]+)%\s*\[(.*)\]")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("deck", choices=["antenna", "density"])
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args(argv)
    label = "ANTENNA STRICT" if args.deck == "antenna" else "DENSITY REPORT"
    work = pathlib.Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    gds = pathlib.Path(args.gds).resolve()
    try:
        if not gds.is_file():
            raise ValueError(f"no GDS {gds}")
        deck = strict_deck(work) if args.deck == "antenna" else DECKS / "density.drc"
        report, log = run_deck(deck, gds, args.top, work, args.threads, args.deck)
        rules, counts = count_markers(report)
    except (OSError, ValueError) as error:
        print(f"{label} FAIL {error}")
        return 1
    print(f"{args.gds}, top cell {args.top}, {len(rules)} rules in {report}")
    for rule in sorted(counts):
        print(f"  {rule}: {counts[rule]} markers")
    total = sum(counts.values())
    if args.deck == "antenna":
        if total:
            print(f"{label} FAIL {total} markers")
            return 1
        print(f"{label} PASS 0 markers, {len(rules)} rules")
        return 0
    densities = [DENSITY_LINE.search(line) for line in log.read_text().splitlines()]
    densities = [found.groups() for found in densities if found]
    if not densities:
        print(f"{label} FAIL no density table in {log}")
        return 1
    print("layer density over the die, with the kit's bounds")
    for layer, value, bounds in densities:
        print(f"  {layer:10} {float(value):6.2f}%  [{bounds}]")
    print(f"{label} DONE {len(densities)} layers, {total} markers (the block draws no fill)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
