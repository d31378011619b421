"""Domain resets: the SOFT_RESET writes of a scenario, the spans the bench saw, and what each one
may cost the traffic."""

from dataclasses import dataclass, field

from .scenario import RESET_DOMAINS as DOMAINS

SOFT_RESET = 0x0003
CORE, GTX, SRAM = 0, 1, 6
RX = (2, 3, 4, 5)
LINK = (7, 8)

# nominal span, used when the bench has no record of the reset
SPI_WRITE_NS = 5_700
RESET_NS = 300
RX_RESTART_US = 100.0
MATCH_NS = 20_000

# margins around a reset, in us (FIFO_US is the link FIFO filled at line rate)
FIFO_US = 66.0
RETIRE_US = 5.0
READ_US = 30.0
RELOCK_US = 200.0
CRC_ERROR_US = 10.0
RECOVERY_US = 300.0


# A board reset asserts every domain at once. The RX domains stay held after the core's release,
# as after a core reset, so they are matched as the core reset's and not as requests of their own.
BOARD_DOMAINS = (CORE, GTX, SRAM) + LINK


@dataclass
class Reset:
    domain: int
    written_ns: int
    start_us: float
    end_us: float
    logged: bool = False
    first: list = None
    recovered_us: float = None
    board: bool = False

    @property
    def name(self):
        return DOMAINS[self.domain]


@dataclass
class Plan:
    resets: list = field(default_factory=list)
    unmatched: list = field(default_factory=list)
    implied: list = field(default_factory=list)


def domain_number(text):
    if text in DOMAINS:
        return DOMAINS.index(text)
    raise ValueError(f"unknown domain {text!r}")


def requested(scenario):
    """(time, domain) for every domain bit of every SOFT_RESET write after time 0."""
    asked = []
    for time, address, data, *_ in scenario.registers:
        if time > 0 and address == SOFT_RESET:
            asked += [(time, d) for d in range(len(DOMAINS)) if data >> d & 1]
    return sorted(asked)


def board_resets(scenario):
    """(time, domain) for every domain that a BOARD event of the scenario resets."""
    asked = []
    for event in scenario.events:
        if event.kind == "BOARD":
            asked += [(event.time, d) for d in BOARD_DOMAINS]
    return sorted(asked)


def configured_after(scenario, time_ns):
    """Time in us of the last register write after time_ns, the end of a reconfiguration."""
    later = [t for t, address, *_ in scenario.registers if t > time_ns and address != SOFT_RESET]
    return max(later) / 1000.0 if later else time_ns / 1000.0


def plan(scenario, records=(), firsts=(), locks=()):
    """Matches each requested or board reset with the bench's record of it (`rst` lines as (time,
    domain, assert_ps, release_ps, where)), or gives it its nominal span. Records that nothing
    explains, apart from the RX domains that a core reset holds for 100 us, are returned as
    unmatched."""
    result = Plan()
    records = sorted(records, key=lambda r: r[2])
    used = set()
    asked = [(written, domain, False) for written, domain in requested(scenario)]
    asked += [(written, domain, True) for written, domain in board_resets(scenario)]
    for written, domain, board in sorted(asked):
        match = next((k for k, r in enumerate(records) if k not in used and r[1] == domain
                      and written <= r[2] / 1000.0 <= written + MATCH_NS), None)
        if match is None:
            start = (written if board else written + SPI_WRITE_NS) / 1000.0
            reset = Reset(domain, written, start, start + RESET_NS / 1000.0, board=board)
        else:
            used.add(match)
            record = records[match]
            reset = Reset(domain, written, record[2] / 1e6, record[3] / 1e6, True, board=board)
        reset.first = next((f for f in sorted(firsts) if f[1] == domain and reset.end_us <= f[0] / 1e6), None)
        result.resets.append(reset)

    for reset in result.resets:
        if reset.domain == CORE:
            for k, record in enumerate(records):
                if k not in used and record[1] in RX and abs(record[2] / 1e6 - reset.start_us) < 1.0:
                    used.add(k)
                    result.implied.append((reset, record))
    result.unmatched = [r for k, r in enumerate(records) if k not in used]

    # the channel is back once its framer locks again after the release
    for reset in result.resets:
        if reset.domain in LINK or reset.domain == CORE:
            channels = (reset.domain - LINK[0],) if reset.domain in LINK else (0, 1)
            settle = reset.end_us if reset.domain in LINK else configured_after(scenario, reset.written_ns)
            relocks = []
            for channel in channels:
                lock = next((t / 1e6 for t, c, state, _ in sorted(locks) if c == channel and state == 1
                             and t / 1e6 >= settle), None)
                relocks.append(lock if lock is not None else settle + RELOCK_US)
            reset.recovered_us = max(relocks)
    return result


def link_windows(resets):
    """Per link, (start, end, lost) spans in ns of the RGMII line around the resets that reach it.

    A frame on the line during an RX reset is lost, and one whose first byte comes after the release
    is taken. A frame may still wait in its link FIFO for as long as the FIFO takes to fill at line
    rate (8 KB, 66 us), so one that ended that long before an RX reset may be lost with the FIFO.
    An SRAM reset aborts every frame the write DMA holds open or queued for retirement, which may be
    any frame from that long before it to a few microseconds after it. A core reset holds every RX
    domain for 100 us and leaves the image without configuration until the host has written it again,
    so every frame until then may be lost."""
    windows = {link: [] for link in range(4)}
    for reset in resets:
        start, end = reset.start_us * 1000.0, reset.end_us * 1000.0
        if reset.domain in RX:
            link = reset.domain - RX[0]
            windows[link].append((start - FIFO_US * 1000.0, start, False))
            windows[link].append((start, end, True))
        elif reset.domain == SRAM:
            for link in range(4):
                windows[link].append((start - FIFO_US * 1000.0, end + RETIRE_US * 1000.0, False))
        elif reset.domain == CORE:
            for link in range(4):
                windows[link].append((start - FIFO_US * 1000.0, reset.recovered_us * 1000.0, False))
    return windows


def frame_fate(windows, start_ns, end_ns):
    """'lost', 'maybe' or None for a frame on the line from start_ns to end_ns. A frame whose first
    byte comes at or after the release of an RX reset is never lost to it."""
    fate = None
    for low, high, lost in windows:
        if lost:
            if start_ns < high and end_ns > low:
                fate = "maybe" if start_ns > high - 20.0 else "lost"
                if fate == "lost":
                    return fate
        elif end_ns >= low and start_ns <= high:
            fate = "maybe"
    return fate


def outages(resets, channel):
    """Spans in us in which channel c has no timing because of a reset of its link or of the core."""
    spans = []
    for reset in resets:
        if reset.domain == CORE or reset.domain == LINK[0] + channel:
            spans.append((reset.start_us, reset.recovered_us))
    return spans


def abort_spans(resets):
    """Spans in us of the releases whose packets an SRAM reset may cut short.

    The flush aborts a packet only when one of its words has not reached the read DMA by the flush,
    which comes before the SRAM domain's release. A packet released after the release reads normally,
    and one whose words have all been taken completes. The model cannot see when the words come back,
    so a packet released up to READ_US before the reset may go either way."""
    return [(r.start_us - READ_US, r.end_us) for r in resets if r.domain == SRAM]


def core_cuts(resets):
    """Times in us at which the core lost its state."""
    return [r.start_us for r in resets if r.domain == CORE]
