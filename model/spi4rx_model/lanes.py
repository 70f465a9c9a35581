from dataclasses import dataclass, field

LANES = 17
PHASES = 8
BITS = 4                    # bit times per receive cycle
SAMPLES = 32                # samples per lane and cycle
WINDOW = 256                # cycles per voting window
BIN_MAX = (1 << 11) - 1
RESET_POINT = 4

MARKER_RUN = 11             # equal bits before a marker
MARKER_HOLD = 10            # equal bits after a marker
MARKER_WINDOW = 26          # bits from the first marker to the last
SKEW_MAX = 16               # spread of adjusted markers
LATE_LANES = range(4, 12)   # lanes whose marker comes 10 words early

QUEUE_BITS = 32
ALIGN_LEVEL = 4             # lowest level given by alignment


def sample(samples, k, p):
    return samples >> (8 * k + p) & 1


def lane_samples(vector, lane):
    """The 32 samples of one lane from a 544-bit sample vector."""
    return vector >> (SAMPLES * lane) & 0xFFFFFFFF


# PHASE SELECT

@dataclass
class PhaseTrack:
    point: int = RESET_POINT
    prev31: int = 0

    def cycle(self, samples, step=0):
        """Apply one step (-1, 0, +1) and return this cycle's bits, first bit first."""
        old = self.point
        new = (old + step) % PHASES
        if step == 1 and old == 7:
            bits = [sample(samples, k, 0) for k in (1, 2, 3)]
        elif step == -1 and old == 0:
            bits = [self.prev31] + [sample(samples, k, 7) for k in range(BITS)]
        else:
            bits = [sample(samples, k, new) for k in range(BITS)]
        self.point = new
        self.prev31 = samples >> 31 & 1
        return bits


def toward(point, target):
    """Step from point toward target by the shorter way, forward on a tie."""
    distance = (target - point) % PHASES
    if distance == 0:
        return 0
    return 1 if distance <= 4 else -1


# EDGE VOTING

def transitions(samples, prev31):
    """Transition count per phase bin for one cycle of a lane."""
    counts = [0] * PHASES
    before = prev31
    for index in range(SAMPLES):
        bit = samples >> index & 1
        if bit != before:
            counts[index % PHASES] += 1
        before = bit
    return counts


def vote_decide(counts, point):
    """Step request of one window: +1, -1 or 0."""
    edge = max(range(PHASES), key=lambda p: (counts[p], -p))
    expected = (point + 4) % PHASES
    threshold = counts[expected] + (counts[expected] >> 3) + 1
    if counts[edge] <= threshold:
        return 0
    target = (edge + 4) % PHASES
    distance = (target - point) % PHASES
    if 1 <= distance <= 4:
        return 1
    return -1


@dataclass
class EdgeVote:
    bins: list = field(default_factory=lambda: [0] * PHASES)
    cycles: int = 0
    locked: bool = False

    def cycle(self, samples, prev31, point, forced=False):
        """Count one cycle; at a window end return the step request."""
        for p, count in enumerate(transitions(samples, prev31)):
            self.bins[p] = min(BIN_MAX, self.bins[p] + count)
        self.cycles += 1
        if self.cycles < WINDOW:
            if forced:
                self.locked = False
            return 0
        step = vote_decide(self.bins, point)
        self.locked = step == 0 and not forced
        self.bins = [0] * PHASES
        self.cycles = 0
        return step


class LaneReceiver:
    """One lane with its own engine (ENGINES = 17): bits out per cycle."""

    def __init__(self):
        self.track = PhaseTrack()
        self.vote = EdgeVote()
        self.pending = 0
        self.forced = None

    def cycle(self, samples):
        step = self.pending
        if self.forced is not None:
            step = toward(self.track.point, self.forced)
        prev31 = self.track.prev31
        bits = self.track.cycle(samples, step)
        request = self.vote.cycle(samples, prev31, self.track.point, self.forced is not None)
        self.pending = 0 if self.forced is not None else request
        return bits


def recover(cycles, lanes=LANES):
    """Recovered bit streams of all lanes from per-cycle lists of lane samples."""
    receivers = [LaneReceiver() for _ in range(lanes)]
    streams = [[] for _ in range(lanes)]
    points = []
    for lane_values in cycles:
        for lane, receiver in enumerate(receivers):
            streams[lane].extend(receiver.cycle(lane_values[lane]))
        points.append([receiver.track.point for receiver in receivers])
    return streams, receivers, points


def engine_schedule(engines, lanes=LANES):
    """Lanes served by each engine, in turn, one lane per window."""
    return [list(range(engine, lanes, engines)) for engine in range(engines)]


def revisit_cycles(engines, lanes=LANES):
    return WINDOW * -(-lanes // engines)


# TRAINING MARKERS

def find_marker(bits, start=0):
    """Index of the first bit after a marker transition, or None."""
    run = 0
    previous = None
    for index in range(start, len(bits)):
        bit = bits[index]
        if bit == previous:
            run += 1
            continue
        if previous is not None and run >= MARKER_RUN:
            hold = bits[index:index + MARKER_HOLD]
            if len(hold) == MARKER_HOLD and all(b == bit for b in hold):
                return index
        previous = bit
        run = 1
    return None


def align(streams, start=0):
    """Per-lane bit index of the first training data word, or None."""
    markers = [find_marker(bits, start) for bits in streams]
    if any(marker is None for marker in markers):
        return None
    if max(markers) - min(markers) > MARKER_WINDOW:
        return None
    adjusted = [m + 10 if lane in LATE_LANES else m for lane, m in enumerate(markers)]
    if max(adjusted) - min(adjusted) > SKEW_MAX:
        return None
    return adjusted


def words_from_lanes(streams, offsets, first, count):
    """Words first .. first+count-1 relative to the aligned position."""
    words = []
    for n in range(first, first + count):
        value = 0
        for lane in range(16):
            value |= streams[lane][offsets[lane] + n] << lane
        words.append((bool(streams[16][offsets[16] + n]), value))
    return words


# DESKEW QUEUE

class SlipError(Exception):
    pass


@dataclass
class DeskewQueue:
    level: int = ALIGN_LEVEL

    def cycle(self, written):
        """Write 3 to 5 bits, then read 4; raise SlipError on underflow or overflow."""
        if self.level + written > QUEUE_BITS:
            raise SlipError("overflow")
        if self.level + written < BITS:
            raise SlipError("underflow")
        self.level += written - BITS
        return self.level


def aligned_levels(arrival_bits):
    """Queue levels after alignment for lanes that arrive arrival_bits earlier."""
    latest = min(arrival_bits)
    return [ALIGN_LEVEL + bits - latest for bits in arrival_bits]


def queue_exit_edge(bits_ahead):
    """Edge at which a bit written at edge 1 leaves in the registered output."""
    return 2 + bits_ahead // BITS


def line_write_edge(bits_ahead):
    """Edge of a line's last pair write, first word captured at edge 0."""
    return queue_exit_edge(bits_ahead) + 3 + 2
