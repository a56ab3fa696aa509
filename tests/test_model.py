"""Hand-worked checks of the reference model."""

import json
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "model"))
import psa_model as model  # noqa: E402


def zero_matrix():
    return [[0] * 6 for _ in range(6)]


def raw_with(values):
    raw = [[0] * 20 for _ in range(6)]
    for trace, value in values.items():
        raw[trace][0] = value
    return raw


def zero_words():
    return [(0, 0)] * 60


# ingest

def test_ingest_rounds_half_up():
    # C[0][0] = 0.5 and unit gain: y = 16384 * 3 = 49152, y * 4096 + 2^26 = 2 * 2^27
    matrix = zero_matrix()
    matrix[0][0] = 0x4000
    assert model.correct_sample(matrix, raw_with({0: 3}), 0x1000, 0, 0) == 2

    # -1.5 rounds up to -1: -201326592 + 67108864 = -1 * 2^27
    assert model.correct_sample(matrix, raw_with({0: -3}), 0x1000, 0, 0) == -1

    # just below one half: 49152 * 4095 + 2^26 = 268386304, below 2 * 2^27
    assert model.correct_sample(matrix, raw_with({0: 3}), 0x0FFF, 0, 0) == 1


def test_ingest_saturates_at_both_ends():
    # C[0][0] = C[0][1] = 0.5 and gain 8.0 give z = 4 * (x0 + x1)
    matrix = zero_matrix()
    matrix[0][0] = 0x4000
    matrix[0][1] = 0x4000
    gain = 0x8000
    assert model.correct_sample(matrix, raw_with({0: 8191}), gain, 0, 0) == 32764
    assert model.correct_sample(matrix, raw_with({0: 8191, 1: 1}), gain, 0, 0) == 32767
    assert model.correct_sample(matrix, raw_with({0: -8192}), gain, 0, 0) == -32768
    assert model.correct_sample(matrix, raw_with({0: -8192, 1: -1}), gain, 0, 0) == -32768
    assert model.correct_sample(matrix, raw_with({0: -8191, 1: 1}), gain, 0, 0) == -32760


def test_identity_passes_samples():
    raw = [[(t * 20 + n) * 67 - 4000 for n in range(20)] for t in range(6)]
    assert model.ingest(model.identity_matrix(), raw, 0x1000) == raw


# lane

def test_stop_at_word_zero():
    # r = 80: 6400 >> 6 = 100 reaches the best of 100 at word 0
    bank = zero_words()
    words = [(80, 0)] + zero_words()[1:]
    assert model.run_lane(words, bank, 100) == (100, 1, False)


def test_stop_at_word_59():
    bank = zero_words()
    words = zero_words()[:59] + [(80, 0)]
    assert model.run_lane(words, bank, 100) == (100, 60, False)

    # r = 79: 6241 >> 6 = 97 stays below the best, so the point is a candidate
    words = zero_words()[:59] + [(79, 0)]
    assert model.run_lane(words, bank, 100) == (97, 60, True)


def test_basis_sample_is_14_bit():
    # 0xFFC0 holds -64 in bits [13:0], so r = 64 and 4096 >> 6 = 64 for each half
    bank = [(0xFFC0, 0x3FC0)] + zero_words()[1:]
    assert model.run_lane(zero_words(), bank, model.BEST_START) == (128, 60, True)


# reduction and result

def test_tie_goes_to_lower_lane():
    results = [(50, 60, True), (40, 60, True), (40, 60, True), (30, 20, False)]
    assert model.reduce_round(results) == (1, 40)
    assert model.reduce_round([(10, 5, False)] * 3) is None


def test_tie_in_a_full_run():
    # LANES = 4, G = 4: lanes 1 and 2 hold the same point with one sample of 10 (sum 1)
    # point 0: 120 * (10000 >> 6) = 18720, point 3: 120 * (40000 >> 6) = 75000
    lanes = 4
    points = [[100] * 120, [10] + [0] * 119, [10] + [0] * 119, [200] * 120]
    grid = [points[index] if index < 4 else [0] * 120 for index in range(16)]
    basis = []
    for p in range(4):
        for w in range(30):
            for lane in range(lanes):
                flat = grid[p * lanes + lane]
                word = 0
                for k in range(4):
                    word |= (flat[4 * w + k] & 0xFFFF) << (16 * k)
                basis.append((word, False))
    events = [((2 << 60) | 3, True), ((1 << 16) | 0x1000, False)] + [(0, False)] * 29 + [(0, True)]
    run = model.run(events, basis, lanes)
    assert run.results == [(1 << 52) | (1 << 20) | 240]
    assert [g.basis_beats for g in run.groups] == [480]
    assert [(p.index, p.total, p.count) for p in run.points] == [(0, 18720, 60), (1, 1, 60), (2, 1, 60), (3, 75000, 60)]


def test_count_saturates():
    assert model.sat_count(1000) == 1000
    assert model.sat_count(model.COUNT_MAX - 5 + 60) == 2**20 - 1
    assert model.sat_sum(2**32 + 7) == 2**32 - 1


def test_result_word_layout():
    state = model.EventState(best=0x12345678, index=0xABC, count=0x54321)
    assert model.result_word(state) == 0xABC1234567854321


# packets

def test_short_payload_is_padded():
    payload = [0x0004_0003_0002_0001, 0xC005_4006_0007_3FFF]
    traces = model.event_traces(model.fit_payload(payload))
    assert traces[0][:8] == [1, 2, 3, 4, -1, 7, 6, 5]
    assert traces[0][8:] == [0] * 12
    assert all(value == 0 for row in traces[1:] for value in row)


def test_long_payload_is_cut():
    payload = [1] * 30 + [0xFFFF] * 5
    assert model.fit_payload(payload) == [1] * 30


def test_grouping_rules():
    def event(flag=False):
        return [((int(flag) << 16) | 0x1000, False)] + [(0, False)] * 29 + [(0, True)]

    stream = []
    stream += event() + event(flag=True)
    stream += [(3 << 60, True)]
    stream += event() + [((7 << 60), False), (0, True)] + event()
    stream += [((2 << 60) | 47, False), (5, True)]
    stream += event() * 4 + event()
    stream += [((1 << 60), True)]
    stream += event()
    packets, _ = model.split_packets(stream)
    decoded = model.decode(packets, 6)
    assert [(len(g.events), g.points) for g in decoded.groups] == [(2, 24), (2, 24), (4, 48), (1, 48)]
    assert [g.closed_by for g in decoded.groups] == ["flag", "grid-size packet", "fourth event", "matrix packet"]
    assert len(decoded.open_group.events) == 1


# trial decoder: single-event groups

def event_beats(flag=False):
    return [((int(flag) << 16) | 0x1000, False)] + [(0, False)] * 29 + [(0, True)]


def grid_beats(points, single_event=False):
    return [((2 << 60) | (int(single_event) << 16) | (points - 1), True)]


def trial_decode(stream, single_event):
    packets, _ = model.split_packets(stream)
    return model.decode(packets, 6, single_event=single_event)


def test_single_event_bit_ignored_by_default():
    stream = grid_beats(24, single_event=True) + event_beats() * 3 + [(3 << 60, True)]
    decoded = trial_decode(stream, single_event=False)
    assert [(len(g.events), g.points) for g in decoded.groups] == [(3, 24)]
    assert decoded.open_group is None


def test_single_event_closes_every_group():
    stream = event_beats()
    stream += grid_beats(24, single_event=True) + event_beats() * 3
    stream += grid_beats(30) + event_beats() + event_beats(flag=True)
    decoded = trial_decode(stream, single_event=True)
    assert [(len(g.events), g.points) for g in decoded.groups] == [(1, 24), (1, 24), (1, 24), (1, 24), (2, 30)]
    assert [g.closed_by for g in decoded.groups] == ["grid-size packet"] + ["single-event mode"] * 3 + ["flag"]
    assert decoded.open_group is None


def test_single_event_off_after_reset():
    stream = event_beats() * 4 + event_beats() + event_beats(flag=True)
    decoded = trial_decode(stream, single_event=True)
    assert [len(g.events) for g in decoded.groups] == [4, 2]
    assert [g.closed_by for g in decoded.groups] == ["fourth event", "flag"]


def test_single_event_option_in_a_run():
    # LANES = 4 and G = 1: one chunk of 480 beats per group
    lanes = 4
    stream = grid_beats(1, single_event=True) + event_beats() * 2 + [(3 << 60, True)]
    basis = [(0, False)] * 959 + [(0, True)]
    trial = model.run(stream, basis, lanes, single_event=True)
    assert [len(g.events) for g in trial.groups] == [1, 1]
    assert trial.basis_left == 0
    assert len(trial.results) == 2

    base = model.run(stream, basis, lanes)
    assert [len(g.events) for g in base.groups] == [2]
    assert base.basis_left == 480


# seven-lane cases

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases")
SEVEN_LANE_CASES = ["workload_l7", "stops_l7", "config_l7", "biggrid_l7", "groups_l7", "errors_l7",
                    "reset_event_l7", "reset_pass_l7", "reset_result_l7", "random_l7"]
# 22 chunks of 28 points at max(240 x 4, 120 x 7) = 960 cycles for a group of four
SEVEN_LANE_EVENT_CYCLES = 5280


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def stream_beats(values):
    return [(value & (2**64 - 1), bool(value >> 64)) for value in values]


def steady_cycles(group, lanes):
    return model.chunks_for(group.points, lanes) * max(240 * len(group.events), 120 * lanes)


def test_seven_lane_cases_are_for_seven_lanes():
    for name in SEVEN_LANE_CASES:
        folder = os.path.join(CASES, name)
        parts = sorted(entry for entry in os.listdir(folder) if entry.startswith("meta"))
        assert parts, name
        for part in parts:
            assert read_hex(os.path.join(folder, part))[7] == 7, (name, part)


def test_seven_lane_workload_rate():
    folder = os.path.join(CASES, "workload_l7")
    meta = read_hex(os.path.join(folder, "meta.hex"))
    lanes = meta[7]
    events = stream_beats(read_hex(os.path.join(folder, "evt.hex")))
    basis = stream_beats(read_hex(os.path.join(folder, "bas.hex"))) * meta[3]
    run = model.run(events, basis, lanes)
    assert run.results == read_hex(os.path.join(folder, "res.hex"))
    assert [(len(g.events), g.points) for g in run.groups] == [(4, 600)] * 4

    # the first group waits for its own load, so the figure counts from the second
    steady = run.groups[1:]
    cycles = sum(steady_cycles(group, lanes) for group in steady)
    per_event = cycles / sum(len(group.events) for group in steady)
    assert per_event <= SEVEN_LANE_EVENT_CYCLES, per_event


# memory accesses

def test_bank_read_rule():
    assert model.bank_reads(None, "live") == 60
    assert [model.bank_reads(stop, "live") for stop in (0, 10, 51, 52, 59)] == [8, 18, 59, 60, 60]
    assert model.bank_reads(0, "before") == 60


def test_trace_read_rule():
    assert model.trace_reads([8] * 6, "live") == 9
    assert model.trace_reads([18, 8, 8, 8], "live") == 19
    assert model.trace_reads([8, 60, 8, 8], "live") == 60
    assert model.trace_reads([8] * 6, "before") == 60


def basis_pass(grid, lanes):
    beats = []
    for p in range(4):
        for w in range(30):
            for lane in range(lanes):
                flat = grid[p * lanes + lane]
                word = 0
                for k in range(4):
                    word |= (flat[4 * w + k] & 0xFFFF) << (16 * k)
                beats.append((word, False))
    return beats


def zero_event(points):
    return [((2 << 60) | (points - 1), True), ((1 << 16) | 0x1000, False)] + [(0, False)] * 29 + [(0, True)]


def point_with(samples):
    flat = [0] * 120
    for index in samples:
        flat[index] = 80
    return flat


def test_accesses_of_hand_worked_rounds():
    # LANES = 4, G = 8, a zero event: a basis sample of 80 adds 6400 >> 6 = 100 at its word (sample n is in
    # word n // 2). Slot 0 leaves the best at 100 (point 0). In slot 1, lane 0 stops at word 10, lane 1 stays
    # at 0, lane 2 stops at word 55 and lane 3 at word 0. Slots 2 and 3 are disabled and stop at word 0.
    lanes = 4
    grid = [point_with([0]), point_with([0, 2]), point_with([0, 2]), point_with([0, 2]),
            point_with([20]), point_with([]), point_with([110]), point_with([0])] + [[0] * 120] * 8
    run = model.run(zero_event(8), basis_pass(grid, lanes), lanes)
    assert run.results == [(5 << 52) | (0 << 20) | (240 + 11 + 60 + 56 + 1)]
    assert [r.stops for r in run.rounds] == [[None] * 4, [10, None, 55, 0], [0] * 4, [0] * 4]

    live = model.accesses(run, "live")
    assert [(r["bank_reads"], r["trace_reads"]) for r in live["rounds"]] == [
        ([60] * 4, 60), ([18, 60, 60, 8], 60), ([8] * 4, 9), ([8] * 4, 9)]
    assert live["memories"] == {"trace": {"reads": 138, "writes": 60}, "bank0": {"reads": 94, "writes": 240},
                                "bank1": {"reads": 136, "writes": 240}, "bank2": {"reads": 136, "writes": 240},
                                "bank3": {"reads": 84, "writes": 240}}
    assert live["summary"]["words_used"] == 368
    assert live["events"][0]["memories"]["bank0"] == {"reads": 94, "writes": 0}
    assert live["groups"][0]["memories"]["bank0"] == {"reads": 94, "writes": 240}

    before = model.accesses(run, "before")
    assert all(counts["reads"] == 240 for counts in before["memories"].values())
    assert before["memories"]["trace"]["writes"] == 60


def test_accesses_follow_the_pair_counts():
    # every point reads its bank for its pair count plus the seven words in flight behind its stop
    run = model.run_case(os.path.join(CASES, "stops_l7"))
    live = model.accesses(run, "live")
    rounds = {(r["group"], r["event"], r["chunk"], r["slot"]): r for r in live["rounds"]}
    group_of = {event["event"]: event["group"] for event in live["events"]}
    for point in run.points:
        slot = point.index // run.lanes % 4
        chunk = point.index // (4 * run.lanes)
        reads = rounds[(group_of[point.event], point.event, chunk, slot)]["bank_reads"][point.lane]
        assert reads == (60 if point.candidate else min(60, point.count + 7)), point


def test_accesses_totals_add_up():
    run = model.run_case(os.path.join(CASES, "workload"), lanes=6)
    for behaviour in model.BEHAVIOURS:
        document = model.accesses(run, behaviour, "workload")
        names = model.memory_names(6)
        for name in names:
            reads = sum(event["memories"][name]["reads"] for event in document["events"])
            writes = sum(event["memories"][name]["writes"] for event in document["events"])
            writes += sum(group["memories"].get(name, {"writes": 0})["writes"] for group in document["groups"])
            assert document["memories"][name] == {"reads": reads, "writes": writes}
        assert sum(r["trace_reads"] for r in document["rounds"]) == document["memories"]["trace"]["reads"]
        assert document["memories"]["trace"]["writes"] == 16 * 60
        assert document["memories"]["bank0"]["writes"] == 4 * 25 * 4 * 60

    # 18.4% of the words are added, and a stop reaches the read stage eight words after its word
    live = model.accesses(run, "live")["summary"]
    assert live["words"] == 16 * 36000
    assert 0.18 < live["words_used_fraction"] < 0.19
    assert live["words_used_fraction"] < live["bank_read_fraction"] < live["trace_read_fraction"] < 1


def test_accesses_command(tmp_path):
    output = tmp_path / "stops.json"
    assert model.main(["accesses", os.path.join(CASES, "stops"), "--lanes", "6", "--json", str(output)]) == 0
    document = json.loads(output.read_text())
    assert document["behaviour"] == "live" and document["lanes"] == 6 and document["case"] == "stops"
    assert sorted(document["memories"]) == sorted(model.memory_names(6))
    assert len(document["rounds"]) == document["summary"]["rounds"] == 192
    assert all(len(r["bank_reads"]) == 6 for r in document["rounds"])

    assert model.main(["accesses", os.path.join(CASES, "stops"), "--lanes", "7"]) == 1
    assert model.main(["accesses", os.path.join(CASES, "reset_pass")]) == 1


def test_read_rule_example():
    # lanes that stop at words 3, 5, 9, 14, 20 and 58
    reads = [model.bank_reads(stop, "live") for stop in (3, 5, 9, 14, 20, 58)]
    assert reads == [11, 13, 17, 22, 28, 60]
    assert model.trace_reads(reads, "live") == 60


# cases with no stop

# G fills whole chunks in both cases, so no lane is ever disabled
NOSTOP_CASES = {"nostop": (6, 600), "nostop_l7": (7, 616)}


def test_nostop_cases_read_every_word():
    for name, (lanes, points) in NOSTOP_CASES.items():
        run = model.run_case(os.path.join(CASES, name), lanes=lanes)
        assert [(len(g.events), g.points) for g in run.groups] == [(4, points)] * 4, name
        assert len(run.rounds) == 16 * points // lanes, name
        assert all(stop is None for r in run.rounds for stop in r.stops), name
        assert len(run.points) == 16 * points, name
        assert all(p.candidate and p.count == 60 for p in run.points), name

        live = model.accesses(run, "live", name)
        assert all(r["bank_reads"] == [60] * lanes for r in live["rounds"]), name
        assert all(r["trace_reads"] == 60 for r in live["rounds"]), name
        assert live["memories"]["trace"]["reads"] == 60 * len(run.rounds), name
