#!/usr/bin/env python3
"""Frozen pins, clocks and floorplan tables against the digests of release 1.0."""

import argparse
import ast
import hashlib
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLES = ("REGIONS", "RAM_REGIONS")


def digest(data):
    return hashlib.sha256(data).hexdigest()


def read_tables(path):
    """REGIONS and RAM_REGIONS of a floorplan script, evaluated, by table name."""
    tree = ast.parse(path.read_text(), str(path))
    tables = {}
    for node in tree.body:
        if not isinstance(node, ast.Assign):
            continue
        for target in node.targets:
            if not isinstance(target, ast.Name) or target.id not in TABLES:
                continue
            if target.id in tables:
                raise ValueError(f"{path}: {target.id} is assigned twice")

            # The prefix lists are built with range() and str.format, so the table is evaluated
            # with nothing else in reach and compared as the rows that nextpnr will see.
            expression = compile(ast.Expression(node.value), str(path), "eval")
            try:
                value = eval(expression, {"__builtins__": {"range": range}})
            except Exception as error:
                raise ValueError(f"{path}:{node.lineno}: {target.id} cannot be evaluated alone ({error})")
            tables[target.id] = value
    for name in TABLES:
        if name not in tables:
            raise ValueError(f"{path}: no assignment of {name} at the top level")
    return tables


def canonical_row(row, table):
    if not (isinstance(row, tuple) and len(row) == 6 and isinstance(row[5], list)):
        raise ValueError(f"{table}: row {row!r} is not (name, x0, y0, x1, y1, prefixes)")
    name, x0, y0, x1, y1, prefixes = row
    return [name, x0, y0, x1, y1, sorted(prefixes)]


def items(lpf, floorplan):
    """Digest of every frozen item: the constraint file, each table, and each table row."""
    result = {"constraints/rphy.lpf": digest(lpf.read_bytes())}
    for table, rows in read_tables(floorplan).items():
        canonical = [canonical_row(row, table) for row in rows]

        # Row order is kept, because a cell that two regions match goes to the later one
        result[table] = digest(json.dumps(canonical).encode())
        for row in canonical:
            result[f"{table}/{row[0]}"] = digest(json.dumps(row).encode())
    return result


def read_reference(path):
    reference = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 2 or len(fields[1]) != 64:
            raise ValueError(f"{path}:{number}: need an item and its sha256, tab separated")
        reference[fields[0]] = fields[1]
    if "constraints/rphy.lpf" not in reference or not all(table in reference for table in TABLES):
        raise ValueError(f"{path}: the constraint file or a table has no digest")
    return reference


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lpf", type=Path, default=ROOT / "constraints" / "rphy.lpf")
    parser.add_argument("--floorplan", type=Path, default=ROOT / "flow" / "floorplan.py")
    parser.add_argument("--reference", type=Path, default=ROOT / "flow" / "frozen.tsv")
    parser.add_argument("--write", action="store_true", help="print the reference table of the given files")
    arguments = parser.parse_args(argv)

    try:
        current = items(arguments.lpf, arguments.floorplan)
        reference = None if arguments.write else read_reference(arguments.reference)
    except (OSError, SyntaxError, ValueError) as error:
        print(f"FAIL frozen: {error}")
        print("0 passed, 1 failed")
        return 1

    if arguments.write:
        print("# Frozen content of release 1.0 (commit a536291), generated from that commit's files by")
        print("#   git show a536291:constraints/rphy.lpf > rphy.lpf")
        print("#   git show a536291:flow/floorplan.py > floorplan.py")
        print("#   python3 flow/frozen.py --write --lpf rphy.lpf --floorplan floorplan.py > flow/frozen.tsv")
        print("# item\tsha256")
        for item, value in current.items():
            print(f"{item}\t{value}")
        return 0

    passed = failed = 0
    for item, value in reference.items():
        if item not in current:
            print(f"FAIL {item}: missing, release 1.0 has it")
            failed += 1
        elif current[item] != value:
            print(f"FAIL {item}: content differs from release 1.0")
            failed += 1
        else:
            print(f"PASS {item}")
            passed += 1
    for item in current:
        if item not in reference:
            print(f"FAIL {item}: not in release 1.0")
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
