#!/usr/bin/env python3
"""Clock domain crossings of the synthesized netlist, against their list and their routed bounds."""
import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path


class CheckError(Exception):
    pass


# cell models
COMBINATIONAL = {"LUT4", "LUT2", "CCU2C", "PFUMX", "L6MUX21", "INV", "DELAYG", "DELAYF",
                 "$_TBUF_", "BB", "IB", "OB", "OBZ", "TRELLIS_IO", "TRELLIS_COMB", "ILVDS", "OLVDS"}
IGNORED = {"$scopeinfo", "VHI", "VLO", "GSR", "SGSR", "PUR"}
CLOCK_CELLS = {"EHXPLLL", "ECLKSYNCB", "CLKDIVF", "DCCA"}
# control inputs of the clock cells, taken as endpoints in the domain of the cell's output
CLOCK_CONTROL_PINS = {("ECLKSYNCB", "STOP"), ("CLKDIVF", "RST"), ("CLKDIVF", "ALIGNWD"),
                      ("DCCA", "CE")}
PLL_OUTPUTS = {"CLKOP", "CLKOS", "CLKOS2", "CLKOS3"}
RAM_PIN = re.compile(r"^(DI|AD|DO|CS)([AB])\d+$|^(CE|OCE|WE|RST|CLK)([AB])$")
GRAY = re.compile(r"gray", re.IGNORECASE)
# names that Yosys makes up from the cells around a net
GENERATED = re.compile(r"_(LUT4|TRELLIS_FF|CCU2C|TRELLIS_DPR16X4|PFUMX|L6MUX21|DP16KD)_|\$")

SYNCHRONIZER = "two-stage synchronizer"
SYNCHRONIZER_GATED = "gated synchronizer"
GRAY_CODE = "Gray code synchronizer"
BUS = "bus synchronizer"
BUNDLED = "bundled data"
RAM_READ = "FIFO RAM read"
ASYNC_RESET = "asynchronous reset"
RELATED = "related clocks"
GEARING = "gearing cell"
CLOCK_CONTROL = "clock control"
STRUCTURES = [SYNCHRONIZER, SYNCHRONIZER_GATED, GRAY_CODE, BUS, BUNDLED, RAM_READ, ASYNC_RESET,
              RELATED, GEARING, CLOCK_CONTROL]

# how far back the enable of a bundled-data register may sit behind a synchronizer
BUNDLE_DEPTH = 2
# kept from the edge-to-edge time of two related clocks for the capturing register's
# setup and the skew between two PLL outputs
RELATED_MARGIN = 0.6
# structures whose routed delay is not bounded, with the reason printed for them
NOT_BOUNDED = {
    ASYNC_RESET: "asserted asynchronously, released by the destination's own stages",
    CLOCK_CONTROL: "a clock cell input, sequenced on the reference clock",
    RAM_READ: "a word is written a clock before its Gray pointer can reach the reader",
    GEARING: "inside the I/O cell, aligned by the edge clock start-up",
}
# How nextpnr shows a register packed into a pin's I/O logic: the logic cell's pin that
# stands for the register, the register's mode and the buffer's mux setting that takes it.
IO_FUNCTIONS = {
    "output": ("TXDATA0", "OUTREG.OUTREGMODE", "DATAMUX_OREG", "IOLDO"),
    "enable": ("TSDATA0", "TSREG.OUTREGMODE", "TRIMUX_TSREG", "IOLTO"),
    "input": ("INFF", "FF.INREGMODE", None, None),
}
IO_SITE = re.compile(r"^(X\d+/Y\d+)/(?:S?IOLOGIC|PIO)([A-D])$")


def bits_of(connection):
    return connection if isinstance(connection, list) else [connection]


def is_constant(bit):
    return isinstance(bit, str)


class Domain:
    def __init__(self, name, root, period_units, phase_units):
        self.name = name
        self.root = root                  # PLL cell name, or the port for a pin clock
        self.period_units = period_units  # VCO cycles, None for a pin clock
        self.phase_units = phase_units


class Netlist:
    def __init__(self, path, top):
        try:
            with open(path) as handle:
                data = json.load(handle)
        except (OSError, ValueError) as error:
            raise CheckError(f"{path}: {error}")
        if top not in data.get("modules", {}):
            raise CheckError(f"{path}: no module {top}")
        module = data["modules"][top]
        self.cells = module.get("cells", {})
        self.ports = module.get("ports", {})
        if not self.cells:
            raise CheckError(f"{path}: module {top} has no cells")

        self.names = defaultdict(list)
        for name, net in module.get("netnames", {}).items():
            if net.get("hide_name", 0):
                continue
            width = len(net["bits"])
            offset = net.get("offset", 0)
            for index, bit in enumerate(net["bits"]):
                if not is_constant(bit):
                    label = name if width == 1 and offset == 0 else f"{name}[{index + offset}]"
                    self.names[bit].append(label)

        self.port_bits = {}
        for name, port in self.ports.items():
            width = len(port["bits"])
            for index, bit in enumerate(port["bits"]):
                if not is_constant(bit) and port["direction"] in ("input", "inout"):
                    self.port_bits[bit] = name if width == 1 else f"{name}[{index}]"

        self.driver = {}
        self.loads = defaultdict(list)
        for cell_name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, connection in cell.get("connections", {}).items():
                direction = directions.get(pin)
                if direction is None:
                    raise CheckError(f"cell {cell_name} ({cell['type']}): pin {pin} has no direction")
                for index, bit in enumerate(bits_of(connection)):
                    if is_constant(bit):
                        continue
                    if direction == "output":
                        self.driver[bit] = (cell_name, pin, index)
                    else:
                        self.loads[bit].append((cell_name, pin, index))

    def pin_bits(self, cell_name, pin):
        return bits_of(self.cells[cell_name]["connections"].get(pin, []))

    def pin_bit(self, cell_name, pin):
        bits = self.pin_bits(cell_name, pin)
        return bits[0] if bits else "x"

    def label(self, bit):
        if is_constant(bit):
            return f"constant {bit}"
        names = self.names.get(bit)
        if not names:
            return f"net {bit}"
        return min(names, key=lambda name: (bool(GENERATED.search(name)), name.count("."), len(name), name))

    def cell_label(self, cell_name):
        """A flip-flop by the name of its output, other cells by their own name."""
        cell = self.cells[cell_name]
        if cell["type"] == "TRELLIS_FF":
            label = self.label(self.pin_bit(cell_name, "Q"))
            if not label.startswith("net "):
                return label
        return cell_name


def parameter(cell, name, default):
    """A cell parameter as a number; Yosys writes integers as strings of 32 binary digits."""
    value = cell["parameters"].get(name, default)
    if isinstance(value, int | float):
        return value
    text = str(value).strip()
    if len(text) >= 32 and set(text) <= {"0", "1"}:
        return int(text, 2)
    try:
        return int(text, 0)
    except ValueError:
        try:
            return float(text)
        except ValueError:
            raise CheckError(f"parameter {name} = {value!r} is not a number")


def lut_inputs(cell):
    """Inputs of a LUT4 that its truth table depends on."""
    init = cell["parameters"].get("INIT", "0" * 16)
    if isinstance(init, int):
        value = init
    else:
        text = init.strip()
        value = int(text, 2) if set(text) <= {"0", "1"} else int(text, 0)
    used = []
    for position, pin in enumerate("ABCD"):
        step = 1 << position
        for index in range(16):
            if index & step:
                continue
            if ((value >> index) & 1) != ((value >> (index | step)) & 1):
                used.append(pin)
                break
    return used, value


class Design:
    def __init__(self, netlist):
        self.netlist = netlist
        self.domains = {}
        self.cell_domain = {}   # (cell, clock pin) -> domain name
        self.cell_edge = {}     # (cell, clock pin) -> "rising" or "falling"
        self.comb = {}          # output bit -> input bits it depends on
        self.source = {}        # output bit -> (cell, clock pin, kind)
        self.endpoints = []     # (cell, pin, bit, clock pin, role)
        self.ram_reads = {}     # distributed RAM cell -> read address bits
        self.block_ports = defaultdict(lambda: {"write": set(), "read": set()})
        self.io_alias = {}      # (cell, pin) -> (I/O logic cell, pin) after nextpnr packs it
        self.io_registers = {}  # I/O register -> (its buffer cell, "output", "enable" or "input")
        self._build()

    # clocks
    def trace_clock(self, bit, seen=None):
        netlist = self.netlist
        seen = seen or set()
        if is_constant(bit):
            raise CheckError(f"clock pin tied to constant {bit}")
        if bit in seen:
            raise CheckError(f"clock loop at {netlist.label(bit)}")
        seen.add(bit)
        if bit in netlist.port_bits:
            name = netlist.port_bits[bit]
            if name not in self.domains:
                self.domains[name] = Domain(name, name, None, None)
            return name, False
        if bit not in netlist.driver:
            raise CheckError(f"clock net {netlist.label(bit)} has no driver")
        cell_name, pin, _ = netlist.driver[bit]
        cell = netlist.cells[cell_name]
        kind = cell["type"]
        if kind == "DCCA":
            return self.trace_clock(netlist.pin_bit(cell_name, "CLKI"), seen)
        if kind == "TRELLIS_IO":
            return self.trace_clock(netlist.pin_bit(cell_name, "B"), seen)
        if kind == "LUT4":
            used, value = lut_inputs(cell)
            if len(used) == 1:
                domain, inverted = self.trace_clock(netlist.pin_bit(cell_name, used[0]), seen)
                return domain, inverted ^ (value & 1 == 1)
        name = netlist.label(bit)
        if kind == "EHXPLLL" and pin in PLL_OUTPUTS:
            if name not in self.domains:
                divide = parameter(cell, f"{pin}_DIV", 1)
                cphase = parameter(cell, f"{pin}_CPHASE", divide - 1)
                fphase = parameter(cell, f"{pin}_FPHASE", 0)
                phase = cphase - (divide - 1) + fphase / 8
                self.domains[name] = Domain(name, cell_name, divide, phase)
            return name, False
        if kind == "ECLKSYNCB" and pin == "ECLKO" or kind == "CLKDIVF" and pin == "CDIVX":
            if name not in self.domains:
                source = "ECLKI" if kind == "ECLKSYNCB" else "CLKI"
                parent_name, inverted = self.trace_clock(netlist.pin_bit(cell_name, source), seen)
                parent = self.domains[parent_name]
                if inverted:
                    raise CheckError(f"{cell_name}: inverted clock into a clock cell")
                divide = 1.0
                if kind == "CLKDIVF":
                    divide = float(parameter(cell, "DIV", 2.0))
                period = parent.period_units * divide if parent.period_units else None
                self.domains[name] = Domain(name, parent.root, period, parent.phase_units)
            return name, False
        raise CheckError(f"clock net {name} is driven by {cell_name} ({kind}.{pin}), "
                         f"which is not a PLL, clock divider, edge clock buffer or clock pin")

    def clock_of(self, cell_name, clock_pin, mux_parameter=None):
        bit = self.netlist.pin_bit(cell_name, clock_pin)
        try:
            domain, inverted = self.trace_clock(bit)
        except CheckError as error:
            raise CheckError(f"{cell_name}.{clock_pin}: {error}")
        cell = self.netlist.cells[cell_name]
        if mux_parameter and str(cell["parameters"].get(mux_parameter, "")).strip() == "INV":
            inverted = not inverted
        self.cell_domain[(cell_name, clock_pin)] = domain
        self.cell_edge[(cell_name, clock_pin)] = "falling" if inverted else "rising"
        return domain

    # netlist model
    def _build(self):
        netlist = self.netlist
        for cell_name, cell in netlist.cells.items():
            kind = cell["type"]
            connections = cell.get("connections", {})
            directions = cell.get("port_directions", {})
            parameters = cell.get("parameters", {})
            if kind in IGNORED:
                continue
            if kind == "TRELLIS_FF":
                self.clock_of(cell_name, "CLK", "CLKMUX")
                self.source[netlist.pin_bit(cell_name, "Q")] = (cell_name, "CLK", "register")
                asynchronous = str(parameters.get("SRMODE", "LSR_OVER_CE")).strip() == "ASYNC"
                for pin in ("DI", "CE", "LSR", "M"):
                    if pin in connections:
                        role = "reset" if pin == "LSR" and asynchronous else "data"
                        self._endpoint(cell_name, pin, "CLK", role)
            elif kind == "DP16KD":
                for side in "AB":
                    if f"CLK{side}" in connections and not is_constant(netlist.pin_bit(cell_name, f"CLK{side}")):
                        self.clock_of(cell_name, f"CLK{side}", f"CLK{side}MUX")
                asynchronous = str(parameters.get("RESETMODE", "SYNC")).strip() == "ASYNC"
                # At 36 bits the block is pseudo dual port: port A writes both data halves
                # and port B reads both.
                wide_write = parameter(cell, "DATA_WIDTH_A", 18) == 36
                wide_read = parameter(cell, "DATA_WIDTH_B", 18) == 36
                for pin in connections:
                    match = RAM_PIN.match(pin)
                    if not match:
                        raise CheckError(f"{cell_name}: unknown block RAM pin {pin}")
                    side = match.group(2) or match.group(4)
                    stem = match.group(1) or match.group(3)
                    if stem == "DI" and wide_write:
                        side = "A"
                    if stem == "DO" and wide_read:
                        side = "B"
                    clock = f"CLK{side}"
                    if stem == "CLK":
                        continue
                    if (cell_name, clock) not in self.cell_domain:
                        continue
                    domain = self.cell_domain[(cell_name, clock)]
                    if directions[pin] == "output":
                        for bit in netlist.pin_bits(cell_name, pin):
                            self.source[bit] = (cell_name, clock, "register")
                            if bit in netlist.loads:
                                self.block_ports[cell_name]["read"].add(domain)
                    else:
                        write_enable = netlist.pin_bit(cell_name, f"WE{side}")
                        if stem == "DI" and (wide_write or write_enable != "0") and any(
                                not is_constant(bit) for bit in netlist.pin_bits(cell_name, pin)):
                            self.block_ports[cell_name]["write"].add(domain)
                        role = "reset" if stem == "RST" and asynchronous else "data"
                        self._endpoint(cell_name, pin, clock, role)
            elif kind == "TRELLIS_DPR16X4":
                self.clock_of(cell_name, "WCK", "WCKMUX")
                read_address = [bit for bit in netlist.pin_bits(cell_name, "RAD") if not is_constant(bit)]
                self.ram_reads[cell_name] = read_address
                for bit in netlist.pin_bits(cell_name, "DO"):
                    self.source[bit] = (cell_name, "WCK", "memory")
                    self.comb[bit] = read_address
                for pin in ("DI", "WAD", "WRE"):
                    self._endpoint(cell_name, pin, "WCK", "data")
            elif kind in ("IDDRX1F", "IDDRX2F"):
                self.clock_of(cell_name, "SCLK")
                for pin, direction in directions.items():
                    if direction == "output":
                        for bit in netlist.pin_bits(cell_name, pin):
                            self.source[bit] = (cell_name, "SCLK", "register")
                self._endpoint(cell_name, "RST", "SCLK", "reset")
            elif kind in ("ODDRX1F", "ODDRX2F"):
                self.clock_of(cell_name, "SCLK")
                for pin in connections:
                    if re.match(r"^D\d$", pin):
                        self._endpoint(cell_name, pin, "SCLK", "data")
                self._endpoint(cell_name, "RST", "SCLK", "reset")
                if kind == "ODDRX2F":
                    self.clock_of(cell_name, "ECLK")
            elif kind == "DCCA" and self._drives_data(cell_name):
                # a global buffer on a data net, such as the core reset
                self.comb[netlist.pin_bit(cell_name, "CLKO")] = [netlist.pin_bit(cell_name, "CLKI")]
            elif kind in CLOCK_CELLS:
                for pin, direction in directions.items():
                    if direction == "input" and (kind, pin) in CLOCK_CONTROL_PINS:
                        output = {"ECLKSYNCB": "ECLKO", "CLKDIVF": "CDIVX", "DCCA": "CLKO"}[kind]
                        out_bit = netlist.pin_bit(cell_name, output)
                        if out_bit in netlist.loads or is_constant(out_bit):
                            try:
                                domain, _ = self.trace_clock(out_bit)
                            except CheckError as error:
                                raise CheckError(f"{cell_name}: {error}")
                            self.cell_domain[(cell_name, output)] = domain
                            self.cell_edge[(cell_name, output)] = "rising"
                            self._endpoint(cell_name, pin, output, "clock control")
            elif kind in COMBINATIONAL:
                self._combinational(cell_name, cell)
            else:
                raise CheckError(f"{cell_name}: cell type {kind} is not modelled by this check")
        self._io_aliases()

    def _io_aliases(self):
        """Names under which nextpnr reports the registers it packs into I/O logic."""
        netlist = self.netlist
        output_ports = {}
        for name, port in netlist.ports.items():
            if port["direction"] in ("output", "inout"):
                for index, bit in enumerate(port["bits"]):
                    output_ports[bit] = name if len(port["bits"]) == 1 else f"{name}[{index}]"

        def pad(bit):
            """The port a register output reaches through buffers, and whether it is the enable."""
            seen = set()
            enable = False
            while bit not in output_ports:
                if bit in seen:
                    return None, False
                seen.add(bit)
                loads = netlist.loads.get(bit, [])
                if len(loads) != 1:
                    return None, False
                cell_name, pin, _ = loads[0]
                kind = netlist.cells[cell_name]["type"]
                if kind == "$_TBUF_":
                    enable = pin == "E"
                    bit = netlist.pin_bit(cell_name, "Y")
                elif kind in ("DELAYG", "DELAYF") and pin == "A":
                    bit = netlist.pin_bit(cell_name, "Z")
                else:
                    return None, False
            return output_ports[bit], enable

        def buffer_load(bit):
            """A buffer cell that the bit drives alone, with the buffer's pin."""
            loads = netlist.loads.get(bit, [])
            if len(loads) == 1 and netlist.cells[loads[0][0]]["type"] == "TRELLIS_IO":
                return loads[0][0], loads[0][1]
            return None, None

        for cell_name, cell in netlist.cells.items():
            kind = cell["type"]
            if kind in ("ODDRX1F", "ODDRX2F"):
                port, _ = pad(netlist.pin_bit(cell_name, "Q"))
                if port:
                    for pin in cell["connections"]:
                        if re.match(r"^D\d$", pin):
                            self.io_alias[(cell_name, pin)] = (f"{port}$tr_io$IOL", f"TXDATA{pin[1]}")
                    self.io_alias[(cell_name, "RST")] = (f"{port}$tr_io$IOL", "LSR")
            elif kind == "TRELLIS_FF" and "syn_useioff" in cell.get("attributes", {}):
                # nextpnr names the I/O logic after the buffer cell, or after the port
                # where it adds the buffer itself
                output = netlist.pin_bit(cell_name, "Q")
                buffer, pin = buffer_load(output)
                if buffer and pin in ("I", "T"):
                    function = "enable" if pin == "T" else "output"
                else:
                    port, enable = pad(output)
                    buffer = f"{port}$tr_io" if port else None
                    function = "enable" if enable else "output"
                data = netlist.pin_bit(cell_name, "DI")
                driver = netlist.driver.get(data)
                if not buffer and driver and netlist.cells[driver[0]]["type"] == "TRELLIS_IO" and driver[1] == "O":
                    buffer, function = driver[0], "input"
                elif not buffer and data in netlist.port_bits:
                    buffer, function = f"{netlist.port_bits[data]}$tr_io", "input"
                if not buffer:
                    continue
                self.io_registers[cell_name] = (buffer, function)
                if function != "input":
                    self.io_alias[(cell_name, "DI")] = (f"{buffer}$IOL", IO_FUNCTIONS[function][0])

    def _drives_data(self, cell_name):
        """True when a buffer's input comes from a register through inverters, not from a clock."""
        netlist = self.netlist
        bit = netlist.pin_bit(cell_name, "CLKI")
        while bit in netlist.driver:
            driver, _, _ = netlist.driver[bit]
            cell = netlist.cells[driver]
            if cell["type"] == "TRELLIS_FF":
                return True
            if cell["type"] != "LUT4":
                return False
            used, _ = lut_inputs(cell)
            if len(used) != 1:
                return False
            bit = netlist.pin_bit(driver, used[0])
        return False

    def _endpoint(self, cell_name, pin, clock_pin, role):
        for bit in self.netlist.pin_bits(cell_name, pin):
            if not is_constant(bit):
                self.endpoints.append((cell_name, pin, bit, clock_pin, role))

    def _combinational(self, cell_name, cell):
        netlist = self.netlist
        kind = cell["type"]
        directions = cell["port_directions"]
        inputs = {pin: [bit for bit in netlist.pin_bits(cell_name, pin) if not is_constant(bit)]
                  for pin, direction in directions.items() if direction == "input"}
        if kind == "LUT4":
            used, _ = lut_inputs(cell)
            self.comb[netlist.pin_bit(cell_name, "Z")] = [bit for pin in used for bit in inputs.get(pin, [])]
            return
        if kind == "CCU2C":
            low = [bit for pin in ("A0", "B0", "C0", "D0", "CIN") for bit in inputs.get(pin, [])]
            every = [bit for bits in inputs.values() for bit in bits]
            self.comb[netlist.pin_bit(cell_name, "S0")] = low
            for pin in ("S1", "COUT"):
                self.comb[netlist.pin_bit(cell_name, pin)] = every
            return
        every = [bit for bits in inputs.values() for bit in bits]
        for pin, direction in directions.items():
            if direction == "output":
                for bit in netlist.pin_bits(cell_name, pin):
                    if not is_constant(bit):
                        self.comb[bit] = every

    # cones
    def domain_of_source(self, bit):
        cell_name, clock_pin, _ = self.source[bit]
        return self.cell_domain[(cell_name, clock_pin)]

    def cone_domains(self):
        """Domains that reach each net bit through combinational cells."""
        memo = {}
        interned = {}
        for start in list(self.comb) + list(self.source):
            if start in memo:
                continue
            stack = [(start, False)]
            active = set()
            while stack:
                bit, expanded = stack.pop()
                if bit in memo:
                    continue
                inputs = self.comb.get(bit, [])
                if not expanded:
                    if bit in active:
                        raise CheckError(f"combinational loop through {self.netlist.label(bit)}")
                    active.add(bit)
                    stack.append((bit, True))
                    for other in inputs:
                        if other not in memo and other in self.comb:
                            stack.append((other, False))
                    continue
                active.discard(bit)
                result = set()
                if bit in self.source:
                    result.add(self.domain_of_source(bit))
                for other in inputs:
                    if other in memo:
                        result |= memo[other]
                    elif other in self.source:
                        result.add(self.domain_of_source(other))
                key = frozenset(result)
                memo[bit] = interned.setdefault(key, key)
        self.memo = memo

    def domains_at(self, bit):
        if bit in self.memo:
            return self.memo[bit]
        if bit in self.source:
            return frozenset([self.domain_of_source(bit)])
        return frozenset()

    def cone_sources(self, bit, wanted=None):
        """Source bits in the combinational cone of a bit, with a flag for logic on the way."""
        found = {}
        stack = [(bit, 0)]
        seen = set()
        while stack:
            current, depth = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.source:
                if wanted is None or self.domain_of_source(current) in wanted:
                    found.setdefault(current, depth)
                if self.source[current][2] != "memory":
                    continue
            for other in self.comb.get(current, []):
                if wanted is None or wanted & self.domains_at(other):
                    stack.append((other, depth + 1))
        return found

    def path(self, start, end):
        """One chain of cells from a source bit to an endpoint bit."""
        previous = {end: None}
        queue = [end]
        while queue:
            bit = queue.pop(0)
            if bit == start:
                break
            if bit in self.source and bit != end and self.source[bit][2] != "memory":
                continue
            for other in self.comb.get(bit, []):
                if other not in previous:
                    previous[other] = bit
                    queue.append(other)
        chain = []
        bit = start
        while bit is not None and bit in previous:
            driver = self.netlist.driver.get(bit)
            if driver:
                chain.append(f"{driver[0]} ({self.netlist.cells[driver[0]]['type']})")
            bit = previous[bit]
        return chain


class Crossing:
    def __init__(self, source, destination, structure, unit, name, cell, pin=None, bit=None, group=None):
        self.source = source
        self.destination = destination
        self.structure = structure
        self.unit = unit        # the cell counted for the list
        self.name = name
        self.cell = cell        # the endpoint cell whose routed delay is bounded
        self.pin = pin
        self.bit = bit
        self.group = group
        self.delay = None
        self.aliases = []


def related(domain_a, domain_b):
    if domain_a.root != domain_b.root or domain_a.period_units is None or domain_b.period_units is None:
        return False
    longer = max(domain_a.period_units, domain_b.period_units)
    shorter = min(domain_a.period_units, domain_b.period_units)
    return abs(longer / shorter - round(longer / shorter)) < 1e-9


def classify(design):
    netlist = design.netlist
    design.cone_domains()
    crossings = []
    errors = []
    synchronized = {}   # second-stage output bit -> the domain it came from
    captures = []

    def describe(cell_name):
        label = netlist.cell_label(cell_name)
        kind = netlist.cells[cell_name]["type"]
        details = [kind]
        if label != cell_name:
            details.append(f"net {label}")
        source = str(netlist.cells[cell_name].get("attributes", {}).get("src", "")).split("|")[0]
        if source:
            details.append(source)
        return f"{cell_name} ({', '.join(details)})"

    def unsynchronized(source_bit, bit, endpoint, note=""):
        cell_name, pin, destination = endpoint
        source_cell = design.source[source_bit][0]
        chain = design.path(source_bit, bit)
        errors.append(f"unsynchronized crossing {design.domain_of_source(source_bit)} -> {destination}: "
                      f"from {describe(source_cell)}"
                      + (f" through {' -> '.join(chain[1:])}" if len(chain) > 1 else "")
                      + f" to {cell_name}.{pin}{describe(cell_name)[len(cell_name):]}" + note)

    def second_stages(cell_name, domain):
        """Second-stage flip-flops behind a first stage, or None if its output goes anywhere else."""
        loads = netlist.loads.get(netlist.pin_bit(cell_name, "Q"), [])
        stages = []
        for load_cell, pin, _ in loads:
            if netlist.cells[load_cell]["type"] != "TRELLIS_FF" or pin != "DI":
                return None
            if design.cell_domain.get((load_cell, "CLK")) != domain:
                return None
            stages.append(load_cell)
        return stages or None

    def samples_every_cycle(cell_name):
        cell = netlist.cells[cell_name]
        mux = str(cell["parameters"].get("CEMUX", "CE")).strip()
        return mux == "1" or netlist.pin_bit(cell_name, "CE") == "1"

    def reset_stage(cell_name, reset_bit):
        """A stage of a reset synchronizer: a constant or an earlier stage on the same reset at its input."""
        data = netlist.pin_bit(cell_name, "DI")
        if is_constant(data):
            return True
        driver = netlist.driver.get(data)
        return bool(driver) and netlist.cells[driver[0]]["type"] == "TRELLIS_FF" and driver[1] == "Q" \
            and netlist.pin_bit(driver[0], "LSR") == reset_bit

    for cell_name, pin, bit, clock_pin, role in design.endpoints:
        destination = design.cell_domain[(cell_name, clock_pin)]
        foreign = design.domains_at(bit) - {destination}
        if not foreign:
            continue
        cell_type = netlist.cells[cell_name]["type"]
        sources = design.cone_sources(bit, foreign)
        where = (cell_name, pin, destination)

        source_domains = {design.domain_of_source(source_bit) for source_bit in sources}
        if all(related(design.domains[destination], design.domains[domain]) for domain in source_domains):
            for source_bit in sources:
                crossings.append(Crossing(design.domain_of_source(source_bit), destination, RELATED,
                                          cell_name, netlist.label(source_bit), cell_name, pin, bit))
            continue

        if role == "reset":
            if cell_type == "TRELLIS_FF" and reset_stage(cell_name, bit):
                for source_bit in sources:
                    crossings.append(Crossing(design.domain_of_source(source_bit), destination, ASYNC_RESET,
                                              cell_name, netlist.label(source_bit), cell_name, pin))
            else:
                for source_bit in sources:
                    unsynchronized(source_bit, bit, where, ", a reset whose release is not synchronized")
            continue
        if role == "clock control":
            for source_bit in sources:
                crossings.append(Crossing(design.domain_of_source(source_bit), destination, CLOCK_CONTROL,
                                          cell_name, netlist.label(source_bit), cell_name, pin))
            continue

        memories = [source_bit for source_bit in sources if design.source[source_bit][2] == "memory"]
        registers = [source_bit for source_bit in sources if design.source[source_bit][2] != "memory"]
        if memories and not registers:
            bad = False
            for source_bit in memories:
                ram = design.source[source_bit][0]
                address_domains = set()
                for address_bit in design.ram_reads[ram]:
                    address_domains |= design.domains_at(address_bit)
                if address_domains - {destination}:
                    errors.append(f"{ram}: memory read into {cell_name}.{pin} ({destination}) "
                                  f"at an address from {', '.join(sorted(address_domains - {destination}))}")
                    bad = True
            if not bad:
                for source_bit in memories:
                    ram = design.source[source_bit][0]
                    crossings.append(Crossing(design.domain_of_source(source_bit), destination, RAM_READ,
                                              ram, ram, cell_name, pin, bit))
            continue

        if cell_type == "TRELLIS_FF" and pin == "DI" and len(registers) == 1 and not memories:
            source_bit = registers[0]
            source_domain = design.domain_of_source(source_bit)
            direct = sources[source_bit] == 0 or _buffer_chain(design, bit, source_bit)
            control_clean = all(not (design.domains_at(other) - {destination})
                                for other_pin in ("CE", "LSR")
                                for other in netlist.pin_bits(cell_name, other_pin) if not is_constant(other))
            stages = second_stages(cell_name, destination) if control_clean else None
            if stages and samples_every_cycle(cell_name):
                for stage in stages:
                    synchronized[netlist.pin_bit(stage, "Q")] = source_domain
                crossing = Crossing(source_domain, destination, SYNCHRONIZER if direct else SYNCHRONIZER_GATED,
                                    cell_name, netlist.label(source_bit), cell_name, pin, bit,
                                    group=_bus(netlist.label(netlist.pin_bit(cell_name, "Q"))))
                crossing.aliases = netlist.names.get(source_bit, []) + \
                    netlist.names.get(netlist.pin_bit(cell_name, "Q"), [])
                crossings.append(crossing)
                continue
            if control_clean:
                captures.append((cell_name, pin, bit, source_bit, destination, where))
                continue

        for source_bit in sources:
            unsynchronized(source_bit, bit, where)

    # bundled data: one foreign bit held steady, loaded under an enable that the same
    # domain's request reaches through a synchronizer
    for cell_name, pin, bit, source_bit, destination, where in captures:
        source_domain = design.domain_of_source(source_bit)
        if _enable_behind_synchronizer(design, cell_name, bit, destination, source_domain, synchronized):
            crossings.append(Crossing(source_domain, destination, BUNDLED, cell_name,
                                      netlist.label(source_bit), cell_name, pin, bit))
        else:
            unsynchronized(source_bit, bit, where, ", with no second stage and no enable behind a synchronizer "
                           f"from {source_domain}")

    # block RAMs written in one domain and read in another
    for cell_name, ports in sorted(design.block_ports.items()):
        for writer in ports["write"]:
            for reader in ports["read"] - {writer}:
                crossings.append(Crossing(writer, reader, RAM_READ, cell_name, cell_name, None))

    # gearing cells move data from the slow clock to the edge clock inside the I/O
    for cell_name, cell in netlist.cells.items():
        if cell["type"] == "ODDRX2F":
            slow = design.cell_domain[(cell_name, "SCLK")]
            fast = design.cell_domain[(cell_name, "ECLK")]
            if slow != fast:
                crossings.append(Crossing(slow, fast, GEARING, cell_name, cell_name, None))

    _name_buses(crossings)
    return crossings, errors


def _buffer_chain(design, bit, source_bit):
    """True if only one-input cells lie between the source and the bit."""
    current = bit
    while current != source_bit:
        inputs = design.comb.get(current)
        if not inputs or len(set(inputs)) != 1:
            return False
        current = inputs[0]
    return True


def _bus(label):
    return re.sub(r"\[\d+\]$", "", label)


def _enable_behind_synchronizer(design, cell_name, bit, destination, source_domain, synchronized):
    netlist = design.netlist
    frontier = [other for other in netlist.pin_bits(cell_name, "CE") if not is_constant(other)]
    seen = set()
    for _ in range(BUNDLE_DEPTH):
        registers = set()
        for start in frontier:
            for source_bit in design.cone_sources(start, frozenset([destination])):
                if source_bit in seen:
                    continue
                seen.add(source_bit)
                if synchronized.get(source_bit) == source_domain:
                    return True
                registers.add(source_bit)
        frontier = []
        for source_bit in registers:
            source_cell, _, kind = design.source[source_bit]
            if kind == "register" and netlist.cells[source_cell]["type"] == "TRELLIS_FF":
                frontier += [b for p in ("DI", "CE") for b in netlist.pin_bits(source_cell, p)
                             if not is_constant(b)]
    return False


def _name_buses(crossings):
    groups = defaultdict(list)
    for crossing in crossings:
        if crossing.structure in (SYNCHRONIZER, SYNCHRONIZER_GATED):
            groups[(crossing.group, crossing.source, crossing.destination)].append(crossing)
    for members in groups.values():
        gray = any(GRAY.search(alias) for member in members for alias in member.aliases)
        if gray:
            structure = GRAY_CODE
        elif len(members) > 1:
            structure = BUS
        else:
            continue
        for member in members:
            if member.structure == SYNCHRONIZER_GATED:
                continue
            member.structure = structure


def summarize(crossings):
    counts = defaultdict(set)
    for crossing in crossings:
        counts[(crossing.source, crossing.destination, crossing.structure)].add(crossing.unit)
    return {key: len(units) for key, units in counts.items()}


def domain_order(name):
    match = re.match(r"^(.*?)(?:\[(\d+)\])?$", name)
    return (match.group(1), int(match.group(2) or -1))


def sort_key(key):
    return (domain_order(key[0]), domain_order(key[1]), STRUCTURES.index(key[2]))


# the committed list
TABLE_TITLE = "Crossings of the synthesized netlist"
TABLE_COLUMNS = ("Source", "Destination", "Structure", "Count", "Bound (ns)", "Routed (ns)")


def csv_table(path, title, columns):
    """Body rows of the document's csv-table with this title, as (line number, text, fields), after
    its header has been checked against the columns."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"{path}: {error}")
    start = next((number for number, line in enumerate(lines)
                  if line.strip().startswith(".. csv-table::") and title in line), None)
    if start is None:
        raise CheckError(f"{path}: no csv-table titled '{title}'")
    rows = []
    for number in range(start + 1, len(lines)):
        line = lines[number]
        if not line.strip():
            if rows:
                break
            continue
        if not line.startswith("   "):
            break
        text = line.strip()
        if text.startswith(":header:"):
            header = tuple(next(csv.reader([text[len(":header:"):]], skipinitialspace=True)))
            if tuple(field.strip() for field in header) != columns:
                raise CheckError(f"{path}:{number + 1}: table header is not {', '.join(columns)}")
            continue
        if text.startswith(":"):
            continue
        rows.append((number + 1, text, next(csv.reader([text], skipinitialspace=True))))
    return rows


def read_document(path):
    rows = {}
    for number, text, fields in csv_table(path, TABLE_TITLE, TABLE_COLUMNS):
        if len(fields) != len(TABLE_COLUMNS):
            raise CheckError(f"{path}:{number}: unparsed table row, {len(fields)} fields for "
                             f"{', '.join(TABLE_COLUMNS)}: {text}")
        source, destination, structure = (field.strip().strip("`") for field in fields[:3])
        if structure not in STRUCTURES:
            raise CheckError(f"{path}:{number}: unknown structure '{structure}'")
        try:
            count = int(fields[3].replace(",", ""))
        except ValueError:
            raise CheckError(f"{path}:{number}: unparsed count '{fields[3]}'")
        key = (source, destination, structure)
        if key in rows:
            raise CheckError(f"{path}:{number}: row listed twice")
        rows[key] = (count, fields[4].strip(), fields[5].strip())
    if not rows:
        raise CheckError(f"{path}: the crossing table is empty")
    return rows


def bound_text(limit):
    return "none" if limit is None else f"{limit:.2f}"


def table_rows(summary, bounds, worst):
    lines = []
    for key in sorted(summary, key=sort_key):
        source, destination, structure = key
        routed = f"{worst[key][1]:.2f}" if key in worst else ""
        lines.append(f"   ``{source}``, ``{destination}``, {structure}, {summary[key]}, "
                     f"{bound_text(bounds[key])}, {routed}".rstrip())
    return lines


# routed bounds
LPF_FREQUENCY = re.compile(
    r'^FREQUENCY\s+(?:PORT|NET)\s+"([^"]+)"\s+([0-9]+(?:\.[0-9]*)?)\s*MHZ\s*;$', re.IGNORECASE)


def read_lpf(path):
    periods = {}
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"{path}: {error}")
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.split("#")[0].strip()
        if not line.upper().startswith("FREQUENCY"):
            continue
        match = LPF_FREQUENCY.match(line)
        if not match:
            raise CheckError(f"{path}:{number}: unparsed FREQUENCY line: {line}")
        periods[match.group(1)] = 1000.0 / float(match.group(2))
    return periods


def read_report(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError(f"{path}: {error}")
    if "detailed_net_timings" not in report:
        raise CheckError(f"{path}: no detailed_net_timings section; nextpnr must run with "
                         f"--detailed-timing-report for the crossing bounds")
    arrivals = defaultdict(list)
    for net in report["detailed_net_timings"]:
        try:
            for endpoint in net["endpoints"]:
                low, high = endpoint["delay"]
                arrivals[endpoint["cell"]].append((endpoint["port"], net["event"], float(low), float(high)))
        except (KeyError, TypeError, ValueError):
            raise CheckError(f"{path}: unparsed detailed_net_timings entry for net {net.get('net')}")
    return arrivals


class Routed:
    """The routed netlist that nextpnr writes, for the cells it packed into I/O logic."""

    def __init__(self, path):
        try:
            with open(path) as handle:
                data = json.load(handle)
        except (OSError, ValueError) as error:
            raise CheckError(f"{path}: {error}")
        modules = data.get("modules", {})
        if len(modules) != 1:
            raise CheckError(f"{path}: expected one module, found {len(modules)}")
        self.cells = next(iter(modules.values())).get("cells", {})
        if not self.cells:
            raise CheckError(f"{path}: no cells")
        self.driver = {}
        self.loads = defaultdict(set)
        for cell_name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, connection in cell.get("connections", {}).items():
                for bit in bits_of(connection):
                    if is_constant(bit):
                        continue
                    if directions.get(pin) == "output":
                        self.driver[bit] = cell_name
                    else:
                        self.loads[bit].add(cell_name)

    def site(self, cell_name):
        bel = str(self.cells[cell_name].get("attributes", {}).get("NEXTPNR_BEL", "unplaced"))
        match = IO_SITE.match(bel)
        return (match.groups() if match else None), bel

    def io_problem(self, netlist, register, buffer, function):
        """Why a register is not in its pin's I/O logic, or None when it is."""
        pin, mode, mux, setting = IO_FUNCTIONS[function]
        logic_name = f"{buffer}$IOL"
        if register in self.cells:
            return f"it was placed in the fabric at {self.site(register)[1]}"
        if logic_name not in self.cells:
            return f"there is no I/O logic cell {logic_name}"
        if buffer not in self.cells:
            return f"there is no buffer cell {buffer}"
        logic_site, logic_bel = self.site(logic_name)
        buffer_site, buffer_bel = self.site(buffer)
        if logic_site is None or logic_site != buffer_site:
            return f"{logic_name} is at {logic_bel} and {buffer} at {buffer_bel}"
        logic = self.cells[logic_name]
        value = str(logic.get("parameters", {}).get(mode, "none")).strip()
        if value != "FF":
            return f"{logic_name} has {mode} {value}"
        if mux:
            value = str(self.cells[buffer].get("parameters", {}).get(mux, "none")).strip()
            if value != setting:
                return f"{buffer} has {mux} {value}"
        net = [bit for bit in bits_of(logic.get("connections", {}).get(pin, [])) if not is_constant(bit)]
        if not net:
            return f"{logic_name}.{pin} is not connected"
        if function == "input":
            wanted = {load[0] for load in netlist.loads.get(netlist.pin_bit(register, "Q"), [])}
            missing = sorted(wanted - self.loads.get(net[0], set()))
            if missing:
                return f"{logic_name}.{pin} does not reach {missing[0]}"
        else:
            driver = netlist.driver.get(netlist.pin_bit(register, "DI"))
            wanted = driver[0] if driver else None
            found = self.driver.get(net[0])
            if wanted is None or found != wanted:
                return f"{logic_name}.{pin} is driven by {found}, the register by {wanted}"
        return None


def io_registers_on(design, crossings):
    """I/O registers at either end of a crossing."""
    found = set()
    for crossing in crossings:
        if crossing.cell in design.io_registers:
            found.add(crossing.cell)
        if crossing.bit is None:
            continue
        for source_bit in design.cone_sources(crossing.bit, frozenset([crossing.source])):
            source_cell = design.source[source_bit][0]
            if source_cell in design.io_registers:
                found.add(source_cell)
    return found


def place_io_registers(design, registers, routed):
    failures = []
    for register in sorted(registers):
        buffer, function = design.io_registers[register]
        problem = routed.io_problem(design.netlist, register, buffer, function)
        if problem:
            failures.append(f"{register}: {function} register of a crossing is not in the I/O logic of "
                            f"{buffer}, {problem}")
    return failures


def edge_gap(design, periods, launch, capture, launch_edge, capture_edge):
    """Time from a launching edge to the next capturing edge of two related clocks, in ns."""
    first, second = design.domains[launch], design.domains[capture]
    vco = periods[launch] / first.period_units
    launch_time = first.phase_units * vco + (first.period_units * vco / 2 if launch_edge == "falling" else 0)
    capture_time = second.phase_units * vco + (second.period_units * vco / 2 if capture_edge == "falling" else 0)
    capture_period = second.period_units * vco
    gap = (capture_time - launch_time) % capture_period
    return gap if gap > 1e-6 else capture_period


def check_periods(design, periods):
    for name in sorted(set(design.cell_domain.values()), key=domain_order):
        if name not in periods:
            raise CheckError(f"clock {name} has no FREQUENCY in the constraints")


def limit_of(design, crossing, periods):
    """The longest routed delay that a crossing may have, in ns, or None for an unbounded one."""
    if crossing.structure in NOT_BOUNDED:
        return None
    if crossing.structure != RELATED:
        return periods[crossing.destination]
    launch_edge = "rising"
    for source_bit in design.cone_sources(crossing.bit, frozenset([crossing.source])):
        source_cell, clock_pin, _ = design.source[source_bit]
        launch_edge = design.cell_edge[(source_cell, clock_pin)]
    capture_edge = design.cell_edge.get((crossing.cell, "CLK"), "rising")
    return edge_gap(design, periods, crossing.source, crossing.destination,
                    launch_edge, capture_edge) - RELATED_MARGIN


def row_bounds(design, crossings, periods):
    """The tightest limit of each row of the table."""
    bounds = {}
    for crossing in crossings:
        key = (crossing.source, crossing.destination, crossing.structure)
        limit = limit_of(design, crossing, periods)
        if limit is None or bounds.get(key) is None:
            bounds[key] = limit
        else:
            bounds[key] = min(bounds[key], limit)
    return bounds


def bound(design, crossings, arrivals, periods):
    failures = []
    unchecked = []
    rows = []

    def routed(crossing):
        ports = {"DI", "M"} if crossing.pin == "DI" else {crossing.pin}
        entries = [entry for entry in arrivals.get(crossing.cell, []) if entry[0] in ports]
        if not entries and (crossing.cell, crossing.pin) in design.io_alias:
            cell_name, port = design.io_alias[(crossing.cell, crossing.pin)]
            entries = [entry for entry in arrivals.get(cell_name, []) if entry[0] == port]
        return entries

    gray_groups = defaultdict(list)
    bounded = set()
    for crossing in crossings:
        if crossing.structure in NOT_BOUNDED:
            unchecked.append(crossing)
            continue
        if (crossing.cell, crossing.pin, crossing.structure) in bounded:
            continue
        bounded.add((crossing.cell, crossing.pin, crossing.structure))
        entries = routed(crossing)
        if not entries:
            failures.append(f"{crossing.cell}: no routed delay in the report for the {crossing.structure} "
                            f"from {crossing.source} to {crossing.destination}")
            continue
        low = min(entry[2] for entry in entries)
        high = max(entry[3] for entry in entries)
        crossing.delay = (low, high)
        limit = limit_of(design, crossing, periods)
        rows.append((crossing, high, limit))
        if high >= limit:
            failures.append(f"{crossing.cell}: {crossing.structure} {crossing.source} -> {crossing.destination} "
                            f"routed {high:.3f} ns against {limit:.3f} ns ({crossing.name})")
        if crossing.structure == GRAY_CODE:
            gray_groups[(crossing.group, crossing.source, crossing.destination)].append(crossing)

    skews = []
    for (group, source, destination), members in sorted(gray_groups.items()):
        if any(member.delay is None for member in members):
            continue
        skew = max(m.delay[1] for m in members) - min(m.delay[0] for m in members)
        limit = min(periods[source], periods[destination])
        skews.append((group, source, destination, len(members), skew, limit))
        if skew >= limit:
            failures.append(f"{group}: Gray code {source} -> {destination} skew {skew:.3f} ns "
                            f"against {limit:.3f} ns")
    return rows, skews, failures, unchecked


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="Yosys JSON netlist after synth_ecp5")
    parser.add_argument("--top", default="rphy_top")
    parser.add_argument("--doc", default="doc/spec/crossings.rst", help="document with the crossing table")
    parser.add_argument("--lpf", default="constraints/rphy.lpf", help="constraints with the clock frequencies")
    parser.add_argument("--report", help="nextpnr --report JSON, written with --detailed-timing-report")
    parser.add_argument("--routed", help="nextpnr --write JSON, to find the registers packed into I/O logic")
    parser.add_argument("--run", help="place and route folder holding report.json and routed.json")
    parser.add_argument("--table", action="store_true", help="print the rows for the document and stop")
    parser.add_argument("--verbose", action="store_true", help="list every crossing")
    arguments = parser.parse_args()

    try:
        design = Design(Netlist(arguments.netlist, arguments.top))
        crossings, errors = classify(design)
    except CheckError as error:
        print(f"ERROR: {error}")
        print("crossings: FAIL")
        return 1

    summary = summarize(crossings)
    failed = bool(errors)
    report = arguments.report or (str(Path(arguments.run) / "report.json") if arguments.run else None)
    routed = arguments.routed or (str(Path(arguments.run) / "routed.json") if arguments.run else None)
    worst = {}
    skews = []
    try:
        periods = read_lpf(arguments.lpf)
        check_periods(design, periods)
        bounds = row_bounds(design, crossings, periods)
        if report:
            arrivals = read_report(report)
            rows, skews, failures, unchecked = bound(design, crossings, arrivals, periods)
            registers = io_registers_on(design, crossings)
            if registers and not routed:
                raise CheckError(f"{len(registers)} I/O registers on crossings and no routed netlist "
                                 f"to find them in (--run or --routed)")
            if registers:
                failures += place_io_registers(design, registers, Routed(routed))
            for crossing, high, limit in rows:
                key = (crossing.source, crossing.destination, crossing.structure)
                if key not in worst or high - limit > worst[key][1] - worst[key][2]:
                    worst[key] = (crossing, high, limit)
    except CheckError as error:
        print(f"ERROR: {error}")
        print("crossings: FAIL")
        return 1

    if arguments.table:
        print("\n".join(table_rows(summary, bounds, worst)))
        for error in errors:
            print(f"ERROR: {error}", file=sys.stderr)
        return 1 if failed else 0

    used = set(design.cell_domain.values())
    print(f"clock domains: {', '.join(sorted(used, key=domain_order))}")
    print(f"{'source':<18} {'destination':<18} {'structure':<38} {'count':>6} {'bound':>7}")
    for key in sorted(summary, key=sort_key):
        print(f"{key[0]:<18} {key[1]:<18} {key[2]:<38} {summary[key]:>6} {bound_text(bounds[key]):>7}")
    if arguments.verbose:
        for crossing in sorted(crossings, key=lambda c: (sort_key((c.source, c.destination, c.structure)),
                                                         c.unit)):
            print(f"  {crossing.source} -> {crossing.destination}, {crossing.structure}: "
                  f"{crossing.name} -> {crossing.unit}")
    for error in errors:
        print(f"ERROR: {error}")

    try:
        listed = read_document(arguments.doc)
    except CheckError as error:
        print(f"ERROR: {error}")
        listed = {key: (count, bound_text(bounds[key]), "") for key, count in summary.items()}
        failed = True
    for key in sorted(set(summary) | set(listed), key=sort_key):
        found, expected = summary.get(key, 0), listed.get(key, (0, "", ""))[0]
        if found != expected:
            print(f"ERROR: {key[0]} -> {key[1]}, {key[2]}: {found} in the netlist, {expected} in {arguments.doc}")
            failed = True
        elif key in summary and listed[key][1] != bound_text(bounds[key]):
            print(f"ERROR: {key[0]} -> {key[1]}, {key[2]}: bound {bound_text(bounds[key])}, "
                  f"{listed[key][1] or 'nothing'} in {arguments.doc}")
            failed = True

    if report:
        print(f"\nrouted delay, worst of each row ({report})")
        print(f"{'source':<18} {'destination':<18} {'structure':<38} {'ns':>7} {'limit':>7}")
        for key in sorted(worst, key=sort_key):
            _, high, limit = worst[key]
            print(f"{key[0]:<18} {key[1]:<18} {key[2]:<38} {high:>7.3f} {limit:>7.3f}")
        pairs = defaultdict(list)
        for _, source, destination, _, skew, limit in skews:
            pairs[(source, destination)].append((skew - limit, skew, limit))
        if pairs:
            print("\nGray code spread, worst bus of each clock pair")
            print(f"{'source':<18} {'destination':<18} {'buses':>6} {'ns':>7} {'limit':>7}")
            for (source, destination), members in sorted(
                    pairs.items(), key=lambda item: (domain_order(item[0][0]), domain_order(item[0][1]))):
                _, skew, limit = max(members)
                print(f"{source:<18} {destination:<18} {len(members):>6} {skew:>7.3f} {limit:>7.3f}")
        if skews:
            worst_skew = max(skews, key=lambda row: row[4] - row[5])
            print(f"Gray buses: {len(skews)}, worst skew {worst_skew[4]:.3f} ns against {worst_skew[5]:.3f} ns "
                  f"({worst_skew[0]}, {worst_skew[1]} -> {worst_skew[2]})")
        if registers:
            print(f"I/O registers on crossings: {len(registers)}, looked up in {routed}")
        for structure in STRUCTURES:
            count = len({crossing.unit for crossing in unchecked if crossing.structure == structure})
            if count:
                print(f"not bounded: {count} x {structure}, {NOT_BOUNDED[structure]}")
        for failure in failures:
            print(f"ERROR: {failure}")
            failed = True

    print("crossings: FAIL" if failed else "crossings: pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
