#!/usr/bin/env python3
"""Checks that the bench's ASIC models used codewords at their maps' rate in one finished run.

    python3 tb/top/asic_rate.py RUN_DIR [--channel C]

Every profile of a checked channel must have one load on all of its subcarriers. A codeword of c
coded bits then covers ceil(c / load) subcarriers, and when it waited in the ASIC's queue behind
the previous one, the two uses lie exactly that many subcarrier times apart (the symbol period
over N_sc), to within one tick of the model's clock. Exits with 0 when every such pair agrees, 1 on
a pair that does not, and 2 when an input is missing, cannot be parsed or gives no pair to check.
"""

import argparse
import math
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)

from model import dutlog, registers, scenario as scenario_module  # noqa: E402

CLOCK_PS = 10_000
DEFAULT_SYMBOL_NS = 20_000
PARITY_BITS = 1968


class InputError(Exception):
    pass


def symbol_ns(scenario, channel):
    for event in scenario.events:
        if event.kind == "ASIC" and event.time == 0 and event.args[:2] == [channel, "symbol"]:
            return int(event.args[2])
    return DEFAULT_SYMBOL_NS


def uniform_loads(config, channel, profiles):
    loads = {}
    count = config.subcarriers[channel]
    for profile in profiles:
        values = set(config.maps[channel][profile][:count])
        if len(values) != 1 or 0 in values:
            raise InputError(f"channel {channel} profile {profile}: the map is not one nonzero load on all "
                             f"{count} subcarriers")
        loads[profile] = values.pop()
    return loads


def check_channel(log, config, period_ns, channel):
    """(pairs checked, worst error in ps, coded bits, busy ps, problems)."""
    arrivals = {}
    timeline = []
    for item in log.items:
        if isinstance(item, dutlog.Codeword):
            arrivals[item.seq] = (item.time, item.profile, item.info_len)
        elif isinstance(item, dutlog.Flush):
            timeline.append((item.time, 0, "flush", None))
    for time, kind, _ in log.events:
        timeline.append((time, 0, kind, None))
    for time, seq, _ in log.uses:
        timeline.append((time, 1, "used", seq))
    timeline.sort(key=lambda entry: (entry[0], entry[1]))

    profiles = sorted({profile for _, profile, _ in arrivals.values()})
    loads = uniform_loads(config, channel, profiles)
    subcarrier_ps = period_ns * 1000 / config.subcarriers[channel]

    pairs = worst = bits = busy = 0
    problems = []
    previous = None
    for time, _, kind, seq in timeline:
        if kind != "used":
            previous = None
            continue
        if seq not in arrivals:
            raise InputError(f"channel {channel}: codeword {seq} used but never received")
        arrived, profile, info_len = arrivals[seq]
        if previous is not None and arrived <= previous:
            coded = 8 * info_len + PARITY_BITS
            expected = math.ceil(coded / loads[profile]) * subcarrier_ps
            error = time - previous - expected
            pairs += 1
            bits += coded
            busy += time - previous
            worst = max(worst, abs(error))
            if abs(error) > CLOCK_PS:
                problems.append(f"channel {channel} codeword {seq}: used {(time - previous) / 1000:.1f} ns after "
                                f"the previous one, the map gives {expected / 1000:.1f} ns")
        previous = time
    return pairs, worst, bits, busy, problems


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run_dir")
    parser.add_argument("--channel", type=int, action="append", help="channel to check, both by default")
    args = parser.parse_args(argv)
    channels = args.channel or [0, 1]
    try:
        scenario = scenario_module.read(os.path.join(args.run_dir, "expected.scn"))
        config = registers.decode(scenario.registers)
        failed = False
        for channel in channels:
            path = os.path.join(args.run_dir, f"checked.asic{channel}.log")
            if not os.path.isfile(path):
                raise InputError(f"no {path}")
            log = dutlog.read([path]).channels.get(channel)
            if log is None:
                raise InputError(f"{path} holds no channel {channel} record")
            period = symbol_ns(scenario, channel)
            pairs, worst, bits, busy, problems = check_channel(log, config, period, channel)
            if pairs == 0:
                raise InputError(f"channel {channel}: no codeword waited behind another, nothing to check")
            for problem in problems[:20]:
                print(f"FAIL {problem}")
            rates = sorted({load * config.subcarriers[channel] / period for load in
                            uniform_loads(config, channel, sorted({i.profile for i in log.items
                                                                   if isinstance(i, dutlog.Codeword)})).values()})
            print(f"channel {channel}: {pairs} uses checked, {len(problems)} off, worst {worst / 1000:.1f} ns; "
                  f"{bits / (busy * 1e-12) / 1e9:.4f} Gb/s of coded bits while the queue was never empty, "
                  f"maps {', '.join(f'{rate:.4f}' for rate in rates)} Gb/s")
            failed |= bool(problems)
    except (InputError, dutlog.LogError, scenario_module.ScenarioError, OSError) as error:
        print(f"FAIL {error}")
        return 2
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
