#!/usr/bin/env python3
"""Deepest register-to-register logic of a synthesized ECP5 netlist.

    python3 flow/logic_depth.py --netlist build/synth/KEY/synth.json [--top rphy_top] [--count 40]
                                [--limit LEVELS]

nextpnr names no critical path before routing, so this counts logic levels on the netlist instead.
A LUT4 or a sum output of a CCU2C counts one level, a carry hop a tenth and an asynchronous
distributed-RAM read 1.3. Paths start at flip-flops, block RAM, I/O cells and ports and end at the
data, enable and reset inputs of flip-flops and RAMs. Each line gives the depth, the start and end
registers and the units the path passes through. With --limit the script fails when any path is
deeper than LEVELS.
"""

import argparse
import json
import re
import sys

ENDPOINTS = {
    "TRELLIS_FF": ("DI", "CE", "LSR", "M"),
    "TRELLIS_DPR16X4": ("WAD", "DI", "WRE"),
}
BLOCK_RAM_INPUTS = ("ADA", "ADB", "DIA", "DIB", "CEA", "CEB", "WEA", "WEB", "CSA", "CSB",
                    "OCEA", "OCEB", "RSTA", "RSTB")


def load(path, top):
    with open(path) as handle:
        netlist = json.load(handle)
    modules = netlist["modules"]
    if top not in modules:
        raise SystemExit(f"FAIL no module {top} in {path}")
    return modules[top]


def drivers(cells):
    """Output bit of every combinational cell -> (cell name, input bits, delay in levels)."""
    table = {}
    for name, cell in cells.items():
        kind = cell["type"]
        pins = cell["connections"]

        def bits(*ports):
            return [b for p in ports for b in pins.get(p, []) if isinstance(b, int)]

        if kind == "LUT4":
            for bit in bits("Z"):
                table[bit] = (name, bits("A", "B", "C", "D"), 1.0)
        elif kind == "CCU2C":
            low = bits("A0", "B0", "C0", "D0")
            high = bits("A1", "B1", "C1", "D1")
            carry = bits("CIN")
            for bit in bits("S0"):
                table[bit] = (name, low + carry, 1.0)
            for bit in bits("S1"):
                table[bit] = (name, low + high + carry, 1.0)
            for bit in bits("COUT"):
                table[bit] = (name, low + high + carry, 0.1)
        elif kind == "TRELLIS_DPR16X4":
            for bit in bits("DO"):
                table[bit] = (name, bits("RAD"), 1.3)
        elif kind in ("PFUMX", "L6MUX21"):
            for bit in bits("Z"):
                table[bit] = (name, bits("ALUT", "BLUT", "C0", "D0", "D1", "SD"), 0.3)
    return table


def unit_of(name):
    name = re.sub(r"_(TRELLIS|LUT4|CCU2C|DP16KD).*", "", name.lstrip("\\"))
    parts = name.split(".")
    return ".".join(parts[:-1][:4]) or parts[0]


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="rphy_top")
    parser.add_argument("--count", type=int, default=40)
    parser.add_argument("--limit", type=float)
    args = parser.parse_args(argv)

    module = load(args.netlist, args.top)
    cells = module["cells"]
    if not cells:
        raise SystemExit("FAIL the netlist has no cells")
    names = {}
    for net, info in module.get("netnames", {}).items():
        for bit in info["bits"]:
            if isinstance(bit, int) and (bit not in names or len(net) < len(names[bit])):
                names[bit] = net
    table = drivers(cells)

    # arrival of every bit, iteratively so that deep cones do not exhaust the stack
    arrival = {}
    visiting = set()
    for root in list(table):
        if root in arrival:
            continue
        stack = [root]
        while stack:
            bit = stack[-1]
            if bit in arrival:
                stack.pop()
                continue
            entry = table.get(bit)
            if entry is None:
                arrival[bit] = (0.0, None)
                stack.pop()
                continue
            pending = [i for i in entry[1] if i not in arrival]
            if pending and bit not in visiting:
                visiting.add(bit)
                for item in pending:
                    if item in visiting:
                        raise SystemExit(f"FAIL combinational loop through {names.get(item, item)}")
                stack.extend(pending)
                continue
            if pending:
                raise SystemExit(f"FAIL combinational loop through {names.get(bit, bit)}")
            visiting.discard(bit)
            best = max(entry[1], key=lambda i: arrival[i][0], default=None)
            depth = (arrival[best][0] if best is not None else 0.0) + entry[2]
            arrival[bit] = (depth, best)
            stack.pop()

    ends = []
    for name, cell in cells.items():
        kind = cell["type"]
        pins = cell["connections"]
        if kind in ENDPOINTS:
            ports = ENDPOINTS[kind]
        elif kind == "DP16KD":
            ports = [p for p in pins if p.startswith(BLOCK_RAM_INPUTS)]
        else:
            continue
        for port in ports:
            for bit in pins.get(port, []):
                if isinstance(bit, int) and bit in arrival:
                    ends.append((arrival[bit][0], name, port, bit))
    ends.sort(key=lambda e: -e[0])

    shown = set()
    printed = 0
    print(f"{'levels':>6}  {'start':<48} {'end':<52} units")
    for depth, name, port, bit in ends:
        path = []
        while bit in table:
            path.append(table[bit][0])
            bit = arrival[bit][1]
            if bit is None:
                break
        start = names.get(bit, str(bit)) if bit is not None else "constant"
        key = (unit_of(start + ".x"), unit_of(name), round(depth))
        if key in shown:
            continue
        shown.add(key)
        units = []
        for cell in reversed(path):
            unit = unit_of(cell)
            if not units or units[-1] != unit:
                units.append(unit)
        print(f"{depth:6.1f}  {start[-48:]:<48} {(name + '.' + port)[-52:]:<52} {' > '.join(units)}")
        printed += 1
        if printed >= args.count:
            break

    worst = ends[0][0] if ends else 0.0
    if args.limit is not None and worst > args.limit:
        print(f"FAIL deepest path {worst:.1f} levels, limit {args.limit:.1f}")
        return 1
    print(f"deepest path {worst:.1f} levels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
