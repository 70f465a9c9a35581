import pytest

from spi4rx_model import status as st


def test_entries_against_thresholds():
    assert st.entry(st.free_lines(16, 0)) == st.STARVING
    assert st.entry(st.free_lines(16, 2)) == st.STARVING
    assert st.entry(st.free_lines(16, 3)) == st.HUNGRY
    assert st.entry(st.free_lines(16, 5)) == st.SATISFIED
    assert st.entry(15, enabled=False) == st.SATISFIED
    assert st.free_lines(16, 16) == 0


def test_dip2_values():
    assert st.dip2([0] * 16) == 0
    assert st.dip2([1] + [2] * 15) == 3


def test_frames_round_trip():
    entries = [r % 3 for r in range(16)]
    slots = [st.FRAMING] * 8 + st.frame(entries) * 2
    words = st.stat_words(slots)
    assert words[0] == 0xFF
    assert st.parse(words, offline_words=2) == [entries, entries]


def test_bad_dip2_is_flagged():
    slots = st.frame([0] * 16)
    slots[17] ^= 1
    with pytest.raises(ValueError):
        st.parse(st.stat_words(slots + [3, 3]))


def test_headroom_of_the_default_thresholds():
    loop = 12 + 1 + 1 + 4
    headroom = -(-loop * 8 // 16)
    assert headroom == 9
    assert (st.STARVE_THR, st.HUNGRY_THR) == (headroom + 4, headroom + 2)
