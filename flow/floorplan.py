# Floorplan of the full image, run by nextpnr-ecp5 --pre-place after packing.
# Each region keeps a unit that runs on a pin clock beside its pins: the RGMII receive side of every
# link on the left edge next to the RX pins, the PAUSE transmitters below it next to the TX pins, and
# the link side of each ASIC framer at the top of its channel's edge, and each SRAM bank's I/O
# pipeline along its edge (bank A on the top, bank B on the right). Columns run 0 to 126 from the
# left and rows 0 to 95 from the top.

# I/O logic, gearing and block RAM keep their own sites; only slices are constrained
LOGIC = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"}

REGIONS = [
    ("rx_links",  1, 14,  28, 62, ["core.links.g_link[{}].link.rx.parser.".format(k) for k in range(4)] +
                                  ["core.links.g_link[{}].link.receiver.".format(k) for k in range(4)]),
    ("tx_links",  1, 64,  22, 94, ["core.links.g_link[{}].link.transmitter.".format(k) for k in range(4)]),
    ("asic0",     1,  1,  30, 44, ["core.g_channel[0].framer.link.", "core.g_channel[0].framer.phy."]),
    ("asic1",    96,  1, 125, 44, ["core.g_channel[1].framer.link.", "core.g_channel[1].framer.phy."]),
    ("bank_a",    4,  1, 112, 10, ["core.bank_a."]),
    ("bank_b",  112, 18, 125, 94, ["core.bank_b."]),
]

for name, x0, y0, x1, y1, prefixes in REGIONS:
    ctx.createRectangularRegion(name, x0, y0, x1, y1)
    count = 0
    for cell_name, cell in ctx.cells:
        if cell.type in LOGIC and cell.bel is None and any(cell_name.startswith(prefix) for prefix in prefixes):
            ctx.constrainCellToRegion(cell_name, name)
            count += 1
    if count == 0:
        raise RuntimeError("floorplan region {} holds no cell".format(name))
    print("floorplan: {} cells in region {} ({}, {}) to ({}, {})".format(count, name, x0, y0, x1, y1))
