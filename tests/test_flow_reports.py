"""Timing, utilization and pack reports on small hand-written inputs, good and broken."""
import io
import json
import shutil
import sys
import tempfile
import unittest
from contextlib import redirect_stderr, redirect_stdout
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "flow"
sys.path.insert(0, str(ROOT / "flow"))

import check_pack  # noqa: E402
import timing_report  # noqa: E402
import utilization  # noqa: E402


def call(function, *arguments):
    output = io.StringIO()
    with redirect_stdout(output), redirect_stderr(output):
        code = function(list(arguments))
    return code, output.getvalue()


class Case(unittest.TestCase):

    def setUp(self):
        self.folder = Path(tempfile.mkdtemp())

    def tearDown(self):
        shutil.rmtree(self.folder)

    def run_copy(self, name="run"):
        target = self.folder / name
        shutil.copytree(CASES / "run_met", target)
        return target

    def edit(self, path, old, new):
        text = path.read_text()
        self.assertIn(old, text)
        path.write_text(text.replace(old, new))


class TimingReportTest(Case):

    def timing(self, *runs, lpf=CASES / "clocks.lpf"):
        arguments = ["--lpf", str(lpf)]
        for run in runs:
            arguments += ["--run", str(run)]
        return call(timing_report.main, *arguments)

    def test_met(self):
        code, output = self.timing(CASES / "run_met")
        self.assertEqual(code, 0, output)
        self.assertIn("core_clk", output)

    def test_margin_on_every_run(self):
        run = self.run_copy("second")
        code, output = call(timing_report.main, "--lpf", str(CASES / "clocks.lpf"), "--margin", "0.3",
                            "--run", str(CASES / "run_met"), "--run", str(run))
        self.assertEqual(code, 0, output)
        self.assertIn("2 of 2 runs met every clock with it", output)

    def test_margin_missed_on_one_run(self):
        run = self.run_copy("second")
        # 75.5 MHz meets 75 MHz with 0.088 ns of slack, below a 0.3 ns margin
        self.edit(run / "report.json", '"achieved": 216.59', '"achieved": 75.5')
        code, output = call(timing_report.main, "--lpf", str(CASES / "clocks.lpf"), "--margin", "0.3",
                            "--run", str(CASES / "run_met"), "--run", str(run))
        self.assertEqual(code, 1, output)
        self.assertIn("0.088", output)
        self.assertIn("MISSED", output)
        self.assertIn("1 of 2 runs met every clock with it", output)

    def test_slow_clock(self):
        run = self.run_copy()
        self.edit(run / "report.json", '"achieved": 216.59', '"achieved": 74.2')
        code, output = self.timing(run)
        self.assertEqual(code, 1)
        self.assertIn("MISSED", output)

    def test_relaxed_constraint_in_tool(self):
        run = self.run_copy()
        self.edit(run / "report.json", '"constraint": 75.0019', '"constraint": 60.0')
        code, output = self.timing(run)
        self.assertEqual(code, 1)
        self.assertIn("nextpnr target 60.00", output)

    def test_missing_clock(self):
        lpf = self.folder / "three.lpf"
        lpf.write_text((CASES / "clocks.lpf").read_text() + 'FREQUENCY NET "sram_clk" 133.33 MHz;\n')
        code, output = self.timing(CASES / "run_met", lpf=lpf)
        self.assertEqual(code, 1)
        self.assertIn("MISSING", output)

    def test_hold_violation(self):
        run = self.run_copy()
        self.edit(run / "pnr.log", "Info: Program finished normally.",
                  "Info: 1 Hold/min time violations (showing 10 worst paths):\n"
                  "ERROR: Hold/min time violation for clock 'posedge $glbnet$core_clk':\n"
                  "Info: Program finished normally.")
        code, output = self.timing(run)
        self.assertEqual(code, 1)
        self.assertIn("1 hold violations", output)

    def test_tool_failure(self):
        run = self.run_copy()
        (run / "status").write_text("1\n")
        code, output = self.timing(run)
        self.assertEqual(code, 1)
        self.assertIn("nextpnr exit status 1", output)

    def test_unparsed_frequency_line(self):
        run = self.run_copy()
        self.edit(run / "pnr.log", "216.59 MHz (PASS at 75.00 MHz)", "216.59 MHz (PASS)")
        code, output = self.timing(run)
        self.assertEqual(code, 2)
        self.assertIn("unparsed line", output)

    def test_no_routing_section(self):
        run = self.run_copy()
        self.edit(run / "pnr.log", "Info: Routing complete.\n", "")
        code, output = self.timing(run)
        self.assertEqual(code, 2)
        self.assertIn("no routing section", output)

    def test_no_fmax_section(self):
        run = self.run_copy()
        report = json.loads((run / "report.json").read_text())
        del report["fmax"]
        (run / "report.json").write_text(json.dumps(report))
        code, output = self.timing(run)
        self.assertEqual(code, 2)
        self.assertIn("no fmax section", output)

    def test_unparsed_lpf_frequency(self):
        lpf = self.folder / "bad.lpf"
        lpf.write_text('FREQUENCY NET "core_clk" 75 MHz\n')
        code, output = self.timing(CASES / "run_met", lpf=lpf)
        self.assertEqual(code, 2)
        self.assertIn("unparsed FREQUENCY line", output)

    def test_seeds(self):
        failing = self.run_copy("failing")
        self.edit(failing / "report.json", '"achieved": 216.59', '"achieved": 70.0')
        code, output = self.timing(CASES / "run_met", failing, failing, failing)
        self.assertEqual(code, 1)
        self.assertIn("0 of 3 other seeds met", output)
        code, output = self.timing(CASES / "run_met", failing, CASES / "run_met", failing)
        self.assertEqual(code, 0, output)
        code, output = self.timing(failing, CASES / "run_met", CASES / "run_met", CASES / "run_met")
        self.assertEqual(code, 1)


class UtilizationTest(Case):

    def test_report(self):
        code, output = call(utilization.main, "--report", str(CASES / "run_met" / "report.json"))
        self.assertEqual(code, 0, output)
        self.assertRegex(output, r"EBR\s+1\s+208")

    def test_log(self):
        code, output = call(utilization.main, "--log", str(CASES / "run_met" / "pnr.log"))
        self.assertEqual(code, 0, output)
        self.assertRegex(output, r"LUT4\s+138\s+83640")

    def test_missing_section(self):
        run = self.run_copy()
        report = json.loads((run / "report.json").read_text())
        del report["utilization"]["DP16KD"]
        (run / "report.json").write_text(json.dumps(report))
        code, output = call(utilization.main, "--report", str(run / "report.json"))
        self.assertEqual(code, 2)
        self.assertIn("no DP16KD entry", output)

    def test_unparsed_log_line(self):
        run = self.run_copy()
        self.edit(run / "pnr.log", "1/    208     0%", "1 of 208")
        code, output = call(utilization.main, "--log", str(run / "pnr.log"))
        self.assertEqual(code, 2)
        self.assertIn("unparsed utilisation line", output)

    def test_over_device(self):
        run = self.run_copy()
        self.edit(run / "report.json", '"DP16KD": {"available": 208, "used": 1}',
                  '"DP16KD": {"available": 208, "used": 209}')
        code, output = call(utilization.main, "--report", str(run / "report.json"))
        self.assertEqual(code, 1)
        self.assertIn("over the device in EBR", output)


class PackCheckTest(Case):

    def test_constraint_against_pll(self):
        code, output = call(check_pack.main, str(CASES / "pack_mismatch.log"))
        self.assertEqual(code, 1)
        self.assertIn("net core_clk", output)

    def test_clean(self):
        code, output = call(check_pack.main, str(CASES / "run_met" / "pnr.log"))
        self.assertEqual(code, 0, output)

    def test_unfinished(self):
        log = self.folder / "pack.log"
        log.write_text("Info: Packing IOs..\nERROR: Packing design failed.\n")
        code, output = call(check_pack.main, str(log))
        self.assertEqual(code, 1)
        self.assertIn("no device utilisation section", output)


if __name__ == "__main__":
    unittest.main()
