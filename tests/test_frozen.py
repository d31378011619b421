"""Frozen content check on the committed files and on edited copies of them."""

import shutil
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "flow" / "frozen.py"
LPF = ROOT / "constraints" / "rphy.lpf"
FLOORPLAN = ROOT / "flow" / "floorplan.py"


def run_check(*arguments):
    result = subprocess.run([sys.executable, str(CHECK), *map(str, arguments)],
                            capture_output=True, text=True, check=False)
    return result.returncode, result.stdout


class FrozenTest(unittest.TestCase):

    def setUp(self):
        self.folder = Path(tempfile.mkdtemp())

    def tearDown(self):
        shutil.rmtree(self.folder)

    def edited(self, source, old, new):
        text = source.read_text()
        self.assertEqual(text.count(old), 1, old)
        path = self.folder / source.name
        path.write_text(text.replace(old, new))
        return path

    def test_committed_files_pass(self):
        code, output = run_check()
        self.assertEqual(code, 0, output)
        self.assertIn("16 passed, 0 failed", output)

    def test_lpf_comment_fails(self):
        lpf = self.edited(LPF, "# RGMII receive, link 0\n", "# RGMII receive, link zero\n")
        code, output = run_check("--lpf", lpf)
        self.assertEqual(code, 1)
        self.assertIn("FAIL constraints/rphy.lpf", output)

    def test_region_coordinate_fails(self):
        floorplan = self.edited(FLOORPLAN, '("sram",     80,  1,', '("sram",     81,  1,')
        code, output = run_check("--floorplan", floorplan)
        self.assertEqual(code, 1)
        self.assertIn("FAIL REGIONS/sram", output)
        self.assertIn("14 passed, 2 failed", output)

    def test_prefix_fails(self):
        floorplan = self.edited(FLOORPLAN, '"core.g_channel[1].framer.framer_fifo."', '"core.g_channel[1].framer."')
        code, output = run_check("--floorplan", floorplan)
        self.assertEqual(code, 1)
        self.assertIn("FAIL RAM_REGIONS/asic1_fifo", output)

    def test_row_order_fails(self):
        text = FLOORPLAN.read_text()
        bank_a = '    ("bank_a",    4,  1, 112, 10, ["core.bank_a."]),\n'
        bank_b = '    ("bank_b",  112, 18, 125, 94, ["core.bank_b."]),\n'
        self.assertIn(bank_a + bank_b, text)
        floorplan = self.folder / "floorplan.py"
        floorplan.write_text(text.replace(bank_a + bank_b, bank_b + bank_a))
        code, output = run_check("--floorplan", floorplan)
        self.assertEqual(code, 1)
        self.assertIn("FAIL REGIONS:", output)

    def test_layout_and_prefix_order_pass(self):
        text = FLOORPLAN.read_text()
        old = '["core.g_channel[0].framer.link.", "core.g_channel[0].framer.phy."]'
        new = '[\n    "core.g_channel[0].framer.phy.",  # gearing\n    "core.g_channel[0].framer.link.",\n]'
        floorplan = self.edited(FLOORPLAN, old, new)
        code, output = run_check("--floorplan", floorplan)
        self.assertEqual(code, 0, output)

    def test_table_built_from_another_name_fails(self):
        floorplan = self.edited(FLOORPLAN, "RAM_REGIONS = [", "RAM_REGIONS = LOGIC and [")
        code, output = run_check("--floorplan", floorplan)
        self.assertEqual(code, 1)
        self.assertIn("cannot be evaluated alone", output)

    def test_missing_reference_fails(self):
        code, output = run_check("--reference", self.folder / "none.tsv")
        self.assertEqual(code, 1)
        self.assertIn("0 passed, 1 failed", output)

    def test_written_table_matches_reference(self):
        reference = self.folder / "frozen.tsv"
        result = subprocess.run([sys.executable, str(CHECK), "--write"], capture_output=True, text=True, check=True)
        reference.write_text(result.stdout)
        code, output = run_check("--reference", reference)
        self.assertEqual(code, 0, output)


if __name__ == "__main__":
    unittest.main()
