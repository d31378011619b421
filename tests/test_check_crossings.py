"""Clock crossing check on small hand-made netlists."""

import json
import shutil
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "flow" / "check_crossings.py"
CASES = ROOT / "tests" / "cases" / "crossings"


def run_check(netlist, doc, *extra):
    if "--lpf" not in extra:
        clocks = "pll.lpf" if Path(netlist).stem in ("pll", "io_pin") else "clocks.lpf"
        extra = (*extra, "--lpf", CASES / clocks)
    result = subprocess.run([sys.executable, str(CHECK), "--top", "top", "--netlist", str(netlist),
                             "--doc", str(doc), *map(str, extra)],
                            capture_output=True, text=True, check=False, timeout=120)
    return result.returncode, result.stdout + result.stderr


class ClassificationTest(unittest.TestCase):

    def test_clean_case_passes(self):
        code, output = run_check(CASES / "clean.json", CASES / "clean.rst")
        self.assertEqual(code, 0, output)
        self.assertIn("crossings: pass", output)

    def test_bare_crossing_through_logic_fails(self):
        code, output = run_check(CASES / "through_logic.json", CASES / "clean.rst")
        self.assertEqual(code, 1, output)
        self.assertIn("unsynchronized crossing clk_a -> clk_b: from level_a (TRELLIS_FF, net level) "
                      "through level_and (LUT4) to level_meta.DI", output)
        self.assertIn("from reset_a", output)

    def test_first_stage_used_before_second_stage_fails(self):
        code, output = run_check(CASES / "early_use.json", CASES / "clean.rst")
        self.assertEqual(code, 1, output)
        self.assertIn("to level_meta.DI", output)

    def test_related_clocks_and_unrelated_output_of_one_pll(self):
        code, output = run_check(CASES / "pll.json", CASES / "pll.rst")
        self.assertEqual(code, 0, output)
        self.assertRegex(output, r"fast +late +related clocks +1")
        self.assertRegex(output, r"fast +slow +two-stage synchronizer +1")

    def test_memories_read_in_another_domain(self):
        code, output = run_check(CASES / "fifo.json", CASES / "fifo.rst")
        self.assertEqual(code, 0, output)
        self.assertRegex(output, r"clk_a +clk_b +FIFO RAM read +2")

    def test_memory_read_at_a_foreign_address_fails(self):
        code, output = run_check(CASES / "fifo_wrong_address.json", CASES / "fifo.rst")
        self.assertEqual(code, 1, output)
        self.assertIn("from write_address (TRELLIS_FF) through lut_ram (TRELLIS_DPR16X4) to read_word.DI", output)

    def test_bundled_data(self):
        code, output = run_check(CASES / "bundled.json", CASES / "bundled.rst")
        self.assertEqual(code, 0, output)
        code, output = run_check(CASES / "bundled_unsynchronized.json", CASES / "bundled.rst")
        self.assertEqual(code, 1, output)
        self.assertIn("to other_b.DI", output)
        self.assertNotIn("to setting_b.DI", output)


class DocumentTest(unittest.TestCase):

    def setUp(self):
        self.folder = Path(tempfile.mkdtemp())

    def tearDown(self):
        shutil.rmtree(self.folder)

    def edited(self, name, old, new):
        text = (CASES / name).read_text()
        self.assertIn(old, text)
        path = self.folder / name
        path.write_text(text.replace(old, new))
        return path

    def test_count_differs(self):
        doc = self.edited("clean.rst", "Gray code synchronizer, 2", "Gray code synchronizer, 3")
        code, output = run_check(CASES / "clean.json", doc)
        self.assertEqual(code, 1, output)
        self.assertIn("clk_a -> clk_b, Gray code synchronizer: 2 in the netlist, 3 in", output)

    def test_row_missing(self):
        doc = self.edited("clean.rst", "   ``clk_a``, ``clk_b``, asynchronous reset, 2, none,\n", "")
        code, output = run_check(CASES / "clean.json", doc)
        self.assertEqual(code, 1, output)
        self.assertIn("asynchronous reset: 2 in the netlist, 0 in", output)

    def test_row_not_in_netlist(self):
        doc = self.edited("clean.rst", "asynchronous reset, 2, none,\n",
                          "asynchronous reset, 2, none,\n   ``clk_b``, ``clk_a``, bus synchronizer, 4, 10.00,\n")
        code, output = run_check(CASES / "clean.json", doc)
        self.assertEqual(code, 1, output)
        self.assertIn("clk_b -> clk_a, bus synchronizer: 0 in the netlist, 4 in", output)

    def test_unparsed_row(self):
        doc = self.edited("clean.rst", "asynchronous reset, 2", "asynchronous reset, two")
        code, output = run_check(CASES / "clean.json", doc)
        self.assertEqual(code, 1, output)
        self.assertIn("unparsed count", output)

    def test_unknown_structure(self):
        doc = self.edited("clean.rst", "asynchronous reset, 2", "reset bridge, 2")
        code, output = run_check(CASES / "clean.json", doc)
        self.assertEqual(code, 1, output)
        self.assertIn("unknown structure", output)

    def test_bound_differs(self):
        doc = self.edited("clean.rst", "two-stage synchronizer, 1, 8.00", "two-stage synchronizer, 1, 10.00")
        code, output = run_check(CASES / "clean.json", doc)
        self.assertEqual(code, 1, output)
        self.assertIn("clk_a -> clk_b, two-stage synchronizer: bound 8.00, 10.00 in", output)

    def test_bound_given_for_an_unbounded_row(self):
        doc = self.edited("clean.rst", "asynchronous reset, 2, none,", "asynchronous reset, 2, 8.00,")
        code, output = run_check(CASES / "clean.json", doc)
        self.assertEqual(code, 1, output)
        self.assertIn("asynchronous reset: bound none, 8.00 in", output)

    def test_bound_follows_the_constraints(self):
        code, output = run_check(CASES / "clean.json", CASES / "clean.rst", "--lpf", CASES / "fast_source.lpf")
        self.assertEqual(code, 0, output)
        code, output = run_check(CASES / "pll.json", CASES / "pll.rst", "--lpf", CASES / "pll_slow.lpf")
        self.assertEqual(code, 1, output)
        self.assertIn("fast -> late, related clocks: bound 7.32, 5.34 in", output)

    def test_columns_missing(self):
        doc = self.edited("clean.rst", "two-stage synchronizer, 1, 8.00, 1.10", "two-stage synchronizer, 1")
        code, output = run_check(CASES / "clean.json", doc)
        self.assertEqual(code, 1, output)
        self.assertIn("unparsed table row, 4 fields", output)

    def test_header_differs(self):
        doc = self.edited("clean.rst", "Bound (ns), Routed (ns)", "Routed (ns), Bound (ns)")
        code, output = run_check(CASES / "clean.json", doc)
        self.assertEqual(code, 1, output)
        self.assertIn("table header", output)

    def test_table_missing(self):
        doc = self.edited("clean.rst", "Crossings of the synthesized netlist", "Crossings")
        code, output = run_check(CASES / "clean.json", doc)
        self.assertEqual(code, 1, output)
        self.assertIn("no csv-table titled", output)


class NetlistTest(unittest.TestCase):

    def setUp(self):
        self.folder = Path(tempfile.mkdtemp())

    def tearDown(self):
        shutil.rmtree(self.folder)

    def netlist(self, change):
        data = json.loads((CASES / "clean.json").read_text())
        change(data["modules"]["top"]["cells"])
        path = self.folder / "netlist.json"
        path.write_text(json.dumps(data))
        return path

    def test_missing_netlist(self):
        code, output = run_check(self.folder / "none.json", CASES / "clean.rst")
        self.assertEqual(code, 1, output)
        self.assertIn("none.json", output)

    def test_unknown_cell_type(self):
        def change(cells):
            cells["level_meta"]["type"] = "FD1S3AX"
        code, output = run_check(self.netlist(change), CASES / "clean.rst")
        self.assertEqual(code, 1, output)
        self.assertIn("cell type FD1S3AX is not modelled", output)

    def test_clock_from_a_flip_flop(self):
        def change(cells):
            cells["level_sync"]["connections"]["CLK"] = [10]
        code, output = run_check(self.netlist(change), CASES / "clean.rst")
        self.assertEqual(code, 1, output)
        self.assertIn("driven by level_a (TRELLIS_FF.Q)", output)

    def test_inverted_clock_is_the_same_domain(self):
        def change(cells):
            cells["level_sync"]["parameters"]["CLKMUX"] = "INV"
            cells["pointer_sync_0"]["parameters"]["CLKMUX"] = "INV"
        code, output = run_check(self.netlist(change), CASES / "clean.rst")
        self.assertEqual(code, 0, output)


class RoutedBoundTest(unittest.TestCase):

    def check(self, netlist, doc, lpf, report):
        return run_check(CASES / netlist, CASES / doc, "--lpf", CASES / lpf, "--report", CASES / report)

    def test_within_bounds(self):
        code, output = self.check("clean.json", "clean.rst", "clocks.lpf", "clean_routed.json")
        self.assertEqual(code, 0, output)
        self.assertIn("worst skew 1.500 ns against 8.000 ns", output)

    def test_synchronizer_input_over_a_period(self):
        code, output = self.check("clean.json", "clean.rst", "clocks.lpf", "clean_slow.json")
        self.assertEqual(code, 1, output)
        self.assertIn("level_meta: two-stage synchronizer clk_a -> clk_b routed 8.500 ns against 8.000 ns", output)

    def test_gray_skew_against_the_faster_clock(self):
        code, output = self.check("clean.json", "clean.rst", "fast_source.lpf", "clean_skew.json")
        self.assertEqual(code, 1, output)
        self.assertIn("Gray code clk_a -> clk_b skew 6.000 ns against 5.000 ns", output)

    def test_endpoint_missing_from_report(self):
        code, output = self.check("clean.json", "clean.rst", "clocks.lpf", "clean_missing.json")
        self.assertEqual(code, 1, output)
        self.assertIn("pointer_meta_1: no routed delay in the report", output)

    def test_report_without_net_timings(self):
        code, output = self.check("clean.json", "clean.rst", "clocks.lpf", "clean_plain.json")
        self.assertEqual(code, 1, output)
        self.assertIn("no detailed_net_timings section", output)

    def test_report_missing(self):
        code, output = self.check("clean.json", "clean.rst", "clocks.lpf", "none.json")
        self.assertEqual(code, 1, output)
        self.assertIn("none.json", output)

    def test_clock_without_frequency(self):
        code, output = self.check("clean.json", "clean.rst", "pll.lpf", "clean_routed.json")
        self.assertEqual(code, 1, output)
        self.assertIn("clock clk_a has no FREQUENCY", output)

    def test_related_clocks_bounded_by_their_phase(self):
        code, output = self.check("pll.json", "pll.rst", "pll.lpf", "pll_routed.json")
        self.assertEqual(code, 0, output)
        code, output = self.check("pll.json", "pll.rst", "pll.lpf", "pll_late.json")
        self.assertEqual(code, 1, output)
        self.assertIn("related clocks fast -> late routed 6.200 ns against 5.338 ns", output)

    def test_memory_reads_listed_as_not_bounded(self):
        code, output = self.check("fifo.json", "fifo.rst", "clocks.lpf", "fifo_routed.json")
        self.assertEqual(code, 0, output)
        self.assertIn("not bounded: 2 x FIFO RAM read", output)

    def test_bundled_data_bounded(self):
        code, output = self.check("bundled.json", "bundled.rst", "clocks.lpf", "bundled_routed.json")
        self.assertEqual(code, 0, output)


class InputOutputRegisterTest(unittest.TestCase):

    def setUp(self):
        self.folder = Path(tempfile.mkdtemp())

    def tearDown(self):
        shutil.rmtree(self.folder)

    def check(self, report="io_pin_routed.json", placed="io_pin_placed.json"):
        extra = ["--lpf", CASES / "pll.lpf", "--report", report if isinstance(report, Path) else CASES / report]
        if placed:
            extra += ["--routed", placed if isinstance(placed, Path) else CASES / placed]
        return run_check(CASES / "io_pin.json", CASES / "io_pin.rst", *extra)

    def edited(self, name, change):
        data = json.loads((CASES / name).read_text())
        change(data)
        path = self.folder / name
        path.write_text(json.dumps(data))
        return path

    def placed_cells(self, change):
        return self.edited("io_pin_placed.json", lambda data: change(data["modules"]["top"]["cells"]))

    def test_registers_in_the_pin_logic(self):
        code, output = self.check()
        self.assertEqual(code, 0, output)
        self.assertRegex(output, r"fast +late +related clocks +1\.700 +5\.338")
        self.assertRegex(output, r"late +fast +related clocks +3\.500 +4\.713")
        self.assertIn("I/O registers on crossings: 3", output)

    def test_output_register_in_the_fabric(self):
        code, output = self.check("io_pin_fabric_routed.json", "io_pin_fabric_placed.json")
        self.assertEqual(code, 1, output)
        self.assertIn("out_io: output register of a crossing is not in the I/O logic of pin_buffer, "
                      "it was placed in the fabric at X8/Y3/SLICEC.FF0", output)
        self.assertNotIn("release_io:", output)

    def test_logic_at_another_pin(self):
        def change(cells):
            cells["pin_buffer$IOL"]["attributes"]["NEXTPNR_BEL"] = "X9/Y0/SIOLOGICA"
        code, output = self.check(placed=self.placed_cells(change))
        self.assertEqual(code, 1, output)
        self.assertIn("pin_buffer$IOL is at X9/Y0/SIOLOGICA and pin_buffer at X9/Y0/PIOB", output)

    def test_release_register_not_used(self):
        def change(cells):
            cells["pin_buffer$IOL"]["parameters"]["TSREG.OUTREGMODE"] = "NONE"
        code, output = self.check(placed=self.placed_cells(change))
        self.assertEqual(code, 1, output)
        self.assertIn("release_io: enable register of a crossing", output)
        self.assertIn("has TSREG.OUTREGMODE NONE", output)

    def test_logic_fed_by_another_register(self):
        def change(cells):
            cells["pin_buffer$IOL"]["connections"]["TXDATA0"] = [14]
        code, output = self.check(placed=self.placed_cells(change))
        self.assertEqual(code, 1, output)
        self.assertIn("pin_buffer$IOL.TXDATA0 is driven by release, the register by write_data", output)

    def test_input_register_not_reaching_its_load(self):
        def change(cells):
            cells["read_word"]["connections"]["M"] = [16]
        code, output = self.check(placed=self.placed_cells(change))
        self.assertEqual(code, 1, output)
        self.assertIn("in_io: input register of a crossing", output)
        self.assertIn("pin_buffer$IOL.INFF does not reach read_word", output)

    def test_logic_missing_from_the_report(self):
        def change(data):
            data["detailed_net_timings"] = data["detailed_net_timings"][1:]
        code, output = self.check(report=self.edited("io_pin_routed.json", change))
        self.assertEqual(code, 1, output)
        self.assertIn("out_io: no routed delay in the report for the related clocks from fast to late", output)

    def test_table_rows_with_routed_figures(self):
        code, output = self.check()
        self.assertEqual(code, 0, output)
        code, output = run_check(CASES / "io_pin.json", CASES / "io_pin.rst", "--report", CASES / "io_pin_routed.json",
                                 "--routed", CASES / "io_pin_placed.json", "--table")
        self.assertEqual(code, 0, output)
        self.assertEqual(output.splitlines(), (CASES / "io_pin.rst").read_text().splitlines()[-2:])

    def test_no_routed_netlist(self):
        code, output = self.check(placed=None)
        self.assertEqual(code, 1, output)
        self.assertIn("3 I/O registers on crossings and no routed netlist", output)
        code, output = self.check(placed=self.folder / "none.json")
        self.assertEqual(code, 1, output)
        self.assertIn("none.json", output)


if __name__ == "__main__":
    unittest.main()
