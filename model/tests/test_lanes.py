import random

import pytest

from spi4rx_model import lanes as ln, tx



def random_bits(count, seed=5):
    rng = random.Random(seed)
    return [rng.randint(0, 1) for _ in range(count)]


def follow(bits, delays):
    """Recover lane 0 with its point kept opposite the edge, cycle by cycle."""
    lanes = [bits] + [[0] * len(bits)] * 16
    cycles = tx.samples(lanes, [0] * 17, len(delays), drift=lambda cycle, lane: delays[cycle])
    track = ln.PhaseTrack(point=(delays[0] + 4) % 8)
    out, counts = [], []
    for cycle, values in enumerate(cycles):
        step = ln.toward(track.point, (delays[cycle] + 4) % 8)
        got = track.cycle(values[0], step)
        counts.append(len(got))
        out.extend(got)
    return out, counts


def contiguous(out, bits):
    """out is an unbroken piece of the idle level followed by bits."""
    text = "1" * 8 + "".join(map(str, bits))
    return "".join(map(str, out)) in text


def test_forward_wrap_gives_three_bits_and_loses_nothing():
    bits = random_bits(200)
    out, counts = follow(bits, [3] * 10 + [4] * 10)
    assert counts[10] == 3
    assert len(out) == 4 * 20 - 1
    assert contiguous(out, bits)


def test_backward_wrap_gives_five_bits_and_repeats_nothing():
    bits = random_bits(200)
    out, counts = follow(bits, [12] * 10 + [11] * 10)
    assert counts[10] == 5
    assert len(out) == 4 * 20 + 1
    assert contiguous(out, bits)


def test_wrong_bit_count_breaks_the_stream():
    bits = random_bits(200)
    out, counts = follow(bits, [3] * 10 + [4] * 10)
    broken = out[:40] + out[39:]
    assert not contiguous(broken, bits)


def test_vote_decision_rules():
    flat = [100] * 8
    assert ln.vote_decide(flat, 4) == 0
    counts = [0] * 8
    counts[3] = 50
    assert ln.vote_decide(counts, 4) == 1       # target 7 is 3 steps forward
    counts = [0] * 8
    counts[3] = 50
    assert ln.vote_decide(counts, 7) == 0       # expected bin 3 holds the peak


def test_vote_direction_and_ties():
    counts = [0] * 8
    counts[1] = counts[6] = 40
    # lowest index wins: e = 1, target 5
    assert ln.vote_decide(counts, 4) == 1
    assert ln.vote_decide(counts, 6) == -1


def test_vote_hysteresis_boundary():
    counts = [0] * 8
    counts[0] = 80                             # expected bin for point 4
    counts[1] = 80 + 10 + 1                    # equal to the threshold: no step
    assert ln.vote_decide(counts, 4) == 0
    counts[1] += 1
    assert ln.vote_decide(counts, 4) == 1


def test_starved_windows_are_withheld():
    for counts in ([0, 0, 31, 0, 0, 0, 0, 0], [0, 0, 16, 15, 0, 0, 0, 0]):
        assert ln.vote_decide(counts, 4) == 1
        assert ln.vote_decide(counts, 4, ln.MIN_TRANSITIONS) is None
    for counts in ([0, 0, 32, 0, 0, 0, 0, 0], [0, 0, 31, 1, 0, 0, 0, 0], [4] * 8):
        assert ln.vote_decide(counts, 4, ln.MIN_TRANSITIONS) == ln.vote_decide(counts, 4)
    assert ln.vote_decide([0] * 8, 4, ln.MIN_TRANSITIONS) is None


def window(counts):
    """One window of samples with counts[p] transitions at phase p, in bit time 0."""
    level = 0
    words = []
    for cycle in range(ln.WINDOW):
        word = 0
        for index in range(ln.SAMPLES):
            if index < ln.PHASES and counts[index] > cycle:
                level ^= 1
            word |= level << index
        words.append(word)
    return words


def vote_window(vote, counts, point=4, forced=False):
    prev31 = 0
    for word in window(counts):
        step = vote.cycle(word, prev31, point, forced)
        prev31 = word >> 31 & 1
    assert vote.bins == [0] * ln.PHASES
    return step


def test_engine_window_counts_exactly():
    vote = ln.EdgeVote()
    counts = [3, 0, 31, 2, 0, 7, 0, 1]
    prev31 = 0
    for word in window(counts)[:-1]:
        vote.cycle(word, prev31, 4)
        prev31 = word >> 31 & 1
    assert vote.bins == counts


def test_withheld_window_keeps_the_lock():
    vote = ln.EdgeVote(locked=True, min_transitions=ln.MIN_TRANSITIONS)
    assert vote_window(vote, [0, 0, 31, 0, 0, 0, 0, 0]) == 0
    assert vote.locked
    assert vote_window(vote, [0, 0, 16, 15, 0, 0, 0, 0]) == 0
    assert vote.locked
    assert vote_window(vote, [0, 0, 32, 0, 0, 0, 0, 0]) == 1
    assert not vote.locked
    frozen = ln.EdgeVote(locked=True)
    assert vote_window(frozen, [0, 0, 31, 0, 0, 0, 0, 0]) == 1
    assert not frozen.locked


def test_withheld_window_keeps_a_lane_unlocked():
    vote = ln.EdgeVote(min_transitions=ln.MIN_TRANSITIONS)
    assert vote_window(vote, [20, 0, 0, 0, 0, 0, 0, 0]) == 0
    assert not vote.locked
    assert vote_window(vote, [31, 1, 0, 0, 0, 0, 0, 0]) == 0
    assert vote.locked


def test_forced_lane_stays_unlocked_in_a_starved_window():
    vote = ln.EdgeVote(locked=True, min_transitions=ln.MIN_TRANSITIONS)
    assert vote_window(vote, [0] * 8, forced=True) == 0
    assert not vote.locked


def test_starved_windows_never_add_up():
    vote = ln.EdgeVote(min_transitions=ln.MIN_TRANSITIONS)
    for _ in range(3):
        assert vote_window(vote, [0, 0, 20, 0, 0, 0, 0, 0]) == 0
        assert not vote.locked


def test_sparse_run_keeps_the_point():
    """A run with one bit set in 256, whose edges move two phases later, steps a lane
    under the frozen rule and leaves it alone under the starved-window rule."""
    bits = random_bits(4 * 1100, seed=9)
    sparse = [int(index % 256 == 0) for index in range(4 * 1100)]
    stream = bits[:4 * 600] + sparse + bits[4 * 600:]
    lanes = [stream] * 17

    def drift(cycle, lane):
        return 2 if 700 <= cycle < 1700 else 0

    cycles = tx.samples(lanes, [2] * 17, len(stream) // 4, drift=drift, seed=3)
    _, _, frozen_points = ln.recover(cycles, lanes=1)
    _, receivers, points = ln.recover(cycles, lanes=1, min_transitions=ln.MIN_TRANSITIONS)
    run = range(800, 1700)
    assert {points[cycle][0] for cycle in run} == {6}
    assert {frozen_points[cycle][0] for cycle in run} != {6}
    assert receivers[0].vote.locked


def test_engine_converges_and_locks():
    bits = random_bits(4 * 1200, seed=9)
    lanes = [bits] * 17
    cycles = tx.samples(lanes, [2] * 17, 1100, jitter=0.05, seed=3)
    streams, receivers, points = ln.recover(cycles, lanes=1)
    assert points[-1][0] == 6
    assert receivers[0].vote.locked


def test_drift_across_the_wrap_keeps_every_bit():
    count = 4 * 3400
    bits = random_bits(count, seed=11)
    lanes = [bits] * 17

    def drift(cycle, lane):
        return cycle // 400

    cycles = tx.samples(lanes, [6] * 17, 3300, drift=drift, seed=4)
    streams, receivers, points = ln.recover(cycles, lanes=1)
    seen = {p[0] for p in points}
    assert {7, 0}.issubset(seen)
    stream = streams[0][1200:3000]
    text = "".join(map(str, bits))
    assert "".join(map(str, stream)) in text


def test_round_robin_revisit():
    assert ln.revisit_cycles(17) == 256
    assert ln.revisit_cycles(9) == 512
    assert ln.revisit_cycles(4) == 1280
    assert ln.engine_schedule(4)[1] == [1, 5, 9, 13]


def training_streams(skews, fraction=3):
    stream = tx.idles(20) + tx.training(repeats=2) + tx.word_stream(
        [tx.Packet(2, bytes(range(48)))]) + tx.idles(30)
    lanes = tx.lane_bits(stream)
    delays = [8 * skew + fraction for skew in skews]
    cycles = tx.samples(lanes, delays, len(stream) // 4 + 12)
    points = [[(d + 4) % 8 for d in delays]]
    streams = [[] for _ in range(17)]
    tracks = [ln.PhaseTrack(point=p) for p in points[0]]
    for values in cycles:
        for lane in range(17):
            streams[lane].extend(tracks[lane].cycle(values[lane]))
    return stream, streams


@pytest.mark.parametrize("seed", range(4))
def test_alignment_rebuilds_words_with_16_bits_of_skew(seed):
    rng = random.Random(seed)
    skews = [rng.randint(0, 16) for _ in range(17)]
    skews[rng.randrange(17)] = 0
    skews[rng.randrange(17)] = 16
    stream, streams = training_streams(skews)
    offsets = ln.align(streams)
    assert offsets is not None
    first_data = 20 + 11 + 10
    count = len(stream) - first_data
    words = ln.words_from_lanes(streams, offsets, 0, count)
    assert words == stream[first_data:]


def test_alignment_takes_skew_up_to_the_queue():
    skews = [0] * 17
    skews[16] = 23
    stream, streams = training_streams(skews)
    offsets = ln.align(streams)
    assert offsets is not None
    assert max(ln.aligned_levels(offsets)) == ln.FILL_MAX
    skews[16] = 24
    stream, streams = training_streams(skews)
    with pytest.raises(ln.SlipError):
        ln.align(streams)


def test_alignment_ignores_a_spread_beyond_26_bits():
    skews = [0] * 17
    skews[3] = 27
    stream, streams = training_streams(skews)
    assert ln.align(streams) is None


def test_marker_needs_the_idle_run_and_the_training_level():
    assert ln.find_marker([1] * 10 + [0] * 12, lane=0) is None
    assert ln.find_marker([1] * 11 + [0] * 10, lane=0) == 11
    assert ln.find_marker([1] * 11 + [0] * 9 + [1], lane=0) is None
    assert ln.find_marker([0] * 11 + [1] * 10, lane=0) is None
    assert ln.find_marker([0] * 11 + [1] * 10, lane=12) == 11


def test_lanes_4_to_11_mark_the_end_of_the_control_run():
    bits = [0] * 12 + [1] * 10 + [0] * 10 + [1] * 10
    assert ln.find_marker(bits, lane=5) == 22
    assert ln.find_marker([0] * 12 + [1] * 11 + [0] * 10, lane=5) is None


def test_every_lane_marks_the_first_training_data_word():
    stream, streams = training_streams([0] * 17)
    first_data = 20 + 11 + 10
    assert len(set(ln.find_markers(streams))) == 1
    words = ln.words_from_lanes(streams, ln.find_markers(streams), 0, 10)
    assert words == stream[first_data:first_data + 10]


FIRST_DATA = 20 + 11 + 10


def two_trainings(drift=None):
    """Recovered streams of two training sequences with traffic between them."""
    traffic = tx.word_stream([tx.Packet(2, bytes(range(200)))])
    stream = tx.idles(20) + tx.training() + traffic + tx.training() + traffic + tx.idles(30)
    lanes = tx.lane_bits(stream)
    delays = [8 * skew + 3 for skew in (0, 5, 9, 2, 16, 7, 1, 0, 3, 12, 4, 8, 6, 10, 2, 5, 11)]
    cycles = tx.samples(lanes, delays, len(stream) // 4 + 12, drift=drift)
    tracks = [ln.PhaseTrack(point=(d + 4) % 8) for d in delays]
    streams = [[] for _ in range(17)]
    wraps = 0
    for cycle, values in enumerate(cycles):
        for lane in range(17):
            shift = drift(cycle, lane) if drift else 0
            step = ln.toward(tracks[lane].point, (delays[lane] + shift + 4) % 8)
            before = tracks[lane].point
            streams[lane].extend(tracks[lane].cycle(values[lane], step))
            wraps += (before, tracks[lane].point) in ((7, 0), (0, 7))
    second_data = FIRST_DATA + len(traffic) + 11 + 20
    return stream, streams, second_data, wraps


def test_realignment_keeps_the_pointers_after_a_wrap():
    def drift(cycle, lane):
        return 0 if lane != 4 or cycle < 20 else min(6, (cycle - 20) // 2)

    stream, streams, second_data, wraps = two_trainings(drift)
    assert wraps > 0
    aligner = ln.Aligner()
    assert aligner.training(streams) == "move"
    first = list(aligner.offsets)
    assert aligner.training(streams, start=min(first) + second_data - FIRST_DATA - 21) == "keep"
    assert aligner.offsets == first
    count = len(stream) - FIRST_DATA - 30
    words = ln.words_from_lanes(streams, aligner.offsets, 0, count)
    assert words == stream[FIRST_DATA:FIRST_DATA + count]


def test_realignment_moves_the_pointers_for_an_inconsistent_set():
    stream, streams, second_data, _ = two_trainings()
    aligner = ln.Aligner()
    aligner.training(streams)
    first = list(aligner.offsets)
    del streams[9][first[9] + 30]      # lane 9 loses a bit in the traffic
    assert aligner.training(streams, start=min(first) + second_data - FIRST_DATA - 21) == "move"
    assert aligner.offsets != first
    words = ln.words_from_lanes(streams, [o - (second_data - FIRST_DATA) for o in aligner.offsets],
                                second_data - FIRST_DATA, 40)
    assert words == stream[second_data:second_data + 40]


def test_queue_levels_and_slip():
    assert ln.aligned_levels([100, 84, 95]) == [8, 24, 13]
    queue = ln.DeskewQueue(fill=24)
    for _ in range(4):
        queue.cycle(5)
    assert queue.fill == 28
    with pytest.raises(ln.SlipError):
        ln.DeskewQueue(fill=31).cycle(5)
    with pytest.raises(ln.SlipError):
        ln.DeskewQueue(fill=4).cycle(3)


def test_latency_bound():
    full_depth = ln.ALIGN_FILL + ln.SKEW + 3
    deepest = ln.FILL_MAX + 3
    assert ln.queue_exit_edge(full_depth) == 5
    assert ln.line_write_edge(full_depth) == 10
    assert ln.queue_exit_edge(deepest) == 7
    assert ln.decode_edge(deepest) == 8
    assert ln.line_write_edge(deepest) == 12


def test_latency_at_the_queue_floor():
    # Bits with 4 to 7 ahead are decoded at the edge that writes them.
    assert [ln.decode_edge(ahead) for ahead in range(ln.FILL_MIN, 9)] == [1, 1, 1, 1, 2]
    with pytest.raises(ln.SlipError):
        ln.queue_exit_edge(ln.FILL_MIN - 1)


def test_latency_bound_holds_over_the_queue_range():
    # At most 34 bits lie ahead of a word's first bit: a fill of 31 and a cycle of
    # 4 bits, since 5 bits at a fill of 31 slip.
    for ahead in range(ln.FILL_MIN, ln.FILL_MAX + 4):
        assert ln.line_write_edge(ahead) <= 12


def test_forced_phase_direction():
    assert [ln.toward(0, target) for target in range(8)] == [0, 1, 1, 1, 1, -1, -1, -1]


def test_sample_vector_order():
    values = [0] * 17
    values[16] = 1 << (8 * 2 + 5)
    assert tx.sample_vector(values) == 1 << (32 * 16 + 8 * 2 + 5)
    assert ln.lane_samples(tx.sample_vector(values), 16) == values[16]


# CYCLE MODEL OF THE MARKER SET

LATE = [0] + [ln.SKEW] * 16
TRAFFIC = tx.word_stream([tx.Packet(2, bytes(range(100)))])
TRAINING_GAP = 11 + 10 + 10     # marker to marker of trainings back to back


def skewed(stream, skews, lead=0):
    lanes = tx.lane_bits(stream)
    return [[tx.IDLE_LEVEL[lane]] * (lead + skews[lane]) + bits for lane, bits in enumerate(lanes)]


def real_markers(first_data, skews, lead=0):
    return [lead + skew + first_data for skew in skews]


def false_marker_burst(seed=0):
    """A burst whose lane 0 holds 11 ones from its control word on, then 10 zeros."""
    rng = random.Random(seed)
    data = []
    for index in range(30):
        data += [rng.randrange(256), rng.randrange(256) & ~1 | (index < 10)]
    for channel in range(256):
        stream = tx.word_stream([tx.Packet(channel, bytes(data))])
        if stream[0][1] & 1:
            return stream
    raise AssertionError("no channel gives a control word with bit 0 set")


def cycle_rows(streams, counts=None):
    return ln.cycle_bits(streams, min(map(len, streams)) // 4 - 2, counts)


def run_both(streams, counts=None):
    """Aligners of release 1.1 and release 1.0 after the same streams."""
    result = []
    for single_use in (True, False):
        aligner = ln.MarkerAligner(single_use)
        for bits in cycle_rows(streams, counts):
            aligner.cycle(bits)
        result.append(aligner)
    return result


@pytest.mark.parametrize("seed", range(4))
def test_cycle_model_marks_the_bits_of_find_marker(seed):
    rng = random.Random(seed)
    skews = [rng.randint(0, 16) for _ in range(17)]
    skews[rng.randrange(17)] = 0
    skews[rng.randrange(17)] = 16
    wraps = {}
    for lane in range(17):
        wraps[rng.randrange(30), lane] = 3
        wraps[rng.randrange(30), lane] = 5
    stream, streams = training_streams(skews)
    aligner = ln.MarkerAligner()
    for bits in cycle_rows(streams, lambda cycle, lane: wraps.get((cycle, lane), 4)):
        aligner.cycle(bits)
    assert [d[1] for d in aligner.decisions] == ["load"]
    assert [markers for _, markers in aligner.loads] == [ln.find_markers(streams)]


@pytest.mark.parametrize("lead", range(4))
def test_false_marker_after_a_kept_training_leaves_the_pointers(lead):
    stream = (tx.idles(20) + tx.training() + TRAFFIC + tx.training() + false_marker_burst()
              + tx.idles(40))
    streams = skewed(stream, LATE, lead)
    first = real_markers(FIRST_DATA, LATE, lead)
    second = real_markers(FIRST_DATA + len(TRAFFIC) + TRAINING_GAP, LATE, lead)
    new, old = run_both(streams)
    for aligner in (new, old):
        assert aligner.decisions[:2] == [(aligner.decisions[0][0], "load", first),
                                         (aligner.decisions[1][0], "keep", second)]
    assert [markers for _, markers in new.loads] == [first]
    assert new.offsets == first

    # 1.0 takes the false marker 21 bits after the real one on lane 0
    assert [markers for _, markers in old.loads] == [first, [second[0] + 21] + second[1:]]


@pytest.mark.parametrize("lead", [0, 2, 3])
def test_false_marker_in_the_cycle_of_a_complete_set_is_not_loaded(lead):
    # These leads put the false confirmation on lane 0 in the cycle after the
    # latest lane's real one.
    stream = tx.idles(20) + tx.training() + false_marker_burst() + tx.idles(40)
    streams = skewed(stream, LATE, lead)
    real = real_markers(FIRST_DATA, LATE, lead)
    new, old = run_both(streams)
    for aligner in (new, old):
        assert [d[1:] for d in aligner.decisions] == [("load", real)]
    cycle = new.decisions[0][0]
    assert (cycle, 0, real[0] + 21) in old.confirms
    assert new.loads == [(cycle + 1, real)]
    assert old.loads == [(cycle + 1, [real[0] + 21] + real[1:])]


@pytest.mark.parametrize("lead", range(4))
def test_back_to_back_trainings_are_kept(lead):
    stream = (tx.idles(20) + tx.training() + TRAFFIC + tx.training() + tx.training() + TRAFFIC
              + tx.idles(30))
    streams = skewed(stream, LATE, lead)
    first = real_markers(FIRST_DATA, LATE, lead)
    second = real_markers(FIRST_DATA + len(TRAFFIC) + TRAINING_GAP, LATE, lead)
    third = [marker + TRAINING_GAP for marker in second]

    # lanes 5 and 9 cross the phase wrap between the first and second training
    wraps = {(30, 5): 5, (30, 9): 3}
    new, old = run_both(streams, lambda cycle, lane: wraps.get((cycle, lane), 4))
    assert [d[1:] for d in new.decisions] == [("load", first), ("keep", second), ("keep", third)]
    assert [markers for _, markers in new.loads] == [first]

    # 1.0 loads lane 0 from the second training and the rest from the first
    assert [markers for _, markers in old.loads] == [first, [third[0]] + second[1:]]


@pytest.mark.parametrize("lead", range(4))
def test_widely_spread_set_is_dropped_and_the_next_training_aligns(lead):
    # Lane 16 arms on the first data word of a burst just ahead of the training
    # and is 12 bits late, so the set completes with that stale marker.
    skews = [0] * 16 + [12]
    burst = tx.word_stream([tx.Packet(3, bytes(range(34)))])
    stream = (tx.idles(20) + burst + tx.training() + TRAFFIC + tx.training() + TRAFFIC
              + tx.idles(30))
    streams = skewed(stream, skews, lead)
    first_data = 20 + len(burst) + 11 + 10
    first = real_markers(first_data, skews, lead)
    second = real_markers(first_data + len(TRAFFIC) + TRAINING_GAP, skews, lead)
    stale = lead + skews[16] + 20 + 1

    aligner = ln.MarkerAligner()
    rows = cycle_rows(streams)
    while not aligner.decisions:
        aligner.cycle(rows[aligner.count])
    assert aligner.decisions == [(aligner.count - 1, "ignore", first[:16] + [stale])]
    assert first[0] - stale > ln.SPREAD

    # every marker is dropped after the cycle of the decision
    aligner.cycle(rows[aligner.count])
    assert not any(lane.armed for lane in aligner.lanes)
    for bits in rows[aligner.count:]:
        aligner.cycle(bits)
    assert [d[1:] for d in aligner.decisions[1:]] == [("load", second)]
    assert [markers for _, markers in aligner.loads] == [second]
    assert aligner.offsets == second

    # 1.0 waits for lane 16's real marker and aligns at the first training
    old = run_both(streams)[1]
    assert [markers for _, markers in old.loads] == [first]
