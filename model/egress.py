"""Read DMA and profile buffers: released packets to the DOCSIS frames queued per profile.

Frames are joined per pseudowire and flow. A gap flag drops the held fragments of every flow of
the pseudowire, and a segment that continues a frame whose head is not held is skipped. A packet
of a disabled flow is discarded and drops its flow's held fragments. Frames of a profile that is
disabled in its profile buffer, or that the builder does not enable, are discarded and counted.
"""

from dataclasses import dataclass, field

MAX_FRAME = 2000
MAX_HELD = 4
COUNTERS = ("fragment_drops", "segment_skips", "long_frames", "gap_records", "orphaned", "overflow",
            "aged_records", "first_dropped", "buffer_first_dropped", "flow_disabled", "gaps", "queued")


@dataclass
class Frame:
    data: bytes
    pw: int
    flow: int
    channel: int
    profile: int
    packets: list
    release_us: float
    skippable: bool = False


def channel_counters():
    counters = {name: 0 for name in COUNTERS}
    counters["frames"] = [0] * 16
    counters["discards"] = [0] * 16
    counters["first_dropped_at"] = []
    return counters


@dataclass
class Result:
    streams: dict = field(default_factory=dict)
    counters: list = field(default_factory=lambda: [channel_counters() for _ in range(2)])


def segment_bytes(packet, index):
    offset = 2 * len(packet.segments) + sum(s.length for s in packet.segments[:index])
    return packet.payload[offset:offset + packet.segments[index].length]


def run(config, releases):
    """releases: every Release of every pseudowire, in any order; they are taken in time order.

    A held fragment older than the AGEOUT register when its frame would complete is dropped with
    the frame. Each counter is kept for the channel of the packet's pseudowire."""
    result = Result()
    for channel in range(2):
        for profile in range(16):
            result.streams[(channel, profile)] = []
    held = {}
    ordered = sorted(releases, key=lambda r: r.time_us)
    for release in ordered:
        packet = release.delivery.packet
        pw = release.pw
        channel = config.pw[pw].channel
        counters = result.counters[channel]
        if release.gap:
            counters["gaps"] += 1
            for flow in range(8):
                if held.pop((pw, flow), None):
                    counters["fragment_drops"] += 1
                    counters["gap_records"] += 1
        key = (pw, packet.flow)
        if not config.flow_enabled(pw, packet.flow):
            held.pop(key, None)
            counters["flow_disabled"] += 1
            continue
        lone = len(packet.segments) == 1 and not packet.segments[0].end
        for index, segment in enumerate(packet.segments):
            data = segment_bytes(packet, index)
            if segment.begin:
                if held.pop(key, None):
                    counters["fragment_drops"] += 1
                    counters["orphaned"] += 1
                pieces = [(data, packet.index, release.delivery.arrival_us)]
            elif key in held:
                pieces = held.pop(key) + [(data, packet.index, release.delivery.arrival_us)]
                if release.time_us - pieces[0][2] > config.ageout:
                    # the age-out scan has dropped the record, so the piece finds none
                    counters["fragment_drops"] += 1
                    counters["aged_records"] += 1
                    counters["first_dropped"] += 1
                    counters["buffer_first_dropped"] += not lone
                    counters["first_dropped_at"].append((release.time_us, not lone))
                    continue
            else:
                counters["segment_skips"] += 1
                counters["first_dropped"] += 1
                if not lone:
                    counters["buffer_first_dropped"] += 1
                counters["first_dropped_at"].append((release.time_us, not lone))
                continue
            if not segment.end:
                if len(pieces) > MAX_HELD or sum(len(piece) for piece, _, _ in pieces) > MAX_FRAME - 1:
                    counters["fragment_drops"] += 1
                    counters["overflow"] += 1
                else:
                    held[key] = pieces
                continue
            frame = b"".join(piece for piece, _, _ in pieces)
            profile = config.flow_profile[pw][packet.flow]
            if len(frame) > MAX_FRAME:
                counters["long_frames"] += 1
            elif not (config.buffer_enabled(channel, profile) and config.profile_enabled(channel, profile)):
                counters["discards"][profile] += 1
            else:
                counters["frames"][profile] += 1
                counters["queued"] += 1
                result.streams[(channel, profile)].append(
                    Frame(frame, pw, packet.flow, channel, profile, [p for _, p, _ in pieces], release.time_us))
    return result


def expected_frame_count(result):
    return sum(len(frames) for frames in result.streams.values())
