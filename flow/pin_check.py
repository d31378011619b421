#!/usr/bin/env python3
"""Pin constraints against the top-level ports, the pin plan and the package."""

import argparse
import csv
import json
import re
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

VCCIO = {
    "LVCMOS33": "3.3", "LVTTL33": "3.3", "LVCMOS25": "2.5", "LVCMOS18": "1.8",
    "LVCMOS15": "1.5", "LVCMOS12": "1.2", "LVDS": "2.5",
}
DIFFERENTIAL = {"LVDS"}
EDGE_BANKS = {2, 3, 6, 7}
DEVICE = "LFE5U-85F"
PACKAGE = "CABGA554"
COLUMNS = ("port", "pin", "bank", "standard", "direction", "clock", "slew", "drive", "pull",
           "complement", "function")


def default_iodb():
    ecppack = shutil.which("ecppack")
    if ecppack is None:
        return None
    return (Path(ecppack).resolve().parent.parent / "share" / "trellis" / "database" / "ECP5"
            / DEVICE / "iodb.json")


def parse_top(path, problems):
    text = path.read_text()
    match = re.search(r"module\s+rphy_top\s*\((.*?)\);", text, re.S)
    if not match:
        problems.append(f"{path}: no port list for module rphy_top")
        return {}
    ports = {}
    header = re.sub(r"//[^\n]*", "", match.group(1))
    for declaration in header.split(","):
        declaration = declaration.strip()
        if not declaration:
            continue
        found = re.fullmatch(r"(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)",
                             declaration)
        if not found:
            problems.append(f"{path}: cannot parse port declaration '{declaration}'")
            continue
        direction = {"input": "in", "output": "out", "inout": "inout"}[found.group(1)]
        name = found.group(4)
        if found.group(2) is None:
            ports[name] = direction
        else:
            high, low = int(found.group(2)), int(found.group(3))
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{bit}]"] = direction

    # An output that the top assigns 'z' is released at its pad, and the table says tristate
    body = re.sub(r"//[^\n]*", "", text[match.end():])
    for name in re.findall(r"\bassign\s+(\w+)\s*=[^;]*'[bB]z\b", body):
        if ports.get(name) == "out":
            ports[name] = "tristate"
        else:
            problems.append(f"{path}: {name} is released with 'z' but is not a one-bit output")
    return ports


def parse_lpf(path, problems):
    locate, iobuf, frequency = {}, {}, set()
    text = re.sub(r"(#|//)[^\n]*", "", path.read_text())
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        found = re.fullmatch(r'LOCATE COMP "([^"]+)" SITE "([^"]+)"', statement)
        if found:
            locate.setdefault(found.group(1), []).append(found.group(2))
            continue
        found = re.fullmatch(r'IOBUF PORT "([^"]+)"((?: \w+=\w+)*)', statement)
        if found:
            settings = dict(item.split("=") for item in found.group(2).split())
            if found.group(1) in iobuf:
                problems.append(f"lpf: port {found.group(1)} has more than one IOBUF")
            iobuf[found.group(1)] = settings
            continue
        found = re.fullmatch(r'FREQUENCY (PORT|NET) "([^"]+)" [0-9.]+ MHz', statement)
        if found:
            frequency.add((found.group(1), found.group(2)))
            continue
        problems.append(f"lpf: unparsed statement '{statement}'")
    return locate, iobuf, frequency


def table_body(path, title, problems):
    lines = path.read_text().splitlines()
    try:
        start = next(i for i, line in enumerate(lines) if line.startswith(f".. csv-table:: {title}"))
    except StopIteration:
        problems.append(f"{path}: no '{title}' csv-table")
        return []
    body = []
    for line in lines[start + 1:]:
        if line.strip() == "" and body:
            break
        if line.startswith("   :") or line.strip() == "":
            continue
        if not line.startswith("   "):
            break
        body.append(line.strip())
    return list(csv.reader(body, skipinitialspace=True))


def parse_banks(path, problems):
    banks = {}
    for row in table_body(path, "Bank usage", problems):
        if row and row[0] == "Total":
            continue
        if len(row) != 7 or not row[0].isdigit():
            problems.append(f"{path}: unparsed bank table row: {row}")
            continue
        banks[int(row[0])] = {"vccio": row[2].removesuffix(" V"), "total": row[3], "used": row[4],
                              "free": row[5]}
    return banks


def parse_doc(path, problems):
    rows = {}
    for row in table_body(path, "Pin plan", problems):
        if len(row) != len(COLUMNS):
            problems.append(f"{path}: pin table row has {len(row)} columns, not {len(COLUMNS)}: {row}")
            continue
        if row[0] in rows:
            problems.append(f"doc: port {row[0]} listed twice")
        rows[row[0]] = dict(zip(COLUMNS, row))
    return rows


def expected_settings(direction, standard, settings):
    """Slew, drive and pull or termination as the pin table writes them."""
    driven = direction != "in" and standard not in DIFFERENTIAL
    slew = settings.get("SLEWRATE", "-").lower() if driven else "-"
    if not driven:
        drive = "-"
    elif "DRIVE" in settings:
        drive = f"{settings['DRIVE']} mA"
    else:
        drive = "default"
    if standard in DIFFERENTIAL:
        pull = f"{settings['DIFFRESISTOR']} ohm" if "DIFFRESISTOR" in settings else "-"
    else:
        pull = settings.get("PULLMODE", "-").lower()
    return {"slew": slew, "drive": drive, "pull": pull}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lpf", type=Path, default=ROOT / "constraints" / "rphy.lpf")
    parser.add_argument("--top", type=Path, default=ROOT / "rtl" / "rphy_top.sv")
    parser.add_argument("--doc", type=Path, default=ROOT / "doc" / "pin_plan.rst")
    parser.add_argument("--iodb", type=Path, default=default_iodb())
    args = parser.parse_args()

    problems = []
    for label, path in (("lpf", args.lpf), ("top", args.top), ("doc", args.doc), ("iodb", args.iodb)):
        if path is None or not path.is_file():
            problems.append(f"{label}: file not found: {path}")
    if problems:
        print("\n".join(problems))
        return 1

    ports = parse_top(args.top, problems)
    locate, iobuf, frequency = parse_lpf(args.lpf, problems)
    doc = parse_doc(args.doc, problems)
    banks = parse_banks(args.doc, problems)
    iodb = json.loads(args.iodb.read_text())
    package = iodb["packages"][PACKAGE]
    metadata = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    if not ports:
        problems.append("top: no ports found")

    # Every port bit placed once, with a standard
    for port in ports:
        sites = locate.get(port, [])
        if len(sites) != 1:
            problems.append(f"lpf: port {port} has {len(sites)} LOCATE constraints")
        if "IO_TYPE" not in iobuf.get(port, {}):
            problems.append(f"lpf: port {port} has no IO_TYPE")
        if port not in doc:
            problems.append(f"doc: port {port} missing from the pin table")
    for name in set(locate) | set(iobuf) | set(doc):
        if name not in ports:
            problems.append(f"constraint or table entry for unknown port {name}")

    # Pins exist, are used once, and keep differential complements free
    used = {}
    bank_types = {}
    for port, sites in sorted(locate.items()):
        for pin in sites:
            if pin in used:
                problems.append(f"lpf: pin {pin} used by {used[pin]} and {port}")
            used[pin] = port
    for port, sites in sorted(locate.items()):
        if len(sites) != 1 or port not in ports:
            continue
        pin = sites[0]
        if pin not in package:
            problems.append(f"lpf: pin {pin} of {port} is not in {DEVICE} {PACKAGE}")
            continue
        location = package[pin]
        info = metadata[(location["row"], location["col"], location["pio"])]
        bank = info["bank"]
        standard = iobuf.get(port, {}).get("IO_TYPE")
        if standard not in VCCIO:
            problems.append(f"lpf: port {port} has unknown IO_TYPE {standard}")
        else:
            bank_types.setdefault(bank, {}).setdefault(VCCIO[standard], []).append(port)
        complement = "-"
        if standard in DIFFERENTIAL:
            if location["pio"] != "A" or bank not in EDGE_BANKS:
                problems.append(f"lpf: {standard} port {port} on {pin} is not the true pin of an "
                                f"A/B pair in banks 2, 3, 6 or 7")
            else:
                for other, spot in package.items():
                    if (spot["row"], spot["col"], spot["pio"]) == (location["row"], location["col"], "B"):
                        complement = other
                        if other in used:
                            problems.append(f"lpf: pin {other} ({used[other]}) is the complement of "
                                            f"{port} on {pin}")
        row = doc.get(port)
        if row is not None:
            if row["pin"] != pin:
                problems.append(f"doc: {port} on {row['pin']}, lpf on {pin}")
            if row["bank"] != str(bank):
                problems.append(f"doc: {port} in bank {row['bank']}, package says bank {bank}")
            if row["standard"] != standard:
                problems.append(f"doc: {port} standard {row['standard']}, lpf {standard}")
            if row["direction"] != ports[port]:
                problems.append(f"doc: {port} direction {row['direction']}, top {ports[port]}")
            if row["clock"] == port and ("PORT", port) not in frequency:
                problems.append(f"lpf: clock input {port} has no FREQUENCY")
            settings = expected_settings(ports[port], standard, iobuf.get(port, {}))
            settings["complement"] = complement
            settings["function"] = info.get("function", "-")
            for column, value in settings.items():
                if row[column] != value:
                    problems.append(f"doc: {port} {column} {row[column]}, lpf and package give {value}")

    # One VCCIO per bank
    for bank, supplies in sorted(bank_types.items()):
        if len(supplies) > 1:
            detail = ", ".join(f"{volts} V ({supplies[volts][0]} ...)" for volts in sorted(supplies))
            problems.append(f"bank {bank} mixes VCCIO {detail}")

    # Bank table: pins in the package, pins used with LVDS complements, and VCCIO
    in_package = {}
    for spot in package.values():
        bank = metadata[(spot["row"], spot["col"], spot["pio"])]["bank"]
        in_package[bank] = in_package.get(bank, 0) + 1
    pins_used = {}
    for port, sites in locate.items():
        if len(sites) != 1 or sites[0] not in package or port not in ports:
            continue
        spot = package[sites[0]]
        bank = metadata[(spot["row"], spot["col"], spot["pio"])]["bank"]
        pair = iobuf.get(port, {}).get("IO_TYPE") in DIFFERENTIAL
        pins_used[bank] = pins_used.get(bank, 0) + (2 if pair else 1)
    for bank in sorted(set(in_package) - set(banks)):
        problems.append(f"doc: bank {bank} missing from the bank table")
    for bank, row in sorted(banks.items()):
        if bank not in in_package:
            problems.append(f"doc: bank {bank} is not in {DEVICE} {PACKAGE}")
            continue
        used_here = pins_used.get(bank, 0)
        expected = {"total": str(in_package[bank]), "used": str(used_here),
                    "free": str(in_package[bank] - used_here)}
        for column, value in expected.items():
            if row[column] != value:
                problems.append(f"doc: bank {bank} {column} {row[column]}, lpf and package give {value}")
        supplies = bank_types.get(bank, {})
        if supplies and row["vccio"] not in supplies:
            problems.append(f"doc: bank {bank} VCCIO {row['vccio']} V, its pins need "
                            f"{', '.join(sorted(supplies))} V")

    for problem in problems:
        print(problem)
    if not problems:
        print(f"pin check passed: {len(ports)} port bits, {len(bank_types)} banks")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
