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
RESET_SYNC = "rtl/reset_sync.sv:14.13-14.21"
SYNC_WORD = "rtl/common/sync_word.sv:33.17-33.22"
CLEAN = {"level_meta": SYNC_BIT, "pointer_meta_0": AFIFO, "pointer_meta_1": AFIFO,
         "reset_chain_0": RESET_SYNC, "reset_chain_1": RESET_SYNC}


class StructureTest(unittest.TestCase):

    def test_synchronizers_in_common_files_pass(self):
        code, output = run_check(with_sources("clean.json", CLEAN))
        self.assertEqual(code, 0, output)
        self.assertRegex(output, r"two-stage synchronizer +1  rtl/sync_bit.sv")
        self.assertRegex(output, r"Gray code synchronizer +2  rtl/common/afifo.sv")
        self.assertRegex(output, r"asynchronous reset +2  rtl/reset_sync.sv")

    def test_unit_copy_of_a_synchronizer_fails(self):
        netlist = with_sources("clean.json", {**CLEAN, "level_meta": "rtl/sram/sram_sync.sv:18.9-18.13"})
        code, output = run_check(netlist)
        self.assertEqual(code, 1, output)
        self.assertIn("level_meta: two-stage synchronizer clk_a -> clk_b is built in rtl/sram/sram_sync.sv", output)

    def test_synchronizer_in_the_reset_synchronizer_fails(self):
        netlist = with_sources("clean.json", {**CLEAN, "pointer_meta_1": RESET_SYNC})
        code, output = run_check(netlist)
        self.assertEqual(code, 1, output)
        self.assertIn("pointer_meta_1: Gray code synchronizer clk_a -> clk_b is built in rtl/reset_sync.sv, "
                      "not in rtl/sync_bit.sv or rtl/common/afifo.sv", output)

    def test_unit_copy_of_a_reset_synchronizer_fails(self):
        netlist = with_sources("clean.json", {**CLEAN, "reset_chain_0": "rtl/ingress/link_rx.sv:40.5-40.12"})
        code, output = run_check(netlist)
        self.assertEqual(code, 1, output)
        self.assertIn("reset_chain_0: asynchronous reset clk_a -> clk_b is built in rtl/ingress/link_rx.sv", output)

    def test_bundled_data_in_the_common_capture_passes(self):
        netlist = with_sources("bundled.json", {"request_meta": SYNC_BIT, "setting_b": SYNC_WORD})
        code, output = run_check(netlist)
        self.assertEqual(code, 0, output)
        self.assertRegex(output, r"bundled data +1  rtl/common/sync_word.sv")

    def test_bundled_data_built_in_place_fails(self):
        netlist = with_sources("bundled.json", {"request_meta": SYNC_BIT,
                                                "setting_b": "rtl/ingress/rgmii_tx.sv:41.9-41.15"})
        code, output = run_check(netlist)
        self.assertEqual(code, 1, output)
        self.assertIn("setting_b: bundled data clk_a -> clk_b is built in rtl/ingress/rgmii_tx.sv", output)

    def test_merged_cell_with_a_unit_copy_fails(self):
        netlist = with_sources("clean.json", {**CLEAN, "level_meta": SYNC_BIT + "|rtl/ingress/depi_rx.sv:71.3"})
        code, output = run_check(netlist)
        self.assertEqual(code, 1, output)
        self.assertIn("level_meta: two-stage synchronizer clk_a -> clk_b is built in rtl/ingress/depi_rx.sv and "
                      "rtl/sync_bit.sv", output)

    def test_every_structure_has_its_files(self):
        sys.path.insert(0, str(ROOT / "flow"))
        from check_crossings import STRUCTURES
        from check_structures import VERIFIED
        self.assertEqual(sorted(VERIFIED), sorted(STRUCTURES))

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
        self.assertIn("no crossing under core.sram.", output)

    def test_unclassified_crossing_fails(self):
        code, output = run_check(with_sources("through_logic.json", {}), "--scope", "nothing.")
        self.assertEqual(code, 1, output)
        self.assertIn("unsynchronized crossing", output)


if __name__ == "__main__":
    unittest.main()
