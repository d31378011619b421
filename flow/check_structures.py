#!/usr/bin/env python3
"""Synchronizers and FIFO RAM reads of the synthesized netlist, against the common structures that hold them."""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_crossings import (BUS, GRAY_CODE, RAM_READ, SYNCHRONIZER, SYNCHRONIZER_GATED,  # noqa: E402
                             CheckError, Design, Netlist, classify)

CHECKED = (SYNCHRONIZER, SYNCHRONIZER_GATED, GRAY_CODE, BUS, RAM_READ)
COMMON = ["rtl/sync_bit.sv", "rtl/common/afifo.sv"]
LIBRARY = re.compile(r"/share/yosys/")


def design_files(cell):
    """Files of a cell's source locations, leaving out the tool's own mapping libraries."""
    files = []
    for location in str(cell.get("attributes", {}).get("src", "")).split("|"):
        path = location.rsplit(":", 1)[0] if ":" in location else location
        if path and not LIBRARY.search(path):
            files.append(path)
    return files


def in_common(path, common):
    return any(path == name or path.endswith("/" + name) for name in common)


ADDRESS_PIN = re.compile(r"^(RAD|WAD|AD[AB])\d*$")


def origin(netlist, name):
    """The file that built a cell. A RAM that the tool mapped carries only the mapping library as its
    source, so it is taken from the cells that drive its addresses, which must all come from one file."""
    cell = netlist.cells.get(name, {})
    found = design_files(cell)
    if found:
        return found[0]
    files = set()
    for pin in cell.get("connections", {}):
        if not ADDRESS_PIN.match(pin):
            continue
        for bit in netlist.pin_bits(name, pin):
            if bit in netlist.driver:
                files.update(design_files(netlist.cells[netlist.driver[bit][0]])[:1])
    return next(iter(files)) if len(files) == 1 else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="Yosys JSON netlist after synth_ecp5")
    parser.add_argument("--top", default="rphy_top")
    parser.add_argument("--scope", action="append", default=[],
                        help="hierarchy prefix of the cells to check (core.sram.); every cell if not given")
    parser.add_argument("--common", action="append", default=[],
                        help=f"file that holds a common structure; {', '.join(COMMON)} if not given")
    arguments = parser.parse_args()
    common = arguments.common or COMMON

    try:
        design = Design(Netlist(arguments.netlist, arguments.top))
        crossings, errors = classify(design)
    except CheckError as error:
        print(f"ERROR: {error}")
        print("structures: FAIL")
        return 1

    failed = False
    for error in errors:
        print(f"ERROR: {error}")
        failed = True

    found = defaultdict(set)
    outside = []
    for crossing in crossings:
        if crossing.structure not in CHECKED:
            continue
        if arguments.scope and not any(crossing.unit.startswith(prefix) for prefix in arguments.scope):
            continue
        path = origin(design.netlist, crossing.unit)
        if not path:
            outside.append(f"{crossing.unit}: {crossing.structure} {crossing.source} -> {crossing.destination} "
                           f"has no source location of its own or of its address drivers")
        elif not in_common(path, common):
            outside.append(f"{crossing.unit}: {crossing.structure} {crossing.source} -> {crossing.destination} "
                           f"is built in {path}")
        else:
            found[(crossing.structure, path)].add(crossing.unit)

    if not found and not outside:
        print(f"ERROR: no synchronizer or FIFO RAM read under {', '.join(arguments.scope) or 'the top'}")
        failed = True
    for (structure, path), units in sorted(found.items()):
        print(f"{structure:<38} {len(units):>5}  {path}")
    for line in sorted(set(outside)):
        print(f"ERROR: {line}")
        failed = True

    print("structures: FAIL" if failed else "structures: pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
