from dataclasses import dataclass


@dataclass(frozen=True)
class Out:
    """One segment as seen on the seg_ bus."""
    port: int
    channel: int
    sop: bool
    eop: bool
    err: bool
    bytes: int
    data: bytes = b""

    @property
    def terminator(self):
        return self.eop and self.err and not self.sop and self.bytes == 0


def from_segment(segment):
    return Out(segment.port, segment.channel, segment.sop, segment.eop, segment.err,
               segment.bytes, segment.data())


def terminator(port, channel):
    return Out(port, channel, False, True, True, 0, b"")


def bus_data(out):
    """seg_data value: byte i at [511-8i -: 8], undefined bytes taken as 0."""
    padded = out.data + bytes(64 - len(out.data))
    return int.from_bytes(padded, "big")


class OrderError(AssertionError):
    pass


class PacketTracker:
    """Open packets per port and channel from the delivered segments."""

    def __init__(self):
        self.open = {}

    def take(self, out):
        key = (out.port, out.channel)
        if out.sop:
            if key in self.open:
                raise OrderError(f"sop on port {out.port} channel {out.channel} with a packet open")
            self.open[key] = True
        elif key not in self.open:
            raise OrderError(f"segment without sop on port {out.port} channel {out.channel}")
        if out.eop:
            del self.open[key]

    def terminators(self, port):
        return [terminator(p, channel) for p, channel in sorted(self.open) if p == port]


def check_order(expected, observed):
    """expected maps (port, channel) to its segments in commit order; observed is the bus."""
    queues = {key: list(values) for key, values in expected.items()}
    tracker = PacketTracker()
    for position, out in enumerate(observed):
        queue = queues.get((out.port, out.channel))
        if not queue:
            raise OrderError(f"segment {position} not expected: {out}")
        if queue[0] != out:
            raise OrderError(f"segment {position} out of order on port {out.port} "
                             f"channel {out.channel}")
        queue.pop(0)
        tracker.take(out)
    missing = {key: len(values) for key, values in queues.items() if values}
    if missing:
        raise OrderError(f"segments missing: {missing}")
    return True


def round_robin(per_port):
    """One legal output order: ports with segments in turn, each port in its own order."""
    queues = [list(values) for values in per_port]
    order = []
    while any(queues):
        for queue in queues:
            if queue:
                order.append(queue.pop(0))
    return order
