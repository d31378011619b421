"""Region content check on a small netlist and floorplan."""

import json
import shutil
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "flow" / "region_content.py"

FLOORPLAN = """
REGIONS = [
    ("edge", 1, 1, 10, 10, ["core.edge."]),
]
RAM_REGIONS = [
    ("edge_fifo", 1, 22, 10, 22, ["core.edge.fifo."]),
]
"""


def register(source):
    return {"type": "TRELLIS_FF", "attributes": {"src": f"{source}:10.3|cells_map_trellis.v:16.1"}}


def netlist(prefix="core.edge.", extra=0):
    cells, nets = {}, {}
    for bit in range(100 + extra):
        cells[f"{prefix}state_TRELLIS_FF_Q_{bit}"] = register("rtl/edge.sv")
        cells[f"{prefix}state_TRELLIS_FF_Q_{bit}_D_LUT4_Z"] = {"type": "LUT4", "attributes": {}}
    for bit in range(8):
        cells[f"{prefix}sync.meta_TRELLIS_FF_Q_{bit}"] = register("rtl/sync_bit.sv")
    cells[f"{prefix}fifo.mem"] = {"type": "DP16KD", "attributes": {"hdlname": f"{prefix}fifo.mem".replace(".", " ")}}
    for path in ("state", "sync.meta", "fifo.rd_side.count"):
        name = prefix + path
        nets[name] = {"attributes": {"hdlname": name.replace(".", " ")}}
    top = {"attributes": {"top": "00000000000000000000000000000001"}, "cells": cells, "netnames": nets}
    return {"modules": {"rphy_top": top}}


class RegionContentTest(unittest.TestCase):

    def setUp(self):
        self.folder = Path(tempfile.mkdtemp())
        self.floorplan = self.folder / "floorplan.py"
        self.floorplan.write_text(FLOORPLAN)
        self.summary = self.folder / "regions.tsv"
        self.changes = self.folder / "changes.tsv"
        self.changes.write_text("")
        release = self.write(netlist(), "release.json")
        result = self.run_check(release, "--write")
        self.assertEqual(result.returncode, 0, result.stdout)
        self.summary.write_text(result.stdout)

    def tearDown(self):
        shutil.rmtree(self.folder)

    def write(self, data, name):
        path = self.folder / name
        path.write_text(json.dumps(data))
        return path

    def run_check(self, path, *options):
        return subprocess.run([sys.executable, str(CHECK), "--netlist", str(path), "--floorplan", str(self.floorplan),
                               "--summary", str(self.summary), "--changes", str(self.changes), *options], capture_output=True, text=True, check=False)

    def test_same_netlist_passes(self):
        result = self.run_check(self.folder / "release.json")
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn(" 0 failed", result.stdout)

    def test_added_register_passes(self):
        result = self.run_check(self.write(netlist(extra=32), "pipeline.json"))
        self.assertEqual(result.returncode, 0, result.stdout)

    def test_renamed_instance_fails(self):
        result = self.run_check(self.folder / "release.json", "--rename", "core.edge.sync.=core.edge.sync_bit.")
        self.assertEqual(result.returncode, 1)
        self.assertIn("instances differ", result.stdout)

    def test_instance_moved_out_fails(self):
        result = self.run_check(self.folder / "release.json", "--rename", "core.edge.fifo.=core.fifo.")
        self.assertEqual(result.returncode, 1)
        self.assertIn("edge_fifo: holds no cell", result.stdout)
        self.assertIn("cells DP16KD 0, release 1.0 1", result.stdout)

    def test_renamed_region_unit_fails(self):
        result = self.run_check(self.write(netlist(prefix="core.side."), "renamed.json"))
        self.assertEqual(result.returncode, 1)
        self.assertIn("edge: holds no cell", result.stdout)

    def test_registers_of_another_file_fail(self):
        data = netlist()
        data["modules"]["rphy_top"]["cells"]["core.edge.borrowed_TRELLIS_FF_Q"] = register("rtl/other.sv")
        result = self.run_check(self.write(data, "borrowed.json"))
        self.assertEqual(result.returncode, 1)
        self.assertIn("registers of rtl/other.sv 1, release 1.0 0", result.stdout)

    def test_listed_change_passes(self):
        self.changes.write_text("scope\tedge\tcore.edge.sync\tcore.edge.sync_bit\tthe same synchronizer, renamed\n")
        result = self.run_check(self.folder / "release.json", "--rename", "core.edge.sync.=core.edge.sync_bit.")
        self.assertEqual(result.returncode, 0, result.stdout)

    def test_listed_change_not_seen_fails(self):
        self.changes.write_text("scope\tedge\tcore.edge.sync\tcore.edge.sync_bit\tthe same synchronizer, renamed\n")
        result = self.run_check(self.folder / "release.json")
        self.assertEqual(result.returncode, 1)
        self.assertIn("is not in the netlist", result.stdout)

    def with_stage(self, bits):
        """A release with enough unnamed fabric that only the named registers limit the change, and
        the same design with a pipeline stage of that many named registers."""
        release, staged = netlist(), netlist()
        for data in (release, staged):
            for bit in range(400):
                data["modules"]["rphy_top"]["cells"][f"core.edge.state_LUT4_Z_{bit}_TRELLIS_FF_DI"] = register("rtl/edge.sv")
        for bit in range(bits):
            staged["modules"]["rphy_top"]["cells"][f"core.edge.stage_TRELLIS_FF_Q_{bit}"] = register("rtl/edge.sv")
        result = self.run_check(self.write(release, "filled.json"), "--write")
        self.summary.write_text(result.stdout)
        return self.write(staged, "staged.json")

    def test_listed_added_registers_pass(self):
        staged = self.with_stage(80)
        self.changes.write_text("registers\tedge\t-\trtl/edge.sv\t80\ta pipeline stage of 80 bits\n")
        result = self.run_check(staged)
        self.assertEqual(result.returncode, 0, result.stdout)

    def test_added_registers_beyond_slack_fail(self):
        result = self.run_check(self.with_stage(80))
        self.assertEqual(result.returncode, 1)
        self.assertIn("registers rtl/edge.sv 180, release 1.0 100", result.stdout)

    def test_listed_added_registers_not_seen_fail(self):
        self.with_stage(80)
        self.changes.write_text("registers\tedge\t-\trtl/edge.sv\t80\ta pipeline stage of 80 bits\n")
        result = self.run_check(self.folder / "filled.json")
        self.assertEqual(result.returncode, 1)
        self.assertIn("registers rtl/edge.sv 100, release 1.0 180", result.stdout)

    def test_change_without_reason_fails(self):
        self.changes.write_text("scope\tedge\tcore.edge.sync\tcore.edge.sync_bit\t \n")
        result = self.run_check(self.folder / "release.json", "--rename", "core.edge.sync.=core.edge.sync_bit.")
        self.assertEqual(result.returncode, 1)
        self.assertIn("needs its reason", result.stdout)

    def test_missing_netlist_fails(self):
        result = self.run_check(self.folder / "none.json")
        self.assertEqual(result.returncode, 1)
        self.assertIn("0 passed, 1 failed", result.stdout)


if __name__ == "__main__":
    unittest.main()
