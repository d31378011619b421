"""Reorder engine: which sequence numbers each pseudowire releases, with gap flags and counters.

The model runs each pseudowire on its own with ideal timing: a descriptor enters at the packet's
arrival, a release happens as soon as the head is full, and a loss is declared exactly at
time + hold. A decision that a few microseconds of DUT latency could turn the other way is
uncertain; the oracle then takes the DUT's logged choice, or the check fails for want of one.
"""

from dataclasses import dataclass, field

COUNTERS = ("received", "released", "lost", "late", "duplicate", "aged_out", "resync", "discarded")
AGE_LIMIT_US = 2000


class NeedsLog(Exception):
    pass


@dataclass
class Release:
    pw: int
    seq: int
    gap: int
    time_us: float
    delivery: object


@dataclass
class PseudowireResult:
    releases: list = field(default_factory=list)
    counters: dict = field(default_factory=lambda: {name: 0 for name in COUNTERS})
    slack: dict = field(default_factory=lambda: {"late_or_duplicate": 0})
    held: int = 0
    decisions: list = field(default_factory=list)


class Oracle:
    """Answers an uncertain decision: was this sequence number released?

    With a release log the answer is the log's. Without one every question is recorded as
    unanswerable and the nominal outcome is used, so that the rest of the run can still be checked.
    """

    def __init__(self, released=None):
        self.released = released
        self.unanswered = []

    def released_seq(self, pw, seq, nominal, reason):
        if self.released is None:
            self.unanswered.append((pw, seq, reason))
            return nominal
        return (pw, seq) in self.released


def distance(seq, head):
    return (seq - head) & 0xFFFF


class Pseudowire:
    def __init__(self, pw, config, oracle, margin_us, stalls):
        self.pw = pw
        self.cfg = config.pw[pw]
        self.jump = config.jump_limit
        self.oracle = oracle
        self.margin = margin_us
        self.stalls = stalls
        self.result = PseudowireResult()
        self.synced = False
        self.head = 0
        self.window = {}
        self.timer = None
        self.gap = 0
        self.candidate = False
        self.released_at = {}
        self.now = 0.0

    def count(self, name, amount=1):
        self.result.counters[name] += amount

    # releases and losses at the head
    def release_head(self, now):
        delivery = self.window.pop(self.head)
        if self.may_age_out(delivery, now) and not self.oracle.released_seq(
                self.pw, self.head, True, "head may age out during an ASIC stall"):
            self.count("aged_out")
            self.gap = 1
            self.result.decisions.append((self.head, "aged out"))
        else:
            self.result.releases.append(Release(self.pw, self.head, self.gap, now, delivery))
            self.released_at[self.head] = now
            self.count("released")
            self.gap = 0
        self.head = (self.head + 1) & 0xFFFF
        self.timer = None

    def release_run(self, now):
        while self.head in self.window:
            self.release_head(now)
        if self.window and self.timer is None and self.head not in self.window:
            self.timer = self.window[self.first()].arrival_us

    def may_age_out(self, delivery, now):
        limit = self.cfg.hold + AGE_LIMIT_US
        return any(start - self.margin <= now <= end and end - delivery.arrival_us > limit - self.margin
                   for start, end in self.stalls)

    def first(self):
        return min(self.window, key=lambda seq: distance(seq, self.head))

    def declare_lost(self):
        self.count("lost")
        self.gap = 1
        self.result.decisions.append((self.head, "lost"))
        self.head = (self.head + 1) & 0xFFFF

    def expire_until(self, now, pending):
        """Declares heads lost whose hold ran out before `now`; pending holds later arrivals."""
        while self.window and self.timer is not None and self.timer + self.cfg.hold <= now:
            expiry = max(self.timer + self.cfg.hold, self.now)
            near = [d for d in pending if d.packet.seq == self.head and abs(d.arrival_us - expiry) < self.margin]
            if near:
                if self.oracle.released_seq(self.pw, self.head, near[0].arrival_us < expiry,
                                            "arrival within the margin of its hold expiry"):
                    pending.remove(near[0])
                    self.arrive(near[0], expiry)
                    continue
            self.declare_lost()
            self.release_run(expiry)

    # arrivals
    def arrive(self, delivery, now):
        self.now = max(self.now, now)
        self.count("received")
        seq = delivery.packet.seq
        if not self.cfg.enable or self.cfg.length == 0:
            self.count("discarded")
            return
        if not self.synced:
            self.synced = True
            self.head = seq
            self.gap = 1
            self.window[seq] = delivery
            self.release_run(now)
            return

        length = self.cfg.length
        d = distance(seq, self.head)
        if d < length:
            self.candidate = False
            if seq in self.window:
                self.count("duplicate")
                return
            if self.window and self.head not in self.window:
                if distance(seq, self.head) < distance(self.first(), self.head):
                    self.timer = min(self.timer, delivery.arrival_us) if self.timer is not None else delivery.arrival_us
            self.window[seq] = delivery
            if not self.window.keys() - {seq} and seq != self.head:
                self.timer = delivery.arrival_us
            self.release_run(now)
        elif d < length + self.jump:
            self.candidate = False
            for _ in range(d - length + 1):
                if self.head in self.window:
                    self.release_head(now)
                else:
                    self.declare_lost()
            self.timer = None
            self.window[seq] = delivery
            self.release_run(now)
        elif d >= 0x10000 - self.jump:
            self.candidate = False
            if seq in self.released_at and now - self.released_at[seq] < self.margin:
                self.result.slack["late_or_duplicate"] += 1
            self.count("late")
        elif not self.candidate:
            self.candidate = True
            self.count("discarded")
        else:
            self.candidate = False
            self.count("resync")
            self.count("discarded", len(self.window))
            self.window.clear()
            self.timer = None
            self.head = seq
            self.gap = 1
            self.window[seq] = delivery
            self.release_run(now)

    def just_late(self, delivery):
        """The head's own packet, arriving shortly before its hold runs out."""
        if not self.synced or delivery.packet.seq != self.head or self.head in self.window:
            return False
        if self.timer is None or not self.window:
            return False
        return delivery.arrival_us > self.timer + self.cfg.hold - self.margin

    def run(self, deliveries, until=float("inf")):
        pending = list(deliveries)
        while pending:
            delivery = pending[0]
            self.expire_until(delivery.arrival_us, pending)
            if delivery not in pending:
                continue
            pending.pop(0)
            if delivery.uncertain and not self.oracle.released_seq(
                    self.pw, delivery.packet.seq, True, "frame near a link going down or up"):
                continue
            if self.just_late(delivery) and not self.oracle.released_seq(
                    self.pw, self.head, True, "arrival within the margin of its hold expiry"):
                self.declare_lost()
                self.release_run(delivery.arrival_us)
            self.arrive(delivery, delivery.arrival_us)
        self.expire_until(until, pending)
        self.result.held = len(self.window)
        return self.result


def stall_spans(scenario, channel):
    spans = []
    start = None
    for event in sorted(scenario.events, key=lambda e: e.time):
        if event.kind == "ASIC" and event.args[0] == channel:
            action = event.args[1]
            if action == "stall" and start is None:
                start = event.time / 1000.0
            elif action == "resume" and start is not None:
                spans.append((start, event.time / 1000.0))
                start = None
    if start is not None:
        spans.append((start, float("inf")))
    return spans


def run(scenario, config, deliveries, oracle, margin_us=30.0, until=float("inf")):
    """until: a core reset at this time (us) ends the run, and whatever the windows hold is lost."""
    results = {}
    stalls = [stall_spans(scenario, channel) for channel in range(2)]
    for pw in range(64):
        mine = [d for d in deliveries if d.pw == pw]
        if not mine and not config.pw[pw].enable:
            continue
        engine = Pseudowire(pw, config, oracle, margin_us, stalls[config.pw[pw].channel])
        results[pw] = engine.run(mine, until)
    return results
