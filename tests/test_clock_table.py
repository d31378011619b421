"""Clock plan check on the committed constraints and on broken copies of them."""

import shutil
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "flow" / "clock_table.py"
SPEC = ROOT / "doc" / "clock_reset_plan.rst"
LPF = ROOT / "constraints" / "rphy.lpf"
TIMING = ROOT / "flow" / "timing_report.py"
RUN_MET = ROOT / "tests" / "cases" / "flow" / "run_met"


def run_check(spec, lpf):
    result = subprocess.run([sys.executable, str(CHECK), "--spec", str(spec), "--lpf", str(lpf)],
                            capture_output=True, text=True, check=False)
    return result.returncode, result.stdout + result.stderr


class ClockTableTest(unittest.TestCase):

    def setUp(self):
        self.folder = Path(tempfile.mkdtemp())

    def tearDown(self):
        shutil.rmtree(self.folder)

    def copy(self, source, old, new, name):
        text = source.read_text()
        self.assertEqual(text.count(old), 1)
        path = self.folder / name
        path.write_text(text.replace(old, new))
        return path

    def test_committed_constraints_match_the_plan(self):
        code, output = run_check(SPEC, LPF)
        self.assertEqual(code, 0, output)
        self.assertIn("14 clocks in the plan, 0 differences", output)

    def test_lowered_frequency_is_caught(self):
        lpf = self.copy(LPF, 'FREQUENCY NET "core_clk" 75.000000 MHz;',
                        'FREQUENCY NET "core_clk" 67.500000 MHz;', "rphy.lpf")
        code, output = run_check(SPEC, lpf)
        self.assertEqual(code, 1, output)
        self.assertIn("core_clk: FREQUENCY 67.5 MHz, clock plan 75.0 MHz", output)

    def test_missing_frequency_line_is_caught(self):
        lpf = self.copy(LPF, 'FREQUENCY PORT "rgmii_rxc[3]" 125.000000 MHz;', "", "rphy.lpf")
        code, output = run_check(SPEC, lpf)
        self.assertEqual(code, 1, output)
        self.assertIn("rgmii_rxc[3]", output)

    def test_missing_plan_is_an_error(self):
        spec = self.copy(SPEC, ".. csv-table:: Clock plan", ".. csv-table:: Clocks", "plan.rst")
        code, output = run_check(spec, LPF)
        self.assertEqual(code, 2, output)

    def test_unparsed_plan_frequency_is_an_error(self):
        spec = self.copy(SPEC, "``core_clk``, 75 MHz,", "``core_clk``, seventy-five,", "plan.rst")
        code, output = run_check(spec, LPF)
        self.assertEqual(code, 2, output)

    def test_timing_is_judged_against_the_plan(self):
        # A run that meets a lowered constraint still misses the plan's figure
        spec = self.folder / "plan.rst"
        spec.write_text(".. csv-table:: Clock plan\n   :header: Clock, Frequency\n\n"
                        "   ``core_clk``, 75 MHz\n   ``rx_clk``, 125 MHz\n")
        run = self.folder / "run"
        shutil.copytree(RUN_MET, run)
        report = (run / "report.json").read_text()
        self.assertEqual(report.count("216.59"), 1)
        (run / "report.json").write_text(report.replace("216.59", "70.0").replace("75.0019", "67.5"))

        def judge(*targets):
            result = subprocess.run([sys.executable, str(TIMING), *targets, "--run", str(run)],
                                    capture_output=True, text=True, check=False)
            return result.returncode, result.stdout + result.stderr

        code, output = judge("--clock", "core_clk=67.5", "--clock", "rx_clk=125")
        self.assertEqual(code, 0, output)
        code, output = judge("--spec", str(spec), "--clock", "core_clk=67.5")
        self.assertEqual(code, 1, output)
        self.assertRegex(output, r"core_clk\s+75.00\s+70.00")


if __name__ == "__main__":
    unittest.main()
