"""Checks a testbench run against the reference model.

    python3 -m model.check SCENARIO DUT_LOG...

Prints one line per failed check and ends with "N passed, N failed". The exit status is 1 when a
check fails and 2 when an input cannot be read or parsed.
"""

import argparse
import sys

from . import builder, dutlog, predict, registers, reorder, resets, scenario as scenario_module
from .builder import INFO_BYTES, STUFF


class Report:
    def __init__(self, verbose=False):
        self.passed = 0
        self.failed = 0
        self.unchecked = 0
        self.verbose = verbose

    def check(self, ok, text):
        if ok:
            self.passed += 1
            if self.verbose:
                print(f"pass {text}")
        else:
            self.failed += 1
            print(f"FAIL {text}")

    def note(self, text):
        if self.verbose:
            print(f"note {text}")


# profile streams
class Cursor:
    """Position in the frames a profile should carry: frame index and byte offset."""

    def __init__(self, frames):
        self.frames = frames
        self.index = 0
        self.offset = 0
        self.lost = False

    def matches(self, index, data):
        if index >= len(self.frames):
            return False
        frame = self.frames[index].data
        n = min(len(frame), len(data))
        return n > 0 and frame[:n] == data[:n]

    def skippable_until(self, index):
        return all(frame.skippable for frame in self.frames[self.index:index])

    def find(self, data, any_skip):
        """First frame from the cursor on that `data` starts with, skipping only what may be skipped."""
        for index in range(self.index, len(self.frames)):
            if self.matches(index, data):
                return index
            if not any_skip and not self.frames[index].skippable:
                return None
        return None


def check_data(cursor, codeword, report_problem):
    data = codeword.info[2:]
    pointer_valid, pointer, reserved = builder.decode_header(codeword.info)
    frames = cursor.frames
    position = 0
    first_start = None
    skipped = 0

    # after a mismatch the stream is taken up again at the next frame start the header shows
    if cursor.lost:
        if not pointer_valid or pointer >= len(data):
            return report_problem("no frame start to resynchronize on after an earlier mismatch")
        index = cursor.find(data[pointer:], True)
        if index is None:
            return report_problem(f"the frame at data byte {pointer} is none the model expects")
        cursor.index, cursor.offset, cursor.lost = index, 0, False
        position = pointer
        first_start = pointer

    # a partial frame cut off by a timing outage
    elif cursor.offset > 0:
        rest = frames[cursor.index].data[cursor.offset:]
        n = min(len(rest), len(data))
        if data[:n] != rest[:n]:
            if frames[cursor.index].skippable and pointer_valid and pointer == 0:
                cursor.index += 1
                cursor.offset = 0
                skipped += 1
            else:
                return report_problem(f"data differ from frame {cursor.index} at its byte {cursor.offset}")

    while position < len(data):
        if cursor.offset == 0:
            if data[position] == STUFF:
                if any(b != STUFF for b in data[position:]):
                    return report_problem(f"stuffing at data byte {position} is followed by other bytes")
                if position == 0:
                    return report_problem("a data codeword carries no data")
                break
            index = cursor.index
            if not cursor.matches(index, data[position:]):
                index = cursor.find(data[position:], False)
                if index is None:
                    if cursor.index >= len(frames):
                        return report_problem(f"data byte {position} starts a frame the model does not expect")
                    return report_problem(f"the frame starting at data byte {position} is not frame {cursor.index}, "
                                          f"the next the model expects")
                skipped += index - cursor.index
                if not cursor.skippable_until(index):
                    return report_problem(f"frames {cursor.index} to {index - 1} are missing")
                cursor.index = index
            if first_start is None:
                first_start = position
        frame = frames[cursor.index].data
        n = min(len(frame) - cursor.offset, len(data) - position)
        if data[position:position + n] != frame[cursor.offset:cursor.offset + n]:
            bad = next(k for k in range(n) if data[position + k] != frame[cursor.offset + k])
            cursor.offset += bad
            return report_problem(f"data byte {position + bad} differs from byte {cursor.offset} of frame {cursor.index}")
        position += n
        cursor.offset += n
        if cursor.offset == len(frame):
            cursor.index += 1
            cursor.offset = 0

    if codeword.info_len < INFO_BYTES and cursor.offset != 0:
        return report_problem("a shortened codeword ends inside a frame")
    expected = builder.header(first_start)
    if codeword.info[:2] != expected:
        return report_problem(f"header {codeword.info[:2].hex()} where the model expects {expected.hex()}")
    return skipped


def check_codewords(channel, log, prediction, report):
    config = prediction.config
    cursors = {p: Cursor(prediction.egress.streams[(channel, p)]) for p in range(16)}
    previous = None
    flushed = False
    for codeword in log.items:
        if isinstance(codeword, dutlog.Flush):
            flushed = True
            continue
        if not isinstance(codeword, dutlog.Codeword):
            continue
        problems = []
        if previous is not None and codeword.seq != (previous.seq + 1) & 0xFFFF and not flushed:
            problems.append(f"follows seq {previous.seq} with no flush between")
        previous = codeword
        flushed = False
        if not 3 <= codeword.info_len <= INFO_BYTES:
            problems.append(f"information length {codeword.info_len}")
        elif codeword.fill:
            if codeword.info != builder.fill_codeword():
                problems.append("fill codeword is not a zero header and 1,777 stuff bytes")
            if codeword.profile != config.fill_profile_of(channel):
                problems.append(f"fill codeword on profile {codeword.profile}, not the fill profile "
                                f"{config.fill_profile_of(channel)}")
        elif not config.profile_enabled(channel, codeword.profile):
            problems.append("profile is not enabled")
        else:
            cursor = cursors[codeword.profile]
            skipped = check_data(cursor, codeword, problems.append)
            if problems:
                cursor.lost = True
            elif skipped:
                report.note(f"{codeword.line} profile {codeword.profile} skipped {skipped} frames around an outage")
        report.check(not problems, f"{codeword.line}: channel {channel} codeword {codeword.seq} profile "
                                   f"{codeword.profile}: " + "; ".join(problems))

    for profile, cursor in cursors.items():
        if not cursor.frames:
            continue
        missing = [k for k in range(cursor.index, len(cursor.frames)) if not cursor.frames[k].skippable
                   or k == cursor.index and cursor.offset > 0]
        report.check(not missing, f"channel {channel} profile {profile}: {len(missing)} of "
                                  f"{len(cursor.frames)} frames never arrived, first is frame {missing[:1]}")


def epochs(log):
    """Splits the channel log at every flush, which starts the walk afresh, and each epoch again at
    any break in the codeword sequence. Returns (codeword runs, symbols) per epoch."""
    result = [([], [])]
    for item in log.items:
        if isinstance(item, dutlog.Flush):
            if result[-1] != ([], []):
                result.append(([], []))
        elif isinstance(item, dutlog.Symbol):
            result[-1][1].append(item)
        else:
            runs = result[-1][0]
            if runs and item.seq == (runs[-1][-1].seq + 1) & 0xFFFF:
                runs[-1].append(item)
            else:
                runs.append([item])
    return result


def check_symbols(channel, log, prediction, report):
    config = prediction.config
    maps = config.maps[channel]
    subcarriers = config.subcarriers[channel]
    for runs, symbols in epochs(log):
        position = 0
        for number, run in enumerate(runs):
            seqs = {c.seq: k for k, c in enumerate(run)}
            anchor = next((k for k in range(position, len(symbols))
                           if symbols[k].has_first and symbols[k].seq in seqs), None)
            if anchor is None:
                continue
            following = len(symbols)
            if number + 1 < len(runs):
                later = {c.seq for c in runs[number + 1]}
                following = next((k for k in range(anchor + 1, len(symbols))
                                  if symbols[k].has_first and symbols[k].seq in later), len(symbols))
            report.unchecked += anchor - position
            position = following

            head = symbols[anchor]
            start = seqs[head.seq]
            fresh = number == 0
            if fresh:
                report.check(start == 0 and head.subcarrier == 0,
                             f"{head.line}: channel {channel} walk restarts with codeword {head.seq} at "
                             f"subcarrier {head.subcarrier}, not with codeword {run[0].seq} at subcarrier 0")
            walk = builder.Walk(maps, subcarriers)
            walk.subcarrier = head.subcarrier
            try:
                for codeword in run[start:]:
                    bits = builder.CODED_BITS if codeword.fill else builder.coded_bits(codeword.info_len)
                    walk.place(codeword.seq, codeword.profile, bits)
            except ValueError as error:
                report.check(False, f"channel {channel}: placement walk failed: {error}")
                continue
            for k in range(anchor, following):
                symbol = symbols[k]
                j = k - anchor
                expected = walk.descriptor(j)
                if expected is None:
                    report.unchecked += 1
                    continue
                problems = []
                if symbol.symbol != (head.symbol + j) & 0xFF:
                    problems.append(f"symbol number {symbol.symbol}, expected {(head.symbol + j) & 0xFF}")
                got = (symbol.has_first, symbol.subcarrier, symbol.seq)
                if got != expected:
                    problems.append(f"first codeword {got}, expected {expected}")
                report.check(not problems, f"{symbol.line}: channel {channel} descriptor: " + "; ".join(problems))
        report.unchecked += len(symbols) - position


def check_events(channel, log, report, prediction=None):
    """ASIC errors fail, except those a reset of the channel's link or of the core must cause: one
    burst cut short (a CRC error) just after the reset, and underruns until the framer locks again,
    since the ASIC uses up its queue while nothing can be sent."""
    cuts = []
    outages = []
    if prediction is not None:
        for reset in prediction.plan.resets:
            if reset.domain == resets.CORE or reset.domain == resets.LINK[0] + channel:
                cuts.append([reset.start_us - 1.0, reset.start_us + resets.CRC_ERROR_US, 1])
                outages.append((reset.start_us, reset.recovered_us + 50.0))
    for time, kind, where in log.events:
        time_us = time / 1e6
        if kind == "crc_error":
            cut = next((c for c in cuts if c[0] <= time_us <= c[1] and c[2] > 0), None)
            if cut is not None:
                cut[2] -= 1
                report.note(f"{where}: channel {channel} burst cut by a reset")
                continue
        elif kind == "underrun" and any(start <= time_us <= end for start, end in outages):
            report.note(f"{where}: channel {channel} underrun while the link is reset")
            continue
        if kind in ("crc_error", "overflow", "underrun"):
            report.check(False, f"{where}: channel {channel} ASIC model reports {kind}")


def check_releases(logs, prediction, report):
    logged = {}
    for time, pw, seq, gap, where in logs.releases:
        logged.setdefault(pw, []).append((seq, gap))
    for pw in sorted(set(logged) | set(prediction.pseudowires)):
        expected = [(r.seq, r.gap) for r in prediction.pseudowires[pw].releases] if pw in prediction.pseudowires else []
        got = logged.get(pw, [])
        if got == expected:
            report.check(True, f"pseudowire {pw} releases")
            continue
        k = next((k for k in range(min(len(got), len(expected))) if got[k] != expected[k]), min(len(got), len(expected)))
        report.check(False, f"pseudowire {pw} release {k}: logged {got[k:k + 1]}, model {expected[k:k + 1]} "
                            f"({len(got)} logged, {len(expected)} expected)")


LINK_EDGE_LOW = ("RX_GOOD", "DMA_GOOD")
LINK_EDGE_HIGH = ("RX_FCS", "RX_ERROR", "RX_LENGTH", "RX_LINK_DOWN", "RX_CUT", "DMA_BAD", "DMA_ABORTED")
BUFFER_PREDICTED = {"frames": "queued", "disabled": None, "length": "long_frames", "open": None, "malformed": None,
                    "first_dropped": "buffer_first_dropped", "pool_overflow": None}
READ_DMA_PREDICTED = ("aged_records", "overflow", "first_dropped", "flow_disabled", "orphaned", "gap_records")


def down_spans(prediction, channel):
    """Spans in us in which a release of the channel may meet it down and be discarded."""
    return [(a - predict.OUTAGE_BEFORE_US, b + predict.OUTAGE_AFTER_US) for a, b in prediction.outages[channel]
            if a > 0.0]


def predicted_counters(prediction):
    """Register address to (name, lowest, highest)."""
    counters = {}
    for pw, result in prediction.pseudowires.items():
        slack = result.slack["late_or_duplicate"]
        for name in reorder.COUNTERS:
            value = result.counters[name]
            low, high = value, value
            if name == "late":
                low = value - slack
            elif name == "duplicate":
                high = value + slack
            counters[registers.reorder_counter(pw, name)] = (f"pseudowire {pw} {name}", low, high)

    # A frame near a link going down or up may be cut or may arrive whole.
    for link, values in enumerate(prediction.link_registers):
        edge = prediction.link_uncertain[link]
        for name, value in values.items():
            if name == "TX_PAUSE":
                continue
            low = value - edge if name in LINK_EDGE_LOW else value
            high = value + edge if name in LINK_EDGE_HIGH else value
            high += prediction.reset_slack.get(name, [0] * 4)[link]
            counters[registers.link_counter(link, name)] = (f"link {link} {name}", max(low, 0), high)

    # Frames released around a timing outage may be flushed, and their pieces dropped.
    streams = prediction.egress.streams
    slack = 0
    missed = 0
    for channel in range(2):
        values = prediction.egress.counters[channel]
        outage = sum(1 for p in range(16) for f in streams[(channel, p)] if f.skippable)
        slack += 2 * outage

        # A release that the model counts as first dropped may meet its channel down instead. It is
        # then discarded and counted in DOWN_DISCARDS, so both first-dropped counters can read lower.
        spans = down_spans(prediction, channel)
        down_firsts = [buffer for time, buffer in values["first_dropped_at"]
                       if any(a <= time <= b for a, b in spans)]
        missed += len(down_firsts)

        for name, source in BUFFER_PREDICTED.items():
            if name == "disabled":
                value = sum(values["discards"])
            else:
                value = values[source] if source else 0
            low = value
            if name == "frames":
                low = value - outage
            elif name == "first_dropped":
                low = value - sum(down_firsts)
            counters[registers.profile_buffer(channel, registers.BUFFER_COUNTERS[name])] = (
                f"channel {channel} profile buffer {name}", max(low, 0), value + 2 * outage * (name != "frames"))
    for name in READ_DMA_PREDICTED:
        value = sum(prediction.egress.counters[channel][name] for channel in range(2))
        low = value - missed if name == "first_dropped" else value
        counters[registers.READ_DMA_COUNTERS[name]] = (f"read DMA {name.replace('_', ' ')}", max(low, 0),
                                                       value + slack)

    # packets a reset may cut short or discard, at most one per release near it
    aborts = resets.abort_spans(prediction.plan.resets)
    cut = sum(1 for r in prediction.releases if any(a <= r.time_us <= b for a, b in aborts))
    counters[registers.READ_DMA_COUNTERS["aborted"]] = ("read DMA aborted", 0, cut)
    for channel in range(2):
        down = down_spans(prediction, channel)
        mine = [r for r in prediction.releases if prediction.config.pw[r.pw].channel == channel]
        near = sum(1 for r in mine if any(a <= r.time_us <= b for a, b in down))
        aborted = sum(1 for r in mine if any(a <= r.time_us <= b for a, b in aborts))
        counters[registers.profile_buffer(channel, registers.BUFFER_COUNTERS["aborted"])] = (
            f"channel {channel} profile buffer aborted", 0, aborted)
        counters.setdefault(registers.READ_DMA_COUNTERS["down_discards"], ("read DMA down discards", 0, 0))
        name, low, high = counters[registers.READ_DMA_COUNTERS["down_discards"]]
        counters[registers.READ_DMA_COUNTERS["down_discards"]] = (name, 0, high + near)
    return counters


def check_counters(logs, prediction, report):
    # The latency monitor's entries and bins depend on the timing of the run, which the model does
    # not have, so tb/top/latency.py and tb/top/histogram.py check reads of them against the bench's
    # own figures instead.
    predicted = predicted_counters(prediction)
    wanted = [address for _, address in prediction.scenario.reads if not monitor_timed(address)]
    reads = {}
    for time, address, data, where in logs.reads:
        if not monitor_timed(address):
            reads.setdefault(address, (data, where))
    for address in wanted:
        if address not in predicted:
            report.check(False, f"register {address:04x} is read by the scenario but the model has no value for it")
            continue
        name, low, high = predicted[address]
        if address not in reads:
            report.check(False, f"register {address:04x} ({name}) was not read back")
            continue
        data, where = reads[address]
        expected = f"{low}" if low == high else f"{low} to {high}"
        report.check(low <= data <= high, f"{where}: register {address:04x} ({name}) reads {data}, "
                                          f"model {expected}")
    for address in sorted(set(reads) - set(wanted)):
        report.check(False, f"{reads[address][1]}: register {address:04x} was read but the scenario does not ask for it")


SOFT_RESET_US = (0.2, 1.0)
RX_RESTART_US = (100.0, 110.0)
ID_VALUE = 0x52504859
MONITOR_ENTRIES = range(0x9000, 0x9200)
MONITOR_BINS = range(0x9400, 0x9800)
MONITOR_BOUNDS = range(0x9808, 0x9817)


def monitor_timed(address):
    return address in MONITOR_ENTRIES or address in MONITOR_BINS or address in MONITOR_BOUNDS
LINK_READY_PS = 1_000_000


def first_core_value(address):
    """What the first read after a core reset must return: ID, a latency monitor entry word at its
    reset value (MIN is 0xFFFF, every other word 0), or a histogram bin, which reads 0."""
    if address == 0x0000:
        return ID_VALUE
    if address in MONITOR_ENTRIES:
        return 0xFFFF if address % 8 == 1 else 0
    if address in MONITOR_BINS:
        return 0
    return None


def link_event_near(scenario, link, time_us):
    """An RX domain is held by the hardware from a link going down until its clock is back."""
    down = None
    for event in sorted(scenario.events, key=lambda e: e.time):
        if event.kind == "LINK" and event.args[0] == link:
            if event.args[1] == "down":
                down = event.time / 1000.0
            elif down is not None:
                if down <= time_us <= event.time / 1000.0 + 200.0:
                    return True
                down = None
    return down is not None and time_us >= down


def check_resets(logs, prediction, report):
    """Each SOFT_RESET write resets its domain once and no other, and each FIRST line of the
    scenario finds its access on the domain's port within its bound after the release."""
    plan = prediction.plan
    scenario = prediction.scenario
    for reset in plan.resets:
        cause = "board reset" if reset.board else "SOFT_RESET write"
        where = f"{cause} at {reset.written_ns} ns, domain {reset.name}"
        if not reset.logged:
            report.check(False, f"{where}: the bench saw no reset of the domain")
            continue
        length = reset.end_us - reset.start_us
        report.check(SOFT_RESET_US[0] <= length <= SOFT_RESET_US[1],
                     f"{where}: held {length:.3f} us, expected {SOFT_RESET_US[0]} to {SOFT_RESET_US[1]}")
    for core, record in plan.implied:
        held = record[3] / 1e6 - core.end_us
        report.check(RX_RESTART_US[0] <= held <= RX_RESTART_US[1],
                     f"{record[4]}: {resets.DOMAINS[record[1]]} released {held:.1f} us after the core, expected "
                     f"{RX_RESTART_US[0]:.0f} to {RX_RESTART_US[1]:.0f}")
    for record in plan.unmatched:
        if record[1] in resets.RX and link_event_near(scenario, record[1] - resets.RX[0], record[2] / 1e6):
            report.note(f"{record[4]}: {resets.DOMAINS[record[1]]} held while its link was down")
            continue
        report.check(False, f"{record[4]}: domain {resets.DOMAINS[record[1]]} was reset and no SOFT_RESET "
                            f"write or board reset asked for it")

    released = {(pw, seq) for _, pw, seq, _, _ in logs.releases}
    for time, name, bound in scenario.firsts:
        reset = next((r for r in plan.resets if r.written_ns == time and r.name == name), None)
        where = f"FIRST {time} {name}"
        if reset is None:
            report.check(False, f"{where}: no SOFT_RESET write or board reset of the domain at that time")
            continue
        first = reset.first
        if first is None:
            report.check(False, f"{where}: no access on the domain's port after the release")
            continue
        delay, extra, place = first[2], first[3], first[4]
        problems = []
        if delay < 0 or delay > bound * 1000:
            problems.append(f"{delay} ps after the release, bound {bound} ns")
        if reset.domain == resets.CORE:
            address = int(extra[0], 16) if extra else None
            wanted = first_core_value(address)
            if len(extra) != 2 or wanted is None or int(extra[1], 16) != wanted:
                if address == 0x0000:
                    problems.append(f"ID reads {extra[1:] and extra[1]}")
                else:
                    problems.append(f"register {extra[0] if extra else '?'} reads {extra[1:] and extra[1]} after "
                                    f"the core reset")
        elif reset.domain in resets.RX:
            link = reset.domain - resets.RX[0]
            start_ns = int(extra[0]) / 1000.0
            packet = min((p for p in scenario.packets if p.link == link and p.sent),
                         key=lambda p: abs(p.time - start_ns), default=None)
            if packet is None or abs(packet.time - start_ns) > 20.0:
                problems.append(f"no packet of the scenario starts at {start_ns:.0f} ns on link {link}")
            else:
                pw = prediction.config.pw_of_session(packet.session)
                if (pw, packet.seq) not in released:
                    problems.append(f"packet {packet.index} (pseudowire {pw} seq {packet.seq}) starting "
                                    f"{delay} ps after the release was never released")
        elif reset.domain == resets.SRAM:
            if len(extra) != 2 or extra[1] != "1":
                problems.append("no write was waiting at the release")
            elif int(extra[0]) < 0:
                problems.append("no SRAM operation after the release")
        elif reset.domain in resets.LINK:
            if len(extra) != 2 or not 0 <= int(extra[0]) <= LINK_READY_PS:
                problems.append(f"the framer FIFO showed ready {extra[:1]} ps after the release, bound "
                                f"{LINK_READY_PS} ps")
        report.check(not problems, f"{place}: {where}: first access {delay} ps after the release; "
                                   + "; ".join(problems))


def run(scenario_path, log_paths, verbose=False, margin_us=30.0):
    report = Report(verbose)
    scenario = scenario_module.read(scenario_path)
    logs = dutlog.read(log_paths)
    released = {(pw, seq) for _, pw, seq, _, _ in logs.releases} if logs.releases else None
    logged = {}
    for time, pw, seq, _, _ in logs.releases:
        logged.setdefault(pw, []).append((seq, time / 1e6))
    bench = {"resets": logs.resets, "firsts": logs.firsts, "locks": logs.locks}
    prediction = predict.predict(scenario, released, margin_us, logged, bench)

    for pw, seq, reason in prediction.oracle.unanswered:
        report.check(False, f"pseudowire {pw} seq {seq}: {reason}; the release log is needed to decide")
    if logs.releases:
        check_releases(logs, prediction, report)
    for channel in range(2):
        used = any(prediction.egress.streams[(channel, p)] for p in range(16))
        if channel not in logs.channels:
            if used:
                report.check(False, f"channel {channel} carries frames but no ASIC log was given")
            continue
        log = logs.channels[channel]
        check_events(channel, log, report, prediction)
        check_codewords(channel, log, prediction, report)
        check_symbols(channel, log, prediction, report)
    check_counters(logs, prediction, report)
    check_resets(logs, prediction, report)
    return report


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.check", description=__doc__.splitlines()[0])
    parser.add_argument("scenario")
    parser.add_argument("logs", nargs="+", metavar="DUT_LOG")
    parser.add_argument("--margin-us", type=float, default=30.0,
                        help="DUT latency within which a timing decision may go either way")
    parser.add_argument("-v", "--verbose", action="store_true")
    args = parser.parse_args(argv)
    try:
        report = run(args.scenario, args.logs, args.verbose, args.margin_us)
    except (scenario_module.ScenarioError, dutlog.LogError, OSError) as error:
        print(f"FAIL {error}")
        print("0 passed, 1 failed")
        return 2
    if report.unchecked:
        print(f"{report.unchecked} descriptors unchecked")
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
