#!/usr/bin/env python3
"""Latency of every DOCSIS frame in one finished top-level run, against the specification's limit,
and against the latency monitor's figures that the bench read at the end.

    python3 tb/top/latency.py RUN_DIR [--frames CSV] [--monitor [--reads] [--plant PW:FIELD:DELTA]] [--histograms]

Without --monitor it exits with 0 when every expected frame was found and none is over the limit, 1
when a frame is over the limit or cannot be found in the codewords, and 2 when an input is missing or
cannot be parsed. With --monitor the verdict is the comparison of monitor.log (written by the bench
with +monitor_dump) with the script's own figures of the same frames, and the 50 us limit is only
reported. --plant changes one figure read from monitor.log first, so that the comparison can be seen
to fail.

--reads also checks the monitor entry reads that the scenario makes during the run. A FRAMES read
must count every frame that surely departed before it and none that surely departed after, so the
second of two reads holds the first and the frames in between. Each snapshot taken by a write to
CLEAR is added to the entry that monitor.log holds at the end, and the sums must match the bench's
figures for the whole run as a single entry would.

--histograms then compares the histograms of monitor.log with the same frames (tb/top/histogram.py),
and the run fails if either comparison does.
"""

import argparse
import math
import os
import re
import sys
import types

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)

from model import builder, dutlog, predict, resets, scenario as scenario_module  # noqa: E402

BYTE_NS = 8.0
GAP_NS = 12 * BYTE_NS
LATE_NS = 100.0
LIMIT_US = 50.0
# A monitor figure may lie this far below or above the latency of the frame as defined, from the
# truncation of its two microsecond stamps and the delay of the departure event (specification,
# Latency monitor section).
MONITOR_BELOW_US = 1.2
MONITOR_ABOVE_US = 1.5
MONITOR_FIELDS = ("frames", "min", "max", "sum", "over")
MONITOR_BASE = 0x9000
MONITOR_WORDS = 8
MONITOR_ENTRIES = range(MONITOR_BASE, MONITOR_BASE + 64 * MONITOR_WORDS)
MONITOR_CLEAR = 7
# A frame counts as surely before or after a snapshot when its codeword was logged this far from the
# SPI frame that took it. It covers the departure stamp's delay and the monitor's pipeline.
SNAPSHOT_MARGIN_NS = 2_000.0
MONITOR_LINE = re.compile(r"pw (\d+) frames (\d+) min (\d+) max (\d+) sum (\d+) over (\d+)$")
LINK_LINE = re.compile(r"# link (\d+): (\d+) frames sent, (\d+) dropped while down, (\d+) cut, "
                       r"(\d+) late \(worst (\d+) ns\)")


class InputError(Exception):
    pass


# bench logs
def read_bench_log(path):
    origin = errors = None
    late = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"# origin (\d+)$", line.strip())
            if match:
                origin = int(match.group(1))
            match = LINK_LINE.match(line)
            if match:
                late[int(match.group(1))] = (int(match.group(5)), int(match.group(6)))
            match = re.match(r"bench (\d+) errors$", line.strip())
            if match:
                errors = int(match.group(1))
    if origin is None or errors is None or sorted(late) != [0, 1, 2, 3]:
        raise InputError(f"{path}: no origin, link summaries or final error count; the run did not finish")
    return origin, errors, late


def read_link_file(path):
    """(send time in ns, length in bytes) of every frame the PHY model plays, in file order."""
    frames = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            try:
                due, length = int(words[0], 16), int(words[1], 16)
            except (IndexError, ValueError):
                raise InputError(f"{path}:{number}: cannot parse the frame header") from None
            if due == 0xFFFFFFFFFFFFFFFF and length == 0:
                return frames
            if len(words) != 2 + length:
                raise InputError(f"{path}:{number}: {len(words) - 2} bytes for a length of {length}")
            frames.append((due, length))
    raise InputError(f"{path}: no end line")


def packet_ends(run_dir, scenario, late):
    """Time in ns from the origin at which the last bit of every sent packet leaves the PHY pins.

    A frame starts at its send time, or 12 bytes after the previous frame on its link when that one
    is still on the line, which is the PHY model's own rule. The model also counts starts more than
    100 ns late, and the two counts must agree."""
    ends = {}
    for link in range(4):
        played = read_link_file(os.path.join(run_dir, f"bench.link{link}.hex"))
        packets = [p for p in scenario.packets if p.link == link and p.sent]
        if len(played) != len(packets):
            raise InputError(f"bench.link{link}.hex has {len(played)} frames, the scenario sends {len(packets)}")
        line_free = -math.inf
        counted = 0
        for packet, (due, length) in zip(packets, played):
            if due != packet.time:
                raise InputError(f"bench.link{link}.hex sends packet {packet.index} at {due} ns, the scenario at "
                                 f"{packet.time} ns")
            start = max(float(due), line_free + GAP_NS)
            counted += start - due > LATE_NS
            ends[packet.index] = start + BYTE_NS * length
            line_free = ends[packet.index]
        if counted != late[link][0]:
            raise InputError(f"link {link}: the PHY model counts {late[link][0]} late starts, the link file gives "
                             f"{counted}")
    return ends


def checker_summary(run_dir):
    path = os.path.join(run_dir, "check.log")
    if not os.path.isfile(path):
        return "not checked (no check.log)"
    with open(path) as handle:
        lines = handle.read().strip().splitlines()
    return lines[-1] if lines else "check.log is empty"


# frames to codewords
def codewords_by_profile(log, outages=()):
    """Data codewords per profile. The bring-up flush comes before every codeword. A later flush
    means a timing outage, which no latency run has, unless it falls in one of `outages` (spans in
    ns of a core reset), where it goes into every profile's list so that the walk starts afresh."""
    streams = {}
    started = False
    for item in log.items:
        if isinstance(item, dutlog.Flush) and started:
            if not any(start <= item.time / 1000.0 <= end for start, end in outages):
                raise InputError(f"{item.line}: a flush after the first codeword; latency is measured on runs "
                                 f"without a timing outage")
            for codewords in streams.values():
                codewords.append(item)
        started |= isinstance(item, dutlog.Codeword)
        if isinstance(item, dutlog.Codeword) and not item.fill:
            streams.setdefault(item.profile, []).append(item)
    return streams


def starts_frame(frame, data):
    """Whether data starts with the frame. A few bytes cannot tell one frame from another, since
    every frame starts with the same FC byte, so at least 16 are needed unless the frame is shorter."""
    n = min(len(frame), len(data))
    return n >= min(len(frame), 16) and data[:n] == frame[:n]


def match_frames(frames, codewords, lossy=False):
    """The codeword that carries the last byte of each frame, in order, and the problem that stopped
    the walk, if any.

    Every generated frame starts with FC 0x00, so a 0xFF where a frame should start is stuffing,
    which runs to the end of its codeword. With `lossy` (a run with a core reset) a frame that the
    model marks as skippable may be missing, and its place in the list is None. A flush then drops
    the frame it cut, and the walk takes up again at the first frame start of the next codeword."""
    found = []
    index = offset = 0
    resync = False
    for codeword in codewords:
        if isinstance(codeword, dutlog.Flush):
            if offset:
                if not frames[index].skippable:
                    return found, f"{codeword.line}: the flush cuts frame {index}, which the model keeps"
                found.append(None)
                index += 1
                offset = 0
            resync = True
            continue
        data = codeword.info[2:]
        position = 0
        if resync:
            valid, pointer, _ = builder.decode_header(codeword.info)
            if not valid:
                continue
            position = pointer
            resync = False
        while position < len(data):
            if offset == 0 and data[position] == builder.STUFF:
                break
            if index >= len(frames):
                return found, f"{codeword.line}: data byte {position} is beyond the frames the model expects"
            if offset == 0 and lossy and not starts_frame(frames[index].data, data[position:]):
                later = index
                while later < len(frames) and frames[later].skippable \
                        and not starts_frame(frames[later].data, data[position:]):
                    later += 1
                if later < len(frames) and starts_frame(frames[later].data, data[position:]):
                    found += [None] * (later - index)
                    index = later
            frame = frames[index].data
            n = min(len(frame) - offset, len(data) - position)
            if data[position:position + n] != frame[offset:offset + n]:
                return found, f"{codeword.line}: data byte {position} on differs from frame {index} at its byte {offset}"
            position += n
            offset += n
            if offset == len(frame):
                found.append(codeword)
                index += 1
                offset = 0
    if lossy and offset:
        if frames[index].skippable:
            found.append(None)
            index += 1
            offset = 0
    while lossy and index < len(frames) and frames[index].skippable:
        found.append(None)
        index += 1
    if index < len(frames):
        return found, f"{len(frames) - index} frames not found in the codewords"
    return found, None


# latency monitor
def read_monitor_log(path):
    """The entries, threshold and per-channel drop counts that the bench read from the monitor."""
    if not os.path.isfile(path):
        raise InputError(f"no {os.path.basename(path)} in the run; the bench writes it with +monitor_dump")
    entries = {}
    threshold = dropped = unsent = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            match = MONITOR_LINE.match(line)
            words = line.split()
            if match:
                values = [int(v) for v in match.groups()]
                entries[values[0]] = dict(zip(MONITOR_FIELDS, values[1:]))
            elif len(words) == 2 and words[0] == "threshold" and words[1].isdigit():
                threshold = int(words[1])
            elif len(words) == 3 and words[0] in ("dropped", "unsent") and all(w.isdigit() for w in words[1:]):
                if words[0] == "dropped":
                    dropped = [int(w) for w in words[1:]]
                else:
                    unsent = [int(w) for w in words[1:]]
            elif words and words[0] in ("bins", "bounds") and all(w.isdigit() for w in words[1:]):
                continue
            elif line:
                raise InputError(f"{path}:{number}: cannot parse {line!r}")
    if threshold is None or dropped is None or unsent is None:
        raise InputError(f"{path}: no threshold, dropped or unsent line; the dump did not finish")
    return entries, threshold, dropped, unsent


def plant(entries, text):
    """PW:FIELD:DELTA, where PW may be 'first' for the lowest pseudowire in the dump."""
    try:
        pw_text, field, delta = text.split(":")
        pw = min(entries) if pw_text == "first" else int(pw_text)
        entries[pw][field] += int(delta)
    except (ValueError, KeyError):
        raise InputError(f"cannot plant {text!r} in the monitor's figures") from None


def start_times(prediction, release_ps, ends, cuts_us=()):
    """Start in ns of every released packet by the specification's rule: the later of its own last
    bit at the pins and the start of the sequence number before it. A number that was never released
    was declared lost, which the engine decides a few cycles before it releases the next packet, so
    the release time stands in for the loss. A predecessor aged out for lack of channel room would
    be taken as lost too, which no latency scenario has. A core reset (at `cuts_us`) clears the
    engine's stamps, so the first release after it starts at its own packet."""
    starts = {}
    previous = {}
    for release in prediction.releases:
        pw, seq = release.pw, release.seq
        index = release.delivery.packet.index
        start = ends[index]
        epoch = sum(release.time_us >= cut for cut in cuts_us)
        if pw in previous and previous[pw][2] == epoch:
            before_seq, before_start, _ = previous[pw]
            start = max(start, before_start)
            if seq != (before_seq + 1) & 0xFFFF:
                start = max(start, release_ps[(pw, seq)] / 1000.0)
        previous[pw] = (seq, start, epoch)
        starts[index] = start
    return starts


def compare_monitor(measured, monitor):
    """Problems found between the bench's latencies per pseudowire (us) and the monitor's figures, and
    the number of figures compared."""
    entries, threshold, dropped, unsent = monitor
    problems = []
    compared = 2
    lines = [f"monitor against bench, us; a figure may be {MONITOR_BELOW_US:g} below or {MONITOR_ABOVE_US:g} "
             f"above; threshold {threshold}",
             f"{'pw':>3} {'frames':>13} {'min':>15} {'max':>15} {'mean':>15} {'over':>11}"]
    if any(dropped):
        problems.append(f"the monitor dropped {dropped[0]} and {dropped[1]} frame ends on channels 0 and 1")
    if any(unsent):
        problems.append(f"the monitor counts {unsent[0]} and {unsent[1]} frame ends of channels 0 and 1 as unsent")
    for pw in sorted(set(measured) | set(entries)):
        values = measured.get(pw, [])
        entry = entries.get(pw)
        if entry is None:
            problems.append(f"pw {pw}: {len(values)} frames measured, none in the monitor")
            continue
        n = len(values)
        compared += 5
        if entry["frames"] != n:
            problems.append(f"pw {pw}: the monitor counts {entry['frames']} frames, the bench {n}")
        if not values:
            continue
        low, high = MONITOR_BELOW_US, MONITOR_ABOVE_US
        for field, bench in (("min", min(values)), ("max", max(values))):
            if not bench - low <= entry[field] <= bench + high:
                problems.append(f"pw {pw}: {field} {entry[field]} us, bench {bench:.3f} us")
        total = sum(values)
        if not total - low * n <= entry["sum"] <= total + high * n:
            problems.append(f"pw {pw}: sum {entry['sum']} us, bench {total:.1f} us over {n} frames")
        surely = sum(v - low > threshold for v in values)
        maybe = sum(v + high > threshold for v in values)
        if not surely <= entry["over"] <= maybe:
            problems.append(f"pw {pw}: {entry['over']} frames over {threshold} us, bench {surely} to {maybe}")
        mean = entry["sum"] / entry["frames"] if entry["frames"] else float("nan")
        lines.append(f"{pw:3d} {entry['frames']:6d}/{n:<6d} {entry['min']:6d}/{min(values):8.3f} "
                     f"{entry['max']:6d}/{max(values):8.3f} {mean:7.2f}/{total / n:7.2f} "
                     f"{entry['over']:4d}/{surely}-{maybe}")
    return lines, problems, compared


# latency monitor reads during the run
def monitor_reads(scenario, log_path):
    """The snapshot reads of the run, each as (pw, scheduled ns, logged ns, cleared, words), where
    words maps the entry word to its value. Reads that the scenario schedules at one time form one
    SPI frame and share one log time, the end of the frame."""
    clears = {(time, (address - MONITOR_BASE) // MONITOR_WORDS)
              for time, address, data, *_ in scenario.registers
              if address in MONITOR_ENTRIES and address % MONITOR_WORDS == MONITOR_CLEAR and data & 1}
    wanted = {}
    for time, address in scenario.reads:
        if address in MONITOR_ENTRIES:
            wanted.setdefault(time, []).append(address)
    logged = {}
    with open(log_path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 4 and words[1] == "rd" and int(words[2], 16) in MONITOR_ENTRIES:
                logged.setdefault(int(words[0]), []).append((int(words[2], 16), int(words[3], 16)))
    if len(logged) != len(wanted):
        raise InputError(f"{os.path.basename(log_path)}: {len(logged)} monitor read frames, the scenario makes "
                         f"{len(wanted)}")
    reads = []
    for (time, addresses), (stamp, answers) in zip(sorted(wanted.items()), sorted(logged.items())):
        if [a for a, _ in answers] != sorted(addresses) or stamp < 1000 * time:
            raise InputError(f"{os.path.basename(log_path)}: the monitor read at {stamp} ps does not match the one "
                             f"the scenario makes at {time} ns")
        pws = {(a - MONITOR_BASE) // MONITOR_WORDS for a in addresses}
        if len(pws) != 1:
            raise InputError(f"the monitor read at {time} ns spans several entries")
        pw = pws.pop()
        values = {(a - MONITOR_BASE) % MONITOR_WORDS: d for a, d in answers}
        reads.append((pw, float(time), stamp / 1000.0, (time, pw) in clears, values))
    return reads


def snapshot_entry(values):
    """The entry fields of a snapshot read. FRAMES is word 0, or word 6 after a write to CLEAR."""
    frames = values.get(0, values.get(6))
    if frames is None or any(word not in values for word in range(1, 6)):
        raise InputError("a monitor read lacks FRAMES or one of words 1 to 5")
    return {"frames": frames, "min": values[1], "max": values[2], "sum": (values[4] << 32) | values[3],
            "over": values[5]}


def check_reads(reads, departures, entries):
    """Problems found in the reads made during the run, with the entries of monitor.log changed in
    place to hold the cleared snapshots as well, and the lines of the report."""
    problems = []
    lines = ["monitor reads during the run, FRAMES against the frames surely and possibly departed since "
             "the last clear",
             f"{'pw':>3} {'start us':>9} {'end us':>9} {'kind':>8} {'frames':>7} {'surely':>7} {'possibly':>8}"]
    cleared = {}
    since = {}
    previous = {}
    for pw, start, end, clear, values in reads:
        try:
            entry = snapshot_entry(values)
        except InputError as error:
            problems.append(f"pw {pw}: {error}")
            continue
        times = departures.get(pw, [])
        after_low, after_high = since.get(pw, (-math.inf, -math.inf))
        surely = sum(after_high + SNAPSHOT_MARGIN_NS < t < start - SNAPSHOT_MARGIN_NS for t in times)
        possibly = sum(after_low - SNAPSHOT_MARGIN_NS < t < end + SNAPSHOT_MARGIN_NS for t in times)
        kind = "clear" if clear else "read"
        lines.append(f"{pw:3d} {start / 1000:9.1f} {end / 1000:9.1f} {kind:>8} {entry['frames']:7d} {surely:7d} "
                     f"{possibly:8d}")
        if not surely <= entry["frames"] <= possibly:
            problems.append(f"pw {pw}: the {kind} at {start / 1000:.1f} us reads {entry['frames']} frames, the bench "
                            f"has {surely} to {possibly} since the last clear")
        if pw in previous and not clear:
            last_frames, last_end = previous[pw]
            between = sum(last_end + SNAPSHOT_MARGIN_NS < t < start - SNAPSHOT_MARGIN_NS for t in times)
            if entry["frames"] < last_frames + between:
                problems.append(f"pw {pw}: FRAMES reads {entry['frames']} at {start / 1000:.1f} us, less than the "
                                f"{last_frames} read before and the {between} frames measured in between")
        if clear:
            cleared.setdefault(pw, []).append(entry)
            since[pw] = (start, end)
            previous.pop(pw, None)
        else:
            previous[pw] = (entry["frames"], end)
    for pw, snapshots in sorted(cleared.items()):
        total = dict(entries.get(pw, {"frames": 0, "min": 0xFFFF, "max": 0, "sum": 0, "over": 0}))
        for entry in snapshots:
            for field in ("frames", "sum", "over"):
                total[field] += entry[field]
            total["min"] = min(total["min"], entry["min"])
            total["max"] = max(total["max"], entry["max"])
        lines.append(f"pw {pw}: {len(snapshots)} cleared snapshots with {sum(e['frames'] for e in snapshots)} "
                     f"frames and the final entry with {entries.get(pw, {}).get('frames', 0)}, compared below as one")
        entries[pw] = total
    return lines, problems


# measurement shared with the histogram comparison
def measurement(run_dir):
    """Everything the latency figures of one finished run are computed from."""
    for name in ("expected.scn", "bench.log", "host.log", "checked.asic0.log", "checked.asic1.log"):
        if not os.path.isfile(os.path.join(run_dir, name)):
            raise InputError(f"no {name} in {run_dir}; tb/top/run.py writes it")
    scenario = scenario_module.read(os.path.join(run_dir, "expected.scn"))
    _, bench_errors, late = read_bench_log(os.path.join(run_dir, "bench.log"))
    ends = packet_ends(run_dir, scenario, late)
    logs = dutlog.read([os.path.join(run_dir, name)
                        for name in ("host.log", "checked.asic0.log", "checked.asic1.log")])

    # The frame order of a profile shared by several pseudowires follows the logged release
    # order, as in the checker. The waits are taken from a second prediction with the model's own
    # ideal release times, in which a packet waits only behind a missing or late predecessor.
    released = {(pw, seq) for _, pw, seq, _, _ in logs.releases} if logs.releases else None
    logged = {}
    release_ps = {}
    for time, pw, seq, _, _ in logs.releases:
        logged.setdefault(pw, []).append((seq, time / 1e6))
        release_ps.setdefault((pw, seq), time)
    bench = {"resets": logs.resets, "firsts": logs.firsts, "locks": logs.locks}
    prediction = predict.predict(scenario, released, 30.0, logged, bench)
    ideal = predict.predict(scenario, released, 30.0, bench=bench)
    waited = {r.delivery.packet.index for r in ideal.releases if r.time_us > r.delivery.arrival_us + 1e-6}
    pw_of = {d.packet.index: d.pw for d in prediction.deliveries}

    # A core reset stops both channels until the host has configured the image again and the
    # framers have locked, and the flush that ends the outage is expected.
    core_resets = [r for r in prediction.plan.resets if r.domain == resets.CORE]
    outages = [(1000.0 * r.start_us, 1000.0 * (r.recovered_us + resets.RECOVERY_US)) for r in core_resets]
    streams = {channel: codewords_by_profile(logs.channels[channel], outages) for channel in logs.channels}
    starts = start_times(prediction, release_ps, ends, [r.start_us for r in core_resets])
    return types.SimpleNamespace(scenario=scenario, bench_errors=bench_errors, ends=ends, logs=logs, streams=streams,
                                 release_ps=release_ps, prediction=prediction, waited=waited, pw_of=pw_of,
                                 starts=starts, core_resets=core_resets)


def monitor_frames(run):
    """One (pw, latency in us by the monitor's rule, departure in ns, waited, first packet end in ns)
    per frame found, the problems that stopped a profile's walk, and the number of frames that a
    core reset lost. 'waited' marks a frame with a packet that waited behind a missing or late
    predecessor, which the latency table leaves out."""
    frames_out = []
    problems = []
    lost = 0
    for (channel, profile), frames in sorted(run.prediction.egress.streams.items()):
        if not frames:
            continue
        if channel not in run.streams:
            problems.append(f"channel {channel} carries {len(frames)} frames but has no ASIC log")
            continue
        found, problem = match_frames(frames, run.streams[channel].get(profile, []), bool(run.core_resets))
        if problem:
            problems.append(f"channel {channel} profile {profile}: {problem}")
        lost += sum(codeword is None for codeword in found)
        for frame, codeword in zip(frames, found):
            if codeword is None:
                continue
            last = frame.packets[-1]
            if last not in run.starts:
                problems.append(f"channel {channel} profile {profile}: packet {last} carries a frame but has no "
                                f"release")
                continue
            departure = codeword.time / 1000.0
            frames_out.append((frame.pw, (departure - run.starts[last]) / 1000.0, departure,
                               any(p in run.waited for p in frame.packets),
                               min(run.ends[p] for p in frame.packets)))
    return frames_out, problems, lost


# statistics
def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(fraction * len(ordered)) - 1)]


def row(label, samples):
    values = [s["latency_us"] for s in samples]
    ingress = [s["release_us"] for s in samples if s["release_us"] is not None]
    over = sum(v > LIMIT_US for v in values)
    to_release = f"{sum(ingress) / len(ingress):7.1f}" if ingress else "      -"
    return (f"{label:<14} {len(values):6d} {sum(values) / len(values):7.1f} {percentile(values, 0.99):7.1f} "
            f"{max(values):7.1f} {over:6d} {to_release}")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run_dir")
    parser.add_argument("--frames", help="write one line per frame to this CSV file")
    parser.add_argument("--monitor", action="store_true", help="compare with the monitor's figures in monitor.log")
    parser.add_argument("--reads", action="store_true", help="with --monitor, check the entry reads made during "
                        "the run and add the cleared snapshots to the final entries")
    parser.add_argument("--plant", help="PW:FIELD:DELTA, change one monitor figure before the comparison")
    parser.add_argument("--histograms", action="store_true", help="also compare the histograms in monitor.log "
                        "with the same frames, as tb/top/histogram.py does, and fail if they differ")
    args = parser.parse_args(argv)
    args.measured = None
    code = report(args)
    if args.histograms and args.measured:
        import histogram
        print()
        code = max(code, histogram.run(args.run_dir, measured=args.measured))
    return code


def report(args):
    run_dir = args.run_dir

    try:
        run = measurement(run_dir)
        args.measured = run
        if run.core_resets:
            raise InputError(f"a core reset at {run.core_resets[0].start_us:.1f} us; the latency table and the "
                             f"entry comparison cover runs without one, the histograms (--histograms) cover it")
        scenario, bench_errors, ends, streams = run.scenario, run.bench_errors, run.ends, run.streams
        monitor = read_monitor_log(os.path.join(run_dir, "monitor.log")) if args.monitor else None
        if monitor and args.plant:
            plant(monitor[0], args.plant)
        if args.reads and not monitor:
            raise InputError("--reads needs --monitor")
        reads = monitor_reads(scenario, os.path.join(run_dir, "host.log")) if args.reads else []
        if args.reads and not reads:
            raise InputError("--reads on a scenario that makes no monitor reads")
    except (InputError, dutlog.LogError, scenario_module.ScenarioError, OSError) as error:
        text = str(error)
        print(f"FAIL {text[:200]}{' ...' if len(text) > 200 else ''}")
        return 2

    prediction, waited, pw_of, release_ps = run.prediction, run.waited, run.pw_of, run.release_ps
    starts = run.starts if monitor else {}
    measured = {}
    departures = {}

    samples = {}
    problems = []
    excluded = unmatched = 0
    csv = []
    for (channel, profile), frames in sorted(prediction.egress.streams.items()):
        if not frames:
            continue
        if channel not in streams:
            problems.append(f"channel {channel} carries frames but has no ASIC log")
            unmatched += len(frames)
            continue
        found, problem = match_frames(frames, streams[channel].get(profile, []))
        if problem:
            problems.append(f"channel {channel} profile {profile}: {problem}")
            unmatched += len(frames) - len(found)
        for number, (frame, codeword) in enumerate(zip(frames, found)):
            last = frame.packets[-1]
            if monitor:
                if last not in starts:
                    problems.append(f"channel {channel} profile {profile}: packet {last} carries a frame but has no "
                                    f"release")
                else:
                    measured.setdefault(frame.pw, []).append((codeword.time / 1000.0 - starts[last]) / 1000.0)
                    departures.setdefault(frame.pw, []).append(codeword.time / 1000.0)
            if any(p in waited for p in frame.packets):
                excluded += 1
                continue
            packet = scenario.packets[last]
            release = release_ps.get((pw_of[last], packet.seq))
            latency_us = (codeword.time / 1000.0 - ends[last]) / 1000.0
            release_us = None if release is None else (release / 1000.0 - ends[last]) / 1000.0
            samples.setdefault((channel, profile), []).append({"latency_us": latency_us, "release_us": release_us})
            csv.append(f"{channel},{profile},{number},{frame.pw},{last},{ends[last]:.1f},"
                       f"{'' if release is None else release / 1000.0},{codeword.seq},{codeword.time / 1000.0},"
                       f"{latency_us:.3f}")

    print(f"run {os.path.abspath(run_dir)}")
    print(f"scenario {scenario.name}, checker {checker_summary(run_dir)}, bench {bench_errors} errors")
    for channel, profiles in sorted(streams.items()):
        words = [w for p in profiles.values() for w in p]
        if not words:
            continue
        shortened = sum(w.info_len < builder.INFO_BYTES for w in words)
        stuffed = sum(w.info_len == builder.INFO_BYTES and w.info[-1] == builder.STUFF for w in words)
        carried = sum(w.info_len - 2 for w in words)
        print(f"channel {channel}: {len(words)} data codewords, {shortened} shortened, {stuffed} ending in stuffing, "
              f"{carried / len(words):.0f} information bytes each on average")
    print("latency in us, from the last bit of the packet with the frame's last byte at the RGMII pins to the ASIC")
    print("model's log time of the codeword that carries that byte, which it writes on the codeword's last word;")
    print(f"limit {LIMIT_US:g} us; 'to rel' is the mean time from the pins to the reorder engine's release")
    print(f"{'channel/prof':<14} {'frames':>6} {'mean':>7} {'p99':>7} {'max':>7} {'over':>6} {'to rel':>7}")
    everything = []
    for (channel, profile), group in sorted(samples.items()):
        print(row(f"{channel}/{profile}", group))
        everything += group
    if everything:
        print(row("all", everything))
    print(f"{excluded} frames excluded because a packet of theirs waited behind a missing or late predecessor")
    for problem in problems:
        print(f"FAIL {problem}")
    if args.frames:
        with open(args.frames, "w") as handle:
            handle.write("channel,profile,frame,pw,packet,packet_end_ns,release_ns,cw_seq,cw_end_ns,latency_us\n")
            handle.write("\n".join(csv) + "\n")

    over = sum(s["latency_us"] > LIMIT_US for s in everything)
    if monitor:
        read_lines, read_problems = check_reads(reads, departures, monitor[0]) if reads else ([], [])
        print("\n".join(read_lines))
        lines, monitor_problems, compared = compare_monitor(measured, monitor)
        monitor_problems = read_problems + monitor_problems
        compared += len(reads)
        print("\n".join(lines))
        for problem in monitor_problems:
            print(f"FAIL monitor {problem}")
        print(f"{len(everything)} frames measured, {over} over {LIMIT_US:g} us (not judged with --monitor)")
        counted = sum(len(v) for v in measured.values())
        verdict = "PASS" if counted and not monitor_problems and not unmatched and not problems else "FAIL"
        print(f"{verdict} monitor: {counted} frames of {len(measured)} pseudowires compared, "
              f"{len(monitor_problems)} differences, {unmatched} frames not found")
        failed = len(monitor_problems) + len(problems) + (not counted)
        print(f"{max(compared - len(monitor_problems), 0)} passed, {failed} failed")
        return 0 if verdict == "PASS" else 1
    verdict = "PASS" if everything and not over and not unmatched else "FAIL"
    print(f"{verdict} {len(everything)} frames measured, {over} over {LIMIT_US:g} us, {unmatched} not found")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
