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


def macro_name(path):
    """Memory and half of a single-port macro, as "bank3.h1"."""
    match = re.search(r"\.g_half\[([01])\]\.u_macro\.", path)
    if not match:
        raise LogError("%s is no macro of a split memory (g_half[0|1].u_macro)" % path)
    return "%s.h%s" % (memory_name(path), match.group(1))


def read_log(path, naming=memory_name):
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
                name = naming(groups[1])
                if name in names.values():
                    raise LogError("%s:%d: a second log of memory %s" % (path, number, name))
                names[groups[0]] = name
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


def split(name):
    memory, half = name.split(".h")
    return memory, int(half)


def compare_halves(model, log_path, case):
    """Differences between the log of the single-port build and the model's counts by half, as lines."""
    if "halves" not in model:
        raise LogError("the model's counts are not split by half (psa_model.py accesses --halves)")
    names, accesses, unknown, starts, ended = read_log(log_path, macro_name)
    lanes = model["lanes"]
    banks = ["bank%d" % lane for lane in range(lanes)]
    memories = ["trace"] + banks
    macros = ["%s.h%d" % (memory, half) for memory in memories for half in (0, 1)]
    problems = []

    logged = sorted(set(names.values()))
    if logged != sorted(macros):
        problems.append("macros in the log: %s, the model has %s" % (" ".join(logged), " ".join(sorted(macros))))
    missing_end = [name for name in macros + ["rounds"] if name not in ended]
    if missing_end:
        raise LogError("the log has no end line for %s, so the run did not finish" % " ".join(missing_end))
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

    # reads by round and half, each at its word's edge
    counts = {name: [0] * len(starts) for name in macros}
    words_read = {name: [set() for _ in starts] for name in macros}
    for name, edge, address in accesses["R"]:
        offset = TRACE_OFFSET if name.startswith("trace") else BANK_OFFSET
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
        for name in macros:
            memory, half = split(name)
            wanted = row["reads_by_half"][memory][half]
            label = "%s round %d (event %d, chunk %d, slot %d)" % (name, k, row["event"], row["chunk"], row["slot"])
            if counts[name][k] != wanted:
                problems.append("%s: RTL %d reads, model %d" % (label, counts[name][k], wanted))
            elif words_read[name][k] != set(range(wanted)):
                problems.append("%s: RTL reads words %s, model 0 to %d" % (label, sorted(words_read[name][k]),
                                                                            wanted - 1))

    # writes, split into runs of one half (banks) or of one slot of one half (trace buffer), in edge order
    def write_runs(memory, key):
        found = []
        for name, edge, address in sorted((item for item in accesses["W"] if split(item[0])[0] == memory),
                                          key=lambda item: item[1]):
            half = split(name)[1]
            if address is None:
                problems.append("%s write at edge %d with an unknown address" % (name, edge))
                continue
            if not found or found[-1]["key"] != key(half, address):
                found.append({"key": key(half, address), "half": half, "edge": edge, "addresses": []})
            found[-1]["addresses"].append(address)
        return found

    # bank writes per chunk: 240 words, every word of the four slots of one half once
    chunk_words = sorted(64 * slot + word for slot in range(4) for word in range(WORDS))
    chunks = model["chunks"]
    for bank in banks:
        found = write_runs(bank, lambda half, address: half)
        if len(found) != len(chunks):
            problems.append("%s: RTL writes %d runs of one half, model %d chunks" % (bank, len(found), len(chunks)))
        for row, run in zip(chunks, found):
            label = "%s chunk %d (group %d, chunk %d)" % (bank, row["chunk"], row["group"], row["group_chunk"])
            if run["half"] != row["half"] or len(run["addresses"]) != row["writes"]:
                problems.append("%s: RTL %d writes in half %d from edge %d, model %d in half %d"
                                % (label, len(run["addresses"]), run["half"], run["edge"], row["writes"],
                                   row["half"]))
            elif sorted(run["addresses"]) != chunk_words:
                problems.append("%s: RTL writes %d distinct words, not slots 0 to 3 words 0 to %d once each"
                                % (label, len(set(run["addresses"])), WORDS - 1))

    # trace-buffer writes per event: 60 words of one slot of the group's half
    found = write_runs("trace", lambda half, address: (half, address // 64))
    events = model["events"]
    if len(found) != len(events):
        problems.append("trace: RTL writes %d runs of one slot, model %d events" % (len(found), len(events)))
    for row, run in zip(events, found):
        wanted = row["memories"]["trace"]["writes"]
        label = "trace event %d (group %d, slot %d)" % (row["event"], row["group"], row["slot"])
        half, slot = run["key"]
        if (half, slot) != (row["trace_half"], row["slot"]) or len(run["addresses"]) != wanted:
            problems.append("%s: RTL %d writes in half %d slot %d from edge %d, model %d in half %d slot %d"
                            % (label, len(run["addresses"]), half, slot, run["edge"], wanted, row["trace_half"],
                               row["slot"]))
        elif sorted(address % 64 for address in run["addresses"]) != list(range(WORDS)):
            problems.append("%s: RTL writes words %s, model 0 to %d once each"
                            % (label, sorted(address % 64 for address in run["addresses"]), WORDS - 1))

    # totals by half
    totals = {name: {"R": 0, "W": 0} for name in macros}
    for kind in "RW":
        for name, _, _ in accesses[kind]:
            if name in totals:
                totals[name][kind] += 1
    for name in macros:
        memory, half = split(name)
        for kind, label in (("R", "reads"), ("W", "writes")):
            wanted = model["halves"][memory][label][half]
            if totals[name][kind] != wanted:
                problems.append("%s: RTL %d %s in all, model %d" % (name, totals[name][kind], label, wanted))

    def pair(kind, names):
        return "%d/%d" % tuple(sum(totals["%s.h%d" % (name, half)][kind] for name in names) for half in (0, 1))

    summary = ("%s (%s counts by half, LANES = %d): %d rounds, %d events, %d chunks; reads trace %s, banks %s; "
               "writes trace %s, banks %s" % (case, model["behaviour"], lanes, len(starts), len(events), len(chunks),
                                              pair("R", ["trace"]), pair("R", banks), pair("W", ["trace"]),
                                              pair("W", banks)))
    return problems, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, help="JSON of model/psa_model.py accesses")
    parser.add_argument("--log", required=True, help="access log of the simulation (+reads_log)")
    parser.add_argument("--case", help="name shown in the verdict")
    parser.add_argument("--halves", action="store_true",
                        help="the single-port build (psa-sp): every macro on its own, counts by half")
    options = parser.parse_args()

    case = options.case or options.log
    try:
        with open(options.model) as handle:
            model = json.load(handle)
        if options.halves:
            problems, summary = compare_halves(model, options.log, case)
        else:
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
