STARVING = 0b00
HUNGRY = 0b01
SATISFIED = 0b10
FRAMING = 0b11

STARVE_THR = 13
HUNGRY_THR = 11
SLOTS_PER_CYCLE = 4


def free_lines(size, fill):
    return max(0, size - 1 - fill)


def entry(free, starve=STARVE_THR, hungry=HUNGRY_THR, enabled=True):
    if not enabled:
        return SATISFIED
    if free >= starve:
        return STARVING
    if free >= hungry:
        return HUNGRY
    return SATISFIED


def dip2(entries):
    acc = 0
    for value in entries:
        acc = ((acc & 1) << 1 | acc >> 1) ^ value
    return acc


def frame(entries):
    """18 slots: framing, the 16 entries, DIP-2."""
    assert len(entries) == 16
    return [FRAMING] + list(entries) + [dip2(entries)]


def stat_words(slots):
    """rx_stat values, four slots per cycle with slot 0 in bits [1:0]."""
    words = []
    for start in range(0, len(slots) - len(slots) % SLOTS_PER_CYCLE, SLOTS_PER_CYCLE):
        value = 0
        for index, slot in enumerate(slots[start:start + SLOTS_PER_CYCLE]):
            value |= slot << (2 * index)
        words.append(value)
    return words


def parse(words, offline_words=0):
    """Check a stream of rx_stat words after any all-ones cycles; return the frames."""
    slots = []
    for value in words:
        slots.extend(value >> (2 * index) & 3 for index in range(SLOTS_PER_CYCLE))
    for index in range(4 * offline_words):
        if slots[index] != FRAMING:
            raise ValueError(f"slot {index} is {slots[index]} while offline")
    slots = slots[4 * offline_words:]
    frames = []
    for start in range(0, len(slots) - 17, 18):
        chunk = slots[start:start + 18]
        if chunk[0] != FRAMING:
            raise ValueError(f"no framing at slot {start}")
        if chunk[17] != dip2(chunk[1:17]):
            raise ValueError(f"DIP-2 error in the frame at slot {start}")
        frames.append(chunk[1:17])
    return frames
