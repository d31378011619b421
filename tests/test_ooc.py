"""Out-of-context unit table: file selection, wrappers and pre-place scripts, on the committed table and on broken copies."""

import shutil
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))
import ooc  # noqa: E402


class OocUnitsTest(unittest.TestCase):

    def setUp(self):
        self.folder = Path(tempfile.mkdtemp())

    def tearDown(self):
        shutil.rmtree(self.folder)

    def table(self, text):
        path = self.folder / "units.tsv"
        path.write_text(text)
        return str(path)

    def test_sram_unit_takes_its_wrapper_and_pre_place_script(self):
        result = subprocess.run([sys.executable, "flow/ooc.py", "files", "sram", "rtl/files.f"], cwd=ROOT,
                                capture_output=True, text=True, check=True)
        files = result.stdout.split()
        self.assertEqual(files[-1], "rtl/sram/sram_ooc.sv")
        self.assertIn("rtl/common/afifo.sv", files)
        result = subprocess.run([sys.executable, "flow/ooc.py", "place", "sram"], cwd=ROOT,
                                capture_output=True, text=True, check=True)
        self.assertEqual(result.stdout.strip(), "tb/sram/ooc_floorplan.py")

    def test_unit_without_pre_place_script_prints_nothing(self):
        result = subprocess.run([sys.executable, "flow/ooc.py", "place", "reorder"], cwd=ROOT,
                                capture_output=True, text=True, check=True)
        self.assertEqual(result.stdout.strip(), "")

    def test_missing_pre_place_script_fails(self):
        path = self.table("unit\ttop\trtl/sync_bit.sv\tclk=100\tno/such/script.py\n")
        with self.assertRaises(ooc.UnitError):
            ooc.read_units(path)

    def test_extra_field_fails(self):
        path = self.table("unit\ttop\trtl/sync_bit.sv\tclk=100\ttb/sram/ooc_floorplan.py\tmore\n")
        with self.assertRaises(ooc.UnitError):
            ooc.read_units(path)

    def test_missing_file_or_empty_folder_fails(self):
        design = self.folder / "files.f"
        design.write_text("rtl/sync_bit.sv\n")
        with self.assertRaises(ooc.UnitError):
            ooc.select_files(["rtl/no_such_file.sv"], str(design))
        with self.assertRaises(ooc.UnitError):
            ooc.select_files(["rtl/sram/"], str(design))


if __name__ == "__main__":
    unittest.main()
