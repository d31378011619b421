"""Common-structure check on the hand-made crossing netlists."""

import json
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "flow" / "check_structures.py"
CASES = ROOT / "tests" / "cases" / "crossings"


def with_sources(case, sources):
    netlist = json.loads((CASES / case).read_text())
    cells = netlist["modules"]["top"]["cells"]
    for name, source in sources.items():
        cells[name].setdefault("attributes", {})["src"] = source
    return netlist


def run_check(netlist, *extra):
    with tempfile.TemporaryDirectory() as folder:
        path = Path(folder) / "netlist.json"
        path.write_text(json.dumps(netlist))
        result = subprocess.run([sys.executable, str(CHECK), "--top", "top", "--netlist", str(path),
                                 *map(str, extra)],
                                capture_output=True, text=True, check=False, timeout=120)
    return result.returncode, result.stdout + result.stderr


SYNC_BIT = "rtl/sync_bit.sv:24.17-24.21"
AFIFO = "rtl/common/afifo.sv:233.7-233.20"


class StructureTest(unittest.TestCase):

    def test_synchronizers_in_common_files_pass(self):
        netlist = with_sources("clean.json", {"level_meta": SYNC_BIT, "pointer_meta_0": AFIFO,
                                              "pointer_meta_1": AFIFO})
        code, output = run_check(netlist)
        self.assertEqual(code, 0, output)
        self.assertRegex(output, r"two-stage synchronizer +1  rtl/sync_bit.sv")
        self.assertRegex(output, r"Gray code synchronizer +2  rtl/common/afifo.sv")

    def test_unit_copy_of_a_synchronizer_fails(self):
        netlist = with_sources("clean.json", {"level_meta": "rtl/sram/sram_sync.sv:18.9-18.13",
                                              "pointer_meta_0": AFIFO, "pointer_meta_1": AFIFO})
        code, output = run_check(netlist)
        self.assertEqual(code, 1, output)
        self.assertIn("level_meta: two-stage synchronizer clk_a -> clk_b is built in rtl/sram/sram_sync.sv", output)

    def test_unit_copy_of_a_fifo_fails(self):
        netlist = with_sources("fifo.json", {"block_ram": AFIFO,
                                             "lut_ram": "rtl/sram/sram_async_fifo.sv:45.9-46.51"})
        code, output = run_check(netlist)
        self.assertEqual(code, 1, output)
        self.assertIn("lut_ram: FIFO RAM read clk_a -> clk_b is built in rtl/sram/sram_async_fifo.sv", output)

    def test_mapped_ram_takes_the_file_of_its_address_registers(self):
        mapped = "/usr/share/yosys/lattice/lutrams_map_trellis.v:20.3-28.2"
        netlist = with_sources("fifo.json", {"lut_ram": mapped, "block_ram": mapped,
                                             "write_address": AFIFO, "read_address": AFIFO})
        code, output = run_check(netlist)
        self.assertEqual(code, 0, output)
        self.assertRegex(output, r"FIFO RAM read +2  rtl/common/afifo.sv")

    def test_mapped_ram_of_a_unit_copy_fails(self):
        mapped = "/usr/share/yosys/lattice/lutrams_map_trellis.v:20.3-28.2"
        netlist = with_sources("fifo.json", {"lut_ram": mapped, "block_ram": mapped,
                                             "write_address": AFIFO,
                                             "read_address": "rtl/sram/sram_async_fifo.sv:99.9-99.33"})
        code, output = run_check(netlist)
        self.assertEqual(code, 1, output)
        self.assertIn("lut_ram: FIFO RAM read clk_a -> clk_b has no source location of its own or of its "
                      "address drivers", output)

    def test_missing_source_location_fails(self):
        code, output = run_check(with_sources("clean.json", {}))
        self.assertEqual(code, 1, output)
        self.assertIn("has no source location", output)

    def test_scope_leaves_other_units_out(self):
        netlist = with_sources("clean.json", {"level_meta": "rtl/framer/framer_sync.sv:10.5-10.9",
                                              "pointer_meta_0": AFIFO, "pointer_meta_1": AFIFO})
        code, output = run_check(netlist, "--scope", "pointer_")
        self.assertEqual(code, 0, output)

    def test_empty_scope_fails(self):
        code, output = run_check(with_sources("clean.json", {}), "--scope", "core.sram.")
        self.assertEqual(code, 1, output)
        self.assertIn("no synchronizer or FIFO RAM read under core.sram.", output)

    def test_unclassified_crossing_fails(self):
        code, output = run_check(with_sources("through_logic.json", {}), "--scope", "nothing.")
        self.assertEqual(code, 1, output)
        self.assertIn("unsynchronized crossing", output)


if __name__ == "__main__":
    unittest.main()
