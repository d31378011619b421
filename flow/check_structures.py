#!/usr/bin/env python3
"""Every clock crossing of the synthesized netlist, against the verified structures that may build it."""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_crossings import (ASYNC_RESET, BUNDLED, BUS, CLOCK_CONTROL, GEARING, GRAY_CODE,  # noqa: E402
                             RAM_READ, RELATED, STRUCTURES, SYNCHRONIZER, SYNCHRONIZER_GATED,
                             CheckError, Design, Netlist, classify)

# the files whose code may build each kind of crossing
SYNC_BIT = "rtl/sync_bit.sv"
AFIFO = "rtl/common/afifo.sv"
VERIFIED = {
    SYNCHRONIZER: [SYNC_BIT, AFIFO],
    SYNCHRONIZER_GATED: [AFIFO],
    GRAY_CODE: [SYNC_BIT, AFIFO],
    BUS: [SYNC_BIT, AFIFO],
    BUNDLED: ["rtl/common/sync_word.sv", "rtl/framer/framer_handshake.sv"],
    RAM_READ: [AFIFO],
    ASYNC_RESET: ["rtl/reset_sync.sv"],
    RELATED: ["rtl/sram/sram_bank.sv"],
    GEARING: ["rtl/framer/framer_phy.sv"],
    CLOCK_CONTROL: ["rtl/clock_gen.sv"],
}
LIBRARY = re.compile(r"/share/yosys/")


def design_files(cell):
    """Files of a cell's source locations, leaving out the tool's own mapping libraries."""
    files = []
    for location in str(cell.get("attributes", {}).get("src", "")).split("|"):
        path = location.rsplit(":", 1)[0] if ":" in location else location
        if path and not LIBRARY.search(path):
            files.append(path)
    return files


def in_files(path, files):
    return any(path == name or path.endswith("/" + name) for name in files)


ADDRESS_PIN = re.compile(r"^(RAD|WAD|AD[AB])\d*$")


def origin(netlist, name):
    """The files that built a cell, joined by "and" where synthesis merged cells of several files.
    A RAM that the tool mapped carries only the mapping library as its source, so it is taken from
    the cells that drive its addresses, which must all come from one file."""
    cell = netlist.cells.get(name, {})
    found = design_files(cell)
    if found:
        return " and ".join(sorted(set(found)))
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
    arguments = parser.parse_args()

    try:
        design = Design(Netlist(arguments.netlist, arguments.top))
        crossings, errors = classify(design)
    except CheckError as error:
        print(f"ERROR: {error}")
        print("structures: FAIL")
        return 1

    for error in errors:
        print(f"ERROR: {error}")

    # Each destination cell is counted once, and fails if any of its crossings is refused.
    found = defaultdict(set)
    refusals = set()
    checked = set()
    refused = set()
    for crossing in crossings:
        if arguments.scope and not any(crossing.unit.startswith(prefix) for prefix in arguments.scope):
            continue
        checked.add(crossing.unit)
        path = origin(design.netlist, crossing.unit)
        allowed = VERIFIED.get(crossing.structure, [])
        where = f"{crossing.unit}: {crossing.structure} {crossing.source} -> {crossing.destination}"
        if not allowed:
            refusals.add(f"{where} has no verified structure")
        elif not path:
            refusals.add(f"{where} has no source location of its own or of its address drivers")
        elif not all(in_files(part, allowed) for part in path.split(" and ")):
            refusals.add(f"{where} is built in {path}, not in {' or '.join(allowed)}")
        else:
            found[(crossing.structure, path)].add(crossing.unit)
            continue
        refused.add(crossing.unit)

    for (structure, path), units in sorted(found.items(), key=lambda item: (STRUCTURES.index(item[0][0]),
                                                                            item[0][1])):
        print(f"{structure:<38} {len(units):>5}  {path}")
    for line in sorted(refusals):
        print(f"ERROR: {line}")
    failures = len(refused) + len(errors)
    if not checked:
        print(f"ERROR: no crossing under {', '.join(arguments.scope) or 'the top'}")
        failures += 1
    failed = failures > 0
    print(f"{len(checked - refused)} passed, {failures} failed")
    print("structures: FAIL" if failed else "structures: pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
