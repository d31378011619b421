"""Writes the logs a DUT could legally produce for a scenario, from the model alone.

    python3 -m model.emulate SCENARIO OUTPUT_STEM

Gives OUTPUT_STEM.asic0.log, .asic1.log and .regs.log in the testbench's formats. The builder
here is deliberately simple: a profile gets a full codeword when it has 1,777 bytes queued, a
shortened one when its oldest byte has waited the close timeout, and a fill codeword goes out
whenever the channel has been idle for a symbol. It exists to show the checker at work without
a simulator; it is no second implementation of the RTL.
"""

import sys
import zlib

from . import builder, check, dutlog, predict, resets, scenario as scenario_module
from .builder import DATA_BYTES

FIRST_SYMBOL = 17
IDLE_FILL_US = 20.0


def build_channel(prediction, channel):
    config = prediction.config
    timeout = config.close_timeout[channel]
    arrivals = []
    for profile in range(16):
        for frame in prediction.egress.streams[(channel, profile)]:
            if not frame.skippable:
                arrivals.append((frame.release_us + 2.0, profile, frame.data))
    arrivals.sort(key=lambda item: item[0])

    codewords = []
    queues = {p: [] for p in range(16)}
    fill_profile = next((p for p in range(16) if config.profile_enabled(channel, p)), 0)
    now = predict.START_US
    last = now
    k = 0

    def emit(time, profile, data, fill=False):
        first = None
        body = bytearray()
        offset = 0
        for frame_start, piece in data:
            if frame_start and first is None:
                first = offset
            body += piece
            offset += len(piece)
        info = builder.fill_codeword() if fill else builder.header(first) + bytes(body)
        codewords.append((time, profile, int(fill), info))

    while k < len(arrivals) or any(queues.values()):
        next_arrival = arrivals[k][0] if k < len(arrivals) else float("inf")
        deadlines = [(queues[p][0][0] + timeout, p) for p in range(16) if queues[p]]
        deadline, profile = min(deadlines) if deadlines else (float("inf"), None)
        if next_arrival <= deadline:
            time, p, data = arrivals[k]
            k += 1
            while time - last > IDLE_FILL_US:
                last += IDLE_FILL_US
                emit(last, fill_profile, [], fill=True)
            queues[p].append([time, True, data])
            while sum(len(item[2]) for item in queues[p]) >= DATA_BYTES:
                emit(time, p, take(queues[p], DATA_BYTES))
            last = time
        else:
            emit(deadline, profile, take(queues[profile], DATA_BYTES))
            last = deadline
    return codewords


def take(queue, count):
    pieces = []
    while count and queue:
        item = queue[0]
        piece = item[2][:count]
        pieces.append((item[1], piece))
        count -= len(piece)
        if len(piece) == len(item[2]):
            queue.pop(0)
        else:
            item[2] = item[2][len(piece):]
            item[1] = False
    return pieces


def write_channel(prediction, channel, path):
    codewords = build_channel(prediction, channel)
    config = prediction.config
    boundaries = [end for _, end in prediction.outages[channel]]
    lines = [f"0 channel {channel}"]
    seq = 0
    symbol_base = FIRST_SYMBOL
    walk = None
    epoch = -1
    for time, profile, fill, info in codewords:
        now_epoch = sum(1 for b in boundaries if b <= time)
        if now_epoch != epoch:
            if walk is not None:
                symbol_base += walk.symbol + 8
                seq += 1
            lines.append(f"{int(time * 1_000_000)} flush {seq & 0xFF}")
            walk = builder.Walk(config.maps[channel], config.subcarriers[channel])
            emitted = 0
            epoch = now_epoch
        bits = builder.CODED_BITS if fill else builder.coded_bits(len(info))
        walk.place(seq, profile, bits)
        stamp = int(time * 1_000_000)
        while walk.descriptor(emitted) is not None:
            has_first, subcarrier, first_seq = walk.descriptor(emitted)
            lines.append(f"{stamp} symbol {(symbol_base + emitted) & 0xFF} {has_first} {subcarrier} {first_seq}")
            emitted += 1
        lines.append(f"{stamp} cw {seq & 0xFFFF} {profile} {fill} {len(info)} "
                     f"{zlib.crc32(info) & 0xFFFFFFFF:08x} {info.hex()}")
        seq = (seq + 1) & 0xFFFF
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_registers(prediction, path):
    predicted = check.predicted_counters(prediction)
    lines = []
    for time, address in prediction.scenario.reads:
        name, low, high = predicted.get(address, ("", 0, 0))
        lines.append(f"{time * 1000} rd {address:04x} {low:08x}")
    for release in sorted(prediction.releases, key=lambda r: (r.time_us, r.pw)):
        lines.append(f"{int(release.time_us * 1_000_000)} rel {release.pw} {release.seq} {release.gap}")
    lines += reset_records(prediction)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def with_resets(prediction):
    """The prediction again, from the reset records that this emulation writes, so that its
    counters and releases agree with them."""
    records = reset_records(prediction)
    if not records:
        return prediction
    logs = dutlog.Logs()
    for number, line in enumerate(records):
        words = line.split()
        if words[1] == "rst":
            logs.resets.append((int(words[0]), int(words[2]), int(words[3]), int(words[4]), f"emulated {number}"))
        else:
            logs.firsts.append((int(words[0]), int(words[2]), int(words[3]), words[4:], f"emulated {number}"))
    bench = {"resets": logs.resets, "firsts": logs.firsts, "locks": logs.locks}
    return predict.predict(prediction.scenario, bench=bench)


def reset_records(prediction):
    """The bench's records of each reset at its nominal span, with a first access at the release
    (for an RX domain, the first packet of its link that starts after it)."""
    lines = []
    scenario = prediction.scenario
    for reset in prediction.plan.resets:
        start, end = int(reset.start_us * 1e6), int(reset.end_us * 1e6)
        if reset.domain in resets.RX:
            # a frame placed at the release marks the edge, 6 ns after it is due
            link = reset.domain - resets.RX[0]
            near = [p for p in scenario.packets if p.link == link and p.sent and abs(p.time * 1000 - end) < 2_000_000]
            if near:
                end = min(near, key=lambda p: abs(p.time * 1000 - end)).time * 1000 + 6000
        lines.append(f"{end} rst {reset.domain} {start} {end}")
        if reset.domain == resets.CORE:
            for domain in resets.RX:
                lines.append(f"{end + 100_500_000} rst {domain} {start} {end + 100_500_000}")
            lines.append(f"{end + 6_000_000} first 0 0 0000 52504859")
        elif reset.domain == resets.GTX:
            lines.append(f"{end} first 1 0 0")
        elif reset.domain in resets.RX:
            link = reset.domain - resets.RX[0]
            later = [p for p in scenario.packets if p.link == link and p.sent and p.time * 1000 >= end - 20_000]
            if later:
                packet = min(later, key=lambda p: p.time)
                sampled = max(packet.time * 1000 + 6000, end)
                lines.append(f"{sampled} first {reset.domain} {sampled - end} {sampled} 0")
        elif reset.domain == resets.SRAM:
            lines.append(f"{end} first 6 0 0 1")
        else:
            lines.append(f"{end + 100_000_000} first {reset.domain} 0 0 100000000")
    return lines


def main(argv=None):
    argv = sys.argv[1:] if argv is None else argv
    if len(argv) != 2:
        print(__doc__.strip())
        return 2
    prediction = with_resets(predict.predict(scenario_module.read(argv[0])))
    for channel in range(2):
        write_channel(prediction, channel, f"{argv[1]}.asic{channel}.log")
    write_registers(prediction, f"{argv[1]}.regs.log")
    return 0


if __name__ == "__main__":
    sys.exit(main())
