import random
from dataclasses import dataclass

from . import words as w
from .lanes import LANES, SAMPLES

# idle level of each lane, from the idle control word
IDLE_LEVEL = [w.IDLE >> lane & 1 for lane in range(16)] + [1]


@dataclass
class Packet:
    channel: int
    payload: bytes
    abort: bool = False


def data_words(chunk):
    padded = chunk + bytes(len(chunk) % 2)
    return [padded[i] << 8 | padded[i + 1] for i in range(0, len(padded), 2)]


def bursts(packet, max_burst):
    """Bursts of one packet as (sop, data, eops); non-final bursts are 16k bytes."""
    assert max_burst % 16 == 0 and max_burst > 0
    payload = packet.payload
    pieces = [payload[i:i + max_burst] for i in range(0, len(payload), max_burst)] or [b""]
    result = []
    for index, piece in enumerate(pieces):
        last = index == len(pieces) - 1
        if not last:
            eops = w.EOPS_NONE
        elif packet.abort:
            eops = w.EOPS_ABORT
        elif len(piece) % 2:
            eops = w.EOPS_ONE
        else:
            eops = w.EOPS_TWO
        result.append((index == 0, piece, eops))
    return result


def schedule(packets, max_burst=64, interleave=True):
    """Burst order: round robin over the packets in flight, or one packet at a time."""
    queues = [[(packet.channel, *burst) for burst in bursts(packet, max_burst)]
              for packet in packets]
    order = []
    if not interleave:
        for queue in queues:
            order.extend(queue)
        return order

    # keep at most one packet per channel in flight
    active = []
    waiting = list(queues)
    while active or waiting:
        channels = {queue[0][0] for queue in active}
        for queue in list(waiting):
            if queue[0][0] not in channels:
                active.append(queue)
                waiting.remove(queue)
                channels.add(queue[0][0])
        for queue in list(active):
            order.append(queue.pop(0))
            if not queue:
                active.remove(queue)
    return order


def word_stream(packets, max_burst=64, interleave=True, idles_between=0, idles_after=1):
    """Word list [(ctl, value)] carrying the packets."""
    stream = []
    pending = []                # payload words of the burst before the next control word
    eops = w.EOPS_NONE
    for channel, sop, piece, burst_eops in schedule(packets, max_burst, interleave):
        for _ in range(idles_between):
            stream.append((True, w.control_word(0, eops, payload_words=pending)))
            pending, eops = [], w.EOPS_NONE
        stream.append((True, w.control_word(1, eops, sop, channel, pending)))
        pending = data_words(piece)
        stream.extend((False, value) for value in pending)
        eops = burst_eops
    for _ in range(max(1, idles_after)):
        stream.append((True, w.control_word(0, eops, payload_words=pending)))
        pending, eops = [], w.EOPS_NONE
    return stream


def idles(count):
    return [(True, w.IDLE)] * count


def training(idle_run=w.IDLE_RUN_MIN, repeats=1):
    pattern = [(True, w.TRAIN_CTL)] * w.TRAIN_RUN + [(False, w.TRAIN_DATA)] * w.TRAIN_RUN
    return idles(idle_run) + pattern * repeats


def corrupt(stream, index, mask):
    """Flip bits of one word, keeping its DIP-4 field as sent."""
    ctl, value = stream[index]
    result = list(stream)
    result[index] = (ctl, value ^ mask)
    return result


# LANES AND SAMPLES

def lane_bits(stream):
    """Bit streams per lane: bit i of each word on lane i, the control bit on lane 16."""
    lanes = [[value >> lane & 1 for _, value in stream] for lane in range(16)]
    lanes.append([int(ctl) for ctl, _ in stream])
    return lanes


def samples(lanes, delays, cycles, drift=None, jitter=0.0, seed=1):
    """Per-cycle lists of 17 lane sample words (bit 8k+p = bit time k, phase p).

    delays holds each lane's delay in eighths of a bit time (skew x 8 plus a
    fraction). drift(cycle, lane) adds eighths at a cycle. jitter is the chance
    that a sample takes its neighbour's delay by one eighth either way.
    """
    rng = random.Random(seed)
    result = []
    for cycle in range(cycles):
        values = []
        for lane in range(LANES):
            delay = delays[lane] + (drift(cycle, lane) if drift else 0)
            bits = lanes[lane]
            word = 0
            for index in range(SAMPLES):
                moved = delay
                if jitter and rng.random() < jitter:
                    moved += rng.choice((-1, 1))
                position = (cycle * SAMPLES + index - moved) // 8
                if 0 <= position < len(bits):
                    bit = bits[position]
                else:
                    bit = IDLE_LEVEL[lane]
                word |= bit << index
            values.append(word)
        result.append(values)
    return result


def sample_vector(values):
    """The 544-bit sample bus of one cycle from its 17 lane words."""
    vector = 0
    for lane, word in enumerate(values):
        vector |= word << (SAMPLES * lane)
    return vector
