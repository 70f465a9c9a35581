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


def test_alignment_refuses_skew_beyond_16_bits():
    skews = [0] * 17
    skews[16] = 18
    stream, streams = training_streams(skews)
    assert ln.align(streams) is None


def test_marker_needs_the_idle_run():
    bits = [0] * 10 + [1] * 12
    assert ln.find_marker(bits) is None
    assert ln.find_marker([0] * 11 + [1] * 10) == 11
    assert ln.find_marker([0] * 11 + [1] * 9 + [0]) is None


def test_queue_levels_and_slip():
    levels = ln.aligned_levels([0, 16, 5])
    assert levels == [4, 20, 9]
    queue = ln.DeskewQueue(level=20)
    for _ in range(4):
        queue.cycle(5)
    assert queue.level == 24
    with pytest.raises(ln.SlipError):
        ln.DeskewQueue(level=28).cycle(5)
    low = ln.DeskewQueue(level=0)
    with pytest.raises(ln.SlipError):
        low.cycle(3)


def test_latency_bound():
    assert ln.line_write_edge(23) == 12
    assert ln.line_write_edge(20) == 12
    assert ln.line_write_edge(24) == 13


def test_sample_vector_order():
    values = [0] * 17
    values[16] = 1 << (8 * 2 + 5)
    assert tx.sample_vector(values) == 1 << (32 * 16 + 8 * 2 + 5)
    assert ln.lane_samples(tx.sample_vector(values), 16) == values[16]
