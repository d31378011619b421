#!/usr/bin/env python3
"""Every clock crossing of the synthesized netlist, against the structure that must build it."""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_crossings import (ASYNC_RESET, BUNDLED, BUS, CLOCK_CONTROL, GEARING, GRAY_CODE,  # noqa: E402
                             RAM_READ, RELATED, STRUCTURES, SYNCHRONIZER, SYNCHRONIZER_GATED,
                             CheckError, Design, Netlist, bound_text, check_periods, classify, is_constant,
                             read_document, read_lpf, row_bounds, sort_key, summarize)

# the files whose code may build each kind of crossing
SYNC_BIT = "rtl/sync_bit.sv"
AFIFO = "rtl/common/afifo.sv"
SRAM_PORT = "rtl/sram/sram_port.sv"
TIMEBASE = "rtl/regs/timebase.sv"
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
SYNCHRONIZERS = (SYNCHRONIZER, SYNCHRONIZER_GATED, GRAY_CODE, BUS)

# Registers that formal/gray.sby proves to change at most one bit per clock of their own side,
# by the register's name after its instance, with the file that must have built them.
PROVEN_GRAY = {
    "wr_gray": AFIFO,
    "rd_gray": AFIFO,
    "wr_phase": AFIFO,
    "rd_phase": AFIFO,
    "wr_echo": AFIFO,
    "rd_echo": AFIFO,
    "retired_gray_a": SRAM_PORT,
    "retired_gray_b": SRAM_PORT,
    "now_gray": TIMEBASE,
}
REGISTER_BIT = re.compile(r"^(?:(?P<instance>.*)\.)?(?P<register>[^.\[\]]+)\[\d+\]$")
# a FIFO's write pointer, at the write address of its RAM
WRITE_POINTER = re.compile(r"^(?:(?P<instance>.*)\.)?wr_bin\[\d+\]$")
WRITE_ADDRESS_PIN = re.compile(r"^(WAD|ADA|ADB)\d*$")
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


def named(netlist, cell_name):
    label = netlist.cell_label(cell_name)
    return cell_name if label == cell_name else f"{cell_name} (net {label})"


def source_registers(design, crossing):
    return sorted({design.source[bit][0]
                   for bit in design.cone_sources(crossing.bit, frozenset([crossing.source]))})


def first_stage_problems(design, crossing, output_bits):
    """Why a synchronizer's first stage is not loaded straight from one register of the source
    clock and does not load its second stage alone, or nothing."""
    netlist = design.netlist
    problems = []
    stage = crossing.cell
    sources = source_registers(design, crossing)
    driver = netlist.driver.get(crossing.bit)
    if not (driver and driver[1] == "Q" and netlist.cells[driver[0]]["type"] == "TRELLIS_FF"
            and driver[0] in sources):
        chain = []
        for source in sources:
            chain += [link for link in design.path(netlist.pin_bit(source, "Q"), crossing.bit)[1:]
                      if link not in chain]
        problems.append(f"logic between {' and '.join(named(netlist, s) for s in sources)} and the first "
                        f"stage: {', '.join(chain) or 'no register drives it'}")

    output = netlist.pin_bit(stage, "Q")
    loads = [f"{cell}.{pin}" for cell, pin, _ in netlist.loads.get(output, [])]
    if output in output_bits:
        loads.append(f"port {output_bits[output]}")
    second = [(cell, pin) for cell, pin, _ in netlist.loads.get(output, [])]
    if len(loads) != 1 or not (second and second[0][1] == "DI"
                               and netlist.cells[second[0][0]]["type"] == "TRELLIS_FF"
                               and design.cell_domain.get((second[0][0], "CLK")) == crossing.destination):
        problems.append(f"the first stage loads {', '.join(loads) or 'nothing'}, not one register of "
                        f"{crossing.destination} alone")
    return problems


def proven_register(netlist, cell_name):
    """The instance and name of a proven Gray register that a flip-flop belongs to, or None."""
    files = design_files(netlist.cells[cell_name])
    for name in netlist.names.get(netlist.pin_bit(cell_name, "Q"), []):
        match = REGISTER_BIT.match(name)
        if match and match.group("register") in PROVEN_GRAY and \
                any(in_files(path, [PROVEN_GRAY[match.group("register")]]) for path in files):
            return match.group("instance") or "", match.group("register")
    return None


def write_pointers(netlist, ram):
    """Instances of the FIFOs whose write pointer drives a RAM's addresses."""
    found = set()
    for pin in netlist.cells[ram].get("connections", {}):
        if not WRITE_ADDRESS_PIN.match(pin):
            continue
        for bit in netlist.pin_bits(ram, pin):
            for name in [] if is_constant(bit) else netlist.names.get(bit, []):
                match = WRITE_POINTER.match(name)
                if match:
                    found.add(match.group("instance") or "")
    return found


def check(design, crossings, scope):
    """Refusals of each destination cell, and the cells checked."""
    netlist = design.netlist
    output_bits = {}
    for name, port in netlist.ports.items():
        if port["direction"] in ("output", "inout"):
            for index, bit in enumerate(port["bits"]):
                output_bits[bit] = name if len(port["bits"]) == 1 else f"{name}[{index}]"

    refusals = defaultdict(list)
    checked = [crossing for crossing in crossings
               if not scope or any(crossing.unit.startswith(prefix) for prefix in scope)]

    def refuse(crossing, reason):
        where = f"{crossing.unit}: {crossing.structure} {crossing.source} -> {crossing.destination}"
        refusals[crossing.unit].append(f"{where} {reason}")

    # every synchronizer bit: a register straight into the first stage, which loads its second stage alone
    for crossing in crossings:
        if crossing.structure in SYNCHRONIZERS:
            for problem in first_stage_problems(design, crossing, output_bits):
                refuse(crossing, f"from {', '.join(source_registers(design, crossing))}: {problem}")

    # every bus: the bits of one register proved to be Gray coded
    buses = defaultdict(list)
    for crossing in crossings:
        if crossing.structure in (GRAY_CODE, BUS):
            buses[(crossing.group, crossing.source, crossing.destination)].append(crossing)
    gray = set()
    for members in buses.values():
        registers = {}
        for crossing in members:
            for source in source_registers(design, crossing):
                registers[crossing] = proven_register(netlist, source)
                if registers[crossing] is None:
                    refuse(crossing, f"from {named(netlist, source)}, which is not one of the registers "
                                     f"proved to be Gray coded ({', '.join(sorted(PROVEN_GRAY))})")
        found = {register for register in registers.values() if register}
        if len(found) > 1:
            for crossing in members:
                refuse(crossing, f"in a bus taken from {len(found)} registers, "
                                 f"{', '.join('.'.join(filter(None, r)) for r in sorted(found))}")
        elif found and all(registers.values()) and not any(c.unit in refusals for c in members):
            instance, register = next(iter(found))
            gray.add((instance, register, members[0].source, members[0].destination))

    # every FIFO RAM read: a RAM whose write pointer crosses to the reader as a proven Gray bus
    for crossing in crossings:
        if crossing.structure != RAM_READ:
            continue
        ram = crossing.unit
        fifos = write_pointers(netlist, ram)
        if len(fifos) != 1:
            refuse(crossing, f"has {len(fifos)} FIFO write pointers (wr_bin) at its addresses, not one")
        elif (next(iter(fifos)), "wr_gray", crossing.source, crossing.destination) not in gray:
            refuse(crossing, f"is written at {next(iter(fifos))}.wr_bin, whose wr_gray does not cross to "
                             f"{crossing.destination} as a proven Gray bus")

    # every crossing: built in one of the files of its structure
    found = defaultdict(set)
    for crossing in checked:
        path = origin(netlist, crossing.unit)
        allowed = VERIFIED.get(crossing.structure, [])
        if not allowed:
            refuse(crossing, "has no verified structure")
        elif not path:
            refuse(crossing, "has no source location of its own or of its address drivers")
        elif not all(in_files(part, allowed) for part in path.split(" and ")):
            refuse(crossing, f"is built in {path}, not in {' or '.join(allowed)}")
        else:
            found[(crossing.structure, path)].add(crossing.unit)

    units = {crossing.unit for crossing in checked}
    for key in found:
        found[key] -= set(refusals)
    return found, {unit: refusals[unit] for unit in units if unit in refusals}, units


def compare_table(design, crossings, doc, lpf):
    """Count and bound of each row against the crossing list of the document."""
    errors = []
    summary = summarize(crossings)
    periods = read_lpf(lpf)
    check_periods(design, periods)
    bounds = row_bounds(design, crossings, periods)
    listed = read_document(doc)
    for key in sorted(set(summary) | set(listed), key=sort_key):
        count, expected = summary.get(key, 0), listed.get(key, (0, "", ""))[0]
        if count != expected:
            errors.append(f"{key[0]} -> {key[1]}, {key[2]}: {count} in the netlist, {expected} in {doc}")
        elif key in summary and listed[key][1] != bound_text(bounds[key]):
            errors.append(f"{key[0]} -> {key[1]}, {key[2]}: bound {bound_text(bounds[key])}, "
                          f"{listed[key][1] or 'nothing'} in {doc}")
    return errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="Yosys JSON netlist after synth_ecp5")
    parser.add_argument("--top", default="rphy_top")
    parser.add_argument("--scope", action="append", default=[],
                        help="hierarchy prefix of the cells to check (core.sram.); every cell if not given")
    parser.add_argument("--doc", help="document with the crossing list, whose counts and bounds must match")
    parser.add_argument("--lpf", default="constraints/rphy.lpf", help="constraints with the clock frequencies")
    arguments = parser.parse_args()

    try:
        design = Design(Netlist(arguments.netlist, arguments.top))
        crossings, errors = classify(design)
        found, refusals, units = check(design, crossings, arguments.scope)
        table_errors = compare_table(design, crossings, arguments.doc, arguments.lpf) if arguments.doc else []
    except CheckError as error:
        print(f"ERROR: {error}")
        print("structures: FAIL")
        return 1

    for error in errors:
        print(f"ERROR: {error}")
    for (structure, path), passed in sorted(found.items(), key=lambda item: (STRUCTURES.index(item[0][0]),
                                                                             item[0][1])):
        if passed:
            print(f"{structure:<38} {len(passed):>5}  {path}")
    for unit in sorted(refusals):
        for line in refusals[unit]:
            print(f"ERROR: {line}")
    for error in table_errors:
        print(f"ERROR: {error}")

    failures = len(refusals) + len(errors) + len(table_errors)
    if not units:
        print(f"ERROR: no crossing under {', '.join(arguments.scope) or 'the top'}")
        failures += 1
    print(f"{len(units) - len(refusals)} passed, {failures} failed")
    print("structures: FAIL" if failures else "structures: pass")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
