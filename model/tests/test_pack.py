from spi4rx_model import pack, tx, words as w


def segments_of(stream, regions=None):
    port = pack.receive(stream, regions)
    return port, port.read_all()


def test_packets_come_back_whole():
    packets = [tx.Packet(1, bytes(range(100))), tx.Packet(2, bytes(range(7, 40)))]
    port, segments = segments_of(tx.word_stream(packets))
    for packet in packets:
        mine = [s for s in segments if s.channel == packet.channel]
        assert b"".join(s.data() for s in mine) == packet.payload
        assert mine[0].sop and mine[-1].eop and not mine[-1].err
        assert all(not s.eop for s in mine[:-1])
    assert port.events == []


def test_64_byte_packet_is_one_segment():
    _, segments = segments_of(tx.word_stream([tx.Packet(4, bytes(64))]))
    assert len(segments) == 1
    segment = segments[0]
    assert (segment.sop, segment.eop, segment.bytes, len(segment.lines)) == (True, True, 64, 4)
    assert segment.lines[0].length == 3


def test_65_byte_packets_make_four_and_one_line_segments():
    _, segments = segments_of(tx.word_stream([tx.Packet(4, bytes(65))]))
    assert [len(s.lines) for s in segments] == [4, 1]
    assert [s.bytes for s in segments] == [64, 1]


def test_one_byte_valid_on_a_line_boundary():
    _, segments = segments_of(tx.word_stream([tx.Packet(4, bytes(range(47)))]))
    assert segments[-1].lines[-1].bytes == 15
    assert segments[-1].bytes == 47


def test_two_lines_close_in_one_cycle():
    # D C D C: the last word of channel 1, then a one-word packet on channel 2
    packets = [tx.Packet(1, bytes(range(16))), tx.Packet(2, b"\x55\x66")]
    stream = tx.word_stream(packets, interleave=False)
    kinds = "".join("C" if ctl else "D" for ctl, _ in stream)
    assert "DCDC" in kinds
    _, segments = segments_of(stream)
    assert [(s.channel, s.bytes) for s in segments] == [(1, 16), (2, 2)]


def test_dip4_error_marks_every_open_packet():
    packets = [tx.Packet(1, bytes(200)), tx.Packet(2, bytes(200)), tx.Packet(3, bytes(40))]
    stream = tx.word_stream(packets, max_burst=32)
    controls = [i for i, (ctl, _) in enumerate(stream) if ctl]
    bad = tx.corrupt(stream, controls[3], 0x0010)          # wrong channel, bad DIP-4
    port, segments = segments_of(bad)
    assert "dip4_err" in port.events
    ends = [s for s in segments if s.eop]
    assert ends and all(s.err for s in ends)


def test_dip4_error_on_the_closing_word_marks_that_packet():
    stream = tx.word_stream([tx.Packet(1, bytes(20))])
    bad = tx.corrupt(stream, len(stream) - 1, 0x0100)
    _, segments = segments_of(bad)
    assert segments[-1].eop and segments[-1].err


def test_abort_ends_with_err():
    _, segments = segments_of(tx.word_stream([tx.Packet(1, bytes(30), abort=True)]))
    assert segments[-1].eop and segments[-1].err


def test_sop_on_open_region_continues_with_error():
    stream = [(True, w.control_word(1, sop=True, channel=1))]
    stream += [(False, 0x1111)] * 8
    stream += [(True, w.control_word(1, sop=True, channel=1, payload_words=[0x1111] * 8))]
    stream += [(False, 0x2222)] * 2
    stream += [(True, w.control_word(0, w.EOPS_TWO, payload_words=[0x2222] * 2))]
    port, segments = segments_of(stream)
    assert len(segments) == 1
    lines = segments[0].lines
    assert lines[0].sop and not lines[1].sop
    assert segments[0].eop and segments[0].err and segments[0].bytes == 20


def test_payload_without_sop_and_unknown_channel_are_dropped():
    stream = [(True, w.control_word(1, channel=1))] + [(False, 7)] * 8
    stream += [(True, w.control_word(1, sop=True, channel=99, payload_words=[7] * 8))]
    stream += [(False, 9)] * 8
    stream += [(True, w.control_word(0, w.EOPS_TWO, payload_words=[9] * 8))]
    port, segments = segments_of(stream)
    assert segments == []
    assert port.events == ["drop", "drop"]


def test_payload_control_word_with_dip4_error_raises_dip4_alone():
    for channel in (1, 99):
        word = w.control_word(1, channel=channel) ^ 0x0001
        stream = [(True, word)] + [(False, 7)] * 8
        stream += [(True, w.control_word(0, w.EOPS_TWO, payload_words=[7] * 8))]
        port, segments = segments_of(stream)
        assert segments == []
        assert port.events == ["dip4_err"], channel


def test_overflow_keeps_a_line_for_the_terminator():
    regions = pack.default_regions()
    regions[1] = pack.Region(base=16, size_m1=7, channel=1)
    stream = tx.word_stream([tx.Packet(1, bytes(range(200))), tx.Packet(1, bytes(40))])
    port = pack.receive(stream, regions)
    state = port.state[1]
    assert state.fill == 8
    segments = port.read_all()
    lines = [line for s in segments for line in s.lines]
    assert len(lines) == 8
    assert lines[-1].eop and lines[-1].err and lines[-1].bytes == 0
    assert all(not line.eop for line in lines[:-1])
    assert port.events.count("overflow") == 2


def test_overflow_without_terminator_space_is_an_error():
    regions = pack.default_regions()
    regions[1] = pack.Region(base=16, size_m1=7, channel=1)
    port = pack.Port(regions)
    port.state[1].started = 8          # a bad start: every line taken
    port.state[1].state = "open"
    port.burst = 1
    port.burst_data = True
    port.state[1].line = pack.Line(1, 0)
    port.state[1].state = "discard"
    port.end_burst(w.EOPS_TWO)
    assert "terminator_lost" in port.events


def test_eop_on_a_burst_without_data_is_ignored():
    stream = [(True, w.control_word(1, sop=True, channel=1))] + [(False, 3)] * 32
    stream += [(True, w.control_word(1, channel=1, payload_words=[3] * 32))]
    stream += [(True, w.control_word(0, w.EOPS_TWO))]
    port, segments = segments_of(stream)
    assert [len(s.lines) for s in segments] == [4]
    assert not segments[0].eop and port.state[1].state == "open"
    stream += [(True, w.control_word(1, channel=1))] + [(False, 5)] * 2
    stream += [(True, w.control_word(0, w.EOPS_TWO, payload_words=[5] * 2))]
    _, segments = segments_of(stream)
    assert [len(s.lines) for s in segments] == [4, 1]
    assert segments[-1].eop and segments[-1].bytes == 4 and not segments[-1].err


def test_offline_clears_everything():
    port = pack.receive(tx.word_stream([tx.Packet(1, bytes(64))]))
    port.offline()
    assert port.read_all() == [] and all(s.fill == 0 for s in port.state)


# LINE TAGS

def tagged_run(seed, sop_rule=None):
    """Lines of random streams through the 7-bit code and the read side's sop.
    Returns the faults and the lines checked."""
    import random
    rng = random.Random(seed)
    regions = [pack.Region(base=16 * r, size_m1=rng.choice([7, 15]), channel=r) for r in range(16)]
    port = pack.Port(regions)
    packets = []
    for _ in range(rng.randrange(20, 60)):
        size = rng.choice([1, 2, 15, 16, 17, 32, 33, 48, 64, 65, rng.randrange(1, 300)])
        packets.append(tx.Packet(rng.randrange(0, 17), bytes(rng.randrange(256) for _ in range(size)),
                                 abort=rng.random() < 0.05))
    stream = tx.word_stream(packets, max_burst=rng.choice([16, 32, 64]))
    controls = [i for i, (ctl, _) in enumerate(stream) if ctl]
    for _ in range(rng.randrange(0, 3)):
        stream = tx.corrupt(stream, rng.choice(controls), 1 << rng.randrange(4, 16))
    reader = pack.TagReader()
    decoded = w.decode(stream)
    faults = 0
    checked = 0
    position = 0
    while position < len(decoded):
        step = rng.randrange(1, 60)
        port.run(decoded[position:position + step])
        position += step
        if rng.random() < 0.3:
            continue
        for segment in port.read_all():
            codes = [pack.line_code(line, index == 0) for index, line in enumerate(segment.lines)]
            lines, length = reader.segment(segment.region, codes)
            if sop_rule == "every_segment":
                lines[0] = (True,) + lines[0][1:]
            faults += length != len(segment.lines)
            for line, (sop, eop, err, count) in zip(segment.lines, lines):
                faults += (sop, eop, err, count) != (line.sop, line.eop, line.err, line.bytes)
                checked += 1
    return faults, checked, port.events


def test_seven_bit_tags_give_back_every_line():
    total = 0
    lines = 0
    events = set()
    for seed in range(60):
        faults, checked, seen = tagged_run(seed)
        total += faults
        lines += checked
        events.update(seen)
    assert total == 0
    assert lines > 5000
    assert {"overflow", "dip4_err", "abort"} <= events


def test_sop_on_every_segment_start_is_wrong():
    assert sum(tagged_run(seed, sop_rule="every_segment")[0] for seed in range(10)) > 0


def test_terminating_line_code():
    line = pack.Line(0, 0, eop=True, err=True, bytes=0)
    code = pack.line_code(line, True)
    assert code == 0b010000
    assert pack.decode_line(code, True) == (True, True, 0, 0)


def test_segment_length_in_the_first_line_only():
    line = pack.Line(0, 0, bytes=16, length=3)
    assert pack.decode_line(pack.line_code(line, True), True)[3] == 3
    assert pack.line_code(line, False) == 0


# START MACRO

def walk(rule, cycles=8):
    import itertools
    frontier = {(None, None)}
    seen = set(frontier)
    for _ in range(cycles):
        following = set()
        for state in frontier:
            for pattern in itertools.product("CD", repeat=4):
                used, after = pack.pair_macros(state, pattern, rule)
                if after is None or len(used) != len(set(used)):
                    return state, "".join(pattern), len(seen)
                if after not in seen:
                    seen.add(after)
                    following.add(after)
        frontier = following
    return None, None, len(seen)


def test_even_start_macro_is_always_free():
    state, pattern, states = walk(pack.even_start)
    assert state is None, f"{pattern} from {state}"
    assert states > 10


def test_start_macro_fixed_at_zero_collides():
    state, pattern, _ = walk(lambda used: 0)
    assert pattern is not None
