#!/usr/bin/env python3
"""Reset-domain crossings of the synthesized netlist: asynchronous clears asserted from another clock."""
import argparse
import json
import re
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_crossings import GENERATED, CheckError, Design, Netlist, csv_table, domain_order, is_constant  # noqa: E402

# listed crossings
TABLE_TITLE = "Listed reset-domain crossings"
TABLE_COLUMNS = ("Clear", "Origin", "Reason")
EVERY = "every"
SHOWN = 12
BIT_INDEX = re.compile(r"\[\d+\]$")
LIBRARY = re.compile(r"/share/yosys/")


def read_listed(path):
    """Origins whose assertion the document accepts, by clear (or every clear), each with its reason."""
    listed = {}
    for number, text, fields in csv_table(path, TABLE_TITLE, TABLE_COLUMNS):
        fields = [field.strip() for field in fields]
        if len(fields) != len(TABLE_COLUMNS) or not all(fields):
            raise CheckError(f"{path}:{number}: unparsed row, need a clear, an origin and a reason: {text}")
        key = (fields[0].strip("`"), fields[1].strip("`"))
        if key in listed:
            raise CheckError(f"{path}:{number}: {key[1]} at {key[0]} listed twice")
        listed[key] = fields[2]
    if not listed:
        raise CheckError(f"{path}: the table of listed crossings is empty")
    return listed


# generic flip-flops as Yosys leaves them before technology mapping
GENERIC_FLOPS = {"$dff": (False, False), "$dffe": (False, True), "$adff": (True, False), "$adffe": (True, True)}
FF_PINS = {"CLK": "input", "DI": "input", "CE": "input", "LSR": "input", "Q": "output"}


def rising(parameters):
    value = str(parameters.get("CLK_POLARITY", "1")).strip()
    return int(value, 2) != 0 if set(value) <= {"0", "1"} else int(value) != 0


def lower_generic_flops(module):
    """Splits $dff, $dffe, $adff and $adffe cells into one TRELLIS_FF a bit, so both netlists read alike."""
    for name in [name for name, cell in module.get("cells", {}).items() if cell["type"] in GENERIC_FLOPS]:
        cell = module["cells"].pop(name)
        asynchronous, enabled = GENERIC_FLOPS[cell["type"]]
        connections = cell["connections"]
        for index, (data, output) in enumerate(zip(connections["D"], connections["Q"])):
            module["cells"][f"{name}[{index}]" if len(connections["Q"]) > 1 else name] = {
                "type": "TRELLIS_FF",
                "parameters": {"CLKMUX": "CLK" if rising(cell.get("parameters", {})) else "INV",
                               "CEMUX": "CE" if enabled else "1",
                               "SRMODE": "ASYNC" if asynchronous else "LSR_OVER_CE"},
                "attributes": cell.get("attributes", {}),
                "port_directions": FF_PINS,
                "connections": {"CLK": connections["CLK"], "DI": [data],
                                "CE": connections["EN"] if enabled else ["1"],
                                "LSR": connections["ARST"] if asynchronous else ["0"], "Q": [output]}}


class Resets:
    def __init__(self, design):
        self.design = design
        netlist = design.netlist
        self.clears = defaultdict(lambda: defaultdict(set))  # clear bit -> domain -> cells it clears
        self.cell_clears = defaultdict(set)                  # cell -> its clear bits
        self.samples = defaultdict(list)                     # data input bit -> (cell, domain)
        for cell_name, pin, bit, clock_pin, role in design.endpoints:
            domain = design.cell_domain[(cell_name, clock_pin)]
            if role == "reset":
                self.clears[bit][domain].add(cell_name)
                self.cell_clears[cell_name].add(bit)
            elif role == "data":
                self.samples[bit].append((cell_name, domain))
        self.fanout = defaultdict(list)
        for output, inputs in design.comb.items():
            for bit in set(inputs):
                self.fanout[bit].append(output)
        self.outputs = defaultdict(list)
        for bit, (cell_name, _, _) in design.source.items():
            self.outputs[cell_name].append(bit)
        self.origin_memo = {}
        self.stage_memo = {}

    def stage(self, cell_name):
        """The clear of a reset stage, or None. A stage is a flip-flop with an asynchronous clear
        whose data comes only from constants, from that clear or from an earlier stage on it,
        so it asserts through that clear alone."""
        if cell_name in self.stage_memo:
            return self.stage_memo[cell_name]
        self.stage_memo[cell_name] = None
        netlist = self.design.netlist
        cell = netlist.cells[cell_name]
        if cell["type"] != "TRELLIS_FF" or str(cell["parameters"].get("SRMODE", "")).strip() != "ASYNC":
            return None
        clear = netlist.pin_bit(cell_name, "LSR")
        if is_constant(clear):
            return None
        allowed = self.cone(clear)
        for bit in self.cone(netlist.pin_bit(cell_name, "DI")):
            if bit in allowed:
                continue
            source = self.design.source.get(bit)
            if not source or source[0] == cell_name or self.stage(source[0]) != clear:
                return None
        self.stage_memo[cell_name] = clear
        return clear

    def async_clear(self, cell_name):
        """The asynchronous clear of a flip-flop, or None."""
        netlist = self.design.netlist
        cell = netlist.cells[cell_name]
        if cell["type"] != "TRELLIS_FF" or str(cell["parameters"].get("SRMODE", "")).strip() != "ASYNC":
            return None
        clear = netlist.pin_bit(cell_name, "LSR")
        return None if is_constant(clear) else clear

    def cone(self, bit):
        """Register outputs and undriven or hard-cell bits behind a bit, through combinational cells."""
        found = set()
        stack = [bit]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen or is_constant(current):
                continue
            seen.add(current)
            if current in self.design.source or current not in self.design.comb:
                found.add(current)
                continue
            stack.extend(self.design.comb[current])
        return found

    def origins(self, bit, domain):
        """Registers, ports and hard-cell outputs whose assertion reaches a clear of the domain,
        traced through combinational cells and through the reset stages of that domain."""
        key = (bit, domain)
        if key in self.origin_memo:
            return self.origin_memo[key]
        self.origin_memo[key] = frozenset()
        design, netlist = self.design, self.design.netlist
        found = set()
        for start in self.cone(bit):
            if start in design.source:
                cell_name, clock_pin, _ = design.source[start]
                owner = design.cell_domain[(cell_name, clock_pin)]
                clear = self.stage(cell_name) if owner == domain else None
                if clear is not None:
                    found |= self.origins(clear, domain)
                else:
                    found.add((netlist.cell_label(cell_name), owner))
                    # A register of the domain with an asynchronous clear of its own also asserts
                    # the moment that clear does, whatever its data.
                    own = self.async_clear(cell_name) if owner == domain else None
                    if own is not None:
                        found |= self.origins(own, domain)
            elif start in netlist.port_bits:
                found.add((netlist.port_bits[start], None))
            elif start in netlist.driver:
                cell_name, pin, _ = netlist.driver[start]
                found.add((f"{cell_name}.{pin}", None))
            else:
                found.add((netlist.label(start), None))
        self.origin_memo[key] = frozenset(found)
        return self.origin_memo[key]

    def loads(self, cells, domain):
        """Flip-flops and RAMs of the domain that sample any of the cells, through combinational cells."""
        start = [bit for cell_name in cells for bit in self.outputs[cell_name]]
        seen = set()
        found = set()
        while start:
            bit = start.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for cell_name, owner in self.samples.get(bit, []):
                if owner == domain:
                    found.add(cell_name)
            start.extend(self.fanout.get(bit, []))
        return found


def check(design, listed):
    """Each clear whose assertion comes from outside its domain, with its foreign origins and the
    loads that the same assertion does not clear."""
    resets = Resets(design)
    netlist = design.netlist
    if not resets.clears:
        raise CheckError("no asynchronous clear in the netlist")
    used = set()
    crossings = []
    outside = defaultdict(set)
    for clear, domains in resets.clears.items():
        label = netlist.label(clear)
        for domain, cells in domains.items():
            origins = resets.origins(clear, domain)
            if any(owner != domain for _, owner in origins):
                outside[domain].add(clear)
            foreign = set()
            for name, owner in origins:
                if owner == domain:
                    continue
                key = next((key for key in ((label, name), (EVERY, name)) if key in listed), None)
                if key:
                    used.add(key)
                else:
                    foreign.add((name, owner))
            if foreign:
                crossings.append((clear, domain, cells, foreign))

    results = []
    for clear, domain, cells, foreign in crossings:
        # A clear that comes with every other clear of its domain asserted from outside puts the
        # whole domain in reset, so its data registers may take any value meanwhile.
        whole = all(foreign <= resets.origins(other, domain) for other in outside[domain])
        cleared = {cell_name for cell_name in cells if resets.stage(cell_name) != clear}
        if not cleared:
            continue
        unreset = []
        for load in sorted(resets.loads(cleared, domain) - cleared):
            own = resets.cell_clears.get(load, set())
            if any(foreign <= resets.origins(other, domain) for other in own):
                continue
            if not own and whole:
                continue
            unreset.append(load)
        results.append((netlist.label(clear), domain, cleared, foreign, unreset))
    return results, used


def location(cell):
    """File and line where a cell was written, leaving out the tool's mapping libraries."""
    for place in str(cell.get("attributes", {}).get("src", "")).split("|"):
        if place and not LIBRARY.search(place):
            return re.sub(r"(:\d+)\.\d+(-[\d.]+)?$", r"\1", place)
    return None


def group(netlist, cells, placed=False):
    """Registers by name with bit indices dropped, or by instance and source line where Yosys
    made the name up, each with its count."""
    counts = defaultdict(int)
    for cell_name in cells:
        label = netlist.cell_label(cell_name)
        if GENERATED.search(label):
            instance = label.rsplit(".", 1)[0] if "." in label else "top"
            label = f"{instance} at {location(netlist.cells[cell_name]) or 'no source'}"
        else:
            label = BIT_INDEX.sub("", label)
            place = location(netlist.cells[cell_name])
            if placed and place:
                label += f" at {place}"
        counts[label] += 1
    return sorted(counts.items())


def load_text(netlist, cells):
    return [f"{name} ({count})" if count > 1 else name for name, count in group(netlist, cells)]


def origin_text(design, foreign):
    """Outside origins, registers grouped as the loads are, each with its clock."""
    netlist = design.netlist
    wanted = {name: owner for name, owner in foreign if owner is not None}
    registers = defaultdict(set)
    for cell_name, _, _ in design.source.values():
        owner = wanted.get(netlist.cell_label(cell_name))
        if owner:
            registers[owner].add(cell_name)
    parts = []
    for owner, cells in sorted(registers.items(), key=lambda item: domain_order(item[0])):
        parts += [f"{name} ({count} registers of {owner})" if count > 1 else f"{name} ({owner})"
                  for name, count in group(netlist, cells, placed=True)]
    return " or ".join(parts + sorted(name for name, owner in foreign if owner is None))


def registers(count):
    return f"{count} register{'' if count == 1 else 's'}"


def read_netlist(path, top):
    """The netlist, with any generic flip-flops split into TRELLIS_FF cells first."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"{path}: {error}")
    if not re.search(r'"type": "\$(a?dffe?)"', text):
        return Netlist(path, top)
    try:
        data = json.loads(text)
    except ValueError as error:
        raise CheckError(f"{path}: {error}")
    for module in data.get("modules", {}).values():
        lower_generic_flops(module)
    with tempfile.NamedTemporaryFile("w", suffix=".json") as handle:
        json.dump(data, handle)
        handle.flush()
        return Netlist(handle.name, top)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="Yosys JSON netlist after synth_ecp5")
    parser.add_argument("--top", default="rphy_top")
    parser.add_argument("--doc", help="document with the listed crossings; none are listed without it")
    parser.add_argument("--verbose", action="store_true", help="list every unreset load")
    arguments = parser.parse_args()

    try:
        listed = read_listed(arguments.doc) if arguments.doc else {}
        netlist = read_netlist(arguments.netlist, arguments.top)
        design = Design(netlist)
        results, used = check(design, listed)
    except CheckError as error:
        print(f"ERROR: {error}")
        print("resets: FAIL")
        return 1

    failures = 0
    order = sorted(results, key=lambda result: (domain_order(result[1]), result[0]))
    print(f"{'clear':<56} {'domain':<14} {'cleared':>7} {'unreset loads':>13}")
    for name, domain, cleared, foreign, unreset in order:
        print(f"{name:<56} {domain:<14} {len(cleared):>7} {len(unreset):>13}")
    for name, domain, cleared, foreign, unreset in order:
        if not unreset:
            continue
        failures += 1
        loads = load_text(netlist, unreset)
        shown = loads if arguments.verbose else loads[:SHOWN]
        more = f" and {len(loads) - len(shown)} more" if len(shown) < len(loads) else ""
        print(f"ERROR: {name} clears {registers(len(cleared))} of {domain} when {origin_text(design, foreign)} "
              f"asserts it, and {registers(len(unreset))} of {domain} that "
              f"{'samples them is' if len(unreset) == 1 else 'sample them are'} not cleared with them: "
              f"{', '.join(shown)}{more}")
    for clear, origin in sorted(set(listed) - used):
        print(f"ERROR: listed origin {origin} asserts no clear{'' if clear == EVERY else ' ' + clear}")
        failures += 1
    print(f"{len(results) - failures + len(set(listed) - used)} passed, {failures} failed")
    print("resets: FAIL" if failures else "resets: pass")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
