"""Pin check on the committed constraints and on broken copies of them."""

import shutil
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "flow" / "pin_check.py"
LPF = ROOT / "constraints" / "rphy.lpf"
PLAN = ROOT / "doc" / "pin_plan.rst"


TOP = ROOT / "rtl" / "rphy_top.sv"


def run_check(lpf, doc=PLAN, top=TOP):
    result = subprocess.run([sys.executable, str(CHECK), "--lpf", str(lpf), "--doc", str(doc), "--top", str(top)],
                            capture_output=True, text=True, check=False)
    return result.returncode, result.stdout


class PinCheckTest(unittest.TestCase):

    def setUp(self):
        self.folder = Path(tempfile.mkdtemp())

    def tearDown(self):
        shutil.rmtree(self.folder)

    def broken_copy(self, old, new):
        text = LPF.read_text()
        self.assertEqual(text.count(old), 1)
        path = self.folder / "rphy.lpf"
        path.write_text(text.replace(old, new))
        return path

    def test_committed_constraints_pass(self):
        code, output = run_check(LPF)
        self.assertEqual(code, 0, output)

    def test_pin_moved_onto_another_port(self):
        # rgmii_rxd[0] moved onto the pin of rgmii_rxd[1]
        code, output = run_check(self.broken_copy('"rgmii_rxd[0]" SITE "K3"', '"rgmii_rxd[0]" SITE "L3"'))
        self.assertNotEqual(code, 0)
        self.assertIn("pin L3 used by", output)
        self.assertIn("doc: rgmii_rxd[0] on K3, lpf on L3", output)

    def test_pin_outside_package(self):
        code, output = run_check(self.broken_copy('"led[0]" SITE "AF25"', '"led[0]" SITE "AF26"'))
        self.assertNotEqual(code, 0)
        self.assertIn("pin AF26 of led[0] is not in", output)

    def test_mixed_vccio_in_bank(self):
        code, output = run_check(self.broken_copy('"mdc" IO_TYPE=LVCMOS25', '"mdc" IO_TYPE=LVCMOS33'))
        self.assertNotEqual(code, 0)
        self.assertIn("bank 6 mixes VCCIO", output)

    def test_lvds_complement_in_use(self):
        code, output = run_check(self.broken_copy('"asic0_ret" SITE "J6"', '"asic0_ret" SITE "K6"'))
        self.assertNotEqual(code, 0)
        self.assertIn("asic0_ret on K6 is not the true pin", output)

    def test_missing_locate(self):
        code, output = run_check(self.broken_copy('LOCATE COMP "spi_miso" SITE "AB25";\n', ''))
        self.assertNotEqual(code, 0)
        self.assertIn("port spi_miso has 0 LOCATE constraints", output)


    def test_miso_always_driven(self):
        text = TOP.read_text()
        old = "assign spi_miso = spi_cs_n ? 1'bz : miso_data;"
        self.assertEqual(text.count(old), 1)
        top = self.folder / "rphy_top.sv"
        top.write_text(text.replace(old, "assign spi_miso = miso_data;"))
        code, output = run_check(LPF, top=top)
        self.assertNotEqual(code, 0)
        self.assertIn("doc: spi_miso direction tristate, top out", output)

    def test_slew_differs_from_plan(self):
        code, output = run_check(self.broken_copy('"sram_b_oe_n" IO_TYPE=LVCMOS25 SLEWRATE=FAST',
                                                  '"sram_b_oe_n" IO_TYPE=LVCMOS25 SLEWRATE=SLOW'))
        self.assertNotEqual(code, 0)
        self.assertIn("doc: sram_b_oe_n slew fast, lpf and package give slow", output)

    def test_drive_dropped(self):
        code, output = run_check(self.broken_copy('"irq_n" IO_TYPE=LVCMOS33 DRIVE=8', '"irq_n" IO_TYPE=LVCMOS33'))
        self.assertNotEqual(code, 0)
        self.assertIn("doc: irq_n drive 8 mA, lpf and package give default", output)

    def test_pull_up_dropped(self):
        code, output = run_check(self.broken_copy('"spi_cs_n" IO_TYPE=LVCMOS33 PULLMODE=UP',
                                                  '"spi_cs_n" IO_TYPE=LVCMOS33'))
        self.assertNotEqual(code, 0)
        self.assertIn("doc: spi_cs_n pull up, lpf and package give -", output)

    def test_termination_dropped(self):
        code, output = run_check(self.broken_copy('"asic1_ret" IO_TYPE=LVDS DIFFRESISTOR=100',
                                                  '"asic1_ret" IO_TYPE=LVDS'))
        self.assertNotEqual(code, 0)
        self.assertIn("doc: asic1_ret pull 100 ohm, lpf and package give -", output)

    def test_plan_names_wrong_complement(self):
        text = PLAN.read_text()
        old = "asic0_clk, D2, 7, LVDS, out, \"link_sclk[0], link_eclk[0]\", -, -, -, E1, -"
        self.assertEqual(text.count(old), 1)
        doc = self.folder / "pin_plan.rst"
        doc.write_text(text.replace(old, old.replace("E1", "D1")))
        code, output = run_check(LPF, doc)
        self.assertNotEqual(code, 0)
        self.assertIn("doc: asic0_clk complement D1, lpf and package give E1", output)

    def broken_plan(self, old, new):
        text = PLAN.read_text()
        self.assertEqual(text.count(old), 1)
        doc = self.folder / "pin_plan.rst"
        doc.write_text(text.replace(old, new))
        return doc

    def test_bank_vccio_wrong(self):
        doc = self.broken_plan("   4, bottom, 3.3 V,", "   4, bottom, 2.5 V,")
        code, output = run_check(LPF, doc)
        self.assertNotEqual(code, 0)
        self.assertIn("doc: bank 4 VCCIO 2.5 V, its pins need 3.3 V", output)

    def test_bank_count_wrong(self):
        doc = self.broken_plan("   0, top, 2.5 V, 32, 30, 2,", "   0, top, 2.5 V, 32, 31, 1,")
        code, output = run_check(LPF, doc)
        self.assertNotEqual(code, 0)
        self.assertIn("doc: bank 0 used 31, lpf and package give 30", output)
        self.assertIn("doc: bank 0 free 1, lpf and package give 2", output)

    def test_plan_without_function_column(self):
        text = PLAN.read_text().replace(", Complement, Pin function", ", Complement")
        text = text.replace(", PCLKT6_0\n", "\n")
        doc = self.folder / "pin_plan.rst"
        doc.write_text(text)
        code, output = run_check(LPF, doc)
        self.assertNotEqual(code, 0)
        self.assertIn("pin table row has 10 columns, not 11", output)


if __name__ == "__main__":
    unittest.main()
