import pytest

from spi4rx_model import tx, words as w


def test_idle_word_carries_its_own_dip4():
    assert w.dip4([], 0x0000) == 0xF
    assert w.control_word(0) == w.IDLE


def test_worked_control_words():
    assert w.control_word(1, sop=True, channel=5) == 0x9053
    word = w.control_word(1, w.EOPS_TWO, True, 6, [0x0102, 0x0304])
    assert word == 0xD066


def test_generated_stream_decodes_without_errors():
    packets = [tx.Packet(3, bytes(range(70))), tx.Packet(9, bytes(range(1, 20)))]
    decoded = w.decode(tx.idles(3) + tx.word_stream(packets))
    assert not any(d.dip_error for d in decoded)
    assert sum(d.kind == "payload" for d in decoded) == 35 + 10


def test_corrupted_data_word_is_flagged():
    stream = tx.word_stream([tx.Packet(3, bytes(range(32)))])
    bad = tx.corrupt(stream, 4, 0x0100)
    errors = [d for d in w.decode(bad) if d.dip_error]
    assert len(errors) == 1 and errors[0].ctl


def test_corrupted_channel_is_flagged():
    stream = tx.word_stream([tx.Packet(3, bytes(range(32)))])
    bad = tx.corrupt(stream, 0, 0x0010)
    assert w.decode(bad)[0].dip_error


def test_dip4_over_data_alone_fails_on_good_traffic():
    stream = tx.word_stream([tx.Packet(7, bytes(range(40)))])
    data = [value for ctl, value in stream if not ctl]
    closing = stream[-1][1]
    assert w.dip4(data, closing) == closing & 0xF
    acc = 0
    for word in data:
        acc = w.rotl1(acc) ^ word
    data_only = sum(((acc >> i ^ acc >> i + 4 ^ acc >> i + 8 ^ acc >> i + 12) & 1) << i
                    for i in range(4))
    assert data_only != closing & 0xF


def test_training_words_are_not_checked():
    decoded = w.decode(tx.training(repeats=2) + tx.idles(1))
    kinds = {d.kind for d in decoded}
    assert kinds == {"idle", "train_ctl", "train_data"}
    assert not any(d.dip_error for d in decoded)


@pytest.mark.parametrize("value", [0x000E, 0x100F, 0x0007])
def test_bad_idle_is_flagged(value):
    assert w.decode([(True, value)])[0].dip_error
