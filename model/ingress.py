"""Which packets reach the reorder engine, when, and what the links count."""

from dataclasses import dataclass

from . import registers, resets, wire

LINK_RECOVERY_NS = 100_000
HEADER_TAGS = {"mac": "RX_MAC", "ipsum": "RX_IP_CHECKSUM", "udp": "RX_UDP_PORT", "ipopt": "RX_IP_HEADER"}
SUMMARY = ("good", "fcs", "header", "session", "table", "aborted")
MAX_PAYLOAD = 1460

# counters a frame may step while the host writes the configuration again after a core reset: the
# link's MAC and the session entries are back at their reset values until then
RECONFIGURED = ("RX_MAC", "DMA_SESSION")


@dataclass
class Delivery:
    packet: object
    pw: int
    arrival_us: float
    segments: list
    uncertain: bool = False


def table_ok(packet):
    """Segment table rules: at least one segment, no empty segment, lengths that add up to the
    payload, and only the first segment may continue a frame and only the last may leave one open."""
    segments = packet.segments
    if not segments or len(packet.payload) > MAX_PAYLOAD:
        return False
    if any(s.length == 0 for s in segments):
        return False
    if 2 * len(segments) + sum(s.length for s in segments) != len(packet.payload):
        return False
    for k, segment in enumerate(segments):
        if k > 0 and not segment.begin:
            return False
        if k < len(segments) - 1 and not segment.end:
            return False
    return packet.tag != "table"


def link_windows(scenario, margin_ns):
    """Per link, the spans in which a frame is lost and the wider spans in which it may be."""
    windows = {link: [] for link in range(4)}
    down = {}
    for event in sorted(scenario.events, key=lambda e: e.time):
        if event.kind != "LINK":
            continue
        link, state = event.args
        if state == "down":
            down[link] = event.time
        elif link in down:
            windows[link].append((down.pop(link), event.time + LINK_RECOVERY_NS))
    for link, start in down.items():
        windows[link].append((start, float("inf")))
    return windows


def classify(packet, config):
    """The packet's class in the model's summary and the link counters it steps, in the order the
    receiver and the write DMA count them. A header check drops the frame before the link FIFO, a
    bad end reaches the write DMA as a bad frame, and the session lookup comes last."""
    if packet.tag in HEADER_TAGS:
        return "header", (HEADER_TAGS[packet.tag],)
    if len(packet.payload) > MAX_PAYLOAD:
        return "table", ("RX_LENGTH",)
    if packet.tag == "fcs":
        return "fcs", ("RX_FCS", "DMA_BAD")
    if not table_ok(packet):
        return "table", ("RX_TABLE", "DMA_BAD")
    if config.pw_of_session(packet.session) is None:
        return "session", ("RX_GOOD", "DMA_SESSION")
    return "good", ("RX_GOOD", "DMA_GOOD")


def walk(scenario, config, margin_ns=20_000, reset_windows=None, count_from_ns=None, slack=None):
    """Deliveries in arrival order, the summary counters, the link counters by register name and
    the number of uncertain frames per link.

    A frame within the margin of a link going down or coming back is uncertain, and its link
    counters are stepped as if it arrived whole. The checker widens the ranges by the number of
    uncertain frames.

    reset_windows: per link, the spans of resets.link_windows. A frame that a reset loses is not
    delivered but may still be counted as cut, aborted or received while the link was down, so it
    widens the ranges too. count_from_ns: a core reset clears the counters, so only frames that end
    after it are counted. config may be a list of (start_ns, Config), one per core epoch, and each
    packet is then looked up in the configuration of its time. slack: a dict that collects, per
    counter of RECONFIGURED and per link, the frames that may meet the reset configuration after a
    core reset."""
    epochs = config if isinstance(config, list) else [(0, config)]
    summary = [{name: 0 for name in SUMMARY} for _ in range(4)]
    counters = [{name: 0 for name in registers.LINK_COUNTERS} for _ in range(4)]
    edge = [0] * 4
    windows = link_windows(scenario, margin_ns)
    deliveries = []
    for packet in scenario.packets:
        if not packet.sent:
            continue
        config = [c for start, c in epochs if start <= packet.time][-1]
        frame = wire.ethernet_frame(packet, config)
        start, end = packet.time, packet.time + wire.wire_ns(frame)
        uncertain = False
        dropped = False
        for low, high in windows[packet.link]:
            if end > low - margin_ns and start < high + margin_ns:
                if end > low + margin_ns and start < high - margin_ns:
                    dropped = True
                else:
                    uncertain = True
        if dropped:
            continue
        counted = count_from_ns is None or end >= count_from_ns
        fate = resets.frame_fate(reset_windows[packet.link], start, end) if reset_windows else None
        if fate == "lost":
            edge[packet.link] += counted
            continue
        if fate == "maybe":
            uncertain = True
            if slack is not None and count_from_ns is not None and counted:
                for name in RECONFIGURED:
                    slack.setdefault(name, [0] * 4)[packet.link] += 1
        if counted:
            edge[packet.link] += uncertain
            kind, steps = classify(packet, config)
            summary[packet.link][kind] += 1
            for name in steps:
                counters[packet.link][name] += 1
        else:
            kind, _ = classify(packet, config)
        if kind == "good":
            pw = config.pw_of_session(packet.session)
            deliveries.append(Delivery(packet, pw, end / 1000.0, packet.segments, uncertain))
    deliveries.sort(key=lambda d: (d.arrival_us, d.packet.index))
    return deliveries, summary, counters, edge


def deliver(scenario, config, margin_ns=20_000):
    """Returns the deliveries in arrival order and the per-link summary counters (good, fcs, header,
    session, table, aborted)."""
    deliveries, summary, _, _ = walk(scenario, config, margin_ns)
    return deliveries, summary
