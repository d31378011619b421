#!/usr/bin/env python3
"""Latency histograms read from the monitor over SPI, against the bench's own latency of every frame.

    python3 tb/top/histogram.py RUN_DIR [--plant PW:BIN:DELTA ...] [--near-cycles N] [--after-reset N]
                                [--host-log PATH] [--monitor-log PATH]

Exits with 0 when every capture's bins can be met by the run's frames, 1 when they cannot, and 2
when an input is missing or cannot be parsed. --plant changes a bin of the final dump first, and
may be given more than once. --near-cycles N also requires, of the captures and of the CLEAR_ALL
writes that the bench timed with +capture_sync, at least one of each kind to be picked within N
cycles of a frame update of its pseudowire. --after-reset N requires a core reset, a bin read
after it before the next capture, and at least N frames that left after it. --host-log and
--monitor-log read those logs from elsewhere than the run directory, such as a planted copy.

A core reset empties both banks of every pseudowire and returns the bounds to their defaults, so
a bin read after it reads zero until the next capture, and the frames that left before it are in
no capture taken after it. A frame whose codeword left within the capture margin of the reset
(from its assertion to its release) may be in the next capture or in none. A frame with a packet
that reached the pins before the release and a codeword that left after it (and the margin) is a
failure, because the reset clears the reorder engine, the builders and the framers.
"""

import argparse
import collections
import math
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import latency  # noqa: E402

BINS = 16
BOUNDS = 15
BIN_BASE = 0x9400
BIN_END = BIN_BASE + 64 * BINS
BOUND_BASE = 0x9808
CLEAR_ALL = 0x9801
DEFAULT_BOUNDS = tuple(5 * (k + 1) for k in range(BOUNDS))
BOUND_LIMIT = 32766
LATENCY_LIMIT = 32767
COUNT_LIMIT = 0xFFFFFFFF
PICK_LINE = re.compile(r"# (capture of pw \d+|CLEAR_ALL) pick: (-?\d+) cycles after an update of .*, "
                       r"(\d+) before the next$")
WORD_NS = 3200.0

# A frame that leaves this close to a bound write may have been binned with the bounds before or
# after it (specification, Histograms). The capture margin is the one used for entry snapshots.
BOUND_WINDOW_NS = 20_000.0
CAPTURE_MARGIN_NS = latency.SNAPSHOT_MARGIN_NS


class InputError(Exception):
    pass


def bin_of(value, bounds):
    return sum(bound < value for bound in bounds)


def latency_range(latency_us):
    """Every whole figure the monitor may give a frame of true latency T, saturated as it stores it."""
    low = max(0, math.ceil(latency_us - latency.MONITOR_BELOW_US - 1e-9))
    high = math.floor(latency_us + latency.MONITOR_ABOVE_US + 1e-9)
    return sorted({min(value, LATENCY_LIMIT) for value in range(low, high + 1)})


# host operations
Capture = collections.namedtuple("Capture", "number pw time_ns final")


class Host:
    """The register traffic that matters to the histograms, in bus order."""

    def __init__(self, initial_bounds):
        self.operations = []
        self.initial_bounds = list(initial_bounds)

    def add(self, time_ns, kind, *values):
        self.operations.append((time_ns, kind) + values)


def scenario_bounds(registers):
    """Bounds after the configuration at time 0."""
    bounds = list(DEFAULT_BOUNDS)
    for time, address, data, *_ in registers:
        if time == 0 and BOUND_BASE <= address < BOUND_BASE + BOUNDS:
            bounds[address - BOUND_BASE] = min(data & 0xFFFFFFFF, BOUND_LIMIT)
    return bounds


def read_host_log(path, host):
    """Reads, writes and core resets of host.log, with the bin that the bench reads in the first
    core cycle after a core reset. Words of one SPI frame share the frame's end stamp, and each
    word is placed at its own time within the frame. A core reset is placed at its assertion and
    keeps its release."""
    frames = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) < 2 or words[0].startswith("#"):
                continue
            try:
                if words[1] == "rst" and len(words) == 5 and words[2] == "0":
                    frames.append(((int(words[3]), "rst"), [(None, int(words[4]))]))
                elif words[1] == "first" and len(words) == 6 and words[2] == "0":
                    frames.append(((int(words[0]), "rd"), [(int(words[4], 16), int(words[5], 16))]))
                elif words[1] in ("rd", "wr"):
                    stamp, address, data = int(words[0]), int(words[2], 16), int(words[3], 16)
                    if frames and frames[-1][0] == (stamp, words[1]) and address == frames[-1][1][-1][0] + 1:
                        frames[-1][1].append((address, data))
                    else:
                        frames.append(((stamp, words[1]), [(address, data)]))
            except (IndexError, ValueError):
                raise InputError(f"{os.path.basename(path)}:{number}: cannot parse {line.strip()!r}") from None
    for (stamp, kind), words in frames:
        for k, (address, data) in enumerate(words):
            time_ns = stamp / 1000.0 - WORD_NS * (len(words) - 1 - k)
            if kind == "rst":
                host.add(time_ns, "core_reset", data / 1000.0)
            elif kind == "wr":
                if address in latency.MONITOR_ENTRIES and address % latency.MONITOR_WORDS == latency.MONITOR_CLEAR \
                        and data & 1:
                    host.add(time_ns, "capture", (address - latency.MONITOR_BASE) // latency.MONITOR_WORDS)
                elif address == CLEAR_ALL and data & 1:
                    host.add(time_ns, "clear_all")
                elif BOUND_BASE <= address < BOUND_BASE + BOUNDS:
                    host.add(time_ns, "bound", address - BOUND_BASE, min(data, BOUND_LIMIT))
            elif BIN_BASE <= address < BIN_END:
                host.add(time_ns, "bin", (address - BIN_BASE) // BINS, (address - BIN_BASE) % BINS, data)
            elif address in latency.MONITOR_ENTRIES:
                pw, word = divmod(address - latency.MONITOR_BASE, latency.MONITOR_WORDS)
                host.add(time_ns, "entry", pw, word, data)


def read_dump(path, host, plants=()):
    """The final dump of monitor.log: a capture of every pseudowire with frames, then the bins of
    all 64 and the bounds. Returns the bounds read."""
    if not os.path.isfile(path):
        raise InputError(f"no {os.path.basename(path)} in the run; the bench writes it with +monitor_dump")
    entries = {}
    bins = {}
    bounds = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            try:
                if words and words[0] == "pw":
                    entries[int(words[1])] = int(words[3])
                elif words and words[0] == "bins" and len(words) == 2 + BINS:
                    bins[int(words[1])] = [int(w) for w in words[2:]]
                elif words and words[0] == "bounds" and len(words) == 1 + BOUNDS:
                    bounds = [int(w) for w in words[1:]]
            except (ValueError, IndexError):
                raise InputError(f"{os.path.basename(path)}:{number}: cannot parse {line.strip()!r}") from None
    if sorted(bins) != list(range(64)) or bounds is None:
        raise InputError(f"{os.path.basename(path)}: {len(bins)} of 64 bins lines and "
                         f"{'a' if bounds else 'no'} bounds line; the dump did not finish")
    for plant in plants:
        try:
            pw_text, k, delta = plant.split(":")
            pw = min(entries) if pw_text == "first" else int(pw_text)
            bins[pw][int(k)] += int(delta)
        except (ValueError, KeyError, IndexError):
            raise InputError(f"cannot plant {plant!r} in the dumped bins") from None
    for pw, frames in sorted(entries.items()):
        host.add(math.inf, "capture", pw)
        host.add(math.inf, "entry", pw, 6, frames)
    for pw in range(64):
        for k in range(BINS):
            host.add(math.inf, "bin", pw, k, bins[pw][k])
    return bounds


# captures
class Record:
    def __init__(self, capture):
        self.capture = capture
        self.bins = [None] * BINS
        self.snap = None


class CoreReset:
    def __init__(self, start_ns, end_ns):
        self.start_ns = start_ns
        self.end_ns = end_ns
        self.zero_reads = 0


Replay = collections.namedtuple("Replay", "records history empties problems resets")


def replay(host):
    """Captures in bus order with the bins and SNAP_FRAMES read for each, the bound history as
    (start, bounds, window either side of the start), the spans that empty every bank (CLEAR_ALL
    and core resets), the core resets, and the problems that need no frames to be found."""
    records = []
    latest = {}
    snapshot = None
    empties = []
    core_resets = []
    fresh = set()
    bounds = list(host.initial_bounds)
    history = [(-math.inf, tuple(bounds), 0.0)]
    problems = []
    for time_ns, kind, *values in host.operations:
        if kind == "capture":
            pw = values[0]
            record = Record(Capture(len(records), pw, time_ns, time_ns == math.inf))
            records.append(record)
            latest[pw] = record
            fresh.discard(pw)
            snapshot = record
        elif kind == "clear_all":
            empties.append((time_ns, time_ns))
            latest.clear()
            fresh.clear()
            snapshot = None
        elif kind == "core_reset":
            empties.append((time_ns, values[0]))
            core_resets.append(CoreReset(time_ns, values[0]))
            latest.clear()
            fresh = set(range(64))
            snapshot = None
            bounds = list(DEFAULT_BOUNDS)
            history.append((time_ns, tuple(bounds), CAPTURE_MARGIN_NS))
        elif kind == "bound":
            bounds[values[0]] = values[1]
            history.append((time_ns, tuple(bounds), BOUND_WINDOW_NS))
        elif kind == "entry":
            pw, word, data = values
            if word == 0 or (snapshot is not None and snapshot.capture.pw != pw):
                snapshot = None
            elif word == 6 and snapshot is not None:
                if snapshot.snap is not None and snapshot.snap != data:
                    problems.append(f"pw {pw}: SNAP_FRAMES of one capture reads {snapshot.snap} and {data}")
                snapshot.snap = data
        elif kind == "bin":
            pw, k, data = values
            record = latest.get(pw)
            if record is None:
                where = "at the end" if time_ns == math.inf else f"at {time_ns / 1000:.1f} us"
                if data:
                    problems.append(f"pw {pw}: bin {k} reads {data} {where} with no capture since the start, the "
                                    f"last CLEAR_ALL or the last core reset")
                elif pw in fresh and time_ns < math.inf:
                    core_resets[-1].zero_reads += 1
            elif record.bins[k] is None:
                record.bins[k] = data
            elif record.bins[k] != data:
                problems.append(f"pw {pw}: bin {k} of the capture at {record.capture.time_ns / 1000:.1f} us reads "
                                f"{record.bins[k]}, then {data}")
    return Replay(records, history, empties, problems, core_resets)


def bound_sets(history, departure_ns):
    """Every bound set in force within the window around a frame's departure."""
    sets = []
    for k, (start, bounds, window) in enumerate(history):
        end, after = (history[k + 1][0], history[k + 1][2]) if k + 1 < len(history) else (math.inf, 0.0)
        if start - window <= departure_ns <= end + after and bounds not in sets:
            sets.append(bounds)
    return sets


def slots(records, empties, pw, departure_ns):
    """Where a frame of pw may have been counted: a capture's number, or None for the frames that a
    CLEAR_ALL or a core reset throws away. A frame near a boundary may be on either side of it, and
    a core reset's boundary runs from its assertion to its release."""
    edges = sorted([(r.capture.time_ns, r.capture.time_ns, r.capture.number) for r in records if r.capture.pw == pw]
                   + [(start, end, None) for start, end in empties], key=lambda edge: edge[0])
    found = []
    before = -math.inf
    for start, end, target in edges:
        if departure_ns - CAPTURE_MARGIN_NS <= start and before <= departure_ns + CAPTURE_MARGIN_NS:
            if target not in found:
                found.append(target)
        before = end
    return found


# feasibility
def max_flow(capacity, source, sink, flow=None):
    """Edmonds-Karp on a dict of dicts. `flow` continues an earlier run on the same graph."""
    flow = flow if flow is not None else collections.defaultdict(int)
    residual = collections.defaultdict(dict)
    for u, edges in list(capacity.items()):
        for v, c in edges.items():
            residual[u][v] = c - flow[(u, v)]
            residual[v][u] = capacity.get(v, {}).get(u, 0) - flow[(v, u)]
    total = 0
    while True:
        parent = {source: None}
        queue = collections.deque([source])
        while queue and sink not in parent:
            u = queue.popleft()
            for v, c in residual[u].items():
                if c > 0 and v not in parent:
                    parent[v] = u
                    queue.append(v)
        if sink not in parent:
            return total, flow
        path = []
        v = sink
        while parent[v] is not None:
            path.append((parent[v], v))
            v = parent[v]
        push = min(residual[u][v] for u, v in path)
        for u, v in path:
            residual[u][v] -= push
            residual[v][u] += push
            flow[(u, v)] += push
            flow[(v, u)] -= push
        total += push


def feasible(choices, demands):
    """Whether every frame can take one of its choices so that each node with a demand gets exactly
    that many frames. choices maps a frozenset of nodes to the number of frames that have it; a
    node without a demand takes any number. The demands are filled first and the rest of the frames
    placed after, which never takes a frame away from a demand."""
    below = sorted(node for node, demand in demands.items() if demand < 0)
    if below:
        return False, f"{len(below)} counts read below zero"
    capacity = collections.defaultdict(dict)
    for index, (options, count) in enumerate(choices.items()):
        capacity["source"][("frames", index)] = count
        for node in options:
            if node in demands:
                capacity[("frames", index)][node] = count
    for node, demand in demands.items():
        capacity[node]["sink"] = demand
    filled, flow = max_flow(capacity, "source", "sink")
    if filled < sum(demands.values()):
        return False, f"the frames can meet at most {filled} of the {sum(demands.values())} counts read"
    for index, (options, count) in enumerate(choices.items()):
        for node in options:
            if node not in demands:
                capacity[("frames", index)][node] = count
                capacity[node]["sink"] = math.inf
    more, flow = max_flow(capacity, "source", "sink", flow)
    return (filled + more == sum(choices.values()),
            f"with every count read met, {filled + more} of the {sum(choices.values())} frames have a place")


def compare(frames, host, after_reset=None):
    """Lines of the report and the problems found. frames is a list of (pw, latency us, departure ns)
    or of (pw, latency us, departure ns, end of the frame's first packet at the pins in ns).
    after_reset, when given, is the least number of frames that must leave after the last core
    reset, which must also have a bin read after it."""
    records, history, empties, problems, core_resets = replay(host)
    lines = []
    for record in records:
        where = "at the end" if record.capture.final else f"at {record.capture.time_ns / 1000:.1f} us"
        if all(count is None for count in record.bins):
            problems.append(f"pw {record.capture.pw}: the capture {where} has no bin read")
        elif None not in record.bins and record.snap is not None and COUNT_LIMIT not in record.bins \
                and sum(record.bins) != record.snap:
            problems.append(f"pw {record.capture.pw}: the bins of the capture {where} add up to {sum(record.bins)}, "
                            f"SNAP_FRAMES is {record.snap}")

    choices = collections.Counter()
    per_frame = []
    for pw, latency_us, departure_ns, *arrival in frames:
        crossed = [r for r in core_resets if arrival and arrival[0] < r.end_ns
                   and departure_ns > r.end_ns + CAPTURE_MARGIN_NS]
        if crossed:
            problems.append(f"pw {pw}: the frame leaving at {departure_ns / 1000:.1f} us has a packet that reached "
                            f"the pins at {arrival[0] / 1000:.1f} us, before the core reset released at "
                            f"{crossed[0].end_ns / 1000:.1f} us")
        nodes = set()
        for target in slots(records, empties, pw, departure_ns):
            if target is None:
                nodes.add(("lost",))
                continue
            for bounds in bound_sets(history, departure_ns):
                for value in latency_range(latency_us):
                    nodes.add((target, bin_of(value, bounds)))
        if not nodes:
            problems.append(f"pw {pw}: the frame leaving at {departure_ns / 1000:.1f} us is in no capture")
            continue
        nodes = frozenset(nodes)
        choices[nodes] += 1
        per_frame.append((pw, nodes))
    demands = {(r.capture.number, k): count for r in records for k, count in enumerate(r.bins)
               if count is not None and count < COUNT_LIMIT}
    ok, reason = feasible(choices, demands)

    lines.append(f"histograms against bench, a frame in any bin of a whole latency from -{latency.MONITOR_BELOW_US:g} "
                 f"to +{latency.MONITOR_ABOVE_US:g} us of its own, with either bound set within "
                 f"{BOUND_WINDOW_NS / 1000:g} us of a bound write")
    lines.append(f"{'pw':>3} {'capture':>10} {'snap':>6} {'sum':>6} {'bench':>11}  bins read / bench must-may")
    for record in records:
        number = record.capture.number
        inside = [nodes for _, nodes in per_frame if any(n[0] == number for n in nodes if n != ("lost",))]
        surely = sum(all(n[0] == number for n in nodes) for nodes in inside)
        cells = []
        for k, count in enumerate(record.bins):
            must = sum(nodes == {(number, k)} for nodes in inside)
            may = sum((number, k) in nodes for nodes in inside)
            text = "-" if count is None else str(count)
            flag = "" if count is None or must <= count <= may else "!"
            cells.append(f"{text}/{must}-{may}{flag}" if may or count else "0")
        where = "end" if record.capture.final else f"{record.capture.time_ns / 1000:.1f}"
        total = sum(c for c in record.bins if c is not None)
        snap = "-" if record.snap is None else str(record.snap)
        lines.append(f"{record.capture.pw:3d} {where:>10} {snap:>6} {total:6d} {surely:5d}-{len(inside):<5d}  "
                     + " ".join(cells))
    by_pw = collections.Counter(pw for pw, _ in per_frame)
    for pw in sorted(by_pw):
        held = sum(c for r in records if r.capture.pw == pw for c in r.bins if c is not None)
        lines.append(f"pw {pw}: {by_pw[pw]} frames, {held} in the bins of its "
                     f"{sum(r.capture.pw == pw for r in records)} captures")
    departures = [frame[2] for frame in frames]
    for reset in core_resets:
        near = sum(reset.start_ns - CAPTURE_MARGIN_NS <= d <= reset.end_ns + CAPTURE_MARGIN_NS for d in departures)
        later = sum(d > reset.end_ns + CAPTURE_MARGIN_NS for d in departures)
        lines.append(f"core reset from {reset.start_ns / 1000:.3f} to {reset.end_ns / 1000:.3f} us: "
                     f"{reset.zero_reads} bins read zero during the run before the next capture of their "
                     f"pseudowire, {near} frames left within {CAPTURE_MARGIN_NS / 1000:g} us of it (in the next "
                     f"capture or in none), {later} after it")
    if after_reset is not None:
        if not core_resets:
            problems.append("no core reset in the run")
        else:
            reset = core_resets[-1]
            later = sum(d > reset.end_ns + CAPTURE_MARGIN_NS for d in departures)
            if not reset.zero_reads:
                problems.append("no bin was read during the run after the core reset and before the next capture")
            if later < after_reset:
                problems.append(f"{later} frames left after the core reset, fewer than {after_reset}")
    if not ok:
        problems.append(f"no placement of the frames meets the bins read: {reason}")
    return lines, problems, len(records), sum(choices.values())


def check_bounds(read, history):
    expected = list(history[-1][1])
    if read != expected:
        return [f"the bounds read {read}, written or reset to {expected}"]
    return []


def check_picks(path, near):
    """Lines of the report on the writes timed against a departure, and the problems with them."""
    kinds = {}
    with open(path) as handle:
        for line in handle:
            match = PICK_LINE.match(line.strip())
            if match:
                after, before = int(match.group(2)), int(match.group(3))
                kind = "CLEAR_ALL" if match.group(1) == "CLEAR_ALL" else "capture"
                kinds.setdefault(kind, []).append(min(before, after if after >= 0 else before))
    lines = [f"{kind}: {len(values)} timed against a departure, picked {', '.join(map(str, values))} cycles from "
             f"the nearest frame update" for kind, values in sorted(kinds.items())]
    if near is None:
        return lines, []
    if "capture" not in kinds:
        return lines, ["no capture was timed against a departure (+capture_sync)"]
    return lines, [f"no {kind} was picked within {near} cycles of a frame update" for kind, values in
                   sorted(kinds.items()) if min(values) > near]


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run_dir")
    parser.add_argument("--plant", action="append", default=[], help="PW:BIN:DELTA, change one dumped bin before "
                        "the comparison, where PW may be 'first' for the lowest pseudowire with frames")
    parser.add_argument("--near-cycles", type=int, help="require a timed capture within this many cycles of a "
                        "frame update")
    parser.add_argument("--after-reset", type=int, help="require a core reset, a bin read after it and at least "
                        "this many frames leaving after it")
    parser.add_argument("--host-log", help="host log to read in place of RUN_DIR/host.log")
    parser.add_argument("--monitor-log", help="monitor dump to read in place of RUN_DIR/monitor.log")
    args = parser.parse_args(argv)
    return run(args.run_dir, args.plant, near=args.near_cycles, after_reset=args.after_reset,
               host_log=args.host_log, monitor_log=args.monitor_log)


def run(run_dir, plants=(), measured=None, near=None, after_reset=None, host_log=None, monitor_log=None):
    try:
        measured = measured or latency.measurement(run_dir)
        host = Host(scenario_bounds(measured.scenario.registers))
        read_host_log(host_log or os.path.join(run_dir, "host.log"), host)
        bounds_read = read_dump(monitor_log or os.path.join(run_dir, "monitor.log"), host, plants)
        found, walk_problems, lost = latency.monitor_frames(measured)
        pick_lines, pick_problems = check_picks(os.path.join(run_dir, "bench.log"), near)
    except (InputError, latency.InputError, latency.dutlog.LogError, latency.scenario_module.ScenarioError,
            OSError) as error:
        text = str(error)
        print(f"FAIL histograms: {text[:200]}{' ...' if len(text) > 200 else ''}")
        print("0 passed, 1 failed")
        return 2

    frames = [(pw, value, departure, first) for pw, value, departure, _, first in found]
    lines, problems, captures, counted = compare(frames, host, after_reset)
    if measured.core_resets:
        lines.append(f"{lost} frames the model lets the core reset lose never left")
    problems = walk_problems + problems + check_bounds(bounds_read, replay(host).history) + pick_problems
    print("\n".join(lines + pick_lines))
    for problem in problems:
        print(f"FAIL histograms {problem}")
    verdict = "PASS" if counted and not problems else "FAIL"
    print(f"{verdict} histograms: {counted} frames in {captures} captures, {len(problems)} differences")
    print(f"{captures + 1 - min(len(problems), captures + 1)} passed, {len(problems) + (not counted)} failed")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
