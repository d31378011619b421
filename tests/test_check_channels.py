"""Channel separation check on small hand-made netlists."""

import json
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "flow" / "check_channels.py"

SOURCES = {"builder": "rtl/builder/builder_scheduler.sv", "framer": "rtl/framer/framer_tx.sv",
           "pb": "rtl/egress/profile_buffer.sv"}
UNITS = {"builder": "core.g_channel[{c}].builder.scheduler.", "framer": "core.g_channel[{c}].framer.",
         "pb": "core.egress_path.g_pb[{c}].pb."}
CLOCK, RESET = 2, 3


class Design:
    """A netlist of two register chains per channel, with a register bus, a read DMA and a monitor
    that serve both channels, as synth_ecp5 leaves them."""

    def __init__(self):
        self.cells, self.netnames = {}, {}
        self.next_bit = 10
        self.cells["clocks.core_clock"] = {
            "type": "DCCA", "attributes": {"src": "rtl/clock_gen.sv:30.10"},
            "port_directions": {"CLKI": "input", "CE": "input", "CLKO": "output"},
            "connections": {"CLKI": [4], "CE": ["1"], "CLKO": [CLOCK]}}
        self.register("core.resets.domain_sync.chain_TRELLIS_FF_Q", "rtl/reset_sync.sv", "0",
                      bit=RESET, net="core.resets.core_reset")

        # per channel: profile buffer, builder and framer in a row
        for channel in range(2):
            before = self.register(f"core.egress_path.dma.g_ret[{channel}].out_TRELLIS_FF_Q", "rtl/egress/read_dma.sv",
                                   "0", net=f"core.egress_path.dma.g_ret[{channel}].out")
            before = self.lut(f"core.egress_path.beat{channel}_LUT4_Z", [before])
            for unit in ("pb", "builder", "framer"):
                prefix = UNITS[unit].format(c=channel)
                first = self.register(prefix + "first_TRELLIS_FF_Q", SOURCES[unit], before, net=prefix + "first")
                before = self.register(prefix + "second_TRELLIS_FF_Q", SOURCES[unit], first, net=prefix + "second")
                if unit == "pb":
                    before = self.lut(f"core.egress_path.frames{channel}_LUT4_Z", [before])

        # read DMA: both buffers' ready into its record engine
        ready = self.lut("core.egress_path.dma.grant_LUT4_Z", [self.bit("core.egress_path.g_pb[0].pb.second"),
                                                                self.bit("core.egress_path.g_pb[1].pb.second")])
        engine = self.register("core.egress_path.dma.engine_TRELLIS_FF_Q", "rtl/egress/read_dma.sv", ready,
                               net="core.egress_path.dma.engine")
        for channel in range(2):
            self.cells[f"core.egress_path.dma.g_ret[{channel}].out_TRELLIS_FF_Q"]["connections"]["DI"] = [engine]

        # monitor: both builders' records
        records = self.lut("core.monitor.record_LUT4_Z", [self.bit("core.g_channel[0].builder.scheduler.second"),
                                                          self.bit("core.g_channel[1].builder.scheduler.second")])
        monitor = self.register("core.monitor.entry_TRELLIS_FF_Q", "rtl/monitor/latency_monitor.sv", records,
                                net="core.monitor.entry")

        # register bus: each builder's read data and the monitor's through the read mux to the port
        answer = self.lut("core.answer_LUT4_Z", [self.bit("core.g_channel[0].builder.scheduler.second"),
                                                 self.bit("core.g_channel[1].builder.scheduler.second"), monitor])
        answer = self.register("core.links.bus_ack_TRELLIS_FF_DI", "rtl/rphy_core.sv", answer)
        shift = self.register("core.spi.shift_TRELLIS_FF_Q", "rtl/regs/spi_port.sv", answer, net="core.spi.shift")
        for channel in range(2):
            stage = self.register(f"core.unit_addr_TRELLIS_FF_Q_{channel}", "rtl/rphy_core.sv", shift)
            self.register(f"core.g_channel[{channel}].builder.settings_TRELLIS_FF_Q", SOURCES["builder"], stage,
                          net=f"core.g_channel[{channel}].builder.settings")

    def bit(self, net):
        return self.netnames[net]["bits"][0]

    def new_bit(self):
        self.next_bit += 1
        return self.next_bit

    def name(self, net, bit):
        self.netnames[net] = {"bits": [bit], "attributes": {"hdlname": net.replace(".", " ")}}

    def register(self, name, source, d, bit=None, net=None):
        bit = bit or self.new_bit()
        self.cells[name] = {
            "type": "TRELLIS_FF", "attributes": {"src": f"{source}:1.1|/usr/share/yosys/ecp5/cells_map.v:2.3"},
            "port_directions": {"CLK": "input", "LSR": "input", "DI": "input", "Q": "output"},
            "connections": {"CLK": [CLOCK], "LSR": [RESET], "DI": [d], "Q": [bit]}}
        if net:
            self.name(net, bit)
        return bit

    def lut(self, name, inputs):
        bit = self.new_bit()
        inputs = list(inputs) + ["0"] * (4 - len(inputs))
        self.cells[name] = {
            "type": "LUT4", "attributes": {"src": "/usr/share/yosys/ecp5/cells_map.v:9.9"},
            "port_directions": {"A": "input", "B": "input", "C": "input", "D": "input", "Z": "output"},
            "connections": {"A": [inputs[0]], "B": [inputs[1]], "C": [inputs[2]], "D": [inputs[3]], "Z": [bit]}}
        return bit

    def netlist(self):
        return {"modules": {"rphy_top": {"cells": self.cells, "netnames": self.netnames}}}


def run_check(netlist, *extra):
    with tempfile.TemporaryDirectory() as folder:
        path = Path(folder) / "netlist.json"
        path.write_text(json.dumps(netlist))
        result = subprocess.run([sys.executable, str(CHECK), "--netlist", str(path), *extra], cwd=ROOT,
                                capture_output=True, text=True, check=False, timeout=60)
    return result.returncode, result.stdout + result.stderr


class ChannelTest(unittest.TestCase):

    def assert_fails(self, netlist, text, *extra):
        code, output = run_check(netlist, *extra)
        self.assertEqual(code, 1, output)
        self.assertRegex(output, r"\d+ passed, [1-9]\d* failed")
        self.assertIn(text, output)
        return output

    def test_separate_channels_pass(self):
        code, output = run_check(Design().netlist())
        self.assertEqual(code, 0, output)
        self.assertIn("14 passed, 0 failed", output)
        self.assertIn("1 read mux answer registers, 3 read DMA registers", output)

    def test_register_fed_by_the_other_channel_fails(self):
        design = Design()
        design.cells["core.egress_path.g_pb[0].pb.second_TRELLIS_FF_Q"]["connections"]["DI"] = \
            [design.bit("core.g_channel[1].framer.first")]
        output = self.assert_fails(design.netlist(),
                                   "channel 1 reaches core.egress_path.g_pb[0].pb.second_TRELLIS_FF_Q of channel 0")
        self.assertIn("    core.g_channel[1].framer.first_TRELLIS_FF_Q\n"
                      "    core.egress_path.g_pb[0].pb.second_TRELLIS_FF_Q (DI)", output)

    def test_wire_between_anonymous_luts_fails_with_their_names(self):
        design = Design()
        design.cells["core.egress_path.beat1_LUT4_Z"]["connections"]["B"] = \
            design.cells["core.egress_path.frames0_LUT4_Z"]["connections"]["Z"]
        output = self.assert_fails(design.netlist(),
                                   "channel 0 reaches core.egress_path.g_pb[1].pb.first_TRELLIS_FF_Q of channel 1")
        self.assertIn("    core.egress_path.frames0_LUT4_Z (A)\n    core.egress_path.beat1_LUT4_Z (B)\n", output)

    def test_chain_through_a_shared_register_fails(self):
        design = Design()
        shared = design.register("core.reorder.window_TRELLIS_FF_Q", "rtl/reorder/reorder_engine.sv",
                                 design.bit("core.g_channel[0].framer.second"))
        design.cells["core.g_channel[1].builder.scheduler.first_TRELLIS_FF_Q"]["connections"]["DI"] = [shared]
        output = self.assert_fails(design.netlist(), "channel 0 reaches "
                                   "core.g_channel[1].builder.scheduler.first_TRELLIS_FF_Q of channel 1")
        self.assertIn("    core.reorder.window_TRELLIS_FF_Q (DI)\n", output)

    def test_read_dma_register_named_after_a_buffer_is_a_path_end(self):
        design = Design()
        cell = design.cells.pop("core.egress_path.dma.g_ret[1].out_TRELLIS_FF_Q")
        design.cells["core.egress_path.g_pb[1].pb.pb_data_TRELLIS_FF_Q"] = cell
        design.name("core.egress_path.g_pb[1].pb.pb_data", cell["connections"]["Q"][0])
        code, output = run_check(design.netlist())
        self.assertEqual(code, 0, output)

    def test_unit_cell_without_a_wire_name_reached_from_both_fails(self):
        design = Design()
        both = design.lut("core.egress_path.pick_LUT4_Z", [design.bit("core.g_channel[0].framer.second"),
                                                            design.bit("core.g_channel[1].framer.second")])
        design.register("core.egress_path.pick_LUT4_Z_TRELLIS_FF_Q", SOURCES["pb"], both)
        self.assert_fails(design.netlist(), "both channels reach core.egress_path.pick_LUT4_Z_TRELLIS_FF_Q, "
                                            "a unit cell that no wire name places")

    def test_unit_cell_without_a_wire_name_feeding_both_fails(self):
        design = Design()
        armed = design.register("core.links.armed_TRELLIS_FF_Q", "rtl/framer/framer_handshake.sv", "1")
        for channel in range(2):
            design.cells[f"core.g_channel[{channel}].framer.first_TRELLIS_FF_Q"]["connections"]["DI"] = [armed]
        self.assert_fails(design.netlist(), "core.links.armed_TRELLIS_FF_Q, a unit cell that no wire name "
                                            "places, feeds both channels")

    def test_register_joined_across_channels_fails(self):
        design = Design()
        design.name("core.g_channel[1].framer.armed", design.bit("core.g_channel[0].framer.first"))
        self.assert_fails(design.netlist(), "core.g_channel[0].framer.first_TRELLIS_FF_Q drives wires of both "
                                            "channels (core.g_channel[0].framer.first, core.g_channel[1].framer.armed)")

    def test_shared_decoder_driving_both_channels_fails(self):
        design = Design()
        decode = design.lut("core.spi.decode_LUT4_Z", [design.bit("core.spi.shift")])
        for channel in range(2):
            design.cells[f"core.g_channel[{channel}].builder.settings_TRELLIS_FF_Q"]["connections"]["DI"] = [decode]
        self.assert_fails(design.netlist(), "core.spi.decode_LUT4_Z drives cells of both channels and is neither "
                                            "a clock nor a reset")

    def test_reset_through_a_buffer_and_an_inverter_passes(self):
        design = Design()
        inverted = design.lut("core.core_reset_n_LUT4_Z", [RESET])
        buffered = design.new_bit()
        design.cells["core.core_reset_buffer"] = {
            "type": "DCCA", "attributes": {"src": "rtl/rphy_core.sv:92.10"},
            "port_directions": {"CLKI": "input", "CE": "input", "CLKO": "output"},
            "connections": {"CLKI": [inverted], "CE": ["1"], "CLKO": [buffered]}}
        for name, cell in design.cells.items():
            if name.startswith("core.g_channel["):
                cell["connections"]["LSR"] = [buffered]
        code, output = run_check(design.netlist())
        self.assertEqual(code, 0, output)

    def test_reset_from_a_plain_register_fails(self):
        design = Design()
        clear = design.register("core.global_registers.clear_TRELLIS_FF_Q", "rtl/regs/global_regs.sv", "0")
        for channel in range(2):
            design.cells[f"core.g_channel[{channel}].framer.second_TRELLIS_FF_Q"]["connections"]["LSR"] = [clear]
        self.assert_fails(design.netlist(), "core.global_registers.clear_TRELLIS_FF_Q drives cells of both channels")

    def test_read_mux_register_feeding_a_unit_fails(self):
        design = Design()
        answer = design.cells["core.links.bus_ack_TRELLIS_FF_DI"]["connections"]["Q"]
        design.cells["core.g_channel[1].framer.first_TRELLIS_FF_Q"]["connections"]["DI"] = answer
        self.assert_fails(design.netlist(), "read mux register core.links.bus_ack_TRELLIS_FF_DI feeds "
                                            "core.g_channel[1].framer.first_TRELLIS_FF_Q, outside the register port")

    def test_wire_into_the_register_port_past_the_read_mux_fails(self):
        design = Design()
        design.cells["core.spi.shift_TRELLIS_FF_Q"]["connections"]["DI"] = \
            [design.bit("core.g_channel[0].framer.first")]
        self.assert_fails(design.netlist(), "read mux register core.g_channel[0].framer.first_TRELLIS_FF_Q feeds "
                                            "core.g_channel[0].framer.second_TRELLIS_FF_Q, outside the register port")

    def test_missing_unit_fails(self):
        design = Design()
        for name in [name for name in design.netnames if name.startswith("core.g_channel[1].framer.")]:
            del design.netnames[name]
        self.assert_fails(design.netlist(), "no cell drives a wire of core.g_channel[1].framer.")

    def test_missing_read_dma_fails(self):
        design = Design()
        for cell in design.cells.values():
            cell["attributes"]["src"] = cell["attributes"]["src"].replace("read_dma", "reorder_engine")
        self.assert_fails(design.netlist(), "ERROR: no register built from read_dma")

    def test_plant_fails(self):
        self.assert_fails(Design().netlist(), "planted wire reported: core.g_channel[1].builder.scheduler.first_"
                                              "TRELLIS_FF_Q to core.g_channel[0].builder.scheduler.first_TRELLIS_FF_Q "
                                              "(DI)", "--plant")

    def test_plant_anonymous_fails(self):
        self.assert_fails(Design().netlist(), "planted wire reported: core.egress_path.frames0_LUT4_Z to "
                                              "core.egress_path.beat1_LUT4_Z (A)", "--plant-anonymous")

    def test_unreadable_netlist_fails(self):
        code, output = run_check({"modules": {}})
        self.assertEqual(code, 1, output)
        self.assertIn("0 passed, 1 failed", output)


if __name__ == "__main__":
    unittest.main()
