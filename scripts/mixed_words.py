import argparse
import random
import sys

IDLE = 0x000F
TRAINING_CONTROL = 0x0FFF
TRAINING_DATA = 0xF000
RCTL = 16
WINDOW = (-24, 2)   # slots of the newest lane's old pointers that the 8-cycle window sees


# WORD STREAM
# An idle run, a training of 1 to 3 patterns with its first control word at slot 0,
# an SOP burst and an EOP burst of random data, then idles. Each slot holds the RCTL
# level and the 16-bit word.
def dip4(word):
    covered = (word & 0xFFF0) | 0xF
    fold = 0
    for bit in range(4):
        fold |= (((covered >> bit) ^ (covered >> (bit + 4)) ^ (covered >> (bit + 8)) ^ (covered >> (bit + 12))) & 1) << bit
    return fold


def control_word(kind, eops, sop, channel):
    word = (kind << 15) | (eops << 13) | (sop << 12) | (channel << 4)
    return word | dip4(word)


def stream(patterns, rng, channel):
    slots = {slot: (1, IDLE) for slot in range(-200, 0)}
    slot = 0
    for _ in range(patterns):
        for _ in range(10):
            slots[slot] = (1, TRAINING_CONTROL)
            slot += 1
        for _ in range(10):
            slots[slot] = (0, TRAINING_DATA)
            slot += 1
    for sop in (1, 0):
        slots[slot] = (1, control_word(1, 0, sop, channel))
        slot += 1
        for _ in range(16):
            slots[slot] = (0, rng.getrandbits(16))
            slot += 1
    slots[slot] = (1, control_word(0, 2, 0, 0))
    for extra in range(1, 41):
        slots[slot + extra] = (1, IDLE)
    return slots


# OLD POINTERS
# A lane that moved k bits earlier reads slot p + k on its old pointer.
def decode(slots, moves, first, last):
    words = []
    for slot in range(first, last):
        control = slots.get(slot + moves.get(RCTL, 0), (1, IDLE))[0]
        word = 0
        for lane in range(16):
            word |= ((slots.get(slot + moves.get(lane, 0), (1, IDLE))[1] >> lane) & 1) << lane
        words.append((slot, control, word))
    return words


# TRAINING-WORD TEST
# The mixed flag of lane_front, word by word, under the rule of a release.
def mixed_slots(words, release):
    quiet = pattern = opened = False
    flagged = []
    for slot, control, word in words:
        mixed = False
        if control:
            kind = word >> 15
            high = (word >> 4) & 0x1FF
            if not kind and high:
                mixed = word != TRAINING_CONTROL
            elif kind and pattern:
                mixed = True
            if release == "1.8":
                mixed |= quiet and not kind and not high and word != IDLE
                mixed |= opened and bool(kind)
            quiet = not kind
            pattern = not kind and high != 0
            opened = bool(kind)
        elif quiet:
            mixed = word != TRAINING_DATA
        if not control:
            pattern = opened = False
        if mixed:
            flagged.append(slot)
    return flagged


def seen(slots, moves, newest_delay):
    flagged = mixed_slots(decode(slots, moves, -80, 80), args.release)
    return any(WINDOW[0] + newest_delay <= slot <= WINDOW[1] + newest_delay for slot in flagged)


def ranges(values):
    spans = []
    for value in sorted(values):
        if spans and spans[-1][1] == value - 1:
            spans[-1][1] = value
        else:
            spans.append([value, value])
    return ", ".join(f"{low} to {high}" if low != high else f"{low}" for low, high in spans)


parser = argparse.ArgumentParser()
parser.add_argument("--release", choices=["1.7", "1.8"], default="1.8")
parser.add_argument("--seeds", type=int, default=3)
parser.add_argument("--random-sets", type=int, default=20000)
args = parser.parse_args()

# SINGLE LANES
# Every lane and RCTL, moves of 16 to 32 bits either way, 1 to 3 patterns. A lane that
# moved later is the newest, so the window moves with it.
misses = {}
for seed in range(1, args.seeds + 1):
    rng = random.Random(seed)
    for patterns in (1, 2, 3):
        slots = stream(patterns, rng, 3)
        for lane in range(17):
            for move in range(-32, 33):
                if abs(move) >= 16 and not seen(slots, {lane: move}, max(0, -move)):
                    misses.setdefault((lane, patterns), set()).add(move)

# SEVERAL LANES
# Delays of 0 to 16 bits before and after, a random group of data lanes moved, kept
# where a lane moved 16 bits or more against RCTL and lies beyond the recent-marker
# limit. RCTL stays, because the set shapes that serve its moves are not modelled.
rng = random.Random(100)
checked = missed = 0
for _ in range(args.random_sets):
    patterns = rng.randint(1, 3)
    slots = stream(patterns, rng, 3)
    before = [rng.randint(0, 16) for _ in range(17)]
    after = list(before)
    for lane in rng.sample(range(16), rng.choice([1, 2, 3, 4, 8])):
        after[lane] = rng.randint(0, 16)
    moves = {lane: before[lane] - after[lane] for lane in range(17)}
    newest = max(after)
    far = [lane for lane in range(16) if abs(moves[lane] - moves[RCTL]) >= 16
           and newest - after[lane] > (2 if 4 <= lane <= 11 else 11)]
    if max(after) - min(after) > 16 or max(before) - min(before) > 16 or not far:
        continue
    checked += 1
    if not seen(slots, moves, newest - max(before)):
        missed += 1
        print(f"  no mixed word: {patterns} patterns, delays {before} to {after}")

total = sum(len(moves) for moves in misses.values())
print(f"mixed-words: rule of release {args.release}, single-lane moves of 16 to 32 bits at seeds 1 to {args.seeds}: "
      f"{total} without a mixed word in the window")
for (lane, patterns), moves in sorted(misses.items()):
    name = "RCTL" if lane == RCTL else f"lane {lane}"
    print(f"  {name}, {patterns} pattern{'s' if patterns > 1 else ''}: moves {ranges(moves)}")
print(f"mixed-words: {checked} random sets that need mixed words, {missed} without one in the window")
sys.exit(1 if total or missed else 0)
