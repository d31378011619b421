"""Reset-domain check on hand-made netlists of two clocks."""

import json
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "flow" / "check_resets.py"

FF_PINS = {"CLK": "input", "DI": "input", "CE": "input", "LSR": "input", "Q": "output"}
ADFF_PINS = {"CLK": "input", "ARST": "input", "D": "input", "Q": "output"}
LUT_PINS = {"A": "input", "B": "input", "C": "input", "D": "input", "Z": "output"}
PORTS = {"clk_a": 2, "clk_b": 3, "reset_n": 4, "data": 5, "stop": 6}
AND = "1000100010001000"
LISTED = """Resets
------

.. csv-table:: Listed reset-domain crossings
   :header: Clear, Origin, Reason

"""


class Netlist:
    """A netlist written cell by cell, on clocks clk_a and clk_b, with reset_n, data and stop inputs."""

    def __init__(self, generic=False):
        self.generic = generic
        ports = {name: {"direction": "input", "bits": [bit]} for name, bit in PORTS.items()}
        self.module = {"ports": ports, "cells": {},
                       "netnames": {name: {"hide_name": 0, "bits": port["bits"]} for name, port in ports.items()}}
        self.data = {"modules": {"top": self.module}}
        self.last = 100

    def net(self, name):
        self.last += 1
        self.module["netnames"][name] = {"hide_name": 0, "bits": [self.last]}
        return self.last

    def register(self, name, clock, data, clear=None):
        output = self.net(name)
        if self.generic and clear is not None:
            self.module["cells"][name] = {
                "type": "$adff", "parameters": {"CLK_POLARITY": "1", "ARST_POLARITY": "0", "WIDTH": "1"},
                "port_directions": ADFF_PINS,
                "connections": {"CLK": [PORTS[clock]], "ARST": [clear], "D": [data], "Q": [output]}}
            return output
        self.module["cells"][name] = {
            "type": "TRELLIS_FF",
            "parameters": {"CLKMUX": "CLK", "CEMUX": "1", "SRMODE": "ASYNC" if clear else "LSR_OVER_CE"},
            "port_directions": FF_PINS,
            "connections": {"CLK": [PORTS[clock]], "DI": [data], "CE": ["1"], "LSR": [clear or "0"],
                            "Q": [output]}}
        return output

    def lut(self, name, inputs, init=AND):
        output = self.net(name)
        pins = dict(zip("ABCD", inputs + ["0"] * (4 - len(inputs))))
        self.module["cells"][name] = {"type": "LUT4", "parameters": {"INIT": init}, "port_directions": LUT_PINS,
                                      "connections": {pin: [bit] for pin, bit in {**pins, "Z": output}.items()}}
        return output

    def reset_sync(self, name, clock, request):
        """Three stages set by the request and released on the clock, as reset_sync builds them."""
        stage = "0"
        for index in range(3):
            stage = self.register(f"{name}.asserted[{index}]", clock, stage, clear=request)
        return stage


def framer(mended=False, generic=False, unreset_load=False):
    """A clk_a event clear asserted from a clk_b register, as the framer's core side took it, with a
    clk_a register on the clk_a reset alone that samples the event through a LUT. Mended, the clk_b
    register crosses through two clk_a stages before it reaches the clear."""
    netlist = Netlist(generic)
    reset_a = netlist.reset_sync("reset_a", "clk_a", PORTS["reset_n"])
    reset_b = netlist.reset_sync("reset_b", "clk_b", PORTS["reset_n"])
    running = netlist.register("running_b", "clk_b", PORTS["stop"], clear=reset_b)
    if mended:
        meta = netlist.register("running_meta", "clk_a", running)
        running = netlist.register("running_sync", "clk_a", meta)
    request = netlist.lut("event_request", [reset_a, running])
    event_reset = netlist.reset_sync("event_reset", "clk_a", request)
    event = netlist.register("event_flag", "clk_a", PORTS["data"], clear=event_reset)
    either = netlist.lut("seen_next", [event, PORTS["data"]])
    netlist.register("seen", "clk_a", either, clear=None if unreset_load else reset_a)
    return netlist


def cleared_through_register(set_with_event=True):
    """The framer's event clear again, where the load is cleared by a clk_a register that the same
    event clear sets at once, as the framer's side registers are, or, when not, by the clk_a reset."""
    netlist = Netlist()
    reset_a = netlist.reset_sync("reset_a", "clk_a", PORTS["reset_n"])
    reset_b = netlist.reset_sync("reset_b", "clk_b", PORTS["reset_n"])
    running = netlist.register("running_b", "clk_b", PORTS["stop"], clear=reset_b)
    event_reset = netlist.reset_sync("event_reset", "clk_a", netlist.lut("event_request", [reset_a, running]))
    event = netlist.register("event_flag", "clk_a", PORTS["data"], clear=event_reset)
    side = netlist.register("side_clear", "clk_a", PORTS["data"], clear=event_reset if set_with_event else reset_a)
    netlist.register("seen", "clk_a", netlist.lut("seen_next", [event, PORTS["data"]]), clear=side)
    return netlist


def domain_reset():
    """A clk_a domain reset asserted from a clk_b register, as every domain's soft reset is from
    core_clk, with a reset register and a data register without reset that sample a cleared one."""
    netlist = Netlist()
    reset_b = netlist.reset_sync("reset_b", "clk_b", PORTS["reset_n"])
    hold = netlist.register("hold_b", "clk_b", PORTS["stop"], clear=reset_b)
    reset_a = netlist.reset_sync("reset_a", "clk_a", netlist.lut("request_a", [PORTS["reset_n"], hold]))
    state = netlist.register("state", "clk_a", PORTS["data"], clear=reset_a)
    netlist.register("next_state", "clk_a", state, clear=reset_a)
    netlist.register("word", "clk_a", netlist.lut("word_next", [state, PORTS["data"]]))
    return netlist


def run_check(netlist, doc=None, top="top"):
    with tempfile.TemporaryDirectory() as folder:
        path = Path(folder) / "netlist.json"
        path.write_text(json.dumps(netlist.data) if isinstance(netlist, Netlist) else netlist)
        extra = []
        if doc is not None:
            (Path(folder) / "doc.rst").write_text(doc)
            extra = ["--doc", str(Path(folder) / "doc.rst")]
        result = subprocess.run([sys.executable, str(CHECK), "--top", top, "--netlist", str(path), *extra],
                                capture_output=True, text=True, check=False, timeout=120)
    return result.returncode, result.stdout + result.stderr


class CrossingTest(unittest.TestCase):
    """A clear asserted from another clock leaves no load of its domain running."""

    def test_event_clear_from_another_clock_fails(self):
        code, output = run_check(framer())
        self.assertEqual(code, 1, output)
        self.assertIn("ERROR: event_reset.asserted[2] clears 1 register of clk_a when running_b (clk_b) or reset_n "
                      "asserts it", output)
        self.assertRegex(output, r"1 register of clk_a that samples them is not cleared with them: seen\n")
        self.assertIn("resets: FAIL", output)

    def test_event_clear_taken_through_a_synchronizer_passes(self):
        code, output = run_check(framer(mended=True))
        self.assertEqual(code, 0, output)
        self.assertIn("resets: pass", output)

    def test_load_without_a_clear_fails_beside_a_partial_clear(self):
        code, output = run_check(framer(unreset_load=True))
        self.assertEqual(code, 1, output)
        self.assertRegex(output, r"is not cleared with them: seen\n")

    def test_load_cleared_by_a_register_set_with_the_clear_passes(self):
        code, output = run_check(cleared_through_register())
        self.assertEqual(code, 0, output)
        self.assertIn("resets: pass", output)

    def test_load_cleared_by_a_register_on_the_domain_reset_fails(self):
        code, output = run_check(cleared_through_register(set_with_event=False))
        self.assertEqual(code, 1, output)
        self.assertRegex(output, r"is not cleared with them: seen\n")

    def test_domain_reset_from_another_clock_passes(self):
        code, output = run_check(domain_reset())
        self.assertEqual(code, 0, output)
        self.assertRegex(output, r"reset_a.asserted\[2\] +clk_a +2 +0\n")

    def test_load_on_another_clear_of_the_domain_fails(self):
        netlist = domain_reset()
        local = netlist.reset_sync("local", "clk_a", PORTS["reset_n"])
        netlist.register("count", "clk_a", netlist.module["netnames"]["state"]["bits"][0], clear=local)
        code, output = run_check(netlist)
        self.assertEqual(code, 1, output)
        self.assertRegex(output, r"ERROR: reset_a.asserted\[2\] clears 2 registers of clk_a when hold_b \(clk_b\) or reset_n")
        self.assertRegex(output, r"not cleared with them: count, word\n")

    def test_generic_flip_flops_are_read(self):
        code, output = run_check(framer(generic=True))
        self.assertEqual(code, 1, output)
        self.assertRegex(output, r"is not cleared with them: seen\n")
        code, output = run_check(framer(mended=True, generic=True))
        self.assertEqual(code, 0, output)


class ListTest(unittest.TestCase):
    """Listed origins and the table that lists them."""

    def test_listed_crossing_passes(self):
        doc = LISTED + "   ``event_reset.asserted[2]``, ``running_b``, the event registers restart with the link\n" \
                       "   every, ``reset_n``, the board reset pin\n"
        code, output = run_check(framer(), doc)
        self.assertEqual(code, 0, output)

    def test_origin_listed_for_another_clear_fails(self):
        doc = LISTED + "   ``reset_a.asserted[2]``, ``running_b``, the wrong clear\n"
        code, output = run_check(framer(), doc)
        self.assertEqual(code, 1, output)
        self.assertIn("ERROR: listed origin running_b asserts no clear reset_a.asserted[2]", output)
        self.assertRegex(output, r"is not cleared with them: seen\n")

    def test_listed_origin_that_asserts_nothing_fails(self):
        doc = LISTED + "   every, ``reset_n``, the board reset pin\n   every, ``spare_lock``, a removed PLL\n"
        code, output = run_check(framer(mended=True), doc)
        self.assertEqual(code, 1, output)
        self.assertIn("ERROR: listed origin spare_lock asserts no clear", output)

    def test_row_without_a_reason_fails(self):
        code, output = run_check(framer(mended=True), LISTED + "   every, ``reset_n``,\n")
        self.assertEqual(code, 1, output)
        self.assertIn("unparsed row", output)

    def test_document_without_the_table_fails(self):
        code, output = run_check(framer(mended=True), "Resets\n------\n\nNo table.\n")
        self.assertEqual(code, 1, output)
        self.assertIn("no csv-table titled 'Listed reset-domain crossings'", output)


class InputTest(unittest.TestCase):
    """A netlist that cannot be read fails."""

    def test_missing_top_fails(self):
        code, output = run_check(framer(), top="other")
        self.assertEqual(code, 1, output)
        self.assertIn("resets: FAIL", output)

    def test_broken_netlist_fails(self):
        code, output = run_check('{"modules": {"top": ')
        self.assertEqual(code, 1, output)
        self.assertIn("resets: FAIL", output)

    def test_netlist_without_a_clear_fails(self):
        netlist = Netlist()
        netlist.register("word", "clk_a", PORTS["data"])
        code, output = run_check(netlist)
        self.assertEqual(code, 1, output)
        self.assertIn("ERROR: no asynchronous clear in the netlist", output)

    def test_unknown_cell_fails(self):
        netlist = framer()
        netlist.module["cells"]["odd"] = {"type": "$mystery", "port_directions": {"A": "input"},
                                          "connections": {"A": [PORTS["data"]]}}
        code, output = run_check(netlist)
        self.assertEqual(code, 1, output)
        self.assertIn("cell type $mystery is not modelled", output)


if __name__ == "__main__":
    unittest.main()
