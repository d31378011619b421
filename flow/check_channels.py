#!/usr/bin/env python3
"""Checks that no net of one channel's builder, framer or profile buffer reaches the other channel's units."""
import argparse
import json
import re
import sys
import time
from collections import defaultdict, deque
from pathlib import Path

CHANNELS = 2
LIMIT = 40
SHOWN_PATHS = 8

# instance path and module of each unit of channel c
UNITS = (("core.g_channel[{c}].builder.", "codeword_builder"),
         ("core.g_channel[{c}].framer.", "asic_framer"),
         ("core.egress_path.g_pb[{c}].pb.", "profile_buffer"))

# Shared paths of the specification. A path ends at the answer registers of the register bus's read
# mux, which feed only the register port, and at a register of the read DMA, which serves both
# channels. Clocks, and resets that come from a reset synchronizer, may drive both channels.
REGISTER_PORT = "spi_port"
READ_DMA = "read_dma"
RESET_SYNCHRONIZER = "reset_sync"
CLOCK_PINS = {"CLK", "CLKA", "CLKB", "WCK", "SCLK", "ECLK"}
CONTROL_PINS = CLOCK_PINS | {"LSR"}

COMBINATIONAL = {"LUT4", "CCU2C", "DCCA", "PFUMX", "L6MUX21"}
LIBRARY = re.compile(r"/share/yosys/")
MODULE = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)


class CheckError(Exception):
    pass


def read_modules(list_path):
    """Each module's file, and the modules it instantiates."""
    try:
        paths = [line.strip() for line in Path(list_path).read_text().splitlines()
                 if line.strip() and not line.strip().startswith(("#", "//", "+", "-"))]
        texts = {path: Path(path).read_text() for path in paths}
    except OSError as error:
        raise CheckError(error) from error
    module_file = {name: path for path, text in texts.items() for name in MODULE.findall(text)}
    instances = defaultdict(set)
    for text in texts.values():
        for body in re.split(r"^\s*module\s+", text, flags=re.MULTILINE)[1:]:
            name = re.match(r"\w+", body).group(0)
            for other in module_file:
                if other != name and re.search(rf"^\s*{other}\b\s*(#|\w+\s*\()", body, re.MULTILINE):
                    instances[name].add(other)
    return module_file, instances


def below(instances, tops, stop=()):
    found, queue = set(), list(tops)
    while queue:
        module = queue.pop()
        if module in found or module in stop:
            continue
        found.add(module)
        queue.extend(instances[module])
    return found


def unit_files(list_path, top):
    """Files that only the channel units use, and files that they share with other units."""
    module_file, instances = read_modules(list_path)
    units = {module for _, module in UNITS}
    for module in sorted(units | {top}):
        if module not in module_file:
            raise CheckError(f"no module {module} in {list_path}")
    inside = {module_file[module] for module in below(instances, units)}
    outside = {module_file[module] for module in below(instances, [top], units)}
    return inside - outside, inside & outside, set(module_file.values())


def channel_of(name):
    return {channel for channel in range(CHANNELS) for prefix, _ in UNITS
            if name.startswith(prefix.format(c=channel))}


class Netlist:
    def __init__(self, module, project_files):
        self.module = module
        self.cells = module["cells"]
        self.project_files = project_files
        self.drivers = defaultdict(list)
        self.sinks = defaultdict(list)
        self.outputs = {}
        self.inputs = {}
        for name, cell in self.cells.items():
            if "port_directions" not in cell:
                raise CheckError(f"{name}: {cell['type']} has no port directions")
            outputs, inputs = [], []
            for pin, direction in cell["port_directions"].items():
                for bit in cell["connections"].get(pin, []):
                    if not isinstance(bit, int):
                        continue
                    if direction in ("output", "inout"):
                        outputs.append(bit)
                        self.drivers[bit].append(name)
                    if direction in ("input", "inout"):
                        inputs.append((bit, pin))
                        self.sinks[bit].append((name, pin))
            self.outputs[name] = outputs
            self.inputs[name] = inputs

        # original wire names, each with its instance path
        self.names = defaultdict(list)
        for net, entry in module["netnames"].items():
            if "hdlname" in entry.get("attributes", {}):
                for bit in entry["bits"]:
                    if isinstance(bit, int):
                        self.names[bit].append(net)

    def files(self, name):
        found = set()
        for location in str(self.cells[name].get("attributes", {}).get("src", "")).split("|"):
            path = location.rsplit(":", 1)[0] if ":" in location else location
            if path in self.project_files and not LIBRARY.search(path):
                found.add(path)
        return found

    def fanout(self, name):
        for bit in self.outputs[name]:
            yield from self.sinks[bit]

    def fanin(self, name):
        for bit, pin in self.inputs[name]:
            for driver in self.drivers[bit]:
                yield driver, pin

    def combinational(self, name):
        return self.cells[name]["type"] in COMBINATIONAL

    def cone(self, name, forward, skip=()):
        """The first cells that are not combinational, through the combinational cells next to one."""
        ends, seen, queue = set(), {name}, [name]
        while queue:
            cell = queue.pop()
            for other, pin in (self.fanout(cell) if forward else self.fanin(cell)):
                if other in seen or pin in skip:
                    continue
                seen.add(other)
                if self.combinational(other):
                    queue.append(other)
                else:
                    ends.add(other)
        return ends


def spread(netlist, sources, stop, forward=True):
    """Every cell that the sources reach, each with the cell and pin it was reached through."""
    parent = {cell: None for cell in sources}
    queue = deque(sorted(sources))
    while queue:
        cell = queue.popleft()
        for other, pin in (netlist.fanout(cell) if forward else netlist.fanin(cell)):
            if other in parent:
                continue
            parent[other] = (cell, pin)
            if other not in stop:
                queue.append(other)
    return parent


def path(parent, cell):
    steps = []
    while parent[cell] is not None:
        before, pin = parent[cell]
        steps.append((cell, pin))
        cell = before
    steps.append((cell, None))
    return steps[::-1]


class Judgement:
    """Channels of the units' cells, the shared path ends, and what each channel reaches."""

    def __init__(self, netlist, own, shared):
        self.netlist = netlist
        self.errors = []
        self.members = {}
        self.unplaced = []
        for name in sorted(netlist.cells):
            files = netlist.files(name)
            if not files & (own | shared):
                continue
            channels = {channel for bit in netlist.outputs[name] for net in netlist.names[bit]
                        for channel in channel_of(net)}
            if channels:
                self.members[name] = channels
            elif files & own:
                self.unplaced.append(name)

        units = [prefix.format(c=channel) for channel in range(CHANNELS) for prefix, _ in UNITS]
        named = {net for name in self.members for bit in netlist.outputs[name] for net in netlist.names[bit]}
        for unit in units:
            if not any(net.startswith(unit) for net in named):
                self.errors.append(f"no cell drives a wire of {unit}")

        self.read_mux = self.read_mux_registers()
        self.read_dma = {name for name in netlist.cells if not netlist.combinational(name)
                         and any(Path(path).stem == READ_DMA for path in netlist.files(name))}
        if not self.read_dma:
            raise CheckError(f"no register built from {READ_DMA}")
        self.ends = self.read_mux | self.read_dma

        joined = {name for name, channels in self.members.items() if len(channels) > 1}
        self.reach, self.back = [], []
        for channel in range(CHANNELS):
            sources = {name for name, channels in self.members.items() if channels == {channel}}
            stop = self.ends | {name for name, channels in self.members.items() if channels != {channel}}
            self.reach.append(spread(netlist, sources, stop))
            self.back.append(spread(netlist, sources, stop, forward=False))
        self.joined = joined

    def read_mux_registers(self):
        """Registers outside the register port that feed it, which must feed nothing else."""
        netlist = self.netlist

        def in_port(name):
            return any(Path(path).stem == REGISTER_PORT for path in netlist.files(name))

        port = {name for name in netlist.cells if in_port(name) and not netlist.combinational(name)}
        if not port:
            raise CheckError(f"no register built from {REGISTER_PORT}")
        registers = set()
        for name in port:
            registers |= {start for start in netlist.cone(name, forward=False, skip=CONTROL_PINS)
                          if netlist.cells[start]["type"] == "TRELLIS_FF" and not in_port(start)}
        if not registers:
            raise CheckError(f"no register outside {REGISTER_PORT} feeds it")

        # A register that synthesis left without a source location is taken as the port's when
        # nothing but the port and the answer registers feeds it.
        def port_side(name):
            if name in port:
                return True
            if netlist.files(name):
                return False
            starts = netlist.cone(name, forward=False, skip=CONTROL_PINS)
            return all(start in port or start in registers or not netlist.files(start) for start in starts)

        for register in sorted(registers):
            for end in sorted(netlist.cone(register, forward=True)):
                if not port_side(end):
                    self.errors.append(f"read mux register {register} feeds {end}, outside the register port")
        return registers

    def channels(self, name):
        """A unit cell's channels, by its wires' names or else by its connections."""
        if name in self.members:
            return self.members[name]
        reached = {channel for channel in range(CHANNELS) if name in self.reach[channel]}
        return reached or {channel for channel in range(CHANNELS) if name in self.back[channel]}

    def reset_derived(self, name):
        """Whether a cell is a reset synchronizer or buffers and inverts nothing but their outputs."""
        netlist = self.netlist
        starts = netlist.cone(name, forward=False) if netlist.combinational(name) else {name}
        return bool(starts) and all(any(Path(path).stem == RESET_SYNCHRONIZER for path in netlist.files(start))
                                    for start in starts)

    def judge(self):
        """Each crossing as the cell it is judged on, a sentence, and the paths that show it."""
        netlist = self.netlist
        found = []
        for name in sorted(self.joined):
            nets = sorted({net for bit in netlist.outputs[name] for net in netlist.names[bit] if channel_of(net)})
            found.append((name, f"{name} drives wires of both channels ({', '.join(nets[:4])})", []))

        for channel in range(CHANNELS):
            for name in self.reach[channel]:
                if name in self.members and self.members[name] != {channel} and name not in self.joined:
                    found.append((name, f"channel {channel} reaches {name} of channel {min(self.members[name])}",
                                  [path(self.reach[channel], name)]))

        for name in self.unplaced:
            if all(name in reach for reach in self.reach):
                found.append((name, f"both channels reach {name}, a unit cell that no wire name places",
                              [path(reach, name) for reach in self.reach]))
            elif not any(name in reach for reach in self.reach) and all(name in back for back in self.back):
                found.append((name, f"{name}, a unit cell that no wire name places, feeds both channels",
                              [path(back, name)[::-1] for back in self.back]))

        # cells outside the units that drive both channels' units
        units = set(self.members) | set(self.unplaced)
        for name in sorted(netlist.cells):
            if name in units:
                continue
            pins = defaultdict(set)
            for sink, pin in netlist.fanout(name):
                if sink in units:
                    for channel in self.channels(sink):
                        pins[channel].add(pin)
            if len(pins) < CHANNELS:
                continue
            if all(pin in CLOCK_PINS for used in pins.values() for pin in used):
                continue
            if self.reset_derived(name):
                continue
            found.append((name, f"{name} drives cells of both channels and is neither a clock nor a reset", []))
        return found


def plant_register(module):
    """Feeds the first channel 0 scheduler register from a channel 1 builder register."""
    names = defaultdict(list)
    for net, entry in module["netnames"].items():
        for bit in entry["bits"]:
            names[bit].append(net)

    def first(prefix):
        for name, cell in sorted(module["cells"].items()):
            if (name.startswith(prefix) and cell["type"] == "TRELLIS_FF"
                    and any(net.startswith(prefix) for net in names[cell["connections"]["Q"][0]])):
                return name, cell
        raise KeyError(f"no register under {prefix} to plant on")

    source, source_cell = first("core.g_channel[1].builder.")
    target, target_cell = first("core.g_channel[0].builder.scheduler.")
    target_cell["connections"]["DI"] = [source_cell["connections"]["Q"][0]]
    return source, target, "DI"


def plant_anonymous(module, judgement):
    """Wires a LUT that only channel 0 reaches into a LUT that leads only to channel 1, both named
    after no channel."""
    netlist = judgement.netlist

    def anonymous(name):
        cell = netlist.cells[name]
        return cell["type"] == "LUT4" and not channel_of(name) and "[" not in name

    reach, back = judgement.reach, judgement.back
    sources = sorted(name for name in reach[0] if name not in reach[1] and anonymous(name)
                     and name not in judgement.ends)
    targets = sorted(name for name in back[1] if name not in back[0] and anonymous(name)
                     and not any(name in reached for reached in reach))
    if not sources or not targets:
        raise KeyError("no anonymous LUT on a path of each channel to plant on")
    source, target = sources[0], targets[0]
    cell = module["cells"][target]
    pin = next(pin for pin in ("A", "B", "C", "D") if isinstance(cell["connections"][pin][0], int))
    cell["connections"][pin] = [module["cells"][source]["connections"]["Z"][0]]
    return source, target, pin


def show(step):
    name, pin = step
    return f"    {name}" + (f" ({pin})" if pin else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="Yosys JSON netlist after synth_ecp5")
    parser.add_argument("--top", default="rphy_top")
    parser.add_argument("--files", default="rtl/files.f", help="RTL file list, to tell the units' files")
    plant = parser.add_mutually_exclusive_group()
    plant.add_argument("--plant", action="store_true",
                       help="wire one channel 0 scheduler register to channel 1 first, so the check must fail")
    plant.add_argument("--plant-anonymous", action="store_true",
                       help="wire two LUTs named after no channel across the channels first, so the check must fail")
    arguments = parser.parse_args()

    start = time.monotonic()
    planted = None
    try:
        own, shared, project = unit_files(arguments.files, arguments.top)
        with open(arguments.netlist) as handle:
            module = json.load(handle)["modules"][arguments.top]
        if arguments.plant:
            planted = plant_register(module)
        judgement = Judgement(Netlist(module, project), own, shared)
        if arguments.plant_anonymous:
            planted = plant_anonymous(module, judgement)
            judgement = Judgement(Netlist(module, project), own, shared)
        found = judgement.judge()
    except (OSError, ValueError, KeyError, CheckError) as error:
        print(f"ERROR: {error}")
        print("0 passed, 1 failed")
        return 1
    if planted:
        print(f"planted wire: {planted[0]} to {planted[1]} ({planted[2]})")

    # summary
    for channel in range(CHANNELS):
        named = sum(1 for channels in judgement.members.values() if channels == {channel})
        connected = sum(1 for name in judgement.unplaced if judgement.channels(name) == {channel})
        print(f"channel {channel}: {named} unit cells placed by their wires' names, {connected} by their "
              f"connections, {len(judgement.reach[channel])} cells reached")
    alone = sum(1 for name in judgement.unplaced if not judgement.channels(name))
    print(f"{alone} unit cells connect to neither channel outside the shared paths")
    print(f"path ends: {len(judgement.read_mux)} read mux answer registers, "
          f"{len(judgement.read_dma)} read DMA registers")

    errors = judgement.errors + [sentence for _, sentence, _ in found]
    for line in errors[:LIMIT]:
        print(f"ERROR: {line}")
    if len(errors) > LIMIT:
        print(f"ERROR: and {len(errors) - LIMIT} more")
    for _, sentence, shown in [item for item in found if item[2]][:SHOWN_PATHS]:
        print(f"{sentence}:")
        for steps in shown:
            print("  path")
            for step in steps:
                print(show(step))

    if planted:
        source, target, pin = planted
        reported = any(before[0] == source and after == (target, pin)
                       for _, _, shown in found for steps in shown for before, after in zip(steps, steps[1:]))
        print(f"planted wire {'reported' if reported else 'not reported'}: {source} to {target} ({pin})")

    units = set(judgement.members) | set(judgement.unplaced)
    crossing = {name for name, _, _ in found}
    print(f"checked in {time.monotonic() - start:.1f} s")
    print(f"{len(units - crossing)} passed, {len(crossing) + len(judgement.errors)} failed")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
