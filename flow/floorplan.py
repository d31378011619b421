# Floorplan of the full image, run by nextpnr-ecp5 --pre-place after packing.
# Each region keeps a unit that runs on a pin clock beside its pins: the RGMII receive side of every
# link on the left edge next to the RX pins, the PAUSE transmitters below it next to the TX pins, and
# the link side of each ASIC framer at the top of its channel's edge, each SRAM bank's I/O
# pipeline along its edge (bank A on the top, bank B on the right), and the SRAM port in the
# corner between the two banks, so that its FIFO reads and pick register stay together. Columns
# run 0 to 126 from the left and rows 0 to 95 from the top.

# I/O logic and gearing keep their own sites; slices and a few FIFOs' block RAMs are constrained
LOGIC = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"}

REGIONS = [
    ("rx_links",  1, 14,  28, 62, ["core.links.g_link[{}].link.rx.parser.".format(k) for k in range(4)] +
                                  ["core.links.g_link[{}].link.receiver.".format(k) for k in range(4)]),
    ("tx_links",  1, 64,  22, 94, ["core.links.g_link[{}].link.transmitter.".format(k) for k in range(4)]),
    ("asic0",     1,  1,  30, 44, ["core.g_channel[0].framer.link.", "core.g_channel[0].framer.phy."]),
    ("asic1",    96,  1, 125, 44, ["core.g_channel[1].framer.link.", "core.g_channel[1].framer.phy."]),
    ("bank_a",    4,  1, 112, 10, ["core.bank_a."]),
    ("bank_b",  112, 18, 125, 94, ["core.bank_b."]),
    ("sram",     80,  1, 125, 24, ["core.sram."]),
]

# Block RAMs of the FIFOs whose fast side is a region's pin clock. Left free, the placer pulled them
# towards the core side, up to 60 columns from the logic that drives their enables and addresses.
# Kept only to the receive region, a link's four block RAMs were split between rows 22 and 46, so
# each link gets a stretch of one row next to its pins (links 0 and 1 at rows 47 to 53, link 2 at
# rows 38 to 44, link 3 at rows 20 to 44). Rows 22, 46, 70 and 82 hold the block RAMs. With exactly
# four sites a link, the legaliser stalled on three seeds of four, so every stretch has spare sites,
# and row 46 has 17 sites up to column 40 for the 12 RAMs of links 0 to 2.
RAM_REGIONS = [
    ("rx_fifo0",   1, 46,  14, 46, ["core.links.g_link[0].link.rx.link_fifo."]),
    ("rx_fifo1",   7, 46,  25, 46, ["core.links.g_link[1].link.rx.link_fifo."]),
    ("rx_fifo2",  16, 46,  40, 46, ["core.links.g_link[2].link.rx.link_fifo."]),
    ("rx_fifo3",  12, 22,  29, 22, ["core.links.g_link[3].link.rx.link_fifo."]),
    ("asic0_fifo", 1,  1,  30, 44, ["core.g_channel[0].framer.framer_fifo."]),
    ("asic1_fifo", 96, 1, 125, 44, ["core.g_channel[1].framer.framer_fifo."]),
]

# region of every logic cell
wanted = {}
for name, x0, y0, x1, y1, prefixes in REGIONS:
    ctx.createRectangularRegion(name, x0, y0, x1, y1)
    for cell_name, cell in ctx.cells:
        if cell.type in LOGIC and cell.bel is None and any(cell_name.startswith(prefix) for prefix in prefixes):
            wanted[cell_name] = name

# A flip-flop fed on DI shares its slice with the LUT or carry cell that drives it. Where synthesis
# merged equal logic of two units, or one unit's adder feeds another's register, that pair can fall
# in two regions and no site fits it, which stalls the static placer's legaliser. Both cells of such
# a pair are left free, and the rest of a carry chain then decides where the pair goes.
crossing = []
for cell_name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF" or cell_name not in wanted:
        continue
    for port_name, port in cell.ports:
        driver = port.net.driver.cell if port_name == "DI" and port.net else None
        if driver is not None and driver.type == "TRELLIS_COMB":
            region = wanted.get(driver.name)
            if region is not None and region != wanted[cell_name]:
                crossing += [driver.name, cell_name]
for cell_name in crossing:
    wanted.pop(cell_name, None)
if len(crossing) > 128:
    raise RuntimeError("floorplan: {} cells pair with cells of another region, first {}".format(
        len(crossing), crossing[0]))
if crossing:
    print("floorplan: {} cells left free, each paired on DI with a cell of another region, first {}".format(
        len(crossing), crossing[0]))

# A distributed RAM cell (a RAMW slice with its four RAM LUTs) takes three slices of one tile. The
# static placer legalises cells in order of how many kinds of site they fill: carry chains, then
# LUT and register pairs, then single cells and any RAM cell with no register of its own. In run 34
# the LUT and register pairs had taken every tile of the SRAM port region before nine of its RAM
# cells came up, and the legaliser searched for them without end. A RAM cell whose output loads a
# register directly is packed with that register and legalised with the pairs, so every RAM cell in
# a region must have one, and one without stops the run here.
def ram_outputs_registered(ram):
    """Whether any RAM LUT written by this RAMW cell drives a register on DI, packed beside it."""
    for _, port in ram.ports:
        if port.net is None or port.net.driver.cell is None or port.net.driver.cell.name != ram.name:
            continue
        for load in port.net.users:
            if load.cell.type != "TRELLIS_COMB":
                continue
            for out_name, out in load.cell.ports:
                if out_name != "F" or out.net is None:
                    continue
                for user in out.net.users:
                    if user.cell.type == "TRELLIS_FF" and user.port == "DI":
                        return True
    return False


unregistered = []
for cell_name, cell in ctx.cells:
    if cell_name in wanted and cell.type == "TRELLIS_RAMW" and not ram_outputs_registered(cell):
        unregistered.append(cell_name)
if unregistered:
    raise RuntimeError("floorplan: {} distributed RAM cells in a region load no register directly, first {} in {}"
                       .format(len(unregistered), unregistered[0], wanted[unregistered[0]]))

for name, x0, y0, x1, y1, prefixes in REGIONS:
    count = 0
    for cell_name, region in wanted.items():
        if region == name:
            ctx.constrainCellToRegion(cell_name, name)
            count += 1
    if count == 0:
        raise RuntimeError("floorplan region {} holds no cell".format(name))
    print("floorplan: {} cells in region {} ({}, {}) to ({}, {})".format(count, name, x0, y0, x1, y1))

# block RAMs
for name, x0, y0, x1, y1, prefixes in RAM_REGIONS:
    ctx.createRectangularRegion(name, x0, y0, x1, y1)
    count = 0
    for cell_name, cell in ctx.cells:
        if cell.type == "DP16KD" and cell.bel is None and any(cell_name.startswith(prefix) for prefix in prefixes):
            ctx.constrainCellToRegion(cell_name, name)
            count += 1
    if count == 0:
        raise RuntimeError("floorplan region {} holds no block RAM".format(name))
    print("floorplan: {} block RAMs in region {} ({}, {}) to ({}, {})".format(count, name, x0, y0, x1, y1))
