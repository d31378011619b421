"""Channel independence check on small hand-made netlists."""

import json
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "flow" / "check_channels.py"
UNITS = ("core.g_channel[{c}].builder.scheduler.", "core.g_channel[{c}].framer.", "core.egress_path.g_pb[{c}].pb.")


def flip_flop(d, q):
    return {"type": "TRELLIS_FF", "port_directions": {"CLK": "input", "DI": "input", "Q": "output"},
            "connections": {"CLK": [2], "DI": [d], "Q": [q]}}


def clean():
    """A register chain in every unit of each channel, clocked from the top."""
    cells = {"core.clock_buffer": {"type": "DCCA", "port_directions": {"CLKI": "input", "CLKO": "output"},
                                   "connections": {"CLKI": [3], "CLKO": [2]}}}
    netnames = {"core.core_clk": {"bits": [2]}}
    bit = 10
    for channel in range(2):
        for unit in UNITS:
            prefix = unit.format(c=channel)
            cells[prefix + "first_TRELLIS_FF_Q"] = flip_flop("0", bit)
            cells[prefix + "second_TRELLIS_FF_Q"] = flip_flop(bit, bit + 1)
            netnames[prefix + "first"] = {"bits": [bit]}
            netnames[prefix + "second"] = {"bits": [bit + 1]}
            netnames[prefix + "core_clk"] = {"bits": [2]}
            bit += 2
    return {"modules": {"rphy_top": {"cells": cells, "netnames": netnames}}}


def run_check(netlist, *extra):
    with tempfile.TemporaryDirectory() as folder:
        path = Path(folder) / "netlist.json"
        path.write_text(json.dumps(netlist))
        result = subprocess.run([sys.executable, str(CHECK), "--netlist", str(path), *extra],
                                capture_output=True, text=True, check=False, timeout=60)
    return result.returncode, result.stdout + result.stderr


class ChannelTest(unittest.TestCase):

    def test_separate_channels_pass(self):
        code, output = run_check(clean())
        self.assertEqual(code, 0, output)
        self.assertIn("12 passed, 0 failed", output)

    def test_cell_fed_by_the_other_channel_fails(self):
        netlist = clean()
        cells = netlist["modules"]["rphy_top"]["cells"]
        source = cells["core.g_channel[1].builder.scheduler.first_TRELLIS_FF_Q"]["connections"]["Q"]
        cells["core.egress_path.g_pb[0].pb.second_TRELLIS_FF_Q"]["connections"]["DI"] = source
        code, output = run_check(netlist)
        self.assertEqual(code, 1, output)
        self.assertIn("core.egress_path.g_pb[0].pb.second_TRELLIS_FF_Q DI is driven by "
                      "core.g_channel[1].builder.scheduler.first_TRELLIS_FF_Q", output)

    def test_register_joined_across_channels_fails(self):
        netlist = clean()
        module = netlist["modules"]["rphy_top"]
        module["netnames"]["core.g_channel[1].builder.scheduler.index"] = \
            module["netnames"]["core.g_channel[0].builder.scheduler.first"]
        code, output = run_check(netlist)
        self.assertEqual(code, 1, output)
        self.assertIn("core.g_channel[0].builder.scheduler.first_TRELLIS_FF_Q drives a net of both channels", output)

    def test_shared_unit_cell_named_after_a_channel_passes(self):
        netlist = clean()
        cells = netlist["modules"]["rphy_top"]["cells"]
        source = cells["core.egress_path.g_pb[1].pb.first_TRELLIS_FF_Q"]
        source.setdefault("attributes", {})["src"] = "rtl/egress/read_dma.sv:373.3"
        cells["core.egress_path.g_pb[0].pb.second_TRELLIS_FF_Q"]["connections"]["DI"] = source["connections"]["Q"]
        code, output = run_check(netlist)
        self.assertEqual(code, 0, output)

    def test_missing_unit_fails(self):
        netlist = clean()
        cells = netlist["modules"]["rphy_top"]["cells"]
        for name in [name for name in cells if name.startswith("core.g_channel[1].framer.")]:
            del cells[name]
        code, output = run_check(netlist)
        self.assertEqual(code, 1, output)
        self.assertIn("no cell under core.g_channel[1].framer.", output)

    def test_plant_fails(self):
        code, output = run_check(clean(), "--plant")
        self.assertEqual(code, 1, output)
        self.assertRegex(output, r"core\.g_channel\[0\]\.builder\.scheduler\.\S+ DI is driven by "
                                 r"core\.g_channel\[1\]\.builder\.")

    def test_unreadable_netlist_fails(self):
        code, output = run_check({"modules": {}})
        self.assertEqual(code, 1, output)
        self.assertIn("0 passed, 1 failed", output)


if __name__ == "__main__":
    unittest.main()
