import pytest

from spi4rx_model import output as out, pack, tx


def port_segments(port, packets):
    model = pack.receive(tx.word_stream(packets), port=port)
    return [out.from_segment(s) for s in model.read_all()]


def expected_of(per_port):
    expected = {}
    for segments in per_port:
        for segment in segments:
            expected.setdefault((segment.port, segment.channel), []).append(segment)
    return expected


def test_round_robin_order_passes():
    per_port = [port_segments(p, [tx.Packet(p, bytes(150)), tx.Packet(5, bytes(70))])
                for p in range(4)]
    observed = out.round_robin(per_port)
    assert out.check_order(expected_of(per_port), observed)


def test_swapped_segments_fail():
    per_port = [port_segments(0, [tx.Packet(1, bytes(150))])]
    observed = list(per_port[0])
    observed[0], observed[1] = observed[1], observed[0]
    with pytest.raises(out.OrderError):
        out.check_order(expected_of(per_port), observed)


def test_missing_segment_fails():
    per_port = [port_segments(0, [tx.Packet(1, bytes(150))])]
    with pytest.raises(out.OrderError):
        out.check_order(expected_of(per_port), per_port[0][:-1])


def test_terminators_for_open_packets():
    tracker = out.PacketTracker()
    first = port_segments(2, [tx.Packet(9, bytes(200))])[0]
    tracker.take(first)
    assert tracker.terminators(2) == [out.terminator(2, 9)]
    tracker.take(out.terminator(2, 9))
    assert tracker.open == {}
    with pytest.raises(out.OrderError):
        tracker.take(out.terminator(2, 9))


def test_bus_byte_order():
    segment = out.Out(0, 1, True, True, False, 2, b"\xab\xcd")
    value = out.bus_data(segment)
    assert value >> 504 == 0xAB and value >> 496 & 0xFF == 0xCD
