#!/usr/bin/env python3
"""Checks that no cell of a channel's builder, framer or profile buffer reads the other channel's units."""
import argparse
import json
import re
import sys
from collections import defaultdict

CHANNELS = 2
LIMIT = 40
UNITS = ("core.g_channel[{c}].builder.", "core.g_channel[{c}].framer.", "core.egress_path.g_pb[{c}].pb.")

# RTL of the units that serve both channels. Synthesis may name one of their cells after a net of a
# channel unit that it feeds (a read DMA state register as a profile buffer's), so such a cell is
# taken as shared whatever its name.
SHARED_SOURCES = ("rtl/egress/read_dma.sv", "rtl/egress/egress.sv", "rtl/rphy_core.sv", "rtl/rphy_top.sv",
                  "rtl/clock_gen.sv", "rtl/regs/", "rtl/reorder/", "rtl/monitor/", "rtl/ingress/", "rtl/sram/")


def owner(name):
    for channel in range(CHANNELS):
        for unit in UNITS:
            prefix = unit.format(c=channel)
            if name.startswith(prefix):
                return channel, prefix
    return None, None


def shared(cell):
    for location in str(cell.get("attributes", {}).get("src", "")).split("|"):
        path = location.rsplit(":", 1)[0]
        if any(path.startswith(source) or f"/{source}" in path for source in SHARED_SOURCES):
            return True
    return False


def plant(module):
    """Feeds the first channel 0 scheduler register from a channel 1 builder register."""
    cells = module["cells"]
    source = next((cell for name, cell in sorted(cells.items())
                   if name.startswith("core.g_channel[1].builder.") and cell["type"] == "TRELLIS_FF"), None)
    target = next((cell for name, cell in sorted(cells.items())
                   if name.startswith("core.g_channel[0].builder.scheduler.") and cell["type"] == "TRELLIS_FF"), None)
    if source is None or target is None:
        raise KeyError("no builder register of each channel to plant on")
    target["connections"]["DI"] = [source["connections"]["Q"][0]]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="Yosys JSON netlist after synth_ecp5")
    parser.add_argument("--top", default="rphy_top")
    parser.add_argument("--plant", action="store_true",
                        help="wire one channel 0 scheduler register to channel 1 first, so the check must fail")
    arguments = parser.parse_args()

    try:
        with open(arguments.netlist) as handle:
            module = json.load(handle)["modules"][arguments.top]
        if arguments.plant:
            plant(module)
    except (OSError, ValueError, KeyError) as error:
        print(f"ERROR: {error}")
        print("0 passed, 1 failed")
        return 1

    # drivers and owners
    driver = {}
    for name, cell in module["cells"].items():
        for pin, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"][pin]:
                    if isinstance(bit, int):
                        driver[bit] = name

    # Before synth_ecp5 names them, cells are numbered ($123) and take the unit of the nets they drive.
    owners = {}
    for net, entry in module["netnames"].items():
        channel, prefix = owner(net)
        if prefix:
            for bit in entry["bits"]:
                if isinstance(bit, int) and driver.get(bit, "").startswith("$"):
                    owners.setdefault(driver[bit], set()).add((channel, prefix))

    def cell_owner(name):
        if name not in module["cells"] or shared(module["cells"][name]):
            return None, None
        if not name.startswith("$"):
            return owner(name)
        found = owners.get(name, set())
        return next(iter(found)) if len({channel for channel, _ in found}) == 1 else (None, None)

    counts = defaultdict(int)
    for name in module["cells"]:
        prefix = cell_owner(name)[1]
        if prefix:
            counts[prefix] += 1

    errors = []
    checked = 0
    for channel in range(CHANNELS):
        for unit in UNITS:
            if not counts[unit.format(c=channel)]:
                errors.append(f"no cell under {unit.format(c=channel)}")

    # cells fed by the other channel
    for name, cell in sorted(module["cells"].items()):
        channel, _ = cell_owner(name)
        if channel is None:
            continue
        if "port_directions" not in cell:
            errors.append(f"{name}: {cell['type']} has no port directions")
            continue
        checked += 1
        for pin, direction in sorted(cell["port_directions"].items()):
            if direction == "output":
                continue
            for bit in cell["connections"][pin]:
                source = driver.get(bit) if isinstance(bit, int) else None
                if source and cell_owner(source)[0] not in (None, channel):
                    errors.append(f"{name} {pin} is driven by {source}")

    # A register or gate that synthesis joined across the channels takes its name from one of them
    # and drives nets named in both.
    names = defaultdict(set)
    for net, entry in module["netnames"].items():
        channel, _ = owner(net)
        if channel is None:
            continue
        for bit in entry["bits"]:
            if isinstance(bit, int) and cell_owner(driver.get(bit, ""))[0] is not None:
                names[bit].add((channel, net))
    for bit, found in sorted(names.items()):
        if len({channel for channel, _ in found}) > 1:
            shown = sorted({re.sub(r"_(LUT4|TRELLIS|CCU2C)_.*", "", net) for _, net in found})
            errors.append(f"{driver[bit]} drives a net of both channels ({', '.join(shown[:4])})")

    for prefix, count in sorted(counts.items()):
        print(f"{prefix:<36} {count:>6} cells")
    for line in errors[:LIMIT]:
        print(f"ERROR: {line}")
    if len(errors) > LIMIT:
        print(f"ERROR: and {len(errors) - LIMIT} more")
    print(f"{checked} passed, {len(errors)} failed")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
