"""The testbench's logs: codewords and symbol descriptors from the ASIC models, register reads
and, where the bench probes it, the reorder engine's release port."""

import os
import re
from dataclasses import dataclass, field


class LogError(Exception):
    pass


@dataclass
class Codeword:
    time: int
    seq: int
    profile: int
    fill: int
    info_len: int
    crc: int
    info: bytes
    line: int


@dataclass
class Symbol:
    time: int
    symbol: int
    has_first: int
    subcarrier: int
    seq: int
    line: int


@dataclass
class Flush:
    time: int
    line: str


@dataclass
class ChannelLog:
    path: str
    channel: int
    items: list = field(default_factory=list)
    events: list = field(default_factory=list)
    uses: list = field(default_factory=list)


@dataclass
class Logs:
    channels: dict = field(default_factory=dict)
    reads: list = field(default_factory=list)
    writes: list = field(default_factory=list)
    releases: list = field(default_factory=list)
    locks: list = field(default_factory=list)
    resets: list = field(default_factory=list)
    firsts: list = field(default_factory=list)


def number(text, base=10):
    try:
        return int(text, base)
    except ValueError:
        raise LogError(f"not a number: {text!r}") from None


def channel_from_name(path):
    match = re.search(r"(\d+)\D*$", os.path.basename(path))
    return int(match.group(1)) if match else None


def read(paths):
    logs = Logs()
    for path in paths:
        read_one(logs, path)
    return logs


def read_one(logs, path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    channel_log = None
    for number_, raw in enumerate(lines, 1):
        words = raw.split()
        if not words or raw.lstrip().startswith("#"):
            continue
        where = f"{path}:{number_}"
        if len(words) < 2:
            raise LogError(f"{where}: cannot parse {raw.strip()!r}")
        time, kind, args = number(words[0]), words[1], words[2:]
        try:
            if kind == "rd" and len(args) == 2:
                logs.reads.append((time, number(args[0], 16), number(args[1], 16), where))
            elif kind == "wr" and len(args) == 2:
                logs.writes.append((time, number(args[0], 16), number(args[1], 16), where))
            elif kind == "rel" and len(args) == 3:
                logs.releases.append((time, number(args[0]), number(args[1]), number(args[2]), where))
            elif kind == "lock" and len(args) == 2:
                logs.locks.append((time, number(args[0]), number(args[1]), where))
            elif kind == "rst" and len(args) == 3:
                logs.resets.append((time, number(args[0]), number(args[1]), number(args[2]), where))
            elif kind == "first" and len(args) >= 2:
                logs.firsts.append((time, number(args[0]), number(args[1]), list(args[2:]),
                                    where))
            elif kind in ("channel", "cw", "symbol", "flush", "crc_error", "overflow", "underrun", "used"):
                if channel_log is None:
                    if kind == "channel" and len(args) == 1:
                        channel = number(args[0])
                    else:
                        channel = channel_from_name(path)
                    if channel not in (0, 1):
                        raise LogError(f"no channel for {path}: add a 'channel N' line or a digit to its name")
                    if channel in logs.channels:
                        raise LogError(f"{path}: channel {channel} is logged twice")
                    channel_log = ChannelLog(path, channel)
                    logs.channels[channel] = channel_log
                    if kind == "channel":
                        continue
                parse_channel_item(channel_log, time, kind, args, where)
            else:
                raise LogError("unknown record")
        except LogError as error:
            raise LogError(f"{where}: {error}: {raw.strip()!r}") from None


def parse_channel_item(log, time, kind, args, where):
    if kind == "cw":
        if len(args) != 6:
            raise LogError("cw needs seq, profile, fill, length, CRC and bytes")
        info_len = number(args[3])
        text = args[5]
        if len(text) != 2 * info_len or not re.fullmatch(r"[0-9a-fA-F]*", text):
            raise LogError(f"cw has {len(text)} hex digits for {info_len} bytes")
        log.items.append(Codeword(time, number(args[0]), number(args[1]), number(args[2]), info_len,
                                  number(args[4], 16), bytes.fromhex(text), where))
    elif kind == "symbol":
        if len(args) != 4:
            raise LogError("symbol needs number, first flag, subcarrier and seq")
        log.items.append(Symbol(time, *(number(a) for a in args), where))
    elif kind == "flush" and len(args) == 1:
        log.items.append(Flush(time, where))
    elif kind in ("crc_error", "overflow") and len(args) == 1:
        log.events.append((time, kind, where))
    elif kind == "underrun" and not args:
        log.events.append((time, kind, where))
    elif kind == "used" and len(args) == 1:
        log.uses.append((time, number(args[0]), where))
    else:
        raise LogError(f"bad {kind} record")
