"""Floorplan script on a small stand-in for nextpnr's context."""

import unittest
from pathlib import Path
from types import SimpleNamespace

SCRIPT = Path(__file__).resolve().parent.parent / "flow" / "floorplan.py"


class Context:
    def __init__(self, cells):
        self.cells_by_name = cells
        self.regions = {}
        self.constrained = {}

    @property
    def cells(self):
        return list(self.cells_by_name.items())

    def createRectangularRegion(self, name, x0, y0, x1, y1):
        self.regions[name] = (x0, y0, x1, y1)

    def constrainCellToRegion(self, cell_name, region):
        self.constrained[cell_name] = region


def cell(name, kind):
    return SimpleNamespace(name=name, type=kind, bel=None, ports=[])


def connect(driver, driver_port, load, load_port):
    net = SimpleNamespace(driver=SimpleNamespace(cell=driver, port=driver_port),
                          users=[SimpleNamespace(cell=load, port=load_port)])
    driver.ports.append((driver_port, SimpleNamespace(net=net)))
    load.ports.append((load_port, SimpleNamespace(net=net)))


def distributed_ram(cells, prefix, registered):
    """A RAMW cell writing one RAM LUT, whose output loads a register on DI or through logic."""
    ram = cell(prefix + "mem.0.0$RAMW_SLICE", "TRELLIS_RAMW")
    lut = cell(prefix + "mem.0.0$DPRAM_COMB0", "TRELLIS_COMB")
    connect(ram, "WDO0", lut, "WD")
    flop = cell(prefix + "head", "TRELLIS_FF")
    if registered:
        connect(lut, "F", flop, "DI")
    else:
        mux = cell(prefix + "pick", "TRELLIS_COMB")
        connect(lut, "F", mux, "A")
        connect(mux, "F", flop, "DI")
        cells[mux.name] = mux
    cells.update({ram.name: ram, lut.name: lut, flop.name: flop})


def one_per_region():
    prefixes = ["core.links.g_link[0].link.rx.parser.", "core.links.g_link[0].link.transmitter.",
                "core.g_channel[0].framer.link.", "core.g_channel[1].framer.link.", "core.bank_a.", "core.bank_b.",
                "core.sram."]
    cells = {p + "x": cell(p + "x", "TRELLIS_FF") for p in prefixes}
    fifos = ["core.links.g_link[{}].link.rx.link_fifo.mem".format(k) for k in range(4)] + \
            ["core.g_channel[{}].framer.framer_fifo.mem".format(k) for k in range(2)]
    cells.update({name: cell(name, "DP16KD") for name in fifos})
    return cells


def run(cells):
    context = Context(cells)
    exec(compile(SCRIPT.read_text(), str(SCRIPT), "exec"), {"ctx": context, "print": lambda *a: None})
    return context


class FloorplanTest(unittest.TestCase):

    def test_every_region_gets_its_cells(self):
        context = run(one_per_region())
        self.assertEqual(len(context.regions), 13)
        self.assertEqual(context.constrained["core.links.g_link[3].link.rx.link_fifo.mem"], "rx_fifo3")
        self.assertEqual(context.constrained["core.g_channel[1].framer.framer_fifo.mem"], "asic1_fifo")
        self.assertEqual(context.constrained["core.bank_a.x"], "bank_a")
        self.assertEqual(context.constrained["core.bank_b.x"], "bank_b")

    def test_lut_paired_across_regions_is_left_free(self):
        cells = one_per_region()
        lut = cell("core.bank_a.merged", "TRELLIS_COMB")
        flop = cell("core.bank_b.flop", "TRELLIS_FF")
        connect(lut, "F", flop, "DI")
        cells.update({lut.name: lut, flop.name: flop})
        context = run(cells)
        self.assertNotIn(lut.name, context.constrained)
        self.assertNotIn(flop.name, context.constrained)

    def test_lut_paired_inside_its_region_stays(self):
        cells = one_per_region()
        lut = cell("core.bank_a.lut", "TRELLIS_COMB")
        flop = cell("core.bank_a.flop", "TRELLIS_FF")
        connect(lut, "F", flop, "DI")
        cells.update({lut.name: lut, flop.name: flop})
        context = run(cells)
        self.assertEqual(context.constrained[lut.name], "bank_a")

    def test_many_crossing_pairs_fail(self):
        cells = one_per_region()
        for k in range(65):
            lut = cell(f"core.bank_a.merged{k}", "TRELLIS_COMB")
            flop = cell(f"core.bank_b.flop{k}", "TRELLIS_FF")
            connect(lut, "F", flop, "DI")
            cells.update({lut.name: lut, flop.name: flop})
        with self.assertRaises(RuntimeError):
            run(cells)

    def test_block_ram_region_without_its_fifo_fails(self):
        cells = one_per_region()
        del cells["core.links.g_link[2].link.rx.link_fifo.mem"]
        with self.assertRaises(RuntimeError):
            run(cells)

    def test_region_ram_loading_a_register_stays(self):
        cells = one_per_region()
        distributed_ram(cells, "core.sram.write_fifo.", registered=True)
        context = run(cells)
        self.assertEqual(context.constrained["core.sram.write_fifo.mem.0.0$RAMW_SLICE"], "sram")

    def test_region_ram_loading_logic_fails(self):
        # run 34: such a RAM cell is legalised after the register pairs have filled its region
        cells = one_per_region()
        distributed_ram(cells, "core.sram.request_fifo.", registered=False)
        with self.assertRaisesRegex(RuntimeError, "request_fifo.mem.0.0.RAMW_SLICE in sram"):
            run(cells)

    def test_free_ram_loading_logic_stays_free(self):
        cells = one_per_region()
        distributed_ram(cells, "core.reorder.state_", registered=False)
        context = run(cells)
        self.assertNotIn("core.reorder.state_mem.0.0$RAMW_SLICE", context.constrained)

    def test_empty_region_fails(self):
        cells = one_per_region()
        del cells["core.bank_b.x"]
        with self.assertRaises(RuntimeError):
            run(cells)


if __name__ == "__main__":
    unittest.main()
