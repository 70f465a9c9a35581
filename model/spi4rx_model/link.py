import random
from dataclasses import dataclass, field

HOLD = 4                    # cycles a level holds after it changes
STOP_CYCLES = 16            # sys cycles without an rx toggle: clock stopped
SETTLE = 3.0                # time units before an edge in which a sample is random


@dataclass
class Level:
    value: int = 0
    changed: float = -1e9

    def set(self, value, time):
        if value != self.value:
            self.value = value
            self.changed = time


@dataclass
class Sync:
    stage1: int = 0
    stage2: int = 0

    def clock(self, level, time, rng):
        if time - level.changed < SETTLE:
            sampled = rng.randint(0, 1)
        else:
            sampled = level.value
        self.stage2 = self.stage1
        self.stage1 = sampled
        return self.stage2

    def clear(self):
        self.stage1 = self.stage2 = 0


@dataclass
class SysSide:
    ack: Level = field(default_factory=Level)
    sync: Sync = field(default_factory=Sync)
    toggle_sync: Sync = field(default_factory=Sync)
    hold: int = 0
    enable: bool = True
    quiet: int = 0
    last_toggle: int = 0
    running: bool = False
    online: bool = False
    reset: bool = False

    def edge(self, time, req, toggle, rng):
        if self.reset:
            self.ack.set(0, time)
            self.sync.clear()
            self.toggle_sync.clear()
            self.hold = 0
            self.quiet = 0
            self.running = False
            self.online = False
            return
        seen = self.toggle_sync.clock(toggle, time, rng)
        if seen != self.last_toggle:
            self.quiet = 0
            self.running = True
        else:
            self.quiet += 1
            if self.quiet >= STOP_CYCLES:
                self.running = False
        self.last_toggle = seen
        req_seen = self.sync.clock(req, time, rng)
        self.hold += 1

        # DROP AND RAISE
        if self.ack.value:
            lost = not self.enable or not self.running or (self.online and not req_seen)
            if lost and self.hold >= HOLD:
                self.ack.set(0, time)
                self.hold = 0
        elif not req_seen and self.enable and self.running and self.hold >= HOLD:
            self.ack.set(1, time)
            self.hold = 0

        healthy = self.enable and self.running
        self.online = bool(self.ack.value and req_seen and healthy)


@dataclass
class RxSide:
    req: Level = field(default_factory=Level)
    toggle: Level = field(default_factory=Level)
    sync: Sync = field(default_factory=Sync)
    hold: int = 0
    seen_low: bool = True
    slip: bool = False
    online: bool = False
    reset: bool = False

    def edge(self, time, ack, rng):
        self.toggle.set(1 - self.toggle.value, time)
        if self.reset:
            self.req.set(0, time)
            self.sync.clear()
            self.hold = 0
            self.seen_low = True
            self.slip = False
            self.online = False
            return
        ack_seen = self.sync.clock(ack, time, rng)
        self.hold += 1
        if not ack_seen:
            self.seen_low = self.seen_low or not self.req.value

        # DROP AND RAISE
        if self.req.value:
            if (self.slip or not ack_seen) and self.hold >= HOLD:
                self.seen_low = not ack_seen
                self.req.set(0, time)
                self.hold = 0
                self.slip = False
        elif ack_seen and self.seen_low and self.hold >= HOLD:
            self.req.set(1, time)
            self.hold = 0
            self.seen_low = False
        self.online = bool(self.req.value and ack_seen and not self.slip)


class Link:
    """Both sides of one port with their own clocks; period in time units."""

    def __init__(self, seed=1, sys_period=100.0, rx_period=None):
        self.rng = random.Random(seed)
        self.sys_period = sys_period
        self.rx_period = rx_period or sys_period * (1 + self.rng.uniform(-0.01, 0.01))
        self.sys = SysSide()
        self.rx = RxSide()
        self.time = 0.0
        self.next_sys = self.rng.uniform(0, sys_period)
        self.next_rx = self.rng.uniform(0, self.rx_period)
        self.rx_stopped = False
        self.history = []

    def run(self, duration):
        end = self.time + duration
        while True:
            upcoming = min(self.next_sys, self.next_rx)
            if upcoming > end:
                break
            self.time = upcoming
            if self.next_sys <= self.next_rx:
                before = self.sys.online
                self.sys.edge(self.time, self.rx.req, self.rx.toggle, self.rng)
                self.note("sys", before, self.sys.online)
                self.next_sys += self.sys_period
            else:
                if not self.rx_stopped:
                    before = self.rx.online
                    self.rx.edge(self.time, self.sys.ack, self.rng)
                    self.note("rx", before, self.rx.online)
                self.next_rx += self.rx_period
        self.time = end

    def note(self, side, before, after):
        if before != after:
            self.history.append((self.time, side, after))

    def both_online(self):
        return self.sys.online and self.rx.online


def check_history(history):
    """Neither side goes offline and online again inside one online period of the other."""
    for this, other in (("sys", "rx"), ("rx", "sys")):
        inside = False
        dropped = False
        for _, side, online in history:
            if side == this:
                inside = online
                dropped = False
            elif inside and not online:
                dropped = True
            elif inside and online and dropped:
                raise AssertionError(f"{other} rejoined during one online period of {this}")
    return True
