"""Register addresses the model decodes, and the configuration they build."""

from dataclasses import dataclass, field

THROTTLE = 0x0007

# ingress links
INGRESS_BASE = 0x0100
INGRESS_STRIDE = 0x40
MAC_HIGH = 0x00
MAC_LOW = 0x01
LINK_COUNTER_BASE = 0x10
LINK_COUNTERS = ("RX_GOOD", "RX_FCS", "RX_ERROR", "RX_LENGTH", "RX_MAC", "RX_ETHERTYPE", "RX_IP_HEADER",
                 "RX_IP_CHECKSUM", "RX_UDP_PORT", "RX_L2TP", "RX_DEPI", "RX_TABLE", "RX_OVERFLOW",
                 "RX_LINK_DOWN", "RX_CUT", "TX_PAUSE", "DMA_GOOD", "DMA_SESSION", "DMA_BAD", "DMA_ABORTED")

# session table and flow map
SESSION_ID = 0x0200
SESSION_VALID = 0x0240
FLOW_PROFILE = 0x0280
FLOW_ENABLE = 0x02C0
PSEUDOWIRES = 64

# reorder engine
REORDER_LOW = 0x0400
REORDER_HIGH = 0x0401
JUMP_LIMIT = 0x0480
REORDER_COUNTER_BASE = 0x0800
REORDER_COUNTERS = ("received", "released", "lost", "late", "duplicate", "aged_out", "resync", "discarded")

# read DMA
AGEOUT = 0x0D00
READ_DMA_COUNTERS = {
    "released": 0x0D01,
    "aged_packets": 0x0D02,
    "aged_records": 0x0D03,
    "overflow": 0x0D04,
    "first_dropped": 0x0D05,
    "flow_disabled": 0x0D06,
    "orphaned": 0x0D07,
    "gap_records": 0x0D08,
    "gaps": 0x0D09,
    "tag_errors": 0x0D0A,
    "down_discards": 0x0D0B,
    "aborted": 0x0D0C,
}

# profile buffers, offsets in each channel's window
PROFILE_BUFFER_BASE = 0x1000
CHANNEL_STRIDE = 0x400
PROFILE = 0x000
PROFILE_QUOTA = 64
QUEUED = 0x020
BUFFER_COUNTERS = {
    "frames": 0x040,
    "disabled": 0x041,
    "length": 0x042,
    "open": 0x043,
    "malformed": 0x044,
    "first_dropped": 0x045,
    "pool_overflow": 0x046,
    "packets": 0x047,
    "flushed": 0x048,
    "aborted": 0x049,
}

# codeword builders, offsets in each channel's window
BUILDER_BASE = 0x2000
ENABLE = 0x00
CLOSE_TIMEOUT = 0x01
AGE_LIMIT = 0x02
WATERMARK = 0x03
SUBCARRIERS = 0x04
SYMBOL_PERIOD = 0x05
FILL_TIME = 0x06
FILL_PROFILE = 0x07
RESTART_LEAD = 0x08

MAP_BASE = 0x4000
MAP_CHANNEL_STRIDE = 0x2000
MAP_WORDS = 512

CORE_MHZ = 75


def ingress(link, offset):
    return INGRESS_BASE + INGRESS_STRIDE * link + offset


def link_counter(link, name):
    return ingress(link, LINK_COUNTER_BASE + LINK_COUNTERS.index(name))


def reorder_counter(pw, name):
    return REORDER_COUNTER_BASE + 8 * pw + REORDER_COUNTERS.index(name)


def profile_buffer(channel, offset):
    return PROFILE_BUFFER_BASE + CHANNEL_STRIDE * channel + offset


def builder(channel, offset):
    return BUILDER_BASE + CHANNEL_STRIDE * channel + offset


def map_word(channel, profile, word):
    return MAP_BASE + MAP_CHANNEL_STRIDE * channel + MAP_WORDS * profile + word


def reorder_words(enable, channel, base, length, hold):
    """The entry's low word (bits 31:0, staged) and high word (bits 39:32, commits)."""
    value = enable | (channel << 1) | (base << 2) | ((length & 0x3FFF) << 15) | (hold << 29)
    return value & 0xFFFFFFFF, value >> 32


def profile_word(enable, quota=PROFILE_QUOTA):
    return (quota & 0x1FF) << 16 | enable


def held_subcarriers(data):
    """SUBCARRIERS as the builder holds a write: bits 15:0, 0 gives 1 and above 4,096 gives 4,096."""
    value = data & 0xFFFF
    return 1 if value == 0 else min(value, 4096)


@dataclass
class Pseudowire:
    enable: int = 0
    channel: int = 0
    base: int = 0
    length: int = 0
    hold: int = 0


@dataclass
class Config:
    mac: list = field(default_factory=lambda: [0] * 4)
    session: list = field(default_factory=lambda: [0] * PSEUDOWIRES)
    session_valid: list = field(default_factory=lambda: [0] * PSEUDOWIRES)
    flow_profile: list = field(default_factory=lambda: [[0] * 8 for _ in range(PSEUDOWIRES)])
    flow_enable: list = field(default_factory=lambda: [0] * PSEUDOWIRES)
    pw: list = field(default_factory=lambda: [Pseudowire() for _ in range(PSEUDOWIRES)])
    jump_limit: int = 0
    ageout: int = 4000
    buffer_enable: list = field(default_factory=lambda: [0, 0])
    buffer_quota: list = field(default_factory=lambda: [[PROFILE_QUOTA] * 16 for _ in range(2)])
    profile_enable: list = field(default_factory=lambda: [0, 0])
    subcarriers: list = field(default_factory=lambda: [3800, 3800])
    symbol_period: list = field(default_factory=lambda: [1570, 1570])
    fill_profile: list = field(default_factory=lambda: [0, 0])
    close_timeout: list = field(default_factory=lambda: [10, 10])
    maps: list = field(default_factory=lambda: [[[0] * 4096 for _ in range(16)] for _ in range(2)])
    throttle: int = 0
    late_writes: list = field(default_factory=list)

    def pw_of_session(self, session):
        """The lowest valid entry holding the session ID. An ID of 0 is an ordinary key."""
        for pw, value in enumerate(self.session):
            if self.session_valid[pw] and value == session:
                return pw
        return None

    def flow_enabled(self, pw, flow):
        return bool(self.flow_enable[pw] >> flow & 1)

    def profile_enabled(self, channel, profile):
        """Enabled in the builder's ENABLE register."""
        return bool(self.profile_enable[channel] >> profile & 1)

    def buffer_enabled(self, channel, profile):
        """Enabled in the profile buffer's PROFILE register, so its frames are queued."""
        return bool(self.buffer_enable[channel] >> profile & 1)

    def load(self, channel, profile, subcarrier):
        return self.maps[channel][profile][subcarrier]

    def fill_profile_of(self, channel):
        """The fill profile if it is enabled, else the lowest enabled profile."""
        if self.profile_enabled(channel, self.fill_profile[channel]):
            return self.fill_profile[channel]
        return next((p for p in range(16) if self.profile_enabled(channel, p)), None)


def decode(registers):
    """Builds the configuration from the scenario's writes at time 0.

    Writes at a later time are kept in late_writes; the model does not change its configuration
    during a run, and the throttle is the only one it expects there.
    """
    config = Config()
    staged = [0]
    for time, address, data, *_ in registers:
        if time > 0:
            config.late_writes.append((time, address, data))
            if address == THROTTLE:
                continue
        apply(config, staged, address, data)
    return config


def decode_epochs(registers, cuts_ns):
    """Configurations per core epoch, as (start_ns, Config). cuts_ns are the times of the writes
    that reset the core. A core reset returns every register to its reset value but keeps the maps,
    SESSION_ID and FLOW_PROFILE, so the writes after it build on those."""
    cuts = sorted(cuts_ns)
    epochs = []
    config = Config()
    staged = [0]
    start = 0
    for time, address, data, *_ in sorted(registers, key=lambda r: r[0]):
        while cuts and time > cuts[0]:
            epochs.append((start, config))
            config = kept(config)
            staged = [0]
            start = cuts.pop(0)
        if time > 0:
            config.late_writes.append((time, address, data))
            if address == THROTTLE:
                continue
        apply(config, staged, address, data)
    epochs.append((start, config))
    for cut in cuts:
        config = kept(config)
        epochs.append((cut, config))
    return epochs


def kept(config):
    """The configuration a core reset leaves."""
    fresh = Config()
    fresh.session = list(config.session)
    fresh.flow_profile = [list(row) for row in config.flow_profile]
    fresh.maps = [[list(loads) for loads in channel] for channel in config.maps]
    return fresh


def apply(config, staged, address, data):
    """One register write. `staged` is the reorder window's staging register, shared by every entry."""
    if address == THROTTLE:
        config.throttle = data & 0xF
    elif INGRESS_BASE <= address < INGRESS_BASE + 4 * INGRESS_STRIDE:
        link, offset = divmod(address - INGRESS_BASE, INGRESS_STRIDE)
        if offset == MAC_LOW:
            config.mac[link] = (config.mac[link] & ~0xFFFFFFFF) | (data & 0xFFFFFFFF)
        elif offset == MAC_HIGH:
            config.mac[link] = (config.mac[link] & 0xFFFFFFFF) | ((data & 0xFFFF) << 32)
    elif SESSION_ID <= address < SESSION_ID + PSEUDOWIRES:
        config.session[address - SESSION_ID] = data & 0xFFFFFFFF
    elif SESSION_VALID <= address < SESSION_VALID + PSEUDOWIRES:
        config.session_valid[address - SESSION_VALID] = data & 1
    elif FLOW_PROFILE <= address < FLOW_PROFILE + PSEUDOWIRES:
        config.flow_profile[address - FLOW_PROFILE] = [(data >> (4 * f)) & 0xF for f in range(8)]
    elif FLOW_ENABLE <= address < FLOW_ENABLE + PSEUDOWIRES:
        config.flow_enable[address - FLOW_ENABLE] = data & 0xFF
    elif REORDER_LOW <= address < REORDER_LOW + 2 * PSEUDOWIRES:
        pw, word = divmod(address - REORDER_LOW, 2)
        if word == 0:
            staged[0] = data & 0xFFFFFFFF
        else:
            value = staged[0] | ((data & 0xFF) << 32)
            length = (value >> 15) & 0x3FFF
            config.pw[pw] = Pseudowire(value & 1, (value >> 1) & 1, (value >> 2) & 0x1FFF,
                                       length, (value >> 29) & 0x7FF)
    elif address == JUMP_LIMIT:
        config.jump_limit = data & 0x3FFF
    elif address == AGEOUT:
        config.ageout = data & 0xFFFF
    elif MAP_BASE <= address < MAP_BASE + 2 * MAP_CHANNEL_STRIDE:
        channel, rest = divmod(address - MAP_BASE, MAP_CHANNEL_STRIDE)
        profile, word = divmod(rest, MAP_WORDS)
        for j in range(8):
            config.maps[channel][profile][8 * word + j] = min((data >> (4 * j)) & 0xF, 12)
    else:
        for channel in range(2):
            if profile_buffer(channel, PROFILE) <= address < profile_buffer(channel, PROFILE) + 16:
                profile = address - profile_buffer(channel, PROFILE)
                mask = 1 << profile
                config.buffer_enable[channel] = (config.buffer_enable[channel] & ~mask) | (mask * (data & 1))
                config.buffer_quota[channel][profile] = (data >> 16) & 0x1FF
            elif address == builder(channel, ENABLE):
                config.profile_enable[channel] = data & 0xFFFF
            elif address == builder(channel, SUBCARRIERS):
                config.subcarriers[channel] = held_subcarriers(data)
            elif address == builder(channel, SYMBOL_PERIOD):
                config.symbol_period[channel] = max(data & 0xFFFF, 1)
            elif address == builder(channel, FILL_PROFILE):
                config.fill_profile[channel] = data & 0xF
            elif address == builder(channel, CLOSE_TIMEOUT):
                config.close_timeout[channel] = data & 0xFFFF
