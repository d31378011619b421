#!/usr/bin/env python3
"""Writes the bench's input files for one scenario into a run directory.

    python3 tb/top/prepare.py SCENARIO RUN_DIR
"""

import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)

from model import registers, scenario as scenario_module, wire  # noqa: E402

GENERATOR = "tb/top/prepare.py"
ASIC_ACTIONS = {"symbol": 0, "consume": 1, "stall": 2, "resume": 3, "timing_loss": 4, "timing_regain": 5,
                "reset": 6, "inject_crc": 7, "inject_count": 8, "subcarriers": 9}
DEFAULT_SYMBOL_NS = 20_000
DEFAULT_RESET_NS = 10_000
THROTTLE_ADDRESS = 0x0007


def host_operations(scenario):
    """(time, order, kind, address, words) in the order the host performs them."""
    single = []
    for order, (time, address, data, *_) in enumerate(scenario.registers):
        single.append((time, order, "W", address, [data]))
    base = len(single)
    for k, event in enumerate(scenario.events):
        if event.kind == "THROTTLE":
            single.append((event.time, base + k, "W", THROTTLE_ADDRESS, [event.args[0] & 0xF]))
    base = len(single)
    for k, (time, address) in enumerate(scenario.reads):
        single.append((time, base + k, "R", address, [0]))
    single.sort(key=lambda op: (op[0], op[1]))

    # consecutive addresses at one time go in one SPI frame
    merged = []
    for op in single:
        if merged:
            time, order, kind, address, words = merged[-1]
            if op[0] == time and op[2] == kind and op[3] == address + len(words) and len(words) < 512:
                words.extend(op[4])
                continue
        merged.append((op[0], op[1], op[2], op[3], list(op[4])))
    return merged


def write_maps(config, run_dir):
    """One load a line, 4,096 subcarriers for each of the 16 profiles, for each ASIC model."""
    for channel in range(2):
        with open(os.path.join(run_dir, f"bench.map{channel}"), "w") as handle:
            handle.write(f"// channel {channel} maps, written by {GENERATOR}\n")
            for profile in range(16):
                handle.write("".join(f"{load:x}\n" for load in config.maps[channel][profile]))


def events(scenario, config):
    """The ASIC models use codewords at their maps' rate unless the scenario gives a fixed period."""
    lines = []
    given = {(e.args[0], e.args[1]) for e in scenario.events if e.kind == "ASIC" and e.time == 0}
    for channel in range(2):
        if (channel, "symbol") not in given:
            lines.append((0, -2, f"A 0 {channel} 0 {DEFAULT_SYMBOL_NS}"))
        if (channel, "consume") not in given:
            lines.append((0, -1, f"A 0 {channel} 9 {config.subcarriers[channel]}"))
    for order, event in enumerate(scenario.events):
        if event.kind == "LINK":
            link, state = event.args
            lines.append((event.time, order, f"L {event.time} {link} {int(state == 'up')} 0"))
        elif event.kind == "BOARD":
            lines.append((event.time, order, f"B {event.time} 0 0 {event.args[0]}"))
        elif event.kind == "ASIC":
            channel, action, *rest = event.args
            if action not in ASIC_ACTIONS:
                raise scenario_module.ScenarioError(f"ASIC action {action!r} is not played by the bench")
            value = int(rest[0]) if rest else (DEFAULT_RESET_NS if action == "reset" else 0)
            lines.append((event.time, order, f"A {event.time} {channel} {ASIC_ACTIONS[action]} {value}"))
    lines.sort(key=lambda item: (item[0], item[1]))
    return [text for _, _, text in lines]


def prepare(scenario_path, run_dir):
    scenario = scenario_module.read(scenario_path)
    config = registers.decode(scenario.registers)
    os.makedirs(run_dir, exist_ok=True)
    wire.write_link_files(scenario, config, os.path.join(run_dir, "bench"), GENERATOR)

    lines = []
    for time, _, kind, address, words in host_operations(scenario):
        if kind == "W":
            lines.append(f"W {time} {address:04x} {len(words)} " + " ".join(f"{w:08x}" for w in words))
        else:
            lines.append(f"R {time} {address:04x} {len(words)}")
    lines.append(f"E {scenario.end}")
    with open(os.path.join(run_dir, "bench.host"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    write_maps(config, run_dir)
    with open(os.path.join(run_dir, "bench.events"), "w") as handle:
        handle.write("\n".join(events(scenario, config)) + "\n")
    return scenario


def main(argv):
    if len(argv) != 2:
        print(__doc__.strip())
        return 2
    try:
        prepare(argv[0], argv[1])
    except (scenario_module.ScenarioError, OSError) as error:
        print(f"FAIL {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
