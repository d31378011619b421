#!/usr/bin/env python3
"""Clock timing of nextpnr-ecp5 runs against the constraint targets."""
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import clock_table  # noqa: E402

MAX_FREQUENCY = re.compile(
    r"^(Info|Warning|ERROR): Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)$")
RELATED_FREQUENCY = re.compile(
    r"^(Info|Warning|ERROR): Max frequency for\s+(\S+ \S+)\s+->\s+(\S+ \S+): ([0-9.]+|inf) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)$")
NO_PATHS = re.compile(r"^Info: Clock '([^']+)' has no interior paths$")
HOLD_COUNT = re.compile(r"^Info: (\d+) Hold/min time violations")
HOLD_PATH = re.compile(
    r"^(?:Warning|ERROR): Hold/min time violation for (?:clock '([^']+)'|path '([^']+)' -> '([^']+)'):$")

# Cells that pass a clock on unchanged, by input and output pin
CLOCK_BUFFERS = {"DCCA": ("CLKI", "CLKO"), "ECLKSYNCB": ("ECLKI", "ECLKO"), "TRELLIS_IO": ("B", "O")}

# Hard clock inputs that nextpnr does not time against fabric logic
HARD_CLOCK_PINS = {
    ("EHXPLLL", "CLKI"), ("EHXPLLL", "CLKFB"), ("CLKDIVF", "CLKI"),
    ("ODDRX2F", "ECLK"), ("IDDRX2F", "ECLK"), ("ODDR71B", "ECLK"), ("IDDR71B", "ECLK"),
    ("ECLKBRIDGECS", "CLK0"), ("ECLKBRIDGECS", "CLK1"),
}


class ReportError(Exception):
    pass


def domain_name(name):
    if name.startswith("$glbnet$"):
        name = name[len("$glbnet$"):]
    if name.endswith("$TRELLIS_IO_IN"):
        name = name[:-len("$TRELLIS_IO_IN")]
    return name


class Netlist:
    """Clock nets of a synthesized Yosys JSON netlist."""

    def __init__(self, path, top):
        with open(path) as handle:
            modules = json.load(handle).get("modules", {})
        if top not in modules:
            raise ReportError(f"{path}: no module {top}")
        module = modules[top]
        self.names = {}
        for name, net in module.get("netnames", {}).items():
            for index, bit in enumerate(net["bits"]):
                self.names.setdefault(bit, []).append(name if len(net["bits"]) == 1 else f"{name}[{index}]")
                if len(net["bits"]) == 1:
                    self.names[bit].append(f"{name}[0]")
        self.bits = {}
        for bit, names in self.names.items():
            for name in names:
                self.bits.setdefault(name, bit)
        self.loads = {}
        for cell in module.get("cells", {}).values():
            directions = cell.get("port_directions", {})
            for pin, bits in cell.get("connections", {}).items():
                if directions.get(pin) == "input":
                    for bit in bits:
                        self.loads.setdefault(bit, []).append((cell, pin))

    def trace(self, name):
        """Names of the net after clock buffers, and the hard pins it reaches."""
        if name not in self.bits:
            return None, None
        aliases, hard, pending, seen = [], set(), [self.bits[name]], set()
        fabric = False
        while pending:
            bit = pending.pop()
            if bit in seen:
                continue
            seen.add(bit)
            aliases += self.names.get(bit, [])
            for cell, pin in self.loads.get(bit, []):
                buffer = CLOCK_BUFFERS.get(cell["type"])
                if buffer and buffer[0] == pin:
                    pending += cell["connections"].get(buffer[1], [])
                elif (cell["type"], pin) in HARD_CLOCK_PINS:
                    hard.add(f"{cell['type']}.{pin}")
                else:
                    fabric = True
        return aliases, (None if fabric or not hard else sorted(hard))


def read_run(directory):
    run = {"name": os.path.basename(os.path.normpath(directory)), "problems": []}
    status_path = os.path.join(directory, "status")
    if os.path.exists(status_path):
        with open(status_path) as handle:
            text = handle.read().strip()
        if not text.lstrip("-").isdigit():
            raise ReportError(f"{status_path}: unparsed status: {text}")
        if int(text) != 0:
            run["problems"].append(f"nextpnr exit status {text}")

    report_path = os.path.join(directory, "report.json")
    with open(report_path) as handle:
        report = json.load(handle)
    if "fmax" not in report:
        raise ReportError(f"{report_path}: no fmax section")
    run["fmax"] = {}
    for name, entry in report["fmax"].items():
        if "achieved" not in entry or "constraint" not in entry:
            raise ReportError(f"{report_path}: fmax entry {name} lacks achieved or constraint")
        run["fmax"][domain_name(name)] = (float(entry["achieved"]), float(entry["constraint"]))

    log_path = os.path.join(directory, "pnr.log")
    with open(log_path) as handle:
        lines = handle.read().splitlines()
    finals = [i for i, line in enumerate(lines) if line.strip() in ("Info: Routing complete.", "Info: Router2 time")]
    if not finals:
        raise ReportError(f"{log_path}: no routing section")
    run["errors"] = [line for line in lines if line.startswith("ERROR:")]
    run["log_fmax"], run["no_paths"], run["hold"], run["related"] = {}, set(), {}, []
    hold_total = 0
    for line in lines[finals[-1]:]:
        if "Max frequency for clock" in line:
            match = MAX_FREQUENCY.match(line)
            if not match:
                raise ReportError(f"{log_path}: unparsed line: {line}")
            run["log_fmax"][domain_name(match.group(2))] = match.group(4)
        elif "Max frequency for" in line:
            match = RELATED_FREQUENCY.match(line)
            if not match:
                raise ReportError(f"{log_path}: unparsed line: {line}")
            run["related"].append((match.group(2), match.group(3), match.group(4), match.group(5), match.group(6)))
        elif "has no interior paths" in line:
            match = NO_PATHS.match(line)
            if not match:
                raise ReportError(f"{log_path}: unparsed line: {line}")
            run["no_paths"].add(domain_name(match.group(1)))
        elif "Hold/min time violations" in line:
            match = HOLD_COUNT.match(line)
            if not match:
                raise ReportError(f"{log_path}: unparsed line: {line}")
            hold_total = int(match.group(1))
        elif "Hold/min time violation for" in line:
            match = HOLD_PATH.match(line)
            if not match:
                raise ReportError(f"{log_path}: unparsed line: {line}")
            clock = domain_name((match.group(1) or match.group(3)).split(" ", 1)[-1])
            run["hold"][clock] = run["hold"].get(clock, 0) + 1
    if not run["log_fmax"] and not run["no_paths"]:
        raise ReportError(f"{log_path}: no timing results after routing")
    run["hold_total"] = hold_total
    return run


def judge(run, targets, netlist, margin=0.0):
    """Rows of the clock table, whether every clock meets its target, and whether every clock with
    fabric paths has at least `margin` ns of setup slack."""
    rows, passed = [], not run["problems"] and not run["errors"]
    slacks, margin_met = {}, passed
    domains = dict(run["fmax"])
    for clock, target in targets.items():
        names = [clock]
        hard = None
        if netlist:
            aliases, hard = netlist.trace(clock)
            names += aliases or []
        found = next((n for n in names if n in domains), None)
        hold = sum(run["hold"].get(n, 0) for n in set(names))
        if found:
            achieved, constraint = domains[found]
            setup = 1000.0 / target - 1000.0 / achieved
            ok = achieved >= target and constraint >= target * 0.999 and hold == 0
            slacks[clock] = setup
            margin_met = margin_met and ok and round(setup, 3) >= margin
            note = "" if constraint >= target * 0.999 else f"nextpnr target {constraint:.2f} MHz"
            rows.append((clock, f"{target:.2f}", f"{achieved:.2f}", f"{setup:.3f}", str(hold), "met" if ok else "MISSED", note))
        elif any(n in run["no_paths"] for n in names):
            ok = hold == 0
            rows.append((clock, f"{target:.2f}", "-", "-", str(hold), "met" if ok else "MISSED", "no interior paths"))
        elif hard:
            ok = True
            rows.append((clock, f"{target:.2f}", "-", "-", "-", "met", "only hard clock inputs: " + ", ".join(hard)))
        else:
            ok = False
            rows.append((clock, f"{target:.2f}", "-", "-", "-", "MISSING", "not in the report"))
        passed = passed and ok
    unmatched_hold = run["hold_total"] - sum(run["hold"].values())
    if run["hold_total"] and unmatched_hold > 0:
        passed = False
    for start, end, achieved, verdict, target in run["related"]:
        if verdict != "PASS":
            passed = False
    run["slacks"] = slacks
    run["margin_met"] = margin_met and passed
    return rows, passed


def print_margin(runs, targets, margin):
    """Setup slack of every clock on every run beside the margin."""
    print(f"setup slack in ns against a margin of {margin:.3f} ns")
    header = ["clock"] + [run["name"] for run in runs] + ["margin"]
    rows = []
    for clock in targets:
        cells = [f"{run['slacks'][clock]:.3f}" if clock in run["slacks"] else "-" for run in runs]
        held = all(clock not in run["slacks"] or round(run["slacks"][clock], 3) >= margin for run in runs)
        rows.append([clock] + cells + ["met" if held else "MISSED"])
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    for row in [header] + rows:
        print("  " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())


def print_run(run, rows, passed):
    print(f"{run['name']}: {'met' if passed else 'NOT MET'}")
    header = ("clock", "target MHz", "achieved MHz", "setup slack ns", "hold violations", "result", "note")
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    for row in [header] + rows:
        print("  " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    for start, end, achieved, verdict, target in run["related"]:
        print(f"  related {start} -> {end}: {achieved} MHz, {verdict} at {target} MHz")
    if run["hold_total"]:
        print(f"  {run['hold_total']} hold violations in total")
    for problem in run["problems"] + run["errors"]:
        print(f"  {problem}")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spec", help="specification file whose clock plan gives the targets")
    parser.add_argument("--lpf", help="constraint file whose FREQUENCY lines are the targets")
    parser.add_argument("--clock", action="append", default=[], metavar="NAME=MHZ")
    parser.add_argument("--netlist", help="synthesized JSON netlist, to follow clock buffers")
    parser.add_argument("--top", default="rphy_top")
    parser.add_argument("--run", action="append", required=True, metavar="DIR",
                        help="folder with report.json, pnr.log and status; the first is the committed seed")
    parser.add_argument("--margin", type=float, metavar="NS",
                        help="every run must meet every clock with at least this setup slack")
    arguments = parser.parse_args(argv)

    try:
        # Every source can only raise a clock's target, so a lowered constraint eases nothing
        targets = clock_table.spec_clocks(arguments.spec) if arguments.spec else {}
        extra = clock_table.lpf_clocks(arguments.lpf) if arguments.lpf else {}
        for item in arguments.clock:
            name, _, value = item.partition("=")
            try:
                extra[name] = float(value)
            except ValueError:
                raise ReportError(f"unparsed clock target: {item}")
        for name, value in extra.items():
            targets[name] = max(targets.get(name, 0.0), value)
        if not targets:
            raise ReportError("no clock targets given")
        netlist = Netlist(arguments.netlist, arguments.top) if arguments.netlist else None
        runs = [read_run(directory) for directory in arguments.run]
    except (OSError, ValueError, KeyError, ReportError, clock_table.TableError) as error:
        print(f"timing_report: {error}", file=sys.stderr)
        return 2

    results = []
    for run in runs:
        rows, passed = judge(run, targets, netlist, arguments.margin or 0.0)
        print_run(run, rows, passed)
        results.append(passed)

    if arguments.margin is not None:
        print_margin(runs, targets, arguments.margin)
        held = sum(run["margin_met"] for run in runs)
        print(f"margin of {arguments.margin:.3f} ns: {held} of {len(runs)} runs met every clock with it")
        return 0 if held == len(runs) else 1

    # The committed seed must close, and one other seed when several are given
    others = results[1:]
    closed = results[0] and (not others or any(others))
    if len(results) > 1:
        print(f"committed seed {'met' if results[0] else 'NOT MET'}, {sum(others)} of {len(others)} other seeds met")
    return 0 if closed else 1


if __name__ == "__main__":
    sys.exit(main())
