#!/usr/bin/env python3
"""Out-of-context units: file lists, clock targets, placement scripts and the check of the targets against the constraints."""
import argparse
import math
import os
import re
import sys

UNITS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "units.tsv")
# a unit's clock port, the design clock it stands for when the names differ, and the target in MHz
CLOCK_ITEM = re.compile(r"^(\w+)(?:\(([\w\[\]]+)\))?=([0-9]+(?:\.[0-9]+)?)$")
FREQUENCY = re.compile(r'^FREQUENCY\s+(?:PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s*MHZ\s*;$', re.IGNORECASE)


class UnitError(Exception):
    pass


def read_units(path=UNITS):
    units = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) not in (4, 5):
                raise UnitError(f"{path}:{number}: need unit, top, files, clocks and an optional "
                                "pre-place script, tab separated")
            name, top, files, clocks = fields[:4]
            place = fields[4] if len(fields) == 5 else ""
            if place and not os.path.isfile(place):
                raise UnitError(f"{path}:{number}: no pre-place script {place}")
            targets = {}
            sources = {}
            for item in clocks.split():
                match = CLOCK_ITEM.match(item)
                if not match:
                    raise UnitError(f"{path}:{number}: unparsed clock target {item}")
                port, source, value = match.groups()
                targets[port] = float(value)
                sources[port] = source or port
            if not targets:
                raise UnitError(f"{path}:{number}: no clocks")
            units[name] = {"top": top, "files": files.split(), "clocks": targets, "sources": sources,
                           "place": place, "line": number}
    return units


def unit(name):
    units = read_units()
    if name not in units:
        raise UnitError(f"no unit {name} in {UNITS}")
    return units[name]


def select_files(entries, design_list):
    """Design files that an entry names, in the design list's order; a folder takes all it holds.
    A file that the design list does not hold (a unit's own wrapper) follows them."""
    with open(design_list) as handle:
        design = [line.strip() for line in handle if line.strip() and not line.startswith(("#", "//"))]
    chosen = []
    wrappers = []
    for entry in entries:
        matches = [path for path in design if path == entry or (entry.endswith("/") and path.startswith(entry))]
        if not matches and not entry.endswith("/") and os.path.isfile(entry):
            wrappers.append(entry)
        elif not matches:
            raise UnitError(f"{entry} matches no file of {design_list}")
        chosen += matches
    return [path for path in design if path in chosen] + wrappers


def check(lpf):
    """Every unit clock must be at least a third above its clock in the constraints."""
    clocks = {}
    with open(lpf) as handle:
        for raw in handle:
            line = raw.split("#")[0].strip()
            match = FREQUENCY.match(line)
            if match:
                clocks[match.group(1)] = float(match.group(2))
            elif line.upper().startswith("FREQUENCY"):
                raise UnitError(f"{lpf}: unparsed line: {line}")
    problems = []
    for name, entry in read_units().items():
        for port, target in entry["clocks"].items():
            clock = entry["sources"][port]
            if clock not in clocks:
                problems.append(f"{name}: clock {clock} has no FREQUENCY in {lpf}")
                continue
            floor = math.floor(clocks[clock] * 4 / 3)
            verdict = "ok" if target >= floor else "TOO LOW"
            print(f"{name:<16}{clock:<20}{clocks[clock]:>10.2f}{target:>10.2f}  at least {floor}  {verdict}")
            if target < floor:
                problems.append(f"{name}: {clock} target {target:g} MHz is below {floor} MHz")
    for problem in problems:
        print(f"ooc: {problem}")
    return 1 if problems else 0


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    for command in ("top", "clocks", "prepack", "place"):
        commands.add_parser(command).add_argument("unit")
    files = commands.add_parser("files")
    files.add_argument("unit")
    files.add_argument("design_list")
    commands.add_parser("check").add_argument("--lpf", required=True)
    arguments = parser.parse_args(argv)

    try:
        if arguments.command == "check":
            return check(arguments.lpf)
        entry = unit(arguments.unit)
        if arguments.command == "top":
            print(entry["top"])
        elif arguments.command == "place":
            print(entry["place"])
        elif arguments.command == "clocks":
            print(" ".join(f"{clock}={target:g}" for clock, target in entry["clocks"].items()))
        elif arguments.command == "prepack":
            # nextpnr needs every I/O in an LPF, and a unit has no pins, so clocks go in through Python
            for clock, target in entry["clocks"].items():
                print(f'ctx.addClock("{clock}", {target:g})')
        else:
            print("\n".join(select_files(entry["files"], arguments.design_list)))
    except (OSError, UnitError) as error:
        print(f"ooc: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
