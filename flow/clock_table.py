#!/usr/bin/env python3
"""Clock targets from the specification's clock plan, and the constraint file's FREQUENCY lines against them.

    python3 flow/clock_table.py --spec doc/clock_reset_plan.rst --lpf constraints/rphy.lpf

Exits with 0 when every clock of the plan has a FREQUENCY line of the same value and every FREQUENCY
line names a clock of the plan, 1 when they differ, and 2 when a file is missing or cannot be parsed.
"""
import argparse
import csv
import re
import sys

TABLE_TITLE = "Clock plan"
FREQUENCY = re.compile(r"^([0-9]+(?:\.[0-9]+)?) MHz\b")
INDEX = re.compile(r"^(.*)\[([a-z])\]$")

# An index letter of the plan stands for every instance
INSTANCES = {"c": range(2), "i": range(4)}

# The plan gives 133.33 for 400/3 MHz, so values agree within this fraction
TOLERANCE = 1e-4


class TableError(Exception):
    pass


def table_rows(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    start = next((n for n, line in enumerate(lines) if line.strip() == f".. csv-table:: {TABLE_TITLE}"), None)
    if start is None:
        raise TableError(f"{path}: no csv-table '{TABLE_TITLE}'")
    body = []
    for line in lines[start + 1:]:
        if line.strip().startswith(":") or (not body and not line.strip()):
            continue
        if not line.startswith("   ") or not line.strip():
            break
        body.append(line.strip())
    if not body:
        raise TableError(f"{path}: the clock plan has no rows")
    return list(csv.reader(body, skipinitialspace=True))


def spec_clocks(path):
    clocks = {}
    for row in table_rows(path):
        if len(row) < 2:
            raise TableError(f"{path}: unparsed clock plan row: {row}")
        name = row[0].strip().strip("`")
        match = FREQUENCY.match(row[1].strip())
        if not match:
            raise TableError(f"{path}: unparsed frequency for {name}: {row[1]}")
        value = float(match.group(1))
        indexed = INDEX.match(name)
        if indexed and indexed.group(2) in INSTANCES:
            for k in INSTANCES[indexed.group(2)]:
                clocks[f"{indexed.group(1)}[{k}]"] = value
        else:
            clocks[name] = value
    return clocks


def lpf_clocks(path):
    pattern = re.compile(r'^FREQUENCY\s+(?:PORT|NET)\s+"([^"]+)"\s+([0-9]+(?:\.[0-9]*)?)\s*MHZ\s*;$', re.IGNORECASE)
    clocks = {}
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#")[0].strip()
            if not line.upper().startswith("FREQUENCY"):
                continue
            match = pattern.match(line)
            if not match:
                raise TableError(f"{path}:{number}: unparsed FREQUENCY line: {line}")
            clocks[match.group(1)] = float(match.group(2))
    if not clocks:
        raise TableError(f"{path}: no FREQUENCY lines")
    return clocks


def compare(spec, lpf):
    problems = []
    for name, value in sorted(spec.items()):
        if name not in lpf:
            problems.append(f"{name}: {value} MHz in the clock plan, no FREQUENCY line")
        elif abs(lpf[name] - value) > TOLERANCE * value:
            problems.append(f"{name}: FREQUENCY {lpf[name]} MHz, clock plan {value} MHz")
    for name in sorted(set(lpf) - set(spec)):
        problems.append(f"{name}: FREQUENCY line for a clock that the plan does not list")
    return problems


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--spec", required=True)
    parser.add_argument("--lpf", required=True)
    arguments = parser.parse_args(argv)
    try:
        spec = spec_clocks(arguments.spec)
        lpf = lpf_clocks(arguments.lpf)
    except (OSError, TableError) as error:
        print(f"clock_table: {error}", file=sys.stderr)
        return 2
    problems = compare(spec, lpf)
    for problem in problems:
        print(f"clock_table: {problem}")
    print(f"clock_table: {len(spec)} clocks in the plan, {len(problems)} differences")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
