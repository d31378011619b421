"""Writes the top-level testbench's scenarios and their per-link frame files into tests/cases/.

    python3 -m model.gen [OUTPUT_DIR]
"""

import os
import random
import sys

from . import registers as regs
from . import resets
from . import scenario as scenario_module
from .scenario import Event, Packet, Scenario, Segment

GENERATOR = "python3 -m model.gen (model/gen.py)"
MAX_PAYLOAD = 1460
SYMBOL_NS = 20_000
SESSION_BASE = 0x0A000000
START_NS = 500_000
JUMP_LIMIT = 1024
READ_DMA_READS = ("aged_records", "overflow", "first_dropped", "flow_disabled", "orphaned", "gap_records")
BUFFER_READS = ("frames", "disabled", "length", "open", "malformed", "first_dropped", "pool_overflow")
WATER = 0x03


class Case:
    def __init__(self, name, summary, hold=300, subcarriers=1024, seed=None):
        self.scenario = Scenario(name=name, comments=[summary])
        self.seed = seed or name
        self.random = random.Random(self.seed)
        self.hold = hold
        self.subcarriers = subcarriers
        self.next_frame = 0
        self.seq = {}
        self.pws = {}
        self.profiles = [set(), set()]
        self.loads = {}
        self.busy = [[] for _ in range(4)]
        self.water = {}
        self.tail_ns = 1_000_000
        self.symbol_ns = [SYMBOL_NS, SYMBOL_NS]
        self.reconfigure = []
        self.extra_reads = []

    # configuration
    def reg(self, address, data, name, time=0):
        self.scenario.registers.append((time, address, data, name))

    def pseudowire(self, pw, channel, flow_profiles, hold=None, length=128):
        self.pws[pw] = (channel, flow_profiles, self.hold if hold is None else hold, length)
        for profile in flow_profiles.values():
            self.profiles[channel].add(profile)

    def map_loads(self, channel, profile):
        """Bit loads of one profile: a band of excluded subcarriers and loads of 6 to 12 bits."""
        rng = random.Random(f"{self.seed}/{channel}/{profile}")
        top = rng.choice((8, 10, 12))
        loads = []
        for k in range(self.subcarriers):
            if k % 97 < 3 + profile % 3:
                loads.append(0)
            else:
                loads.append(max(1, top - rng.choice((0, 0, 1, 2)) - (profile % 4)))
        return loads

    def configure(self, time=0, maps=True):
        """Every write the image needs before frames flow, in an order the host may use as it is.

        A pseudowire's lookup is enabled last, after its flow map and reorder entry. The reorder entry
        is staged by its low word and committed by its high word. Maps are written while their
        profiles are still disabled in the builder, which enables them last. After a core reset the
        maps are kept, so a later configuration leaves them out."""
        first = len(self.scenario.registers)
        for link in range(4):
            mac = 0x020000000010 + link
            self.reg(regs.ingress(link, regs.MAC_HIGH), mac >> 32, f"link {link} MAC high")
            self.reg(regs.ingress(link, regs.MAC_LOW), mac & 0xFFFFFFFF, f"link {link} MAC low")
        self.reg(regs.JUMP_LIMIT, JUMP_LIMIT, "jump limit")
        longest = max([hold for _, _, hold, _ in self.pws.values()] + [0])
        self.reg(regs.AGEOUT, longest + 2000, "age-out: longest hold plus 2 ms")
        for pw, (channel, flow_profiles, hold, length) in sorted(self.pws.items()):
            self.reg(regs.SESSION_ID + pw, SESSION_BASE + pw, f"pseudowire {pw} session")
            word = 0
            for flow, profile in flow_profiles.items():
                word |= profile << (4 * flow)
            self.reg(regs.FLOW_PROFILE + pw, word, f"pseudowire {pw} flow profiles")
            self.reg(regs.FLOW_ENABLE + pw, sum(1 << flow for flow in flow_profiles), f"pseudowire {pw} flow enables")
            low, high = regs.reorder_words(1, channel, 128 * pw, length, hold)
            self.reg(regs.REORDER_LOW + 2 * pw, low, f"pseudowire {pw} reorder low: channel {channel}, base "
                                                    f"{128 * pw}, length {length}")
            self.reg(regs.REORDER_HIGH + 2 * pw, high, f"pseudowire {pw} reorder high: hold {hold} us, commits")
            self.reg(regs.SESSION_VALID + pw, 1, f"pseudowire {pw} session valid")
        for channel in range(2):
            profiles = self.profiles[channel] or {0}
            for profile in sorted(profiles):
                self.reg(regs.profile_buffer(channel, regs.PROFILE + profile), regs.profile_word(1),
                         f"channel {channel} profile {profile} buffer enable, quota {regs.PROFILE_QUOTA} pages")
            self.reg(regs.builder(channel, regs.SUBCARRIERS), self.subcarriers, f"channel {channel} subcarriers")
            self.reg(regs.builder(channel, regs.CLOSE_TIMEOUT), 10, f"channel {channel} close timeout")
            self.reg(regs.builder(channel, regs.SYMBOL_PERIOD), self.symbol_ns[channel] * regs.CORE_MHZ // 1000,
                     f"channel {channel} symbol period in core cycles")
            for profile in sorted(profiles):
                loads = self.loads.get((channel, profile)) or self.map_loads(channel, profile)
                self.loads[(channel, profile)] = loads
                for word in range((self.subcarriers + 7) // 8):
                    value = 0
                    for j in range(8):
                        k = 8 * word + j
                        value |= (loads[k] if k < len(loads) else 0) << (4 * j)
                    self.reg(regs.map_word(channel, profile, word), value,
                             f"channel {channel} profile {profile} map" if word == 0 else "")
            mask = sum(1 << p for p in profiles)
            self.reg(regs.builder(channel, regs.FILL_PROFILE), min(profiles), f"channel {channel} fill profile")
            self.reg(regs.builder(channel, regs.ENABLE), mask, f"channel {channel} profile enables")
        for link, water in sorted(self.water.items()):
            self.reg(regs.ingress(link, WATER), water, f"link {link} water marks")
        added = self.scenario.registers[first:]
        if not maps:
            added = [r for r in added if not regs.MAP_BASE <= r[1] < regs.MAP_BASE + 2 * regs.MAP_CHANNEL_STRIDE]
        added = [(time, address, data, name) for _, address, data, name in added]
        self.scenario.registers[first:] = added
        self.scenario.registers = [r if len(r) < 4 or r[3] else r[:3] for r in self.scenario.registers]

    def asic_defaults(self):
        for channel in range(2):
            self.event(0, "ASIC", channel, "symbol", self.symbol_ns[channel])

    def codeword_ns(self, channel):
        """Mean time the ASIC takes to use a full codeword, over the channel's maps."""
        profiles = sorted(self.profiles[channel] or {0})
        bits = sum(sum(self.loads[(channel, p)]) for p in profiles) / len(profiles)
        return int(16200 / bits * self.symbol_ns[channel])

    # traffic
    def frame(self, length):
        frame_id = self.next_frame
        self.next_frame += 1
        self.scenario.frames[frame_id] = (length, self.random.getrandbits(32) | 1)
        return frame_id

    def frame_sizes(self, count, low=64, high=1518):
        sizes = []
        for _ in range(count):
            pick = self.random.random()
            if pick < 0.25:
                sizes.append(self.random.randint(low, max(low, 128)))
            elif pick < 0.8:
                sizes.append(self.random.randint(max(low, 128), high))
            else:
                sizes.append(high)
        return sizes

    def pack(self, frame_ids, payload=MAX_PAYLOAD, split=True):
        """PSP packing: segments fill each payload and a frame that does not fit is split."""
        packets = []
        current = []
        room = payload
        for frame_id in frame_ids:
            length = self.scenario.frames[frame_id][0]
            offset = 0
            while offset < length:
                if room < 66 or (not split and room < length - offset + 2):
                    packets.append(current)
                    current, room = [], payload
                piece = min(length - offset, room - 2)
                current.append(Segment(int(offset == 0), int(offset + piece == length), piece, frame_id, offset))
                room -= piece + 2
                offset += piece
        if current:
            packets.append(current)
        return packets

    def next_seq(self, pw):
        seq = self.seq.get(pw, self.random.randint(0, 0xFFFF))
        self.seq[pw] = (seq + 1) & 0xFFFF
        return seq

    def packet(self, time, link, pw, flow, segments, tag="-", seq=None, vlan=0, session=None):
        if seq is None:
            seq = self.next_seq(pw)
        elif seq == "auto":
            seq = None
        packet = Packet(int(time), link, SESSION_BASE + pw if session is None else session, flow, seq, tag,
                        vlan, segments)
        packet.pw_number = pw
        packet.nominal = int(time)
        self.scenario.packets.append(packet)
        return packet

    def line_ns(self, segments):
        return 8 * (2 * len(segments) + sum(s.length for s in segments) + 78)

    def send(self, time, link, pw, flow, segments, **options):
        """Sends at `time` or when the link is free, and returns the packet."""
        start = int(time)
        length = self.line_ns(segments) + 96
        for busy_start, busy_end in sorted(self.busy[link]):
            if start < busy_end and start + length > busy_start:
                start = busy_end
        self.busy[link].append((start, start + length))
        return self.packet(start, link, pw, flow, segments, **options)

    def stream(self, pw, flow, packets, start, gap_ns, links=(0, 1, 2, 3), skew=(0, 0, 0, 0), jitter=0):
        """Sends packets of one flow round-robin over the links, returns the last send time."""
        time = start
        for k, segments in enumerate(packets):
            link = links[k % len(links)]
            extra = skew[link] + (self.random.randint(0, jitter) if jitter else 0)
            packet = self.send(time + extra, link, pw, flow, segments, seq="auto")
            packet.nominal = time
            time += gap_ns
        return time

    def event(self, time, kind, *args):
        self.scenario.events.append(Event(int(time), kind, list(args)))

    # end
    def drained(self):
        """Time in ns by which each channel has carried the payload offered to it.

        A channel carries one codeword of 1,777 data bytes per full codeword time of its maps. Some
        cases offer more than that for a while, and their backlog waits in the pool and the reorder
        windows, so the run must last until it has drained."""
        consume = {channel: self.codeword_ns(channel) for channel in range(2)}
        done = 0
        for channel in range(2):
            packets = sorted((p for p in self.scenario.packets
                              if p.tag != "lost" and p.session == SESSION_BASE + p.pw_number
                              and self.pws.get(p.pw_number, (None,))[0] == channel), key=lambda p: p.time)
            if not packets or channel not in consume:
                continue
            rate = 1777 / consume[channel]
            backlog, at = 0.0, packets[0].time
            for packet in packets:
                backlog = max(0.0, backlog - rate * (packet.time - at)) + sum(s.length for s in packet.segments)
                at = packet.time
            done = max(done, int(at + backlog / rate))
        return done

    def finish(self, directory):
        self.configure()
        for time in self.reconfigure:
            self.configure(time, maps=False)
        self.asic_defaults()
        automatic = [p for p in self.scenario.packets if p.seq is None]
        for packet in sorted(automatic, key=lambda p: p.nominal):
            packet.seq = self.next_seq(packet.pw_number)
        self.scenario.packets.sort(key=lambda p: p.time)
        last = max([p.time for p in self.scenario.packets] + [e.time for e in self.scenario.events])
        hold = max(h for _, _, h, _ in self.pws.values())
        end = max(last + 1000 * hold, self.drained()) + self.tail_ns
        self.scenario.end = end
        for pw in sorted(self.pws):
            for name in regs.REORDER_COUNTERS:
                self.scenario.reads.append((end, regs.reorder_counter(pw, name)))
        for link in range(4):
            for name in regs.LINK_COUNTERS:
                if name != "TX_PAUSE":
                    self.scenario.reads.append((end, regs.link_counter(link, name)))
        for address in sorted(regs.READ_DMA_COUNTERS[name] for name in READ_DMA_READS):
            self.scenario.reads.append((end, address))
        for channel in range(2):
            for name in BUFFER_READS:
                self.scenario.reads.append((end, regs.profile_buffer(channel, regs.BUFFER_COUNTERS[name])))
        for address in self.extra_reads:
            self.scenario.reads.append((end, address))
        for index, packet in enumerate(self.scenario.packets):
            packet.index = index
        self.scenario.fill_payloads()
        path = os.path.join(directory, f"{self.scenario.name}.scn")
        scenario_module.write(self.scenario, path, GENERATOR)
        return path


# scenarios
def in_order(directory):
    case = Case("in_order_four_links", "One pseudowire spread over four links, arriving in sequence order.")
    case.pseudowire(0, 0, {0: 0, 1: 1})
    for flow in (0, 1):
        frames = [case.frame(n) for n in case.frame_sizes(60)]
        case.stream(0, flow, case.pack(frames), START_NS + flow * 20_000, 40_000)
    return case.finish(directory)


def out_of_order(directory):
    case = Case("out_of_order_four_links",
                "One pseudowire over four links with 0, 30, 60 and 90 us of link skew, so packets overtake each other.")
    case.pseudowire(0, 0, {0: 0})
    frames = [case.frame(n) for n in case.frame_sizes(160)]
    case.stream(0, 0, case.pack(frames), START_NS, 12_000, skew=(0, 30_000, 60_000, 90_000), jitter=5_000)
    return case.finish(directory)


def lost_duplicate_late(directory):
    case = Case("lost_duplicate_late",
                "Lost packets, a duplicate held behind a gap, a duplicate of a released packet and a packet "
                "that arrives after its sequence number was declared lost.")
    case.pseudowire(0, 0, {0: 0})
    frames = [case.frame(n) for n in case.frame_sizes(150)]
    packets = case.pack(frames)
    time = START_NS
    hold_ns = case.hold * 1000
    late = []
    for k, segments in enumerate(packets):
        link = k % 4
        if k in (10, 37, 38, 61):
            case.send(time, link, 0, 0, segments, tag="lost")
        elif k == 20:
            late.append((time + hold_ns + 300_000, link, case.next_seq(0), segments))
        else:
            case.send(time, link, 0, 0, segments)
        if k == 11:
            case.send(time + 20_000, (link + 1) % 4, 0, 0, segments, tag="dup", seq=case.seq[0] - 1)
        if k == 45:
            case.send(time + 150_000, (link + 2) % 4, 0, 0, segments, tag="dup", seq=case.seq[0] - 1)
        time += 30_000
    for start, link, seq, segments in late:
        case.send(start, link, 0, 0, segments, tag="late", seq=seq)
    return case.finish(directory)


def bad_frames(directory):
    case = Case("bad_frames",
                "Bad FCS, a bad segment table, an unknown session, a wrong MAC address, a bad IPv4 checksum, "
                "a wrong UDP port and an IPv4 header with options, among good packets with and without an "
                "802.1Q tag.")
    case.pseudowire(3, 1, {0: 2})
    frames = [case.frame(n) for n in case.frame_sizes(120)]
    time = START_NS
    faults = {7: "fcs", 15: "table", 23: "session", 31: "mac", 39: "ipsum", 47: "udp", 55: "ipopt"}
    for k, segments in enumerate(case.pack(frames)):
        tag = faults.get(k, "-")
        session = SESSION_BASE + 40 if tag == "session" else None
        case.send(time, k % 4, 3, 0, segments, tag=tag, vlan=100 if k % 5 == 0 else 0, session=session)
        time += 30_000
    return case.finish(directory)


def split_frames(directory):
    case = Case("split_frames", "Frames split over two and three packets with 500-byte payloads.")
    case.pseudowire(1, 0, {0: 0})
    frames = [case.frame(n) for n in case.frame_sizes(80, 200, 1518)]
    case.stream(1, 0, case.pack(frames, payload=500), START_NS, 15_000, skew=(0, 10_000, 20_000, 5_000))
    return case.finish(directory)


def two_flows(directory):
    case = Case("two_flows_split",
                "Two flows of one pseudowire alternate packet by packet, each with frames split across its own "
                "packets, and both go to one profile.")
    case.pseudowire(2, 0, {0: 3, 1: 3})
    packs = [case.pack([case.frame(n) for n in case.frame_sizes(60, 100, 1518)], payload=700) for _ in range(2)]
    time = START_NS
    for k in range(max(len(p) for p in packs)):
        for flow in (0, 1):
            if k < len(packs[flow]):
                case.send(time, (2 * k + flow) % 4, 2, flow, packs[flow][k])
                time += 15_000
    return case.finish(directory)


def profiles_both_channels(directory):
    case = Case("profiles_both_channels",
                "Six pseudowires, three per channel, whose flows use four profiles on each channel.")
    plans = {0: (0, {0: 0, 1: 1}), 1: (0, {0: 2, 1: 3}), 2: (0, {0: 1}),
             8: (1, {0: 0, 1: 5}), 9: (1, {0: 7, 2: 9}), 10: (1, {0: 0})}
    for pw, (channel, flows) in plans.items():
        case.pseudowire(pw, channel, flows)
    for n, (pw, (channel, flows)) in enumerate(plans.items()):
        for m, flow in enumerate(flows):
            frames = [case.frame(n) for n in case.frame_sizes(25)]
            case.stream(pw, flow, case.pack(frames), START_NS + 7_000 * n + 3_000 * m, 90_000)
    return case.finish(directory)


def codewords_span_symbols(directory):
    case = Case("codewords_span_symbols",
                "Narrow symbols of 256 subcarriers, so each codeword spans several symbols and many symbols have "
                "no codeword start.", subcarriers=256)
    case.pseudowire(4, 1, {0: 4, 1: 6})
    for flow in (0, 1):
        frames = [case.frame(n) for n in case.frame_sizes(30)]
        case.stream(4, flow, case.pack(frames), START_NS + 11_000 * flow, 120_000)
    return case.finish(directory)


def asic_map_rate(directory):
    case = Case("asic_map_rate",
                "Uniform maps of three densities, so that the ASIC models' use of full, shortened and fill "
                "codewords can be checked against the maps' arithmetic.", subcarriers=3716)
    case.pseudowire(0, 0, {0: 0, 1: 1})
    case.loads[(0, 0)] = [12] * 3716
    case.loads[(0, 1)] = [6] * 3716
    case.loads[(1, 0)] = [8] * 3716
    for flow in (0, 1):
        frames = [case.frame(n) for n in case.frame_sizes(60)]
        case.stream(0, flow, case.pack(frames, payload=700), START_NS + 3_000 * flow, 9_000)
    return case.finish(directory)


def small_behind_large(directory):
    case = Case("small_behind_large",
                "At 70% SRAM efficiency, a small in-order packet on link 0 ends just after three 1,500-byte "
                "packets from links 1 to 3, so its descriptor commits while their writes are still queued.")
    case.pseudowire(0, 0, {0: 0})
    for pw in (1, 2, 3):
        case.pseudowire(pw, 1, {0: pw})
    case.event(0, "THROTTLE", 3)
    time = START_NS
    for k in range(30):
        for pw in (1, 2, 3):
            frames = [case.frame(700), case.frame(case.random.randint(600, 752))]
            case.send(time, pw, pw, 0, case.pack(frames)[0])
        small = case.pack([case.frame(case.random.randint(64, 90))])[0]
        lead = 8 * (1460 + 78) - case.line_ns(small) + case.random.randint(0, 400)
        case.send(time + lead, 0, 0, 0, small)
        time += 60_000
    return case.finish(directory)


def middle_lost(directory):
    case = Case("middle_of_three_lost",
                "Frames split over three packets whose middle packet is lost, so the two ends must never be joined.")
    case.pseudowire(5, 0, {0: 1})
    frames = []
    for _ in range(40):
        frames += [case.frame(n) for n in case.frame_sizes(2, 64, 300)] + [case.frame(1400)]
    packets = case.pack(frames, payload=600)
    time = START_NS
    lost = 0
    for k, segments in enumerate(packets):
        middle = len(segments) == 1 and not segments[0].begin and not segments[0].end
        tag = "lost" if middle and lost < 8 and k % 3 == 0 else "-"
        lost += tag == "lost"
        case.send(time, k % 4, 5, 0, segments, tag=tag)
        time += 20_000
    return case.finish(directory)


def gap_drops_all_flows(directory):
    case = Case("gap_drops_every_flow",
                "Flows A and B share one pseudowire. B's packet n ends with the head of X, n+1 (lost) holds the "
                "rest of X and the head of Y, n+2 belongs to A, and n+3 starts with the rest of Y. The gap flag "
                "on n+2 must drop B's held head of X as well, so X and Y are both lost.")
    case.pseudowire(6, 0, {0: 0, 1: 1})
    time = START_NS
    for round_ in range(12):
        before = case.frame(case.random.randint(100, 600))
        x = case.frame(900)
        y = case.frame(800)
        after = case.frame(case.random.randint(100, 400))
        a_frames = [case.frame(case.random.randint(64, 500)) for _ in range(2)]
        p10 = [Segment(1, 1, case.scenario.frames[before][0], before, 0), Segment(1, 0, 400, x, 0)]
        p11 = [Segment(0, 1, 500, x, 400), Segment(1, 0, 300, y, 0)]
        p12 = [Segment(1, 1, case.scenario.frames[f][0], f, 0) for f in a_frames]
        p13 = [Segment(0, 1, 500, y, 300), Segment(1, 1, case.scenario.frames[after][0], after, 0)]
        case.send(time, 0, 6, 1, p10)
        case.send(time + 20_000, 1, 6, 1, p11, tag="lost" if round_ % 2 == 0 else "-")
        case.send(time + 40_000, 2, 6, 0, p12)
        case.send(time + 60_000, 3, 6, 1, p13)
        time += 100_000
    return case.finish(directory)


def link_down_up(directory):
    case = Case("link_down_up",
                "Link 2 goes down for 1 ms in mid-traffic. Packets sent into it are lost, the other links carry on, "
                "and link 2 carries traffic again after it comes back.")
    case.pseudowire(0, 0, {0: 0})
    case.pseudowire(9, 1, {0: 1})
    down, up = START_NS + 1_500_000, START_NS + 2_500_000
    case.event(down, "LINK", 2, "down")
    case.event(up, "LINK", 2, "up")
    for pw in (0, 9):
        frames = [case.frame(n) for n in case.frame_sizes(140)]
        time = START_NS + 5_000 * pw
        for k, segments in enumerate(case.pack(frames)):
            link = k % 4
            if link == 2 and down - 50_000 < time < up + 300_000:
                if time < up:
                    case.send(time, link, pw, 0, segments, tag="lost")
                    time += 45_000
                    continue
                link = 3
            case.send(time, link, pw, 0, segments)
            time += 45_000
    return case.finish(directory)


def asic_stall(directory):
    case = Case("asic_stall", "The channel 0 ASIC stops taking codewords for 300 us while timing goes on; "
                              "channel 1 must not wait, and nothing ages out.")
    case.pseudowire(0, 0, {0: 0})
    case.pseudowire(9, 1, {0: 0})
    stall = START_NS + 1_000_000
    case.event(stall, "ASIC", 0, "stall")
    case.event(stall + 300_000, "ASIC", 0, "resume")
    for pw in (0, 9):
        frames = [case.frame(n) for n in case.frame_sizes(100)]
        case.stream(pw, 0, case.pack(frames), START_NS + 10_000 * pw, 35_000)
    return case.finish(directory)


def timing_loss(directory):
    case = Case("timing_loss_regain",
                "Channel 1 loses symbol timing for 400 us and regains it. Channel 1's frames around the outage may "
                "be dropped; channel 0 must deliver everything, and channel 1 everything after the outage.")
    case.pseudowire(0, 0, {0: 0})
    case.pseudowire(9, 1, {0: 0, 1: 2})
    loss = START_NS + 1_000_000
    case.event(loss, "ASIC", 1, "timing_loss")
    case.event(loss + 400_000, "ASIC", 1, "timing_regain")
    for pw, flow in ((0, 0), (9, 0), (9, 1)):
        frames = [case.frame(n) for n in case.frame_sizes(150)]
        case.stream(pw, flow, case.pack(frames), START_NS + 10_000 * pw + 4_000 * flow, 40_000)
    return case.finish(directory)


# The densest map the ASIC link carries: 12 bits on 3,716 subcarriers, 2.23 Gb/s of coded bits.
LATENCY_SUBCARRIERS = 3716
LATENCY_LOAD = 12


def latency_monitor(directory):
    case = Case("latency_monitor",
                "Channel 0 carries 1.4 Gb/s of DOCSIS frames from four pseudowires on two profiles of the densest "
                "map for 300 us. Link 3 runs 25 us late, so packets overtake each other, and one packet of "
                "pseudowire 1 is lost, so the packets behind it wait out the 100 us hold. The bench reads the "
                "latency monitor at the end (+monitor_dump) for tb/top/latency.py to compare with its own figures.",
                hold=100, subcarriers=LATENCY_SUBCARRIERS)
    rate = 1.4e9
    run_ns = 300_000
    pseudowires = 4
    for pw in range(pseudowires):
        case.pseudowire(pw, 0, {0: pw % 2})
    for profile in range(2):
        case.loads[(0, profile)] = [LATENCY_LOAD] * LATENCY_SUBCARRIERS

    share = rate / 8 * run_ns * 1e-9 / pseudowires
    streams = []
    for _ in range(pseudowires):
        frames = []
        while sum(case.scenario.frames[f][0] for f in frames) < share:
            frames.append(case.frame(case.frame_sizes(1)[0]))
        streams.append(case.pack(frames))

    slots = [(k, n) for n in range(max(len(s) for s in streams)) for k in range(pseudowires) if n < len(streams[k])]
    carried = sum(segment.length for k, n in slots for segment in streams[k][n])
    gap = carried * 8 / rate * 1e9 / len(slots)
    for j, (k, n) in enumerate(slots):
        time = START_NS + int(j * gap)
        link = (j + j // pseudowires) % 4
        tag = "lost" if (k, n) == (1, 3) else "-"
        packet = case.send(time + (25_000 if link == 3 else 0), link, k, 0, streams[k][n], seq="auto", tag=tag)
        packet.nominal = time
    return case.finish(directory)


MONITOR_BASE = 0x9000
MONITOR_CLEAR = 7
MONITOR_READ_GAP_NS = 100_000


def latency_monitor_reads(directory):
    case = Case("latency_monitor_reads",
                "Pseudowire 5 carries 0.7 Gb/s of short DOCSIS frames on channel 0 for 700 us while the host reads "
                "its latency monitor entry the documented ways: words 0 to 5 in one SPI frame twice, 100 us "
                "apart, then twice a write to CLEAR followed by words 1 to 6 in one frame. No read may clear "
                "the entry, so tb/top/latency.py --reads requires the second FRAMES to hold the first and the "
                "frames measured in between, and the two cleared snapshots and the final entry to add up to "
                "every frame of the run.",
                hold=100, subcarriers=LATENCY_SUBCARRIERS)
    pw = 5
    rate = 0.7e9
    run_ns = 700_000
    case.pseudowire(pw, 0, {0: 0})
    case.loads[(0, 0)] = [LATENCY_LOAD] * LATENCY_SUBCARRIERS

    frames = []
    while sum(case.scenario.frames[f][0] for f in frames) < rate / 8 * run_ns * 1e-9:
        frames.append(case.frame(case.frame_sizes(1, high=600)[0]))
    packets = case.pack(frames)
    carried = sum(segment.length for packet in packets for segment in packet)
    case.stream(pw, 0, packets, START_NS, int(carried * 8 / rate * 1e9 / len(packets)))

    entry = MONITOR_BASE + 8 * pw
    first = START_NS + 200_000
    for k in range(2):
        for word in range(6):
            case.scenario.reads.append((first + k * MONITOR_READ_GAP_NS, entry + word))
    for k in range(2, 4):
        time = first + k * MONITOR_READ_GAP_NS
        case.reg(entry + MONITOR_CLEAR, 1, f"pseudowire {pw} latency monitor CLEAR", time=time)
        for word in range(1, 7):
            case.scenario.reads.append((time, entry + word))
    return case.finish(directory)


HISTOGRAM_BINS = 0x9400
HISTOGRAM_BOUNDS = 0x9808
CLEAR_ALL = 0x9801
HISTOGRAM_TAIL_NS = 150_000


def even_stream(case, pw, rate, run_ns, start, longest):
    """Frames of 64 to `longest` bytes on flow 0 of pw at `rate` b/s for `run_ns`, spread evenly
    over the four links."""
    frames = []
    while sum(case.scenario.frames[f][0] for f in frames) < rate / 8 * run_ns * 1e-9:
        frames.append(case.frame(case.frame_sizes(1, high=longest)[0]))
    packets = case.pack(frames)
    carried = sum(segment.length for packet in packets for segment in packet)
    case.stream(pw, 0, packets, start, int(carried * 8 / rate * 1e9 / len(packets)))


def capture(case, pw, time, snapshot=True):
    """A write to CLEAR, then words 1 to 6 of the snapshot and the 16 bins of the capture, each in
    one SPI frame."""
    entry = MONITOR_BASE + 8 * pw
    case.reg(entry + MONITOR_CLEAR, 1, f"pseudowire {pw} latency monitor CLEAR, captures the histogram", time=time)
    if snapshot:
        for word in range(1, 7):
            case.scenario.reads.append((time, entry + word))
    read_bins(case, pw, time)


def read_bins(case, pw, time):
    for k in range(16):
        case.scenario.reads.append((time, HISTOGRAM_BINS + 16 * pw + k))


def histogram_captures(directory):
    case = Case("histogram_captures",
                "Pseudowire 3 carries 1 Gb/s of DOCSIS frames of 64 to 128 bytes on channel 0 for 450 us, so a "
                "codeword carries frames of it only, and the host captures its histogram four times, 110 us "
                "apart, each followed by the snapshot and the 16 bins. Run with +capture_sync, each capture meets "
                "the frame updates of a departure in the monitor's pipeline. The captures and the final dump must "
                "add up to every frame of the run, and each capture's bins to its SNAP_FRAMES.",
                hold=100, subcarriers=LATENCY_SUBCARRIERS)
    case.tail_ns = HISTOGRAM_TAIL_NS
    pw = 3
    case.pseudowire(pw, 0, {0: 0})
    case.loads[(0, 0)] = [LATENCY_LOAD] * LATENCY_SUBCARRIERS
    even_stream(case, pw, 1.0e9, 450_000, START_NS, 128)
    for k in range(4):
        capture(case, pw, START_NS + 80_000 + 110_000 * k)
    return case.finish(directory)


def histogram_clear_all(directory):
    case = Case("histogram_clear_all",
                "Pseudowires 1 and 2 carry 0.5 Gb/s each of DOCSIS frames of 64 to 128 bytes on channel 0 for 400 "
                "us, so a codeword carries frames of both. The host captures pseudowire 1, pulses CLEAR_ALL under "
                "traffic, reads the bins of that "
                "capture again, which must now be zero, and captures both pseudowires. The frames before "
                "CLEAR_ALL are in no capture, and each later capture's bins add up to its SNAP_FRAMES.",
                hold=100, subcarriers=LATENCY_SUBCARRIERS)
    case.tail_ns = HISTOGRAM_TAIL_NS
    for pw in (1, 2):
        case.pseudowire(pw, 0, {0: 0})
        even_stream(case, pw, 0.5e9, 400_000, START_NS + 5_000 * pw, 128)
    case.loads[(0, 0)] = [LATENCY_LOAD] * LATENCY_SUBCARRIERS
    capture(case, 1, START_NS + 60_000)
    case.reg(CLEAR_ALL, 1, "latency monitor CLEAR_ALL", time=START_NS + 160_000)
    read_bins(case, 1, START_NS + 170_000)
    capture(case, 1, START_NS + 240_000)
    capture(case, 2, START_NS + 330_000)
    return case.finish(directory)


# Unsorted bounds with two pairs of equal ones, and a last bound beyond the limit, which the monitor
# clamps to 32,766. The change under traffic moves five of them.
UNSORTED_BOUNDS = (30, 10, 20, 20, 25, 15, 35, 22, 40, 18, 28, 32, 22, 12, 40_000)
CHANGED_BOUNDS = (16, 24, 24, 27, 19)


def histogram_bounds(directory):
    case = Case("histogram_bounds",
                "Channel 0 carries 1.4 Gb/s of DOCSIS frames from four pseudowires on two profiles of the densest "
                "map for 400 us in frames of 64 to 600 bytes, which spreads the latencies over 10 to 45 us. The bounds are unsorted, with "
                "BOUND2 and BOUND3 both 20 and BOUND7 and BOUND12 both 22, and BOUND14 is written as 40,000. After "
                "250 us BOUND0 to BOUND4 change under traffic. Pseudowires 0 and 1 are captured before and after "
                "the change, and every frame must fit the bins with the bounds of its time, or either set within "
                "20 us of the change.",
                hold=100, subcarriers=LATENCY_SUBCARRIERS)
    case.tail_ns = HISTOGRAM_TAIL_NS
    for pw in range(4):
        case.pseudowire(pw, 0, {0: pw % 2})
        even_stream(case, pw, 0.35e9, 400_000, START_NS + 2_500 * pw, 600)
    for profile in range(2):
        case.loads[(0, profile)] = [LATENCY_LOAD] * LATENCY_SUBCARRIERS
    for k, bound in enumerate(UNSORTED_BOUNDS):
        case.reg(HISTOGRAM_BOUNDS + k, bound, f"histogram bound {k}")
    capture(case, 0, START_NS + 150_000)
    for k, bound in enumerate(CHANGED_BOUNDS):
        case.reg(HISTOGRAM_BOUNDS + k, bound, f"histogram bound {k} under traffic", time=START_NS + 250_000)
    capture(case, 1, START_NS + 300_000)
    capture(case, 0, START_NS + 380_000)
    return case.finish(directory)


SWEEP_NS = 3_400_000


def histogram_sweep(directory):
    case = Case("histogram_sweep",
                "Pseudowires 0 to 3 on channel 0 and 32 to 35 on channel 1 carry 0.2 Gb/s each of DOCSIS frames "
                "of 64 to 1,518 bytes. The host captures all eight and then reads the bins of all 64 pseudowires, "
                "1,024 words over 3.3 ms, while both channels carry traffic.",
                hold=100, subcarriers=LATENCY_SUBCARRIERS)
    case.tail_ns = HISTOGRAM_TAIL_NS
    pws = [32 * channel + k for channel in range(2) for k in range(4)]
    for n, pw in enumerate(pws):
        case.pseudowire(pw, pw // 32, {0: 0})
        even_stream(case, pw, 0.2e9, 100_000 + SWEEP_NS, START_NS + 3_000 * n, 1518)
    for channel in range(2):
        case.loads[(channel, 0)] = [LATENCY_LOAD] * LATENCY_SUBCARRIERS
    for n, pw in enumerate(pws):
        case.reg(MONITOR_BASE + 8 * pw + MONITOR_CLEAR, 1, f"pseudowire {pw} latency monitor CLEAR",
                 time=START_NS + 50_000 + 10_000 * n)
    for pw in range(64):
        read_bins(case, pw, START_NS + 140_000)
    return case.finish(directory)


# A narrow dense map on short symbols: 12 bits on 534 subcarriers every 3.2 us (240 core cycles) is
# 2,002 coded bits a microsecond, below the builder's limit of 2,230, and the ASIC uses a full
# codeword in 8.1 us.
SHORT_FRAME_SUBCARRIERS = 534
SHORT_FRAME_LOAD = 12
SHORT_FRAME_SYMBOL_NS = 3200
SHORT_FRAME_COUNT = 182
SHORT_FRAME_PACKETS = 8


def short_frames(directory, length=6):
    """Eight packets of one pseudowire back to back on links 0 and 1, each filled with 182 frames of
    `length` bytes, into channel 0's only profile."""
    case = Case(f"short_frames_{length}",
                f"Eight packets back to back on two links, each with {SHORT_FRAME_COUNT} DOCSIS frames of {length} "
                f"bytes, into one profile of {SHORT_FRAME_SUBCARRIERS} subcarriers of {SHORT_FRAME_LOAD} bits with "
                f"{SHORT_FRAME_SYMBOL_NS / 1000:.1f} us symbols. The backlog of short frames must keep the ASIC fed "
                f"and every descriptor ahead of its symbol (run with +descriptors_on_time).",
                hold=100, subcarriers=SHORT_FRAME_SUBCARRIERS)
    case.tail_ns = 100_000
    case.symbol_ns[0] = SHORT_FRAME_SYMBOL_NS

    # The first full codeword after the flush takes about 10 us to read and send, more than the
    # default restart lead of two 3.2 us symbols, so the lead is raised to four to keep the
    # start-up from running the ASIC dry.
    case.reg(regs.builder(0, regs.RESTART_LEAD), 4, "channel 0 restart lead")
    case.pseudowire(0, 0, {0: 0})
    case.loads[(0, 0)] = [SHORT_FRAME_LOAD] * SHORT_FRAME_SUBCARRIERS
    start = START_NS - 300_000
    for k in range(SHORT_FRAME_PACKETS):
        frames = [case.frame(length) for _ in range(SHORT_FRAME_COUNT)]
        segments = [Segment(1, 1, length, frame, 0) for frame in frames]
        case.send(start, k % 2, 0, 0, segments, seq="auto").nominal = start + k
    return case.finish(directory)


def board_reset_held(directory):
    case = Case("board_reset_held",
                "Run with +board_hold_us=100: the board reset is let go for 100 ns at bring-up and then held for "
                "100 us, and the LEDs must read 00011 while it is held with every PLL locked. Ten packets of one "
                "pseudowire follow.", hold=100)
    case.tail_ns = 100_000
    case.pseudowire(0, 0, {0: 0})
    frames = [case.frame(n) for n in case.frame_sizes(10)]
    case.stream(0, 0, case.pack(frames)[:10], START_NS - 300_000, 10_000)
    return case.finish(directory)


# domain resets
RESET_NS = START_NS + 700_000
RESET_GAP_NS = 40_000
SECOND_RESET_NS = 400_000
TRAFFIC_NS = 1_300_000
RESET_TAIL_NS = 400_000
RESET_READS = (regs.READ_DMA_COUNTERS["aborted"], regs.READ_DMA_COUNTERS["down_discards"],
               regs.profile_buffer(0, regs.BUFFER_COUNTERS["aborted"]),
               regs.profile_buffer(1, regs.BUFFER_COUNTERS["aborted"]))

# The bench's release edge of the second RX reset of each RX case, in ns from the origin. The frame
# that tests the first cycle after the reset is due 6 ns before it, so that the PHY model puts its
# first byte on the wire at the falling RXC edge before and the receiver samples it on the release
# edge itself. A change that moves the release needs these measured again (the FIRST check fails).
RX_RELEASE_NS = {0: 1_600_230.807, 1: 1_600_229.972, 2: 1_600_225.377, 3: 1_600_227.431}


def reset_case(name, summary, seed=None):
    case = Case(name, summary, seed=seed)
    case.pseudowire(0, 0, {0: 0})
    case.pseudowire(9, 1, {0: 1})
    case.extra_reads += list(RESET_READS)
    case.tail_ns = RESET_TAIL_NS
    return case


def steady(case, avoid=()):
    """Both pseudowires from the start for TRAFFIC_NS, a packet every 40 us each, round-robin over the
    links. A packet that would fall on a link inside one of the `avoid` spans (link, start, end)
    goes on the next link instead."""
    count = TRAFFIC_NS // RESET_GAP_NS
    for n, pw in enumerate((0, 9)):
        frames = [case.frame(size) for size in case.frame_sizes(2 * count)]
        packets = case.pack(frames)[:count]
        time = START_NS + n * RESET_GAP_NS // 2
        for k, segments in enumerate(packets):
            link = (k + n) % 4
            while any(link == a and start <= time <= end for a, start, end in avoid):
                link = (link + 1) % 4
            case.send(time, link, pw, 0, segments, seq="auto").nominal = time
            time += RESET_GAP_NS


def burst(case, link, pw, start, end):
    """Back-to-back 1,460-byte packets on one link, which with the SRAM throttled fill its FIFO."""
    time = start
    while time < end:
        frames = [case.frame(1456)]
        packet = case.send(time, link, pw, 0, case.pack(frames)[0], seq="auto")
        packet.nominal = time
        time = packet.time + case.line_ns(packet.segments) + 96


def soft_reset(case, domain, time, bound=None):
    case.reg(resets.SOFT_RESET, 1 << domain, f"soft reset of {resets.DOMAINS[domain]}", time=time)
    if bound is not None:
        case.scenario.firsts.append((time, resets.DOMAINS[domain], bound))


def reset_core(directory):
    case = reset_case("reset_core",
                      "The core domain is reset in mid-traffic, and the host reads ID with CS_n falling in the first "
                      "core cycle after the reset ends. The host writes the configuration again 150 us later, after "
                      "the reorder engine has cleared its RAMs, leaving out the maps, which the reset keeps. Frames "
                      "from the reset until the channels run again may be lost, and every one after must arrive.")
    steady(case)
    soft_reset(case, resets.CORE, RESET_NS, bound=14)
    case.reconfigure.append(RESET_NS + 150_000)
    return case.finish(directory)


BOARD_RESET_NS = 300


def reset_board(directory):
    case = reset_case("reset_board",
                      "The board reset is pulsed for 300 ns in mid-traffic, which resets every domain at once, and "
                      "the host reads ID with CS_n falling in the first core cycle after the core domain is "
                      "released. The host writes the configuration again 150 us later, leaving out the maps, which "
                      "the block RAMs keep. Frames from the reset until the channels run again may be lost, and "
                      "every one after must arrive.")
    steady(case)
    case.event(RESET_NS, "BOARD", BOARD_RESET_NS)
    case.scenario.firsts.append((RESET_NS, resets.DOMAINS[resets.CORE], 14))
    case.reconfigure.append(RESET_NS + 150_000)
    return case.finish(directory)


def reset_core_monitor(directory):
    case = reset_case("reset_core_monitor",
                      "As reset_core, but the host's read with CS_n falling in the first core cycle after the reset "
                      "ends is the latency monitor's FRAMES word of pseudowire 0 (the bench takes the address from "
                      "+first_core_address=9000). Pseudowire 0 carried frames before the reset, and the word must "
                      "read 0.")
    steady(case)
    soft_reset(case, resets.CORE, RESET_NS, bound=14)
    case.reconfigure.append(RESET_NS + 150_000)
    return case.finish(directory)


# Bounds of 11 to 25 us spread the steady traffic's latencies of 11 to 20 us over ten bins, and
# differ from every default, which the core reset brings back.
RESET_HISTOGRAM_BOUNDS = tuple(11 + k for k in range(15))
AFTER_RESET_NS = START_NS + TRAFFIC_NS


def reset_core_histogram(directory):
    case = reset_case("reset_core_histogram",
                      "The traffic and reset of reset_core_monitor, with the bounds set to 11 to 25 us and "
                      "pseudowire 0's histogram captured 100 us before the reset. The host's read with CS_n falling "
                      "in the first core cycle after the reset ends is bin 3 of that histogram (the bench takes the "
                      "address from +first_core_address=9403), and 20 us later it reads every bin of pseudowires 0 "
                      "and 9. The reset empties both banks and brings back the default bounds, so every bin must "
                      "read 0. After the steady traffic both pseudowires carry 0.25 Gb/s of frames of 64 to 256 "
                      "bytes for 400 us, and each is captured twice after the reset. Run with +monitor_dump, the "
                      "frames that leave after the reset must fill exactly the bins of those captures and the dump, "
                      "with the default bounds.",
                      seed="reset_core_monitor")
    steady(case)
    for k, bound in enumerate(RESET_HISTOGRAM_BOUNDS):
        case.reg(HISTOGRAM_BOUNDS + k, bound, f"histogram bound {k}")
    capture(case, 0, RESET_NS - 100_000)
    soft_reset(case, resets.CORE, RESET_NS, bound=14)
    for pw in (0, 9):
        read_bins(case, pw, RESET_NS + 20_000)
    case.reconfigure.append(RESET_NS + 150_000)

    # The added traffic draws from a generator of its own, so that the steady traffic and its
    # sequence numbers stay those of reset_core_monitor.
    shared, case.random = case.random, random.Random(f"{case.seed}/after the reset")
    for n, pw in enumerate((0, 9)):
        even_stream(case, pw, 0.25e9, 400_000, AFTER_RESET_NS + 5_000 * n, 256)
    case.random = shared
    for n, pw in enumerate((0, 9)):
        capture(case, pw, RESET_NS + 550_000 + 100_000 * n)
        capture(case, pw, AFTER_RESET_NS + 250_000 + 100_000 * n)
    return case.finish(directory)


def reset_core_counters(directory):
    case = reset_case("reset_core_counters",
                      "The core reset of reset_core_monitor on the traffic of another seed. The first releases after "
                      "the reset come before the host enables a profile, so the read DMA discards them as down, and "
                      "a continuation among them counts in DOWN_DISCARDS instead of FIRST_DROPPED.",
                      seed="reset_core_histogram")
    steady(case)
    soft_reset(case, resets.CORE, RESET_NS, bound=14)
    case.reconfigure.append(RESET_NS + 150_000)
    return case.finish(directory)


def reset_gtx(directory):
    case = reset_case("reset_gtx",
                      "The RGMII transmit domain is reset while link 0's FIFO is above its high water mark of 32 words "
                      "(the SRAM throttled to one cycle in ten under a burst), so a PAUSE frame must start as soon as "
                      "the request is synchronized again after the release. The traffic must not notice.")
    case.water[0] = (16 << 16) | 32
    at = RESET_NS - resets.SPI_WRITE_NS
    case.event(RESET_NS - 40_000, "THROTTLE", 9)
    case.event(RESET_NS + 25_000, "THROTTLE", 0)
    burst(case, 0, 0, RESET_NS - 40_000, RESET_NS + 20_000)
    steady(case, avoid=[(0, RESET_NS - 60_000, RESET_NS + 30_000)])
    soft_reset(case, resets.GTX, at, bound=64)
    return case.finish(directory)


def reset_sram(directory):
    case = reset_case("reset_sram",
                      "The SRAM domain is reset while the SRAM is throttled to one cycle in ten under a burst on link 1, "
                      "so writes are queued and reads are in flight. Frames written or read around the reset may be "
                      "lost, the first write waiting at the release must be taken as soon as the handshake ends, "
                      "and every later frame must arrive.")
    at = RESET_NS - resets.SPI_WRITE_NS
    case.event(RESET_NS - 40_000, "THROTTLE", 9)
    case.event(RESET_NS + 20_000, "THROTTLE", 0)
    burst(case, 1, 0, RESET_NS - 40_000, RESET_NS + 15_000)
    steady(case, avoid=[(1, RESET_NS - 60_000, RESET_NS + 25_000)])
    soft_reset(case, resets.SRAM, at, bound=200)
    return case.finish(directory)


def reset_rx(directory, link):
    name = f"reset_rx{link}"
    case = reset_case(name,
                      f"RX domain {link} is reset twice in mid-traffic. The first reset cuts a 1,460-byte frame on "
                      f"link {link} while its FIFO holds a backlog (the SRAM throttled under a burst). The second "
                      f"comes with a frame whose first byte is sampled on the release edge itself. Frames of link "
                      f"{link} from the FIFO's depth before the first reset to its release may be lost, the frame "
                      f"at the second release must arrive, and so must every frame of the other links.")
    first = RESET_NS - resets.SPI_WRITE_NS
    second = first + SECOND_RESET_NS
    case.event(RESET_NS - 40_000, "THROTTLE", 9)
    case.event(RESET_NS + 20_000, "THROTTLE", 0)
    burst(case, link, 0, RESET_NS - 40_000, RESET_NS + 6_000)
    release = RX_RELEASE_NS[link] or second + resets.SPI_WRITE_NS + resets.RESET_NS
    timed = case.pack([case.frame(200)])[0]
    due = round(release - 6)
    case.send(due, link, 9, 0, timed, seq="auto").nominal = due
    steady(case, avoid=[(link, RESET_NS - 60_000, RESET_NS + 20_000),
                        (link, second - 40_000, second + 40_000)])
    soft_reset(case, resets.RX[link], first)
    soft_reset(case, resets.RX[link], second, bound=4)
    return case.finish(directory)


def reset_link(directory, channel):
    name = f"reset_link{channel}"
    case = reset_case(name,
                      f"ASIC link domain {channel} is reset in mid-traffic. Channel {channel} loses timing, its framer "
                      f"FIFO is emptied, and it flushes the ASIC and locks again. The lanes must carry idle pairs "
                      f"from the first link cycles after the release and the framer FIFO must be ready once its "
                      f"handshake ends. Channel {1 - channel} must not notice.")
    steady(case)
    soft_reset(case, resets.LINK[channel], RESET_NS - resets.SPI_WRITE_NS, bound=100)
    return case.finish(directory)


def reset_link_quiet(directory, channel):
    name = f"reset_link{channel}"
    case = reset_case(f"{name}_quiet",
                      f"The traffic of {name} without its reset. Channel {1 - channel}'s codewords and descriptors "
                      f"in {name} are compared with this run's, item by item and in time.", seed=name)
    steady(case)
    return case.finish(directory)


TIMING_LOSS_NS = 200_000


def timing_loss_asic1(directory):
    case = reset_case("timing_loss_asic1",
                      "The channel 1 ASIC stops sending symbol starts for 200 us in mid-traffic of both channels "
                      "and then sends them again. Channel 1's frames around the outage may be dropped, and every "
                      "one after must arrive. Channel 0 must not notice.")
    steady(case)
    case.event(RESET_NS, "ASIC", 1, "timing_loss")
    case.event(RESET_NS + TIMING_LOSS_NS, "ASIC", 1, "timing_regain")
    return case.finish(directory)


def timing_loss_asic1_quiet(directory):
    case = reset_case("timing_loss_asic1_quiet",
                      "The traffic of timing_loss_asic1 without its timing loss. Channel 0's codewords and "
                      "descriptors in timing_loss_asic1 are compared with this run's, item by item and in time.",
                      seed="timing_loss_asic1")
    steady(case)
    return case.finish(directory)


RESET_CASES = (reset_core, reset_core_monitor, reset_core_histogram, reset_core_counters, reset_board, reset_gtx, reset_sram) + tuple(
    (lambda directory, link=link: reset_rx(directory, link)) for link in range(4)) + tuple(
    (lambda directory, channel=channel: reset_link(directory, channel)) for channel in range(2)) + tuple(
    (lambda directory, channel=channel: reset_link_quiet(directory, channel)) for channel in range(2)) + (
    timing_loss_asic1, timing_loss_asic1_quiet)

CASES = (in_order, out_of_order, lost_duplicate_late, bad_frames, split_frames, two_flows, profiles_both_channels,
         codewords_span_symbols, small_behind_large, middle_lost, gap_drops_all_flows, link_down_up, asic_stall,
         timing_loss, latency_monitor, latency_monitor_reads, asic_map_rate, histogram_captures, histogram_clear_all,
         histogram_bounds, histogram_sweep, board_reset_held, short_frames) + RESET_CASES


def main(argv=None):
    argv = sys.argv[1:] if argv is None else argv
    directory = argv[0] if argv else os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                                                  "tests", "cases")
    os.makedirs(directory, exist_ok=True)
    for make in CASES:
        print(make(directory))
    return 0


if __name__ == "__main__":
    sys.exit(main())
