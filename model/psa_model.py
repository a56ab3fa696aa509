"""Bit-exact reference model of the PSA engine."""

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

def search_group(group, chunk_beats, lanes, points_log):
    states = [EventState() for _ in group.events]
    round_number = 0
    for chunk, beats in enumerate(chunk_beats):
        bank = unpack_chunk(beats, lanes)
        for slot in range(SLOTS):
            for e, event in enumerate(group.events):
                state = states[e]
                results = []
                for lane in range(lanes):
                    index = grid_index(chunk, slot, lane, lanes)
                    if index >= group.points:
                        results.append((0, 0, False))
                        continue
                    outcome = run_lane(event.words, bank[lane][slot], state.best)
                    results.append(outcome)
                    state.count = sat_count(state.count + outcome[1])
                    points_log.append(Point(event.number, index, lane, round_number, *outcome))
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
    for group in decoded.groups:
        group.basis_beats = pass_beats(group.points, lanes)
        needed = basis[position:position + group.basis_beats]
        if len(needed) < group.basis_beats:
            raise ValueError("basis stream ends inside the pass of group %d" % len(results))
        position += group.basis_beats
        chunk_beats = [needed[c:c + chunk_size] for c in range(0, len(needed), chunk_size)]
        results.extend(search_group(group, chunk_beats, lanes, points_log))
    return Run(results, decoded.groups, decoded.open_group, points_log, len(basis) - position)
