#!/usr/bin/env python3
"""Writes the bench's own scenarios with the model's scenario builder: a short smoke run for the
slow simulators, the long runs that show the full rate and the latency runs.

    python3 tb/top/cases.py DIR [latency [SEED...]]

smoke_short: one pseudowire, twelve packets over four links on 256 subcarriers, ending 400 us
after the last packet, for the four-state and netlist runs.
quiet_short: the same configuration with no traffic, ending 20 us after it, for the planted
four-state run.
full_rate_2g8: two pseudowires, one per channel, each carrying 1.4 Gb/s of PSP payload in
1,460-byte packets spread round-robin over all four links, for 2 ms, on 4,096 subcarriers.
full_rate_burst: the same with a 100 us burst at line rate on all four links in the middle.
full_rate_2g8_70 and full_rate_burst_70: the same two with the SRAM throttled to 70% efficiency.
The latency runs are written only when "latency" is given, for seeds 1 to 3 unless others follow.
latency_<k>p_<rate>[_256]_s<seed>: channel 0 carries 1.4 or 0.5 Gb/s of DOCSIS frames, in order,
from pseudowires spread over all four links, into k equally loaded profiles (1, 2, 4 or 16) on
the densest map the ASIC link carries, in 1,460- or 256-byte payloads, until every profile has
carried at least 110 frames and for at least 1.5 ms. At 1.4 Gb/s the counts between four and
sixteen, where the capacity's conflict begins, are written too: 6, 8, 10 and 12 profiles with
256-byte payloads and 8 profiles with 1,460-byte payloads. latency_4p_14_both_s<seed> loads both
channels so, latency_<k>p_14_exact_s<seed> uses the map that carries exactly 1.4 Gb/s, and
latency_burst_s<seed> adds a 100 us burst at line rate for channel 0 to both channels at 1.4 Gb/s.
The latency runs go through tb/top/run.py with +bus_config +monitor_dump, and then through
tb/top/latency.py RUN --monitor --histograms, which also compares the monitor's entries and
histograms with the bench's own latencies.
"""

import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)

from model import gen  # noqa: E402

CHANNEL_RATE = 1.4e9
RUN_NS = 2_000_000
BURST_NS = 100_000

# Both channels get one profile of 8 bits on all 4,096 subcarriers: 32,768 coded bits a 20 us
# symbol, so the ASIC takes a codeword every 9,887 ns and a channel carries 1.438 Gb/s of data,
# 2.7% above the offered 1.4 Gb/s. The generator's random maps would give each channel a rate of
# its own, below 1.4 Gb/s on some.
FULL_RATE_SUBCARRIERS = 4096
FULL_RATE_LOAD = 8

# Three idle cycles in every ten leave the SRAM the 70% efficiency that its budget assumes.
THROTTLE_70 = 3


def sustained(case, start, duration):
    """Both channels at 1.4 Gb/s; returns the time after the last packet."""
    gap = int(gen.MAX_PAYLOAD * 8 / CHANNEL_RATE * 1e9)
    count = duration // gap
    end = start
    for pw in (0, 9):
        frames = [case.frame(n) for n in case.frame_sizes(int(count * 1.05 * gen.MAX_PAYLOAD / 800))]
        packets = case.pack(frames)[:count]
        end = max(end, case.stream(pw, 0, packets, start + (gap // 2) * (pw == 9), gap))
    return end


def full_rate_channels(case, throttle):
    case.pseudowire(0, 0, {0: 0})
    case.pseudowire(9, 1, {0: 0})
    for channel in range(2):
        case.loads[(channel, 0)] = [FULL_RATE_LOAD] * FULL_RATE_SUBCARRIERS
    if throttle:
        case.event(0, "THROTTLE", throttle)


def full_rate(directory, throttle=0):
    case = gen.Case("full_rate_2g8" + ("_70" if throttle else ""),
                    "Two pseudowires at 1.4 Gb/s each over four links for 2 ms: 2.8 Gb/s through the SRAM, "
                    "both channels full" + (", the SRAM at 70% efficiency." if throttle else "."),
                    subcarriers=FULL_RATE_SUBCARRIERS)
    full_rate_channels(case, throttle)
    sustained(case, gen.START_NS, RUN_NS)
    return case.finish(directory)


def full_rate_burst(directory, throttle=0):
    case = gen.Case("full_rate_burst" + ("_70" if throttle else ""),
                    "As full_rate_2g8, with all four links at line rate for 100 us after 1 ms: the excess waits "
                    "in the link FIFOs and no PAUSE is needed" + (", the SRAM at 70% efficiency." if throttle else "."),
                    subcarriers=FULL_RATE_SUBCARRIERS)
    full_rate_channels(case, throttle)
    sustained(case, gen.START_NS, RUN_NS)

    # Extra frames fill the gaps between the sustained packets, so each link is busy for the whole
    # burst. A burst sent after them instead would wait for the end of the sustained traffic, 1 ms
    # behind its own sequence numbers. The extra frames go on pseudowires of their own, because a
    # whole frame put between the two packets of a split frame orphans its head.
    case.pseudowire(1, 0, {0: 0})
    case.pseudowire(10, 1, {0: 0})
    burst_start = gen.START_NS + RUN_NS // 2
    burst_end = burst_start + BURST_NS
    for link in range(4):
        pw = 1 if link < 2 else 10
        time = burst_start
        for busy_start, busy_end in sorted(case.busy[link]) + [(burst_end, burst_end)]:
            free_until = min(busy_start, burst_end)
            while True:
                length = min(gen.MAX_PAYLOAD - 2, (free_until - time - 96) // 8 - 80)
                if length < 64:
                    break
                segments = case.pack([case.frame(length)])[0]
                case.send(time, link, pw, 0, segments, seq="auto")
                time += case.line_ns(segments) + 96
            time = max(time, busy_end)
            if time >= burst_end:
                break
    return case.finish(directory)


def smoke_short(directory):
    case = gen.Case("smoke_short", "Twelve packets of one pseudowire over four links, split frames included.",
                    hold=100, subcarriers=256)
    case.pseudowire(0, 0, {0: 0})
    frames = [case.frame(n) for n in case.frame_sizes(12)]
    case.stream(0, 0, case.pack(frames, payload=900)[:12], gen.START_NS, 15_000)
    path = case.finish(directory)

    # end 400 us after the last packet instead of the generator's hold plus 1 ms
    last = max(p.time for p in case.scenario.packets)
    with open(path) as handle:
        text = handle.read().replace(f"END {case.scenario.end}", f"END {last + 400_000}")
    text = "\n".join(f"READ {last + 400_000} {line.split()[2]}" if line.startswith("READ ") else line
                     for line in text.splitlines()) + "\n"
    with open(path, "w") as handle:
        handle.write(text)
    return path


def quiet_short(directory):
    case = gen.Case("quiet_short", "The configuration of smoke_short alone: no packet, no counter read, ending "
                    "20 us after the configuration.", hold=100, subcarriers=256)
    case.pseudowire(0, 0, {0: 0})
    path = case.finish(directory)
    with open(path) as handle:
        lines = [line for line in handle.read().splitlines() if not line.startswith("READ ")]
    text = "\n".join("END 20000" if line.startswith("END ") else line for line in lines) + "\n"
    with open(path, "w") as handle:
        handle.write(text)
    return path


# Every profile gets 12 bits on 3,716 subcarriers, 44,592 bits in a 20 us symbol (2.23 Gb/s coded),
# which is the densest map that the ASIC link carries. The exact map, 8 bits on 4,000 subcarriers,
# gives 32,000 bits a symbol (1.6 Gb/s coded), which carries 1.404 Gb/s in full codewords.
DENSE_MAP = (3716, 12)
EXACT_MAP = (4000, 8)
LATENCY_RUN_NS = 1_500_000
LATENCY_FRAMES = 110
LATENCY_TAIL_NS = 200_000
LATENCY_HOLD_US = 100


def latency_streams(case, pseudowires, profiles, rate, payload, longest):
    """Whole frames per pseudowire, equal in bytes, with at least LATENCY_FRAMES per profile and at
    least LATENCY_RUN_NS of traffic."""
    per_pw = -(-LATENCY_FRAMES * profiles // pseudowires)
    share = rate / 8 * LATENCY_RUN_NS * 1e-9 / pseudowires
    frames = [[] for _ in range(pseudowires)]

    def grow(stream, until_bytes, until_count):
        while (sum(case.scenario.frames[f][0] for f in stream) < until_bytes or len(stream) < until_count):
            stream.append(case.frame(case.frame_sizes(1, high=longest)[0]))

    for stream in frames:
        grow(stream, share, per_pw)
    share = max(sum(case.scenario.frames[f][0] for f in stream) for stream in frames)
    for stream in frames:
        grow(stream, share, 0)
    return [case.pack(stream, payload=payload) for stream in frames]


def interleave(case, streams, pws, rate, start):
    """Packets of every stream in turn at an even spacing for `rate` b/s of segment bytes, each
    pseudowire rotating over the four links. Returns the time after the last packet."""
    slots = [(k, n) for n in range(max(len(s) for s in streams)) for k in range(len(streams))
             if n < len(streams[k])]
    carried = sum(segment.length for k, n in slots for segment in streams[k][n])
    gap = carried * 8 / rate * 1e9 / len(slots)
    for j, (k, n) in enumerate(slots):
        time = start + int(j * gap)
        case.send(time, (j + j // len(streams)) % 4, pws[k], 0, streams[k][n], seq="auto").nominal = time
    return start + int(len(slots) * gap)


def latency(directory, profiles, rate, payload=gen.MAX_PAYLOAD, seed=1, channels=(0,), loads=DENSE_MAP,
            tag=""):
    """Each channel of `channels` at `rate` b/s of DOCSIS frames from max(profiles, 4) pseudowires, each
    on flow 0 of its own profile (pseudowire modulo profiles), interleaved packet by packet at an
    even spacing. Each pseudowire's packets rotate over the four links, so every link carries every
    pseudowire. With small payloads the frames are kept to 600 bytes, so that none spans more than
    four packets."""
    name = (f"latency_{profiles}p_{round(rate / 1e8):02d}" + ("" if payload == gen.MAX_PAYLOAD else f"_{payload}")
            + tag + f"_s{seed}")
    longest = 1518 if payload == gen.MAX_PAYLOAD else 600
    subcarriers, load = loads
    case = gen.Case(name, f"Channels {', '.join(map(str, channels))} at {rate / 1e9:.1f} Gb/s each of DOCSIS "
                          f"frames in order over four links, {profiles} equally loaded profiles on {subcarriers:,} "
                          f"subcarriers of {load} bits, seed {seed}.",
                    hold=LATENCY_HOLD_US, subcarriers=subcarriers)
    case.tail_ns = LATENCY_TAIL_NS
    pseudowires = max(profiles, 4)
    pws = []
    for channel in channels:
        for k in range(pseudowires):
            pw = 32 * channel + k
            case.pseudowire(pw, channel, {0: k % profiles})
            pws.append(pw)
        for profile in range(profiles):
            case.loads[(channel, profile)] = [load] * subcarriers
    streams = latency_streams(case, len(pws), profiles * len(channels), rate * len(channels), payload, longest)
    interleave(case, streams, pws, rate * len(channels), gen.START_NS)
    return case.finish(directory)


def latency_burst(directory, seed=1):
    """Both channels at 1.4 Gb/s on one profile each, with all four links at line rate for 100 us
    after 1 ms. The burst's extra frames all go to channel 0 on a pseudowire of their own, which
    takes channel 0 above its capacity, so its ASIC's buffer fills and the frames after the burst
    wait for credit behind the backlog."""
    name = f"latency_burst_s{seed}"
    case = gen.Case(name, "Both channels at 1.4 Gb/s, one profile each on 3,716 subcarriers of 12 bits, and a "
                          f"100 us burst at line rate on all four links into channel 0 after 1 ms, seed {seed}.",
                    hold=LATENCY_HOLD_US, subcarriers=DENSE_MAP[0])
    case.tail_ns = LATENCY_TAIL_NS
    for channel in range(2):
        for k in range(4):
            case.pseudowire(32 * channel + k, channel, {0: 0})
        case.loads[(channel, 0)] = [DENSE_MAP[1]] * DENSE_MAP[0]
    case.pseudowire(8, 0, {0: 0})
    pws = [32 * channel + k for channel in range(2) for k in range(4)]
    streams = latency_streams(case, len(pws), 2, 2 * CHANNEL_RATE, gen.MAX_PAYLOAD, 1518)
    interleave(case, streams, pws, 2 * CHANNEL_RATE, gen.START_NS)

    burst_start = gen.START_NS + 1_000_000
    burst_end = burst_start + BURST_NS
    for link in range(4):
        pw = 8
        time = burst_start
        for busy_start, busy_end in sorted(case.busy[link]) + [(burst_end, burst_end)]:
            free_until = min(busy_start, burst_end)
            while True:
                length = min(gen.MAX_PAYLOAD - 2, (free_until - time - 96) // 8 - 80)
                if length < 64:
                    break
                segments = case.pack([case.frame(length)])[0]
                case.send(time, link, pw, 0, segments, seq="auto")
                time += case.line_ns(segments) + 96
            time = max(time, busy_end)
            if time >= burst_end:
                break
    return case.finish(directory)


def latency_cases(directory, seeds=(1, 2, 3)):
    paths = []
    for seed in seeds:
        for payload in (gen.MAX_PAYLOAD, 256):
            for rate in (1.4e9, 0.5e9):
                for profiles in (1, 2, 4, 16):
                    paths.append(latency(directory, profiles, rate, payload, seed))
        for profiles in (6, 8, 10, 12):
            paths.append(latency(directory, profiles, CHANNEL_RATE, 256, seed))
        paths.append(latency(directory, 8, CHANNEL_RATE, seed=seed))
        paths.append(latency(directory, 4, CHANNEL_RATE, seed=seed, channels=(0, 1), tag="_both"))
        for profiles in (1, 2, 4):
            paths.append(latency(directory, profiles, CHANNEL_RATE, seed=seed, loads=EXACT_MAP, tag="_exact"))
        paths.append(latency_burst(directory, seed))
    return paths


def main(argv):
    directory = argv[0] if argv else "."
    os.makedirs(directory, exist_ok=True)
    if argv[1:2] == ["latency"]:
        seeds = [int(seed) for seed in argv[2:]] or [1, 2, 3]
        for path in latency_cases(directory, seeds):
            print(path)
        return 0
    for make in (smoke_short, quiet_short, full_rate, full_rate_burst):
        print(make(directory))
    for make in (full_rate, full_rate_burst):
        print(make(directory, THROTTLE_70))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
