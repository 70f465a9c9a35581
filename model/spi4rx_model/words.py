from dataclasses import dataclass

# WORD CONSTANTS
IDLE = 0x000F
TRAIN_CTL = 0x0FFF
TRAIN_DATA = 0xF000
TRAIN_RUN = 10              # words of each kind in a training pattern
IDLE_RUN_MIN = 11           # idle words before a training pattern

EOPS_NONE = 0
EOPS_ABORT = 1
EOPS_TWO = 2                # EOP, 2 bytes valid in the last data word
EOPS_ONE = 3                # EOP, 1 byte valid in the last data word


def rotl1(acc):
    return ((acc << 1) | (acc >> 15)) & 0xFFFF


def dip4(payload_words, control):
    """DIP-4 code of a control word and the payload data words before it."""
    acc = 0
    for word in payload_words:
        acc = rotl1(acc) ^ word
    acc = rotl1(acc) ^ (control | 0xF)
    code = 0
    for i in range(4):
        bit = (acc >> i) ^ (acc >> (i + 4)) ^ (acc >> (i + 8)) ^ (acc >> (i + 12))
        code |= (bit & 1) << i
    return code


def control_word(kind, eops=EOPS_NONE, sop=False, channel=0, payload_words=()):
    """Control word with its DIP-4 set; kind is 1 for payload, 0 for idle."""
    word = (kind & 1) << 15 | (eops & 3) << 13 | int(sop) << 12 | (channel & 0xFF) << 4
    return word | dip4(payload_words, word)


@dataclass(frozen=True)
class Fields:
    kind: int
    eops: int
    sop: bool
    channel: int
    dip: int


def fields(word):
    return Fields(kind=word >> 15 & 1, eops=word >> 13 & 3, sop=bool(word >> 12 & 1),
                  channel=word >> 4 & 0xFF, dip=word & 0xF)


@dataclass(frozen=True)
class Decoded:
    """One decoded word: kind is payload, data, control, idle, train_ctl or train_data."""
    ctl: bool
    value: int
    kind: str
    dip_error: bool = False

    @property
    def fields(self):
        return fields(self.value)


class Decoder:
    """Word decode with the DIP-4 accumulator across words."""

    def __init__(self):
        self.last = "idle"          # payload, idle or train
        self.payload = []

    def word(self, ctl, value):
        if not ctl:
            if self.last == "payload":
                self.payload.append(value)
                return Decoded(False, value, "payload")
            if self.last == "train":
                return Decoded(False, value, "train_data")
            return Decoded(False, value, "data")

        # CONTROL WORDS
        if value == TRAIN_CTL:
            self.last = "train"
            self.payload = []
            return Decoded(True, value, "train_ctl")
        error = dip4(self.payload, value) != value & 0xF
        self.payload = []
        if value >> 15 & 1:
            self.last = "payload"
            return Decoded(True, value, "control", error)
        self.last = "idle"
        return Decoded(True, value, "idle", error)

    def stream(self, words):
        return [self.word(ctl, value) for ctl, value in words]


def decode(words):
    return Decoder().stream(words)
