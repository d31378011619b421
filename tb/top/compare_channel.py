#!/usr/bin/env python3
"""Compares one channel's ASIC log between two runs of the same traffic.

    python3 tb/top/compare_channel.py --channel C RUN_DIR REFERENCE_RUN_DIR

Prints one line per difference and ends with "N passed, N failed". The exit status is 1 when
something differs and 2 when a log cannot be read.
"""

import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.dirname(os.path.dirname(HERE)))

from model import dutlog  # noqa: E402

# Both runs carry the same items. A shift through the shared SRAM or read DMA may move an item by
# some cycles, and anything near a codeword's 7.2 us on the link is a stall.
SLACK_PS = 1_000_000


def items(run_dir, channel):
    path = os.path.join(run_dir, f"checked.asic{channel}.log")
    logs = dutlog.read([path])
    if channel not in logs.channels:
        raise dutlog.LogError(f"{path}: no items of channel {channel}")
    log = logs.channels[channel]
    found = []
    for item in log.items:
        if isinstance(item, dutlog.Codeword):
            found.append((item.time, ("cw", item.seq, item.profile, item.fill, item.info_len, item.crc,
                                      item.info.hex()), item.line))
        elif isinstance(item, dutlog.Symbol):
            found.append((item.time, ("symbol", item.symbol, item.has_first, item.subcarrier, item.seq),
                          item.line))
        else:
            found.append((item.time, ("flush",), item.line))
    found += [(time, (kind,), where) for time, kind, where in log.events]
    return sorted(found, key=lambda entry: entry[0])


def compare(run, reference, slack_ps=SLACK_PS):
    """Failure texts and the number of items that matched."""
    problems = []
    matched = 0
    for k in range(max(len(run), len(reference))):
        if k >= len(run):
            problems.append(f"{reference[k][2]}: {' '.join(map(str, reference[k][1]))} is missing from the run")
            continue
        if k >= len(reference):
            problems.append(f"{run[k][2]}: {' '.join(map(str, run[k][1]))} is not in the reference")
            continue
        time, content, where = run[k]
        expected_time, expected, expected_where = reference[k]
        if content != expected:
            problems.append(f"{where}: {content[0]} differs from {expected_where}")
        elif abs(time - expected_time) > slack_ps:
            problems.append(f"{where}: {content[0]} {content[1] if len(content) > 1 else ''} arrives "
                            f"{(time - expected_time) / 1e6:+.3f} us from {expected_where}")
        else:
            matched += 1
    return problems, matched


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--channel", type=int, required=True, choices=(0, 1))
    parser.add_argument("run")
    parser.add_argument("reference")
    args = parser.parse_args(argv)
    try:
        run = items(args.run, args.channel)
        reference = items(args.reference, args.channel)
    except (dutlog.LogError, OSError) as error:
        print(f"FAIL {error}")
        print("0 passed, 1 failed")
        return 2
    if not reference:
        print(f"FAIL the reference carries nothing on channel {args.channel}")
        print("0 passed, 1 failed")
        return 2

    problems, matched = compare(run, reference)
    for text in problems[:20]:
        print(f"FAIL {text}")
    if len(problems) > 20:
        print(f"FAIL and {len(problems) - 20} more differences")
    print(f"{matched} passed, {len(problems)} failed")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
