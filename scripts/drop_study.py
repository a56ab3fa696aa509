#!/usr/bin/env python3
# Static drop of the block against the pitch of the top's TopMetal2 straps
import argparse
import json
import re
import subprocess
import sys
import tomllib
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent


def feed_points(path):
    """Number of feed points of each net in a feed file."""
    with open(path, "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"]
    return {net: len(points) for net, points in sources.items()}


def variant_config(base_text, power_file, feed_file):
    """The sign-off configuration with another feed file in its include list."""
    quoted = f'"{power_file}"'
    if base_text.count(quoted) != 1:
        sys.exit(f"{power_file} is not named exactly once in the configuration")
    text = base_text.replace(quoted, f'"{feed_file}"')
    if "name" not in tomllib.loads(base_text):
        text = 'name = "psa"\n' + text
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", default="build/psa-120/6_final",
                        help="folder of the final stage, with psa.def and psa.gds")
    parser.add_argument("--pitches", type=float, nargs="+", default=[100.0, 200.0, 400.0],
                        help="pitch of the top's TopMetal2 straps of one net, in um")
    parser.add_argument("--work", default="build/paths", help="folder for feed files, configurations and runs")
    parser.add_argument("--config", default="signoff/psa.toml")
    parser.add_argument("--power-file", default="signoff/psa_power.toml",
                        help="the feed file that the configuration includes")
    parser.add_argument("--limits", default="signoff/psa.limits.toml")
    parser.add_argument("--signoff", default="signoff")
    parser.add_argument("--cores", type=int, default=4)
    args = parser.parse_args()

    layout = Path(args.layout)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    definition = layout / "psa.def"
    if not definition.is_file():
        sys.exit(f"no DEF {definition}")
    with open(args.limits, "rb") as handle:
        limit_pct = tomllib.load(handle)["limits"]["ir_drop_pct"]
    base_text = Path(args.config).read_text()

    rows = []
    faults = []
    for pitch in args.pitches:
        label = f"{pitch:g}"

        # feed points and configuration
        feed_file = work / f"psa_power_{label}.toml"
        subprocess.run([sys.executable, str(SCRIPTS / "power_sources.py"), str(definition),
                        "--top-layer-pitch", label, "--out", str(feed_file)], check=True)
        points = feed_points(feed_file)
        config = work / f"psa_drop_{label}.toml"
        config.write_text(variant_config(base_text, args.power_file, feed_file.as_posix()))

        # power and drop
        out = work / f"drop_{label}"
        log = work / f"drop_{label}.log"
        command = [args.signoff, "run", str(config), "--only", "power,ir", "--out", str(out),
                   "-j", str(args.cores), "-D", f"layout={layout.as_posix()}"]
        print(" ".join(command), flush=True)
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
        verdict = log.read_text().strip().splitlines()[-1:] or ["(no output)"]
        print(f"  {verdict[0]}", flush=True)
        if status != 0:
            faults.append(f"pitch {label} um: the run exited with {status} ({verdict[0]}), see {log}")

        report_path = out / "report.json"
        if not report_path.is_file():
            faults.append(f"pitch {label} um: no {report_path}")
            continue
        report = json.loads(report_path.read_text())
        figures = report.get("figures", {})
        missing = [name for name in ("ir_drop_pct", "ir_drop_mv") if not isinstance(figures.get(name), (int, float))]
        if missing:
            faults.append(f"pitch {label} um: no {', '.join(missing)} in {report_path}")
            continue
        for check in ("power", "ir"):
            state = report.get("checks", {}).get(check, {}).get("status")
            if state != "pass":
                faults.append(f"pitch {label} um: check {check} is {state}")

        # The run must have used this variant's feed points, not the committed ones.
        notes = " ".join(report["checks"]["ir"].get("notes", []))
        used = {net: int(count) for net, count in re.findall(r"(\w+) at the (\d+) points of power\.sources", notes)}
        if used != points:
            faults.append(f"pitch {label} um: the run fed {used or 'no listed points'}, the feed file has {points}")

        drop_pct = figures["ir_drop_pct"]
        drop_mv = figures["ir_drop_mv"]
        supply_mv = 100 * drop_mv / drop_pct if drop_pct > 0 else float("nan")
        rows.append((label, points, drop_pct, drop_mv, limit_pct - drop_pct,
                     limit_pct * supply_mv / 100 - drop_mv, 100 * (1 - drop_pct / limit_pct)))

    # table
    lines = [f"Static drop against the top's TopMetal2 pitch, layout {layout.as_posix()}, limit {limit_pct:g}% per rail",
             "",
             f"{'pitch um':>8} {'feeds VDD/VSS':>14} {'drop %':>8} {'drop mV':>8} {'top %':>7} {'top mV':>7} {'top share':>9}"]
    for label, points, drop_pct, drop_mv, left_pct, left_mv, share in rows:
        feeds = f"{points.get('VDD', 0)}/{points.get('VSS', 0)}"
        lines.append(f"{label:>8} {feeds:>14} {drop_pct:8.4f} {drop_mv:8.3f} {left_pct:7.3f} {left_mv:7.2f} {share:8.1f}%")
    lines.append("")
    lines.append("The drop is the worse rail. Top % and top mV are what the 3% leaves to the top,"
                 " and top share is that part of the budget.")
    for fault in faults:
        lines.append(f"fault: {fault}")
    verdict = "DROP STUDY FAIL" if faults else "DROP STUDY PASS"
    lines.append(f"{verdict} {len(rows)} of {len(args.pitches)} pitches measured")
    table = work / "drop_study.txt"
    table.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
