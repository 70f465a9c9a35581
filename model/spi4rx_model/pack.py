from dataclasses import dataclass, field

from . import words as w

REGIONS = 16
LINE_BYTES = 16
SEGMENT_LINES = 4
PTR_MOD = 512
SIZE_MIN = 8


@dataclass
class Region:
    base: int
    size_m1: int
    channel: int
    enabled: bool = True

    @property
    def size(self):
        return self.size_m1 + 1


def default_regions():
    return [Region(base=16 * r, size_m1=15, channel=r) for r in range(REGIONS)]


@dataclass
class Line:
    region: int
    address: int
    data: bytearray = field(default_factory=bytearray)
    sop: bool = False
    eop: bool = False
    err: bool = False
    bytes: int = 0
    length: int = 0             # segment lines minus 1, in a segment's first line


@dataclass
class Segment:
    region: int
    channel: int
    lines: list
    port: int = 0

    @property
    def sop(self):
        return self.lines[0].sop

    @property
    def eop(self):
        return self.lines[-1].eop

    @property
    def err(self):
        return self.lines[-1].err

    @property
    def bytes(self):
        return sum(line.bytes for line in self.lines)

    def data(self):
        """Defined bytes of the segment in order."""
        out = bytearray()
        for line in self.lines:
            out += line.data[:line.bytes]
        return bytes(out)

    def key(self):
        return (self.port, self.region, self.sop, self.eop, self.err, self.bytes, self.data())


@dataclass
class RegionState:
    state: str = "idle"         # idle, open, discard (lines written), discard_all
    sticky: bool = False
    sop_next: bool = False
    started: int = 0            # lines started, mod 512
    consumed: int = 0           # lines read back, mod 512
    commit: int = 0             # lines committed, mod 512
    pointer: int = 0            # next line index in the region
    line: Line = None           # line being filled
    full: bool = False          # the line is full and waits for the next word
    open_lines: list = field(default_factory=list)
    last_committed: bool = False
    committed: list = field(default_factory=list)

    @property
    def fill(self):
        return (self.started - self.consumed) % PTR_MOD


class Port:
    """Receive model of one port from decoded words to committed segments."""

    def __init__(self, regions=None, port=0):
        self.port = port
        self.regions = regions or default_regions()
        self.state = [RegionState() for _ in self.regions]
        self.events = []
        self.burst = None       # region of the current burst, or "drop"
        self.burst_data = False

    # LOOKUP

    def lookup(self, channel):
        for index, region in enumerate(self.regions):
            if region.enabled and region.channel == channel:
                return index
        return None

    # READ SIDE

    def ready(self, region):
        return bool(self.state[region].committed)

    def read(self, region):
        """Take the oldest committed segment of a region and free its lines."""
        state = self.state[region]
        segment = state.committed.pop(0)
        state.consumed = (state.consumed + len(segment.lines)) % PTR_MOD
        return segment

    def read_all(self):
        result = []
        for region in range(len(self.regions)):
            while self.ready(region):
                result.append(self.read(region))
        return result

    def offline(self):
        self.state = [RegionState() for _ in self.regions]
        self.burst = None

    # LINES

    def start_line(self, region, terminating=False):
        state = self.state[region]
        limit = self.regions[region].size - (0 if terminating else 1)
        if state.fill >= limit:
            return False
        size = self.regions[region].size
        address = (self.regions[region].base + state.pointer) % 256
        state.pointer = (state.pointer + 1) % size
        state.started = (state.started + 1) % PTR_MOD
        state.line = Line(region, address, sop=state.sop_next)
        state.sop_next = False
        return True

    def close_line(self, region, eop=False, err=False, bytes_=None):
        state = self.state[region]
        line = state.line
        line.eop = eop
        line.err = err
        line.bytes = len(line.data) if bytes_ is None else bytes_
        state.line = None
        state.full = False
        state.open_lines.append(line)
        state.last_committed = False
        if eop or len(state.open_lines) == SEGMENT_LINES:
            self.commit(region)

    def commit(self, region):
        state = self.state[region]
        lines = state.open_lines
        if not lines:
            return
        lines[0].length = len(lines) - 1
        state.commit = (state.commit + len(lines)) % PTR_MOD
        channel = self.regions[region].channel
        state.committed.append(Segment(region, channel, list(lines), self.port))
        state.open_lines = []
        state.last_committed = True

    def terminate(self, region):
        state = self.state[region]
        if self.start_line(region, terminating=True):
            state.line.sop = False
            self.close_line(region, eop=True, err=True, bytes_=0)
            return
        self.events.append("terminator_lost")

    # PACKET END

    def end_burst(self, eops):
        """The control word that ends the current burst carries eops."""
        region = self.burst
        had_data = self.burst_data
        self.burst = None
        self.burst_data = False
        # an EOP status on a burst without data words is ignored
        if region is None or region == "drop" or not had_data:
            return
        state = self.state[region]
        ends = eops != w.EOPS_NONE
        if eops == w.EOPS_ABORT:
            self.events.append("abort")
            state.sticky = True

        if state.state in ("discard", "discard_all"):
            if ends:
                if state.state == "discard":
                    state.line = None
                    self.terminate(region)
                state.state = "idle"
                state.sticky = False
            return

        if state.line is not None:
            count = len(state.line.data)
            if ends:
                if eops == w.EOPS_ONE:
                    count -= 1
                self.close_line(region, eop=True, err=state.sticky, bytes_=count)
            else:
                # a burst of other than 16k bytes breaks the protocol, so close it as full
                self.close_line(region, bytes_=LINE_BYTES)

        if ends:
            state.state = "idle"
            state.sticky = False

    # WORDS

    def control(self, decoded):
        f = decoded.fields
        if decoded.dip_error:
            self.events.append("dip4_err")
            for state in self.state:
                if state.state != "idle":
                    state.sticky = True
        self.end_burst(f.eops)
        if decoded.kind != "control":
            return

        # A payload control word that fails DIP-4 raises the DIP-4 event alone.
        region = self.lookup(f.channel)
        if region is None:
            self.burst = "drop"
            if not decoded.dip_error:
                self.events.append("drop")
            return
        state = self.state[region]
        if f.sop:
            if state.state == "idle":
                state.state = "open"
                state.sticky = decoded.dip_error
                state.sop_next = True
                state.last_committed = False
            else:
                state.sticky = True
        elif state.state == "idle":
            self.burst = "drop"
            if not decoded.dip_error:
                self.events.append("drop")
            return
        self.burst = region

    def payload(self, value):
        region = self.burst
        self.burst_data = self.burst is not None
        if region is None or region == "drop":
            return
        state = self.state[region]
        if state.state != "open":
            return
        if state.full:
            self.close_line(region)
        if state.line is None and not self.start_line(region):
            self.events.append("overflow")
            state.sticky = True
            state.state = "discard" if not state.sop_next else "discard_all"
            if state.state == "discard_all":
                state.sop_next = False
            return
        state.line.data += bytes((value >> 8, value & 0xFF))
        state.full = len(state.line.data) == LINE_BYTES

    def word(self, decoded):
        if decoded.ctl:
            if decoded.kind == "train_ctl":
                self.end_burst(w.EOPS_NONE)
                return
            self.control(decoded)
        elif decoded.kind == "payload":
            self.payload(decoded.value)

    def run(self, decoded_words):
        for decoded in decoded_words:
            self.word(decoded)
        return self


# LINE TAGS
# A tag is the line's start macro in one bit and a 6-bit code. The read side knows
# whether a line opens a segment, so bits [1:0] hold the segment length there and
# part of the byte count on a packet's last line. It derives sop itself.

def line_code(line, first):
    """Code of a line as written once its segment is closed."""
    if line.eop and line.bytes > 0:
        return 0b100000 | int(line.err) << 4 | (line.bytes - 1)
    if line.eop:
        assert line.err
        return 0b010000
    assert line.bytes == LINE_BYTES and not line.err
    return line.length if first else 0


def decode_line(code, first):
    """eop, err, bytes and, on a segment's first line, the segment length minus 1."""
    eop = bool(code & 0b110000)
    err = bool(code & 0b010000)
    if code & 0b100000:
        count = (code & 0xF) + 1
    elif err:
        count = 0
    else:
        count = LINE_BYTES
    length = (0 if eop else code & 0b11) if first else None
    return eop, err, count, length


class TagReader:
    """Read side of the tags: each region's next segment opens a packet when the last
    line taken from that region ended one, or when none was taken since going online."""

    def __init__(self, regions=REGIONS):
        self.packet_start = [True] * regions

    def offline(self):
        self.packet_start = [True] * len(self.packet_start)

    def segment(self, region, codes):
        """Decoded lines of one segment as (sop, eop, err, bytes), and its length."""
        lines = []
        length = None
        for index, code in enumerate(codes):
            eop, err, count, seg_length = decode_line(code, index == 0)
            if index == 0:
                length = seg_length + 1
            lines.append((index == 0 and self.packet_start[region], eop, err, count))
            self.packet_start[region] = eop
        return lines, length


# START MACRO
# A line's first pair goes to macro 0 or 2, the lower that no earlier pair of the
# cycle uses, and pair p to (s + p) mod 4.

def even_start(used):
    for macro in (0, 2):
        if macro not in used:
            return macro
    return None


def pair_macros(state, pattern, rule=even_start):
    """Macros written in one cycle of control (C) and data (D) slots from a line state
    (words in the open line or None, its start macro), and the state after it."""
    words, start = state
    used = []
    for kind in pattern:
        if kind == "D" and (words is None or words == 8):
            words, start = 0, None
        closes_pair = words is not None and words % 2 == 1
        if closes_pair:
            pair = words // 2
            if pair == 0:
                start = rule(used)
                if start is None:
                    return used, None
            used.append((start + pair) % 4)
        if kind == "D":
            words += 1
        else:
            words, start = None, None
    return used, (words, start)


def receive(stream, regions=None, port=0):
    """Decode a word stream and return the port model after it."""
    return Port(regions, port).run(w.decode(stream))
