"""Structure check on the hand-made crossing netlists."""

import json
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "flow" / "check_structures.py"
CASES = ROOT / "tests" / "cases" / "crossings"

FF_PINS = {"CLK": "input", "DI": "input", "CE": "input", "LSR": "input", "Q": "output"}
LUT_PINS = {"A": "input", "B": "input", "C": "input", "D": "input", "Z": "output"}
RAM_PINS = {"DI": "input", "WAD": "input", "WRE": "input", "WCK": "input", "RAD": "input", "DO": "output"}
CLOCK = {"clk_a": 2, "clk_b": 3}


class Netlist:
    """A small netlist written cell by cell, on clocks clk_a and clk_b and an input data."""

    def __init__(self, base=None):
        if base:
            self.data = json.loads((CASES / base).read_text())
        else:
            ports = {"clk_a": {"direction": "input", "bits": [2]}, "clk_b": {"direction": "input", "bits": [3]},
                     "data": {"direction": "input", "bits": [5]}}
            self.data = {"modules": {"top": {"ports": ports, "cells": {},
                                             "netnames": {name: {"hide_name": 0, "bits": port["bits"]}
                                                          for name, port in ports.items()}}}}
        self.module = self.data["modules"]["top"]
        used = [bit for net in self.module["netnames"].values() for bit in net["bits"] if isinstance(bit, int)]
        self.last = max(used + [100])

    def net(self, name=None):
        self.last += 1
        if name:
            self.module["netnames"][name] = {"hide_name": 0, "bits": [self.last]}
        return self.last

    def name(self, bit, name):
        self.module["netnames"][name] = {"hide_name": 0, "bits": [bit]}

    def register(self, cell, clock, data, source=None, net=None):
        """A flip-flop that samples on every edge, and its output bit, named net or after the cell."""
        output = self.net(net or cell)
        self.module["cells"][cell] = {
            "type": "TRELLIS_FF", "parameters": {"CLKMUX": "CLK", "CEMUX": "1"}, "port_directions": FF_PINS,
            "connections": {"CLK": [CLOCK[clock]], "DI": [data], "CE": ["1"], "LSR": ["0"], "Q": [output]}}
        if source:
            self.module["cells"][cell]["attributes"] = {"src": source}
        return output

    def lut(self, cell, inputs, init):
        output = self.net()
        pins = dict(zip("ABCD", inputs + ["0"] * (4 - len(inputs))))
        self.module["cells"][cell] = {"type": "LUT4", "parameters": {"INIT": init}, "port_directions": LUT_PINS,
                                      "connections": {pin: [bit] for pin, bit in {**pins, "Z": output}.items()}}
        return output

    def output(self, name, bit):
        self.module["ports"][name] = {"direction": "output", "bits": [bit]}

    def synchronizer(self, name, source_bit, source=None, first=None, second=None):
        """A first and second stage in clk_b behind a source bit, and the second stage's output."""
        meta = self.register(first or f"{name}_meta", "clk_b", source_bit, source=source)
        return self.register(second or f"{name}_sync", "clk_b", meta, source=source)

    def bus(self, register, count=2, source=None, stage_source=None, prefix="pointer"):
        """A bus of clk_a registers named register[i], each copied through two stages into clk_b."""
        outputs = []
        for index in range(count):
            bit = self.register(f"{prefix}_source_{index}", "clk_a", 5, source, f"{register}[{index}]")
            meta = self.register(f"{prefix}_meta_{index}", "clk_b", bit, stage_source, f"{prefix}_meta[{index}]")
            outputs.append(self.register(f"{prefix}_sync_{index}", "clk_b", meta, source=stage_source))
        return outputs


SYNC_BIT = "rtl/sync_bit.sv:24.17-24.21"
AFIFO = "rtl/common/afifo.sv:233.7-233.20"
RESET_SYNC = "rtl/reset_sync.sv:14.13-14.21"
SYNC_WORD = "rtl/common/sync_word.sv:33.17-33.22"
SRAM_PORT = "rtl/sram/sram_port.sv:319.9-319.60"
MAPPED = "/usr/share/yosys/lattice/lutrams_map_trellis.v:20.3-28.2"
CLEAN = {"level_meta": SYNC_BIT, "pointer_meta_0": AFIFO, "pointer_meta_1": AFIFO,
         "pointer_gray_0": AFIFO, "pointer_gray_1": AFIFO, "reset_chain_0": RESET_SYNC, "reset_chain_1": RESET_SYNC}


def with_sources(case, sources, names=None):
    """A committed case with source locations, and nets renamed where names gives a new name."""
    netlist = Netlist(case)
    cells = netlist.module["cells"]
    for name, source in sources.items():
        cells[name].setdefault("attributes", {})["src"] = source
    for old, new in (names or {}).items():
        netlist.module["netnames"][new] = netlist.module["netnames"].pop(old)
    return netlist


def clean(sources=CLEAN):
    """The clean case, with its Gray bus named as a FIFO's write pointer."""
    return with_sources("clean.json", sources, {"pointer_gray": "fifo.wr_gray"})


def run_check(netlist, *extra):
    with tempfile.TemporaryDirectory() as folder:
        path = Path(folder) / "netlist.json"
        path.write_text(json.dumps(netlist.data))
        result = subprocess.run([sys.executable, str(CHECK), "--top", "top", "--netlist", str(path),
                                 *map(str, extra)],
                                capture_output=True, text=True, check=False, timeout=120)
    return result.returncode, result.stdout + result.stderr


class FileTest(unittest.TestCase):
    """Each crossing is built in one of the files of its structure."""

    def test_synchronizers_in_common_files_pass(self):
        code, output = run_check(clean())
        self.assertEqual(code, 0, output)
        self.assertRegex(output, r"two-stage synchronizer +1  rtl/sync_bit.sv")
        self.assertRegex(output, r"Gray code synchronizer +2  rtl/common/afifo.sv")
        self.assertRegex(output, r"asynchronous reset +2  rtl/reset_sync.sv")

    def test_unit_copy_of_a_synchronizer_fails(self):
        code, output = run_check(clean({**CLEAN, "level_meta": "rtl/sram/sram_sync.sv:18.9-18.13"}))
        self.assertEqual(code, 1, output)
        self.assertIn("level_meta: two-stage synchronizer clk_a -> clk_b is built in rtl/sram/sram_sync.sv", output)

    def test_synchronizer_in_the_reset_synchronizer_fails(self):
        code, output = run_check(clean({**CLEAN, "pointer_meta_1": RESET_SYNC}))
        self.assertEqual(code, 1, output)
        self.assertIn("pointer_meta_1: Gray code synchronizer clk_a -> clk_b is built in rtl/reset_sync.sv, "
                      "not in rtl/sync_bit.sv or rtl/common/afifo.sv", output)

    def test_unit_copy_of_a_reset_synchronizer_fails(self):
        code, output = run_check(clean({**CLEAN, "reset_chain_0": "rtl/ingress/link_rx.sv:40.5-40.12"}))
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
        code, output = run_check(clean({**CLEAN, "level_meta": SYNC_BIT + "|rtl/ingress/depi_rx.sv:71.3"}))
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
        netlist = with_sources("fifo.json", {"lut_ram": MAPPED, "block_ram": MAPPED,
                                             "write_address": AFIFO, "read_address": AFIFO},
                               {"write_address": "fifo.wr_bin[0]"})
        netlist.bus("fifo.wr_gray", source=AFIFO, stage_source=AFIFO)
        code, output = run_check(netlist)
        self.assertEqual(code, 0, output)
        self.assertRegex(output, r"FIFO RAM read +2  rtl/common/afifo.sv")

    def test_mapped_ram_of_a_unit_copy_fails(self):
        netlist = with_sources("fifo.json", {"lut_ram": MAPPED, "block_ram": MAPPED,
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
        code, output = run_check(clean({**CLEAN, "level_meta": "rtl/framer/framer_sync.sv:10.5-10.9"}),
                                 "--scope", "pointer_")
        self.assertEqual(code, 0, output)

    def test_empty_scope_fails(self):
        code, output = run_check(with_sources("clean.json", {}), "--scope", "core.sram.")
        self.assertEqual(code, 1, output)
        self.assertIn("no crossing under core.sram.", output)

    def test_unclassified_crossing_fails(self):
        code, output = run_check(with_sources("through_logic.json", {}), "--scope", "nothing.")
        self.assertEqual(code, 1, output)
        self.assertIn("unsynchronized crossing", output)


class FirstStageTest(unittest.TestCase):
    """A single bit goes from a register of the source clock straight into a first stage, which
    loads its second stage and nothing else."""

    def test_register_into_two_stages_passes(self):
        netlist = Netlist()
        level = netlist.register("level_a", "clk_a", 5)
        netlist.output("level_b", netlist.synchronizer("level", level, SYNC_BIT))
        code, output = run_check(netlist)
        self.assertEqual(code, 0, output)
        self.assertIn("1 passed, 0 failed", output)

    def test_inverter_before_the_first_stage_fails(self):
        netlist = Netlist()
        level = netlist.register("level_a", "clk_a", 5)
        inverted = netlist.lut("level_not", [level], "0101010101010101")
        netlist.synchronizer("level", inverted, SYNC_BIT)
        code, output = run_check(netlist)
        self.assertEqual(code, 1, output)
        self.assertIn("ERROR: level_meta: two-stage synchronizer clk_a -> clk_b from level_a: logic between "
                      "level_a and the first stage: level_not (LUT4)", output)
        self.assertIn("0 passed, 1 failed", output)

    def test_gate_from_the_destination_before_the_first_stage_fails(self):
        netlist = Netlist()
        level = netlist.register("level_a", "clk_a", 5)
        enable = netlist.register("enable_b", "clk_b", 5)
        gated = netlist.lut("level_and", [level, enable], "1000100010001000")
        netlist.synchronizer("level", gated, AFIFO)
        code, output = run_check(netlist)
        self.assertEqual(code, 1, output)
        self.assertIn("ERROR: level_meta: gated synchronizer clk_a -> clk_b from level_a: logic between level_a "
                      "and the first stage: level_and (LUT4)", output)

    def test_second_register_on_the_first_stage_fails(self):
        netlist = Netlist()
        level = netlist.register("level_a", "clk_a", 5)
        netlist.synchronizer("level", level, SYNC_BIT)
        netlist.register("level_early", "clk_b", netlist.module["netnames"]["level_meta"]["bits"][0],
                         source=SYNC_BIT)
        code, output = run_check(netlist)
        self.assertEqual(code, 1, output)
        self.assertIn("ERROR: level_meta: two-stage synchronizer clk_a -> clk_b from level_a: the first stage "
                      "loads level_sync.DI, level_early.DI, not one register of clk_b alone", output)

    def test_first_stage_at_a_port_fails(self):
        netlist = Netlist()
        level = netlist.register("level_a", "clk_a", 5)
        netlist.synchronizer("level", level, SYNC_BIT)
        netlist.output("level_early", netlist.module["netnames"]["level_meta"]["bits"][0])
        code, output = run_check(netlist)
        self.assertEqual(code, 1, output)
        self.assertIn("the first stage loads level_sync.DI, port level_early, not one register of clk_b alone",
                      output)

    def test_logic_on_the_first_stage_fails_with_both_cells(self):
        netlist = Netlist()
        level = netlist.register("level_a", "clk_a", 5)
        meta = netlist.register("level_meta", "clk_b", level, source=SYNC_BIT)
        netlist.register("level_sync", "clk_b", meta, source=SYNC_BIT)
        enable = netlist.register("enable_b", "clk_b", 5)
        netlist.register("level_used", "clk_b", netlist.lut("level_use", [meta, enable], "1000100010001000"))
        code, output = run_check(netlist)
        self.assertEqual(code, 1, output)
        self.assertIn("unsynchronized crossing clk_a -> clk_b: from level_a (TRELLIS_FF) to level_meta.DI", output)


class BusTest(unittest.TestCase):
    """A bus is copied from one register that formal/gray.sby proves to be Gray coded."""

    def test_fifo_pointer_passes(self):
        netlist = Netlist()
        netlist.bus("link.fifo.wr_gray", source=AFIFO, stage_source=AFIFO)
        code, output = run_check(netlist)
        self.assertEqual(code, 0, output)
        self.assertRegex(output, r"Gray code synchronizer +2  rtl/common/afifo.sv")

    def test_retired_count_passes(self):
        netlist = Netlist()
        netlist.bus("core.sram.retired_gray_a", source=SRAM_PORT, stage_source=SYNC_BIT)
        code, output = run_check(netlist)
        self.assertEqual(code, 0, output)
        self.assertRegex(output, r"Gray code synchronizer +2  rtl/sync_bit.sv")

    def test_time_base_copy_passes(self):
        netlist = Netlist()
        netlist.bus("link.now_copy.now_gray", source="rtl/regs/timebase.sv:36.16-36.24", stage_source=SYNC_BIT)
        code, output = run_check(netlist)
        self.assertEqual(code, 0, output)
        self.assertRegex(output, r"Gray code synchronizer +2  rtl/sync_bit.sv")

    def test_reset_echo_passes(self):
        netlist = Netlist()
        netlist.bus("link.fifo.rd_echo", source=AFIFO, stage_source=AFIFO, prefix="echo")
        code, output = run_check(netlist)
        self.assertEqual(code, 0, output)
        self.assertRegex(output, r"bus synchronizer +2  rtl/common/afifo.sv")

    def test_gray_count_without_a_proof_fails(self):
        netlist = Netlist()
        netlist.bus("link.now_gray", source="rtl/ingress/ingress_link.sv:94.3-94.60", stage_source=SYNC_BIT)
        code, output = run_check(netlist)
        self.assertEqual(code, 1, output)
        self.assertIn("ERROR: pointer_meta_0: Gray code synchronizer clk_a -> clk_b from pointer_source_0 "
                      "(net link.now_gray[0]), which is not one of the registers proved to be Gray coded", output)
        self.assertIn("0 passed, 2 failed", output)

    def test_plain_bus_fails(self):
        netlist = Netlist()
        netlist.bus("core.sram_throttle", source="rtl/regs/global_regs.sv:80.5-80.40", stage_source=SYNC_BIT)
        code, output = run_check(netlist)
        self.assertEqual(code, 1, output)
        self.assertIn("ERROR: pointer_meta_1: bus synchronizer clk_a -> clk_b from pointer_source_1 "
                      "(net core.sram_throttle[1]), which is not one of the registers proved", output)

    def test_pointer_name_in_another_file_fails(self):
        netlist = Netlist()
        netlist.bus("link.fifo.wr_gray", source="rtl/ingress/link_rx.sv:60.3-60.20", stage_source=AFIFO)
        code, output = run_check(netlist)
        self.assertEqual(code, 1, output)
        self.assertIn("which is not one of the registers proved to be Gray coded", output)

    def test_bus_from_two_pointers_fails(self):
        netlist = Netlist()
        netlist.bus("fifo.wr_gray", source=AFIFO, stage_source=AFIFO)
        netlist.module["netnames"]["fifo.rd_gray[1]"] = netlist.module["netnames"].pop("fifo.wr_gray[1]")
        code, output = run_check(netlist)
        self.assertEqual(code, 1, output)
        self.assertIn("pointer_meta_0: Gray code synchronizer clk_a -> clk_b in a bus taken from 2 registers, "
                      "fifo.rd_gray, fifo.wr_gray", output)

    def test_pointer_with_logic_before_a_stage_fails(self):
        netlist = Netlist()
        netlist.bus("fifo.wr_gray", source=AFIFO, stage_source=AFIFO)
        stage = netlist.module["cells"]["pointer_meta_1"]["connections"]
        stage["DI"] = [netlist.lut("pointer_buffer", stage["DI"], "1010101010101010")]
        code, output = run_check(netlist)
        self.assertEqual(code, 1, output)
        self.assertIn("pointer_meta_1: Gray code synchronizer clk_a -> clk_b from pointer_source_1: logic between",
                      output)


class FifoTest(unittest.TestCase):
    """A FIFO RAM read is accepted when the FIFO's write pointer crosses to the reader as a proven
    Gray bus."""

    def fifo(self, pointer="fifo.wr_gray", address="fifo.wr_bin[0]"):
        netlist = Netlist()
        write_address = netlist.register("write_address", "clk_a", 5, AFIFO, address)
        read_address = netlist.register("read_address", "clk_b", 5, source=AFIFO)
        word = [netlist.net() for _ in range(4)]
        netlist.module["cells"]["ram"] = {
            "type": "TRELLIS_DPR16X4", "parameters": {"WCKMUX": "WCK", "WREMUX": "WRE"},
            "port_directions": RAM_PINS, "attributes": {"src": MAPPED},
            "connections": {"DI": [5, "0", "0", "0"], "WAD": [write_address, "0", "0", "0"], "WRE": ["1"],
                            "WCK": [2], "RAD": [read_address, "0", "0", "0"], "DO": word}}
        netlist.output("word_b", netlist.register("word_b", "clk_b", word[0], source=AFIFO))
        if pointer:
            netlist.bus(pointer, source=AFIFO, stage_source=AFIFO)
        return netlist

    def test_ram_with_its_pointer_passes(self):
        code, output = run_check(self.fifo())
        self.assertEqual(code, 0, output)
        self.assertRegex(output, r"FIFO RAM read +1  rtl/common/afifo.sv")

    def test_ram_without_a_pointer_crossing_fails(self):
        code, output = run_check(self.fifo(pointer=None))
        self.assertEqual(code, 1, output)
        self.assertIn("ERROR: ram: FIFO RAM read clk_a -> clk_b is written at fifo.wr_bin, whose wr_gray does not "
                      "cross to clk_b as a proven Gray bus", output)

    def test_ram_with_another_fifos_pointer_fails(self):
        code, output = run_check(self.fifo(pointer="other.wr_gray"))
        self.assertEqual(code, 1, output)
        self.assertIn("ram: FIFO RAM read clk_a -> clk_b is written at fifo.wr_bin", output)

    def test_ram_at_an_unnamed_address_fails(self):
        code, output = run_check(self.fifo(address="write_address"))
        self.assertEqual(code, 1, output)
        self.assertIn("ram: FIFO RAM read clk_a -> clk_b has 0 FIFO write pointers (wr_bin) at its addresses",
                      output)


class TableTest(unittest.TestCase):
    """With a document, every row's count and bound must match its crossing list."""

    def check_against(self, rows):
        with tempfile.TemporaryDirectory() as folder:
            document = Path(folder) / "crossings.rst"
            document.write_text(".. csv-table:: Crossings of the synthesized netlist\n"
                                "   :header: Source, Destination, Structure, Count, Bound (ns), Routed (ns)\n\n"
                                + "".join(f"   {row}\n" for row in rows))
            return run_check(clean(), "--doc", document, "--lpf", CASES / "clocks.lpf")

    def test_matching_table_passes(self):
        code, output = self.check_against(["``clk_a``, ``clk_b``, two-stage synchronizer, 1, 8.00,",
                                           "``clk_a``, ``clk_b``, Gray code synchronizer, 2, 8.00,",
                                           "``clk_a``, ``clk_b``, asynchronous reset, 2, none,"])
        self.assertEqual(code, 0, output)

    def test_count_and_bound_that_differ_fail(self):
        code, output = self.check_against(["``clk_a``, ``clk_b``, two-stage synchronizer, 1, 10.00,",
                                           "``clk_a``, ``clk_b``, Gray code synchronizer, 3, 8.00,",
                                           "``clk_a``, ``clk_b``, asynchronous reset, 2, none,"])
        self.assertEqual(code, 1, output)
        self.assertIn("clk_a -> clk_b, two-stage synchronizer: bound 8.00, 10.00 in", output)
        self.assertIn("clk_a -> clk_b, Gray code synchronizer: 2 in the netlist, 3 in", output)
        self.assertIn("5 passed, 2 failed", output)


if __name__ == "__main__":
    unittest.main()
