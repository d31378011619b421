#!/usr/bin/env python3
"""Logic held by each floorplan region of a synthesized netlist, against release 1.0's summary."""

import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from frozen import read_tables  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent

# The deepest instance below any prefix in release 1.0 is two levels down (the sides of the SRAM
# port's FIFOs, the return receiver's synchronizer, the framer FIFO's RAM blocks), so two levels
# name every instance that a region holds.
DEPTH = 2

# Synthesis names a cell after a nearby net, and a cell with no net of its own takes its name from a
# chain of cells that can start in another unit. Such cells drift in and out of a region with changes
# elsewhere: from run 25's netlist to the release's, with no RTL change inside any region, the sram
# region took in 193 more LUTs (335 to 528) and 148 more flip-flops (709 to 857, read DMA registers),
# and 39 framer flip-flops moved from asic1 to asic1_fifo. A flip-flop named after its own output
# keeps the name of its RTL signal, and those counts did not move at all. So the named registers, by
# source file, may move by a 64-bit pipeline stage or a tenth, the fabric cells by half their count
# (at least 64), and block RAMs and I/O cells not at all.
NAMED_REGISTER = re.compile(r"_TRELLIS_FF_Q(_\d+)?$")
CELL_IN_NAME = re.compile(r"_(LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD)_")
FABRIC = {"LUT4", "CCU2C", "TRELLIS_FF", "TRELLIS_DPR16X4"}
SLACK_CELLS = 64
SLACK_REGISTERS = 0.10
SLACK_FABRIC = 0.50


def read_netlist(path, renames):
    """Cell name, type and RTL source of every cell, and every scope path, of the top module."""
    with open(path) as handle:
        modules = json.load(handle)["modules"]
    tops = [module for module in modules.values() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        raise ValueError(f"{path}: {len(tops)} top modules")

    def renamed(name):
        for old, new in renames:
            if name.startswith(old):
                return new + name[len(old):]
        return name

    cells = []
    for name, cell in tops[0]["cells"].items():
        sources = cell.get("attributes", {}).get("src", "").split("|")
        rtl = [source.split(":")[0] for source in sources if source.startswith("rtl/")]
        cells.append((renamed(name), cell["type"], rtl[0] if rtl else "none"))

    # Yosys keeps the instance path of a flattened wire or cell in hdlname, space separated
    scopes = set()
    for table in ("netnames", "cells"):
        for item in tops[0][table].values():
            path = item.get("attributes", {}).get("hdlname", "").split(" ")
            if len(path) > 1:
                scopes.add(renamed(".".join(path[:-1]) + "."))
    return cells, scopes


def named_register(name):
    return NAMED_REGISTER.search(name) is not None and len(CELL_IN_NAME.findall(name)) == 1


def summarize(cells, scopes, regions):
    """Rows of region, kind, key and value."""
    rows = []
    for name, prefixes in regions:
        for scope in sorted(scopes):
            for prefix in prefixes:
                if scope.startswith(prefix) and scope[len(prefix):].count(".") <= DEPTH:
                    rows.append((name, "scope", scope.rstrip("."), "-"))
                    break

        held = [cell for cell in cells if cell[0].startswith(tuple(prefixes))]
        for kind, count in sorted(Counter(kind for _, kind, _ in held).items()):
            rows.append((name, "cells", kind, str(count)))
        registers = Counter(source for name, kind, source in held if kind == "TRELLIS_FF" and named_register(name))
        for source, count in sorted(registers.items()):
            rows.append((name, "registers", source, str(count)))
    return rows


def read_summary(path):
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4 or fields[1] not in ("scope", "cells", "registers"):
            raise ValueError(f"{path}:{number}: need region, scope/cells/registers, key and value, tab separated")
        if fields[1] != "scope" and not fields[3].isdigit():
            raise ValueError(f"{path}:{number}: count {fields[3]} is not a number")
        rows.append(tuple(fields))
    return rows


def read_changes(path):
    """RTL changes inside a region since release 1.0, each with its reason."""
    changes = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] == "scope" and len(fields) == 5:
            changes.append(("scope", fields[1], fields[2], fields[3], 0))
        elif fields[0] == "registers" and len(fields) == 6 and fields[4].isdigit():
            changes.append(("registers", fields[1], fields[2], fields[3], int(fields[4])))
        else:
            raise ValueError(f"{path}:{number}: need scope, region, old, new and reason, or registers, region, "
                             f"old file, new file, count and reason, tab separated")
        if not fields[-1].strip():
            raise ValueError(f"{path}:{number}: a change needs its reason")
    return changes


def apply_changes(reference, current, changes):
    """The reference with the listed changes made, and a failure for each change not seen."""
    rows = list(reference)
    failures = []
    for kind, region, old, new, count in changes:
        if kind == "scope":
            if old != "-":
                if (region, "scope", old, "-") not in rows:
                    failures.append(f"{region}: listed change of {old} does not match release 1.0")
                    continue
                rows.remove((region, "scope", old, "-"))
            if new != "-":
                if (region, "scope", new, "-") not in current:
                    failures.append(f"{region}: listed instance {new} is not in the netlist")
                    continue
                rows.append((region, "scope", new, "-"))
        else:
            # registers that a file gained in the region are listed with no file before
            counts = {key: int(value) for name, kind_, key, value in rows if name == region and kind_ == "registers"}
            if old != "-" and counts.get(old, 0) < count:
                failures.append(f"{region}: listed move of {count} registers from {old} exceeds release 1.0")
                continue
            rows = [row for row in rows if not (row[0] == region and row[1] == "registers" and row[2] in (old, new))]
            if old != "-" and counts[old] - count:
                rows.append((region, "registers", old, str(counts[old] - count)))
            if new != "-":
                rows.append((region, "registers", new, str(counts.get(new, 0) + count)))
    return rows, failures


def compare(reference, current):
    """Failures, and the number of items that passed."""
    failures, passed = [], 0
    regions = sorted({row[0] for row in reference} | {row[0] for row in current})
    for region in regions:
        before = {(kind, key): value for name, kind, key, value in reference if name == region}
        after = {(kind, key): value for name, kind, key, value in current if name == region}
        if not any(kind == "cells" for kind, _ in before):
            failures.append(f"{region}: not a region of release 1.0")
            continue
        if not any(kind == "cells" for kind, _ in after):
            failures.append(f"{region}: holds no cell")
            continue

        # instances
        lost = sorted(key for kind, key in before if kind == "scope" and (kind, key) not in after)
        added = sorted(key for kind, key in after if kind == "scope" and (kind, key) not in before)
        if lost or added:
            failures.append(f"{region}: instances differ, lost {lost or 'none'}, added {added or 'none'}")
        else:
            passed += 1

        # counts
        for kind, key in sorted(item for item in set(before) | set(after) if item[0] != "scope"):
            old, new = int(before.get((kind, key), 0)), int(after.get((kind, key), 0))
            share = SLACK_REGISTERS if kind == "registers" else SLACK_FABRIC if key in FABRIC else 0
            allowed = max(SLACK_CELLS, int(old * share)) if share else 0
            if abs(new - old) > allowed:
                failures.append(f"{region}: {kind} {key} {new}, release 1.0 {old}, allowed {allowed}")

            # A source file whose registers all leave or first enter a region is a unit that moved
            elif kind == "registers" and key != "none" and (old == 0) != (new == 0):
                failures.append(f"{region}: registers of {key} {new}, release 1.0 {old}")
            else:
                passed += 1
    return failures, passed


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, required=True, help="synth_ecp5 JSON netlist")
    parser.add_argument("--floorplan", type=Path, default=ROOT / "flow" / "floorplan.py")
    parser.add_argument("--summary", type=Path, default=ROOT / "flow" / "regions.tsv")
    parser.add_argument("--changes", type=Path, default=ROOT / "flow" / "region_changes.tsv",
                        help="RTL changes inside the regions since release 1.0, with their reasons")
    parser.add_argument("--write", action="store_true", help="print the summary of the netlist")
    parser.add_argument("--rename", action="append", default=[], metavar="OLD=NEW",
                        help="rename cells and instances that start with OLD before the check (planted fault)")
    arguments = parser.parse_args(argv)

    try:
        renames = [tuple(item.split("=", 1)) for item in arguments.rename]
        if any(len(pair) != 2 or not pair[0] for pair in renames):
            raise ValueError("--rename takes OLD=NEW")
        tables = read_tables(arguments.floorplan)
        regions = [(row[0], row[5]) for table in ("REGIONS", "RAM_REGIONS") for row in tables[table]]
        ram_regions = {row[0] for row in tables["RAM_REGIONS"]}
        cells, scopes = read_netlist(arguments.netlist, renames)
        current = summarize(cells, scopes, regions)
        reference = None if arguments.write else read_summary(arguments.summary)
        changes = [] if arguments.write else read_changes(arguments.changes)
    except (OSError, SyntaxError, ValueError, KeyError) as error:
        print(f"FAIL regions: {error}")
        print("0 passed, 1 failed")
        return 1

    if arguments.write:
        print("# Logic held by each floorplan region in release 1.0 (commit a536291), generated by")
        print("#   python3 flow/region_content.py --write --netlist <synth.json of make synth at a536291>"
              " > flow/regions.tsv")
        print("# region\tkind\tkey\tvalue")
        for row in current:
            print("\t".join(row))
        return 0

    # A block RAM region places only its block RAMs, so the logic named with its prefixes is free
    # and only the block RAM count and the instances are compared there.
    reference, current = (
        [row for row in rows if row[0] not in ram_regions or row[1] == "scope" or row[2] == "DP16KD"]
        for rows in (reference, current))
    reference, change_failures = apply_changes(reference, current, changes)
    failures, passed = compare(reference, current)
    failures = change_failures + failures
    passed += len(changes) - len(change_failures)
    for region, _ in regions:
        cells_held = sum(int(value) for name, kind, _, value in current if name == region and kind == "cells")
        instances = sum(1 for name, kind, _, _ in current if name == region and kind == "scope")
        print(f"region {region}: {cells_held} cells, {instances} instances")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{passed} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
