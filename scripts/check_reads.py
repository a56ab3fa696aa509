#!/usr/bin/env python3
"""Compares the memory accesses of a simulation (tb/psa_reads_monitor.sv) with the model's counts."""

import argparse
import bisect
import json
import re
import sys

WORDS = 60
# A round's first word is read by the trace buffer at the edge after the sequencer's read stage loads it, and
# by the banks one edge later. The round monitor logs read_first at that first edge.
TRACE_OFFSET = 0
BANK_OFFSET = 1
SHOWN = 20

LINE = re.compile(r"(?:memory (\d+) (\S+)"
                  r"|([RW]) (\d+) (\d+) (\d+|[xXzZ])"
                  r"|X (\d+|rounds) (\d+) (\w+)"
                  r"|S (\d+)"
                  r"|end (\d+|rounds) (\d+))$")


class LogError(Exception):
    pass


def memory_name(path):
    if re.search(r"\.u_trace_buffer\.", path):
        return "trace"
    match = re.search(r"\.g_lane\[(\d+)\]\.u_bank\.", path)
    if match:
        return "bank%d" % int(match.group(1))
    raise LogError("unknown memory %s" % path)


def read_log(path):
    names = {}
    accesses = {"R": [], "W": []}
    unknown = []
    starts = []
    ended = set()
    try:
        handle = open(path)
    except OSError as error:
        raise LogError("no access log: %s" % error)
    with handle:
        for number, line in enumerate(handle, 1):
            match = LINE.match(line.rstrip("\n"))
            if not match:
                raise LogError("%s:%d: cannot read %r" % (path, number, line.rstrip("\n")[:80]))
            groups = match.groups()
            if groups[0] is not None:
                names[groups[0]] = memory_name(groups[1])
            elif groups[2] is not None:
                if groups[3] not in names:
                    raise LogError("%s:%d: access of undeclared memory %s" % (path, number, groups[3]))
                address = int(groups[5]) if groups[5].isdigit() else None
                accesses[groups[2]].append((names[groups[3]], int(groups[4]), address))
            elif groups[6] is not None:
                unknown.append((names.get(groups[6], groups[6]), groups[8], int(groups[7])))
            elif groups[9] is not None:
                starts.append(int(groups[9]))
            else:
                ended.add(names.get(groups[10], groups[10]))
    return names, accesses, unknown, starts, ended


def compare(model, log_path, case):
    """Differences between the log and the model, as lines."""
    names, accesses, unknown, starts, ended = read_log(log_path)
    lanes = model["lanes"]
    banks = ["bank%d" % lane for lane in range(lanes)]
    expected_names = ["trace"] + banks
    problems = []

    logged = sorted(set(names.values()))
    if logged != sorted(expected_names):
        problems.append("memories in the log: %s, the model has %s" % (" ".join(logged), " ".join(expected_names)))
    missing_end = [name for name in expected_names + ["rounds"] if name not in ended]
    if missing_end:
        raise LogError("the log has no end line for %s, so the run did not finish" % " ".join(missing_end))
    # An enable may be unknown from the first edge until reset reaches it, and never after it was known.
    leading = {}
    for name, port, edge in sorted(unknown, key=lambda item: item[2]):
        if leading.get((name, port), 0) == edge:
            leading[(name, port)] = edge + 1
        else:
            problems.append("%s %s enable unknown at edge %d" % (name, port, edge))

    # rounds
    rounds = model["rounds"]
    if len(starts) != len(rounds):
        problems.append("%d round starts in the log, the model has %d rounds" % (len(starts), len(rounds)))
    for k in range(1, len(starts)):
        if starts[k] - starts[k - 1] < WORDS:
            problems.append("round %d starts %d edges after round %d" % (k, starts[k] - starts[k - 1], k - 1))

    # reads by round, each at its word's edge
    counts = {name: [0] * len(starts) for name in expected_names}
    words_read = {name: [set() for _ in starts] for name in expected_names}
    for name, edge, address in accesses["R"]:
        offset = TRACE_OFFSET if name == "trace" else BANK_OFFSET
        k = bisect.bisect_right(starts, edge - offset) - 1
        word = edge - offset - starts[k] if k >= 0 else -1
        if k < 0 or word >= WORDS:
            problems.append("%s read at edge %d, outside every round" % (name, edge))
            continue
        if name not in counts:
            continue
        if address is None:
            problems.append("%s round %d: word %d read with an unknown address" % (name, k, word))
        elif address % 64 != word:
            problems.append("%s round %d: word %d read at the edge of word %d" % (name, k, address % 64, word))
        counts[name][k] += 1
        words_read[name][k].add(word)

    for k, row in enumerate(rounds[:len(starts)]):
        wanted = {"trace": row["trace_reads"]}
        wanted.update(zip(banks, row["bank_reads"]))
        for name in expected_names:
            label = "%s round %d (event %d, chunk %d, slot %d)" % (name, k, row["event"], row["chunk"], row["slot"])
            if counts[name][k] != wanted[name]:
                problems.append("%s: RTL %d reads, model %d" % (label, counts[name][k], wanted[name]))
            elif words_read[name][k] != set(range(wanted[name])):
                problems.append("%s: RTL reads words %s, model 0 to %d" % (label, sorted(words_read[name][k]),
                                                                            wanted[name] - 1))

    # reads by event
    for row in model["events"]:
        for name in expected_names:
            rtl = sum(counts[name][r["round"]] for r in rounds[:len(starts)] if r["event"] == row["event"])
            if rtl != row["memories"][name]["reads"]:
                problems.append("%s event %d: RTL %d reads, model %d" % (name, row["event"], rtl,
                                                                         row["memories"][name]["reads"]))

    # writes: totals, and the trace buffer's per event, one slot address after another
    for name in expected_names:
        rtl = sum(1 for memory, _, _ in accesses["W"] if memory == name)
        if rtl != model["memories"][name]["writes"]:
            problems.append("%s: RTL %d writes, model %d" % (name, rtl, model["memories"][name]["writes"]))
    runs = []
    slot = None
    for name, edge, address in accesses["W"]:
        if name != "trace":
            continue
        if address is None:
            problems.append("trace write at edge %d with an unknown address" % edge)
            continue
        if address // 64 != slot:
            runs.append(0)
            slot = address // 64
        runs[-1] += 1
    wanted = [row["memories"]["trace"]["writes"] for row in model["events"]]
    if len(runs) != len(wanted):
        problems.append("trace: RTL writes %d events, model %d" % (len(runs), len(wanted)))
    for row, rtl in zip(model["events"], runs):
        if rtl != row["memories"]["trace"]["writes"]:
            problems.append("trace event %d: RTL %d writes, model %d" % (row["event"], rtl,
                                                                        row["memories"]["trace"]["writes"]))

    # totals
    for name in expected_names:
        rtl = sum(counts[name])
        if rtl != model["memories"][name]["reads"]:
            problems.append("%s: RTL %d reads in all, model %d" % (name, rtl, model["memories"][name]["reads"]))

    bank_reads = sum(sum(counts[name]) for name in banks)
    bank_writes = sum(1 for name, _, _ in accesses["W"] if name in banks)
    summary = ("%s (%s counts, LANES = %d): %d rounds, %d events; reads trace %d, banks %d; writes trace %d, "
               "banks %d" % (case, model["behaviour"], lanes, len(starts), len(model["events"]), sum(counts["trace"]),
                             bank_reads, len(accesses["W"]) - bank_writes, bank_writes))
    return problems, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, help="JSON of model/psa_model.py accesses")
    parser.add_argument("--log", required=True, help="access log of the simulation (+reads_log)")
    parser.add_argument("--case", help="name shown in the verdict")
    options = parser.parse_args()

    case = options.case or options.log
    try:
        with open(options.model) as handle:
            model = json.load(handle)
        problems, summary = compare(model, options.log, case)
    except (OSError, ValueError, KeyError, LogError) as error:
        print("READS FAIL %s: %s" % (case, error))
        return 1
    for line in problems[:SHOWN]:
        print("DIFF %s" % line)
    if len(problems) > SHOWN:
        print("... %d more differences" % (len(problems) - SHOWN))
    if problems:
        print("READS FAIL %s: %d differences" % (summary, len(problems)))
        return 1
    print("READS PASS %s" % summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
