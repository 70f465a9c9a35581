from dataclasses import dataclass, field

LANES = 17
PHASES = 8
BITS = 4                    # bit times per receive cycle
SAMPLES = 32                # samples per lane and cycle
WINDOW = 256                # cycles per voting window
BIN_MAX = (1 << 11) - 1
RESET_POINT = 4
MIN_TRANSITIONS = 32        # fewest transitions of a decided window, with the starved-window rule

ENGINES = 4

MARKER_RUN = 11             # equal bits before a marker
MARKER_HOLD = 10            # equal bits after a marker
TRAIN_RUN = 10              # training control words, keyed on by lanes 4 to 11
DELAYED_LANES = range(4, 12)
RISING_LANES = range(12, 16)
SPREAD = 26                 # marker positions accepted by alignment
SKEW = 16                   # specified lane skew

QUEUE_BITS = 32
FILL_MIN = 4                # bits before a read
FILL_MAX = 31
ALIGN_FILL = 8              # latest lane after alignment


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


def vote_decide(counts, point, min_transitions=0):
    """Step request of one window: +1, -1 or 0, or None for a window of fewer than
    min_transitions transitions, whose update is withheld."""
    if sum(counts) < min_transitions:
        return None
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
    min_transitions: int = 0    # MIN_TRANSITIONS applies the starved-window rule

    def cycle(self, samples, prev31, point, forced=False):
        """Count one cycle; at a window end return the step request."""
        for p, count in enumerate(transitions(samples, prev31)):
            self.bins[p] = min(BIN_MAX, self.bins[p] + count)
        self.cycles += 1
        if self.cycles < WINDOW:
            if forced:
                self.locked = False
            return 0
        step = vote_decide(self.bins, point, self.min_transitions)
        if step is None:
            step = 0
            if forced:
                self.locked = False
        else:
            self.locked = step == 0 and not forced
        self.bins = [0] * PHASES
        self.cycles = 0
        return step


class LaneReceiver:
    """One lane with an engine of its own: bits out per cycle."""

    def __init__(self, min_transitions=0):
        self.track = PhaseTrack()
        self.vote = EdgeVote(min_transitions=min_transitions)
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


def recover(cycles, lanes=LANES, min_transitions=0):
    """Recovered bit streams of all lanes from per-cycle lists of lane samples."""
    receivers = [LaneReceiver(min_transitions) for _ in range(lanes)]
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

def find_marker(bits, lane, start=0):
    """Bit index of the lane's first training data word, or None.

    A marker is the first bit of a run of the training level that lasts 10 bits.
    Lanes 0 to 3, 12 to 15 and 16 take it after a run of 11 or more bits, and
    lanes 4 to 11 after a run of exactly 10 that follows one of 11 or more.
    """
    level = 1 if lane in RISING_LANES else 0
    runs = []
    index = start
    while index < len(bits):
        end = index
        while end < len(bits) and bits[end] == bits[index]:
            end += 1
        runs.append((index, end - index, bits[index]))
        index = end
    for number, (position, length, value) in enumerate(runs):
        if value != level or length < MARKER_HOLD or position + MARKER_HOLD > len(bits):
            continue
        if number < 1:
            continue
        before = runs[number - 1][1]
        if lane in DELAYED_LANES:
            if number >= 2 and before == TRAIN_RUN and runs[number - 2][1] >= MARKER_RUN:
                return position
        elif before >= MARKER_RUN:
            return position
    return None


def find_markers(streams, start=0):
    return [find_marker(bits, lane, start) for lane, bits in enumerate(streams)]


def align(streams, start=0):
    """Per-lane bit index of the first training data word, or None."""
    markers = find_markers(streams, start)
    if any(marker is None for marker in markers):
        return None
    if max(markers) - min(markers) > SPREAD:
        return None
    if max(aligned_levels(markers)) > FILL_MAX:
        raise SlipError("marker spread beyond the queue")
    return markers


class Aligner:
    """Read positions of all lanes, as bit indexes of word 0 in each lane stream."""

    def __init__(self):
        self.offsets = None

    @property
    def aligned(self):
        return self.offsets is not None

    def training(self, streams, start=0):
        """Take one training sequence; return "keep", "move" or None when ignored."""
        markers = align(streams, start)
        if markers is None:
            return None
        if self.aligned and len({m - o for m, o in zip(markers, self.offsets)}) == 1:
            return "keep"
        self.offsets = markers
        return "move"

    def slip(self):
        self.offsets = None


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
    fill: int = ALIGN_FILL      # bits held before the cycle's read

    def cycle(self, written):
        """Read 4 bits, write 3 to 5; raise SlipError when the fill leaves its range."""
        self.fill += written - BITS
        if self.fill < FILL_MIN:
            raise SlipError("underflow")
        if self.fill > FILL_MAX:
            raise SlipError("overflow")
        return self.fill


def aligned_levels(markers):
    """Fill of each lane after alignment, from its marker position."""
    latest = max(markers)
    return [ALIGN_FILL + latest - marker for marker in markers]


def queue_exit_edge(bits_ahead):
    """Edge after which a bit written at edge 1 with bits_ahead before it is on lane_bits.

    The read takes the queue as it stands after the next edge, so a bit with fewer
    than 8 bits ahead is on lane_bits before its own write, straight from the gearbox.
    """
    if bits_ahead < FILL_MIN:
        raise SlipError("underflow")
    return bits_ahead // BITS - 1


def decode_edge(bits_ahead):
    """Edge at which the decode register takes the bit."""
    return queue_exit_edge(bits_ahead) + 1


def line_write_edge(bits_ahead):
    """Edge of a line's last pair write, from the bits ahead of its first word."""
    return queue_exit_edge(bits_ahead) + 5


# MARKER TRACKING AND SET DECISION

AGE_LIMIT = 40              # newest marker at 14 plus the spread
FRESH_MIN = 10
FRESH_MAX = 14


class LaneMarker:
    """Run tracking and the armed marker of one lane, one receive cycle at a time."""

    def __init__(self, lane):
        self.level = 1 if lane in RISING_LANES else 0
        self.delayed = lane in DELAYED_LANES
        self.written = 0
        self.run_value = 0
        self.run_start = 0
        self.after_long = False     # previous run 11 bits or more
        self.after_ten = False      # previous run exactly 10, after a long one
        self.armed = False
        self.marker = 0

    @property
    def age(self):
        return self.written - self.marker

    def cycle(self, bits, block=False, withdraw=False, clear=False):
        """Write 3 to 5 bits; return True when a marker is confirmed and taken."""
        held = self.armed and not withdraw
        taken = False
        for bit in bits:
            if bit != self.run_value:
                length = self.written - self.run_start
                self.after_ten = length == TRAIN_RUN and self.after_long
                self.after_long = length >= MARKER_RUN
                self.run_value = bit
                self.run_start = self.written
            self.written += 1

            # A blocked confirmation is lost, since the run passes 10 bits only once.
            after = self.after_ten if self.delayed else self.after_long
            reached = self.written - self.run_start == MARKER_HOLD
            if reached and after and self.run_value == self.level and not block:
                self.marker = self.run_start
                taken = True

        self.armed = (taken or held) and not clear and self.age <= AGE_LIMIT
        return taken


class MarkerAligner:
    """Marker sets of all lanes and the pointer decision, cycle by cycle.

    With single_use (release 1.1) no lane takes a marker while every lane holds
    one, and every marker is withdrawn in the cycle after a complete set. Without
    it (release 1.0) a kept set stays armed until its markers age out.
    """

    def __init__(self, single_use=True):
        self.single_use = single_use
        self.lanes = [LaneMarker(lane) for lane in range(LANES)]
        self.offsets = None         # markers of the last load, word 0 of every lane
        self.load = False
        self.done = False
        self.previous = None        # markers of a set that stood in the last cycle
        self.count = 0
        self.decisions = []         # (cycle, "load", "keep" or "ignore", markers)
        self.loads = []             # (cycle, markers)
        self.confirms = []          # (cycle, lane, marker)

    @property
    def aligned(self):
        return self.offsets is not None

    def cycle(self, lane_bits):
        """Take one cycle of bits, a list of 3 to 5 per lane."""
        markers = [lane.marker for lane in self.lanes]
        ages = [lane.age for lane in self.lanes]
        if self.load:
            self.offsets = markers
            self.loads.append((self.count, markers))

        # set decision
        withdraw = self.single_use and self.done
        full = all(lane.armed and not withdraw for lane in self.lanes)
        newest = min(max(min(ages), FRESH_MIN), FRESH_MAX)
        fresh = min(ages) <= FRESH_MAX
        spread = max(ages) <= newest + SPREAD
        same_gap = self.aligned and len(
            {(marker - offset) % QUEUE_BITS for marker, offset in zip(markers, self.offsets)}) == 1
        start = full and fresh and spread and not self.load and not (self.aligned and same_gap)
        if full and not self.load and markers != self.previous:
            action = "load" if start else "keep" if fresh and spread else "ignore"
            self.decisions.append((self.count, action, markers))
        self.previous = markers if full else None

        # lanes
        block = self.single_use and full
        for number, (lane, bits) in enumerate(zip(self.lanes, lane_bits)):
            if lane.cycle(bits, block, withdraw, self.load):
                self.confirms.append((self.count, number, lane.marker))

        self.load = start
        self.done = full
        self.count += 1


def cycle_bits(streams, cycles, counts=None):
    """Each cycle's bits per lane, 4 a cycle or counts(cycle, lane) for a phase wrap."""
    positions = [0] * len(streams)
    result = []
    for cycle in range(cycles):
        row = []
        for lane, bits in enumerate(streams):
            count = counts(cycle, lane) if counts else BITS
            row.append(bits[positions[lane]:positions[lane] + count])
            positions[lane] += count
        result.append(row)
    return result
