"""Logic-depth report on small hand-made netlists."""
import io
import json
import sys
import tempfile
import unittest
from contextlib import redirect_stderr, redirect_stdout
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))

import logic_depth  # noqa: E402


def flop(d, q, name):
    return name, {"type": "TRELLIS_FF", "port_directions": {"DI": "input", "Q": "output"},
                  "connections": {"DI": [d], "Q": [q]}}


def lut(inputs, out, name):
    pins = dict(zip("ABCD", inputs))
    connections = {pin: [bit] for pin, bit in pins.items()}
    connections["Z"] = [out]
    return name, {"type": "LUT4", "port_directions": {}, "connections": connections}


def netlist(cells):
    return {"modules": {"top": {"attributes": {"top": 1}, "netnames": {}, "cells": dict(cells)}}}


def chain(length):
    """A register, `length` LUTs in series, and a register."""
    cells = [flop(2, 10, "first")]
    for step in range(length):
        cells.append(lut([10 + step, 3], 11 + step, f"stage{step}"))
    cells.append(flop(10 + length, 4, "last"))
    return netlist(cells)


class Case(unittest.TestCase):

    def run_on(self, design, *options):
        with tempfile.TemporaryDirectory() as folder:
            path = Path(folder) / "synth.json"
            path.write_text(json.dumps(design))
            output = io.StringIO()
            with redirect_stdout(output), redirect_stderr(output):
                try:
                    code = logic_depth.main(["--netlist", str(path), "--top", "top", *options])
                except SystemExit as stop:
                    code = stop.code
            return code, output.getvalue()

    def test_counts_levels(self):
        code, output = self.run_on(chain(5))
        self.assertEqual(code, 0)
        self.assertIn("deepest path 5.0 levels", output)

    def test_limit_fails_deeper_path(self):
        code, output = self.run_on(chain(5), "--limit", "4")
        self.assertEqual(code, 1)
        self.assertIn("FAIL deepest path 5.0 levels", output)

    def test_limit_passes_shallower_path(self):
        code, _ = self.run_on(chain(3), "--limit", "4")
        self.assertEqual(code, 0)

    def test_combinational_loop_fails(self):
        design = netlist([lut([20], 21, "ring_a"), lut([21], 20, "ring_b"), flop(21, 5, "sink")])
        code, output = self.run_on(design)
        self.assertNotEqual(code, 0)
        self.assertIn("combinational loop", str(code) + output)

    def test_empty_netlist_fails(self):
        code, output = self.run_on(netlist([]))
        self.assertNotEqual(code, 0)
        self.assertIn("no cells", str(code) + output)


if __name__ == "__main__":
    unittest.main()
