"""Bit-exact reference model of the PSA engine, with the read and write counts of its memories."""

import argparse
import json
import os
import sys
from dataclasses import dataclass, field

# packet types
EVENT = 0
MATRIX = 1
GRID_SIZE = 2
GROUP_END = 3

TRACES = 6
SAMPLES = 20
WORDS = 60
EVENT_BEATS = 30
MATRIX_BEATS = 9
SLOTS = 4
GROUP_EVENTS = 4

BEST_START = 2**32 - 1
SUM_MAX = 2**32 - 1
COUNT_MAX = 2**20 - 1
IDENTITY_COEFFICIENT = 0x7FFF


# bit fields

def sext(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sat16(value):
    return max(-(1 << 15), min((1 << 15) - 1, value))


def sat_sum(value):
    return min(value, SUM_MAX)


def sat_count(value):
    return min(value, COUNT_MAX)


def lanes16(beat):
    return [(beat >> (16 * k)) & 0xFFFF for k in range(4)]


def default_grid(lanes):
    return SLOTS * lanes


def identity_matrix():
    return [[IDENTITY_COEFFICIENT if i == j else 0 for j in range(TRACES)] for i in range(TRACES)]


def chunks_for(points, lanes):
    return -(-points // (SLOTS * lanes))


def pass_beats(points, lanes):
    return chunks_for(points, lanes) * SLOTS * WORDS // 2 * lanes


# ingest

def correct_sample(matrix, raw, gain, trace, n):
    y = sum(matrix[trace][j] * raw[j][n] for j in range(TRACES))
    return sat16((y * gain + (1 << 26)) >> 27)


def ingest(matrix, raw, gain):
    return [[correct_sample(matrix, raw, gain, t, n) for n in range(SAMPLES)] for t in range(TRACES)]


def unpack_samples(beats):
    """Flattened trace-major samples of a 30-beat payload, 14-bit signed."""
    samples = []
    for beat in beats:
        samples.extend(sext(lane, 14) for lane in lanes16(beat))
    return samples


def event_traces(payload):
    flat = unpack_samples(payload)
    return [flat[SAMPLES * t:SAMPLES * (t + 1)] for t in range(TRACES)]


def trace_words(corrected):
    """Trace-buffer words as (even sample, odd sample) pairs, word 10t + n/2."""
    flat = [corrected[t][n] for t in range(TRACES) for n in range(SAMPLES)]
    return [(flat[2 * w], flat[2 * w + 1]) for w in range(WORDS)]


def pack_word(pair):
    return (pair[0] & 0xFFFF) | ((pair[1] & 0xFFFF) << 16)


# packets

@dataclass
class Packet:
    header: int
    payload: list

    @property
    def kind(self):
        return self.header >> 60


def split_packets(beats):
    packets = []
    current = None
    for data, last in beats:
        if current is None:
            current = Packet(data, [])
        else:
            current.payload.append(data)
        if last:
            packets.append(current)
            current = None
    return packets, current


def fit_payload(payload):
    beats = list(payload[:EVENT_BEATS])
    return beats + [0] * (EVENT_BEATS - len(beats))


def write_matrix(matrix, payload):
    for k, beat in enumerate(payload[:MATRIX_BEATS]):
        for q, value in enumerate(lanes16(beat)):
            index = 4 * k + q
            matrix[index // TRACES][index % TRACES] = sext(value, 16)


# grouping

@dataclass
class Event:
    number: int
    gain: int
    raw: list
    matrix: list
    corrected: list = None
    words: list = None


@dataclass
class Group:
    events: list
    points: int
    basis_beats: int = 0
    closed_by: str = ""


@dataclass
class Decoded:
    groups: list
    open_group: object
    events: list


def decode(packets, lanes, single_event=False):
    matrix = identity_matrix()
    points = default_grid(lanes)
    groups = []
    events = []
    open_group = None
    # Trial decoder only: bit 16 of a grid-size packet turns single-event groups on or off.
    single_event_mode = False

    def close(reason):
        nonlocal open_group
        if open_group is not None:
            open_group.closed_by = reason
            groups.append(open_group)
            open_group = None

    for packet in packets:
        kind = packet.kind
        if kind == EVENT:
            if open_group is None:
                open_group = Group([], points)
            raw = event_traces(fit_payload(packet.payload))
            event = Event(len(events), packet.header & 0xFFFF, raw, [row[:] for row in matrix])
            events.append(event)
            open_group.events.append(event)
            if (packet.header >> 16) & 1:
                close("flag")
            elif single_event_mode:
                close("single-event mode")
            elif len(open_group.events) == GROUP_EVENTS:
                close("fourth event")
        elif kind == MATRIX:
            close("matrix packet")
            write_matrix(matrix, packet.payload)
        elif kind == GRID_SIZE:
            close("grid-size packet")
            points = (packet.header & 0xFFF) + 1
            if single_event:
                single_event_mode = bool((packet.header >> 16) & 1)
        elif kind == GROUP_END:
            close("group-end packet")
    return Decoded(groups, open_group, events)


# basis

def unpack_chunk(beats, lanes):
    """Bank words of one chunk: bank[l][p][w] = (even sample, odd sample)."""
    bank = [[[None] * WORDS for _ in range(SLOTS)] for _ in range(lanes)]
    for b, beat in enumerate(beats):
        lane = b % lanes
        pair = (b // lanes) % (WORDS // 2)
        slot = b // (lanes * WORDS // 2)
        samples = lanes16(beat)
        bank[lane][slot][2 * pair] = (samples[0], samples[1])
        bank[lane][slot][2 * pair + 1] = (samples[2], samples[3])
    return bank


def grid_index(chunk, slot, lane, lanes):
    return (SLOTS * chunk + slot) * lanes + lane


# lane

@dataclass
class Point:
    event: int
    index: int
    lane: int
    round: int
    total: int
    count: int
    candidate: bool


def square_term(z, b):
    r = z - sext(b, 14)
    return (r * r) >> 6


def run_lane(words, bank_words, best):
    """Sum, pair count and candidate flag of one point against one event."""
    total = 0
    for w in range(WORDS):
        z_even, z_odd = words[w]
        b_even, b_odd = bank_words[w]
        total = sat_sum(total + square_term(z_even, b_even) + square_term(z_odd, b_odd))
        if total >= best:
            return total, w + 1, False
    return total, WORDS, True


# reduction

def reduce_round(results):
    """Winning (lane, sum) of one round; lower lane on a tie, None without candidate."""
    winner = None
    for lane, (total, _, candidate) in enumerate(results):
        if candidate and (winner is None or total < winner[1]):
            winner = (lane, total)
    return winner


@dataclass
class EventState:
    best: int = BEST_START
    index: int = 0
    count: int = 0


def result_word(state):
    return ((state.index & 0xFFF) << 52) | ((state.best & 0xFFFFFFFF) << 20) | (state.count & COUNT_MAX)


# search

@dataclass
class Round:
    """One 60-word round: stops[lane] is the word at which the lane stopped, None if it never stopped."""
    index: int
    group: int
    event: int
    chunk: int
    slot: int
    stops: list


def search_group(group, chunk_beats, lanes, points_log, rounds_log=None, group_number=0):
    states = [EventState() for _ in group.events]
    round_number = 0
    for chunk, beats in enumerate(chunk_beats):
        bank = unpack_chunk(beats, lanes)
        for slot in range(SLOTS):
            for e, event in enumerate(group.events):
                state = states[e]
                results = []
                stops = []
                for lane in range(lanes):
                    index = grid_index(chunk, slot, lane, lanes)
                    if index >= group.points:
                        # a disabled point stops at its first word
                        results.append((0, 0, False))
                        stops.append(0)
                        continue
                    outcome = run_lane(event.words, bank[lane][slot], state.best)
                    results.append(outcome)
                    stops.append(None if outcome[2] else outcome[1] - 1)
                    state.count = sat_count(state.count + outcome[1])
                    points_log.append(Point(event.number, index, lane, round_number, *outcome))
                if rounds_log is not None:
                    rounds_log.append(Round(len(rounds_log), group_number, event.number, chunk, slot, stops))
                winner = reduce_round(results)
                if winner is not None:
                    state.index = grid_index(chunk, slot, winner[0], lanes)
                    state.best = winner[1]
                round_number += 1
    return [result_word(state) for state in states]


# top level

@dataclass
class Run:
    results: list
    groups: list
    open_group: object
    points: list = field(default_factory=list)
    basis_left: int = 0
    rounds: list = field(default_factory=list)
    lanes: int = 6


def run(event_beats, basis_beats, lanes=6, single_event=False):
    """Results of an event stream against a basis stream, both as (tdata, tlast) lists."""
    packets, _ = split_packets(event_beats)
    decoded = decode(packets, lanes, single_event)
    for event in decoded.events:
        event.corrected = ingest(event.matrix, event.raw, event.gain)
        event.words = trace_words(event.corrected)

    basis = [data for data, _ in basis_beats]
    position = 0
    chunk_size = SLOTS * WORDS // 2 * lanes
    results = []
    points_log = []
    rounds_log = []
    for number, group in enumerate(decoded.groups):
        group.basis_beats = pass_beats(group.points, lanes)
        needed = basis[position:position + group.basis_beats]
        if len(needed) < group.basis_beats:
            raise ValueError("basis stream ends inside the pass of group %d" % len(results))
        position += group.basis_beats
        chunk_beats = [needed[c:c + chunk_size] for c in range(0, len(needed), chunk_size)]
        results.extend(search_group(group, chunk_beats, lanes, points_log, rounds_log, number))
    return Run(results, decoded.groups, decoded.open_group, points_log, len(basis) - position, rounds_log, lanes)


# memory accesses
# "before" is release 1.4, which read every word of every round. In "live", release 1.5, a stop on word s ends
# its bank's reads after word s + 7, and the trace buffer reads word w only when w is 0 or some bank read word
# w - 1. Writes are the same in both, and a group's whole pass is written to the banks, padding included.

BEHAVIOURS = ("before", "live")
STOP_READ_WORDS = 8


def memory_names(lanes):
    return ["trace"] + ["bank%d" % lane for lane in range(lanes)]


def bank_reads(stop, behaviour):
    if behaviour == "before" or stop is None:
        return WORDS
    return min(WORDS, stop + STOP_READ_WORDS)


def trace_reads(reads_per_lane, behaviour):
    if behaviour == "before":
        return WORDS
    return min(WORDS, max(reads_per_lane) + 1)


def count_table(names):
    return {name: {"reads": 0, "writes": 0} for name in names}


def accesses(run, behaviour="live", case=None, halves=False):
    """Reads and writes of every memory in total, per event, per group and per round, as plain data for JSON.
    A group's bank writes belong to its basis pass, so they are listed with the group and never with an event.
    With halves, every count is also split by memory half (address bit 8), as the single-port build sees it."""
    if behaviour not in BEHAVIOURS:
        raise ValueError("behaviour must be one of %s" % ", ".join(BEHAVIOURS))
    lanes = run.lanes
    names = memory_names(lanes)
    banks = names[1:]

    groups = list(run.groups) + ([run.open_group] if run.open_group is not None else [])
    event_group = {}
    for number, group in enumerate(groups):
        for event in group.events:
            event_group[event.number] = number
    events = {}
    for number in sorted(event_group):
        events[number] = {"event": number, "group": event_group[number], "rounds": 0, "words_used": 0,
                          "memories": count_table(names)}
        events[number]["memories"]["trace"]["writes"] = WORDS
    for point in run.points:
        events[point.event]["words_used"] += point.count

    group_rows = []
    for number, group in enumerate(groups):
        closed = number < len(run.groups)
        chunks = chunks_for(group.points, lanes) if closed else 0
        row = {"group": number, "events": [event.number for event in group.events], "points": group.points,
               "chunks": chunks, "closed": closed, "memories": count_table(banks)}
        for bank in banks:
            row["memories"][bank]["writes"] = chunks * SLOTS * WORDS
        group_rows.append(row)

    round_rows = []
    for item in run.rounds:
        reads = [bank_reads(stop, behaviour) for stop in item.stops]
        trace = trace_reads(reads, behaviour)
        round_rows.append({"round": item.index, "group": item.group, "event": item.event, "chunk": item.chunk,
                           "slot": item.slot, "bank_reads": reads, "trace_reads": trace})
        row = events[item.event]
        row["rounds"] += 1
        row["memories"]["trace"]["reads"] += trace
        for bank, count in zip(banks, reads):
            row["memories"][bank]["reads"] += count
            group_rows[item.group]["memories"][bank]["reads"] += count

    # every read belongs to an event, every bank write to a group
    totals = count_table(names)
    for row in events.values():
        for name, counts in row["memories"].items():
            totals[name]["reads"] += counts["reads"]
            totals[name]["writes"] += counts["writes"]
    for row in group_rows:
        for name, counts in row["memories"].items():
            totals[name]["writes"] += counts["writes"]

    rounds = len(round_rows)
    words = rounds * lanes * WORDS
    all_bank_reads = sum(totals[bank]["reads"] for bank in banks)
    words_used = sum(point.count for point in run.points)
    summary = {
        "rounds": rounds,
        "events": len(events),
        "words": words,
        "words_used": words_used,
        "bank_reads": all_bank_reads,
        "trace_reads": totals["trace"]["reads"],
        "words_used_fraction": words_used / words if words else 0.0,
        "bank_read_fraction": all_bank_reads / words if words else 0.0,
        "trace_read_fraction": totals["trace"]["reads"] / (rounds * WORDS) if rounds else 0.0,
    }
    document = {"case": case, "lanes": lanes, "behaviour": behaviour, "words_per_round": WORDS, "summary": summary,
                "memories": totals, "events": list(events.values()), "groups": group_rows, "rounds": round_rows}
    if halves:
        split_by_half(document, names)
    return document


# Groups alternate trace-buffer halves and chunks alternate bank halves, both from half 0 after reset, and
# the chunk count runs on across group boundaries. Event e of a group is written to slot e of its half.
def split_by_half(document, names):
    banks = names[1:]
    halves = {name: {"reads": [0, 0], "writes": [0, 0]} for name in names}

    first_chunk = []
    chunk_rows = []
    for row in document["groups"]:
        first_chunk.append(len(chunk_rows))
        for chunk in range(row["chunks"]):
            half = len(chunk_rows) % 2
            chunk_rows.append({"chunk": len(chunk_rows), "group": row["group"], "group_chunk": chunk, "half": half,
                               "writes": SLOTS * WORDS})
            for bank in banks:
                halves[bank]["writes"][half] += SLOTS * WORDS

    slot_of = {}
    for row in document["groups"]:
        for slot, event in enumerate(row["events"]):
            slot_of[event] = slot
    for row in document["events"]:
        row["trace_half"] = row["group"] % 2
        row["slot"] = slot_of[row["event"]]
        halves["trace"]["writes"][row["trace_half"]] += row["memories"]["trace"]["writes"]

    for row in document["rounds"]:
        row["trace_half"] = row["group"] % 2
        row["bank_half"] = (first_chunk[row["group"]] + row["chunk"]) % 2
        counts = {"trace": (row["trace_half"], row["trace_reads"])}
        counts.update((bank, (row["bank_half"], reads)) for bank, reads in zip(banks, row["bank_reads"]))
        row["reads_by_half"] = {}
        for name, (half, reads) in counts.items():
            split = [0, 0]
            split[half] = reads
            row["reads_by_half"][name] = split
            halves[name]["reads"][half] += reads

    document["chunks"] = chunk_rows
    document["halves"] = halves


# case folders

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def read_case(folder):
    """Event and basis streams of a case folder written by gen_cases.py, and its meta words."""
    meta = read_hex(os.path.join(folder, "meta.hex"))
    if meta[8] != 0:
        raise ValueError("%s resets the engine in mid-run (meta word 8 is %d), so its accesses are not one run"
                         % (folder, meta[8]))

    def stream(name, count):
        values = read_hex(os.path.join(folder, name))
        if len(values) != count:
            raise ValueError("%s/%s holds %d beats, meta.hex says %d" % (folder, name, len(values), count))
        return [(value & (2**64 - 1), bool(value >> 64)) for value in values]

    events = stream("evt.hex", meta[0])
    basis = stream("bas.hex", meta[1]) * meta[3]
    return events, basis, meta


def case_folder(case):
    """A case folder, or the folder of that name under tests/cases."""
    if os.path.isdir(case):
        return case
    named = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases", case)
    return named if os.path.isdir(named) else case


def run_case(folder, lanes=None):
    folder = case_folder(folder)
    events, basis, meta = read_case(folder)
    if lanes is not None and lanes != meta[7]:
        raise ValueError("%s was generated for LANES = %d, not %d" % (folder, meta[7], lanes))
    result = run(events, basis, meta[7])
    expected = read_hex(os.path.join(folder, "res.hex"))
    if result.results != expected:
        raise ValueError("the model's results differ from %s/res.hex" % folder)
    return result


# command line

def summary_line(document):
    figures = document["summary"]
    return ("%-7s rounds %d, words %d, used %d (%.1f%%), bank reads %d (%.1f%%), trace reads %d (%.1f%%)"
            % (document["behaviour"], figures["rounds"], figures["words"], figures["words_used"],
               100 * figures["words_used_fraction"], figures["bank_reads"], 100 * figures["bank_read_fraction"],
               figures["trace_reads"], 100 * figures["trace_read_fraction"]))


def halves_line(document):
    halves = document["halves"]
    banks = [name for name in halves if name != "trace"]

    def pair(kind, names):
        return "%d/%d" % tuple(sum(halves[name][kind][half] for name in names) for half in (0, 1))

    return ("%-7s by half: %d chunks; trace reads %s, writes %s; bank reads %s, writes %s"
            % ("", len(document["chunks"]), pair("reads", ["trace"]), pair("writes", ["trace"]),
               pair("reads", banks), pair("writes", banks)))


def main(argv=None):
    parser = argparse.ArgumentParser(description="Reference model of the PSA engine")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("accesses", help="reads and writes of each memory for a case folder")
    command.add_argument("case", help="case folder, such as tests/cases/workload, or a case name")
    command.add_argument("--lanes", type=int, help="LANES of the run; must match the case")
    command.add_argument("--behaviour", choices=BEHAVIOURS, default="live",
                         help="before: every word read (release 1.4), live: stopped lanes read nothing")
    command.add_argument("--json", help="write the counts of the chosen behaviour to this file")
    command.add_argument("--halves", action="store_true",
                         help="split the counts by memory half, for the single-port build (psa-sp)")
    options = parser.parse_args(argv)

    try:
        result = run_case(options.case, options.lanes)
    except (OSError, ValueError, IndexError) as error:
        print("model: %s" % error, file=sys.stderr)
        return 1
    name = os.path.basename(os.path.normpath(options.case))
    documents = {behaviour: accesses(result, behaviour, name, options.halves) for behaviour in BEHAVIOURS}
    print("case %s, LANES = %d, %d events" % (name, result.lanes, documents["live"]["summary"]["events"]))
    for behaviour in BEHAVIOURS:
        print(summary_line(documents[behaviour]))
        if options.halves:
            print(halves_line(documents[behaviour]))
    if options.json:
        with open(options.json, "w") as handle:
            json.dump(documents[options.behaviour], handle, indent=1)
            handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
