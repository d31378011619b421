==========
Floorplan
==========

The floorplan holds the interface logic beside its pins and leaves the core domain to the placer. The
RGMII receivers and parsers, the PAUSE transmitters, the link side of each ASIC framer and each SRAM
bank's pipeline get a region on the edge of their pins, so their fast clocks never cross the die. The
floorplan is the script ``flow/floorplan.py``, which nextpnr runs with ``--pre-place`` after packing.
It draws seven rectangles and constrains to them the logic cells (LUTs, flip-flops and LUT RAM) whose
hierarchical names start with the region's prefixes. I/O logic, DDR cells, gearing and block RAM are
not constrained, because the pins or the placer fix their sites.

Regions
=======

Columns run from 0 on the left to 126 on the right, and rows from 0 at the top to 95 at the bottom.
The table follows the ``REGIONS`` list of the script row for row.

.. list-table::
   :header-rows: 1

   * - Region
     - Columns
     - Rows
     - Cells (name prefixes)
     - Clock
     - Beside
   * - ``rx_links``
     - 1 to 28
     - 14 to 62
     - ``core.links.g_link[i].link.rx.parser.`` and ``.link.receiver.``, links 0 to 3
     - ``rgmii_rxc[i]``
     - the RX pins of banks 6 and 7, left edge
   * - ``tx_links``
     - 1 to 22
     - 64 to 94
     - ``core.links.g_link[i].link.transmitter.``, links 0 to 3
     - ``gtx_clk``
     - the TX pins of bank 6, lower left edge
   * - ``asic0``
     - 1 to 30
     - 1 to 44
     - ``core.g_channel[0].framer.link.`` and ``.phy.``
     - ``link_sclk[0]``
     - channel 0's pairs in bank 7, upper left edge
   * - ``asic1``
     - 96 to 125
     - 1 to 44
     - ``core.g_channel[1].framer.link.`` and ``.phy.``
     - ``link_sclk[1]``
     - channel 1's pairs in bank 2, upper right edge
   * - ``bank_a``
     - 4 to 112
     - 1 to 10
     - ``core.bank_a.``
     - ``sram_clk``, ``sram_clk_capture``
     - SRAM bank A's pins in banks 0 and 1, top edge
   * - ``bank_b``
     - 112 to 125
     - 18 to 94
     - ``core.bank_b.``
     - ``sram_clk``, ``sram_clk_capture``
     - SRAM bank B's pins in banks 2 and 3, right edge
   * - ``sram``
     - 80 to 125
     - 1 to 40
     - ``core.sram.``
     - ``sram_clk``, ``core_clk``
     - the corner between SRAM banks A and B, upper right

Regions may overlap, and these do in the upper corners: ``asic0`` shares rows 14 to 44 of columns 1 to
28 with ``rx_links``, ``bank_a`` shares rows 1 to 10 with both framer regions, and ``bank_b`` shares
rows 18 to 44 of columns 112 to 125 with ``asic1``. ``sram`` covers the right end of ``bank_a``,
the top of ``bank_b`` and most of ``asic1``. A cell constrained to one region may use any site
inside it, overlap or not.

Each ``bank_a`` and ``bank_b`` region holds its ``sram_bank`` instance, which is the bank's pipeline
from its own issue register to the I/O registers (SRAM controller section). The SRAM port
(``core.sram``), with its FIFOs, arbiter and pick register, sits in ``sram`` between the banks, so
that its write FIFO's read pointer, LUT RAM and pick register stay together (run 17's seed 2 had
them 8.7 ns apart). Each framer region holds the
link side (``link``: the return receiver, the symbol timing and the formatter) and the gearing
(``phy``), while the framer FIFO, its skid register (``head``), the crossings and the framer's
registers stay free. Everything else is placed freely: the link FIFOs and link control,
the session table and write DMA, the reorder engine, the read DMA and profile buffers, both codeword
builders, the register port and the time base.

Flip-flop pairs across regions
==============================

A flip-flop fed on its DI input shares its slice with the LUT or carry cell that drives it. Where
synthesis merged equal logic of two units, or one unit's adder feeds another's register, such a pair
can fall in two regions, and then no site fits it. The static placer's legaliser did not finish on
such a netlist (run 15, commit 6b60dce, stopped after 21 minutes on all three seeds). The script
therefore leaves both cells of such a pair unconstrained and prints how many there are, so a carry
chain's other cells decide where the pair goes. Each SRAM bank's retired-write adder feeds a register
of the SRAM port, which gives 68 such cells on the current netlist. More than 128 stop the script
with an error. The script also prints the number of
cells it puts in each region, and it stops when a region is left empty, which is what a renamed
instance would cause.

Routed placement
================

.. image:: ../runs/placement.png
   :alt: Placement of run 14, seed 3, one dot per placed cell coloured by unit

The picture is the routed placement of run 14 (commit 70a37d8, seed 3), drawn by
``flow/placement_png.py`` at one 4-pixel square per tile. It has the six regions of the table above, as
the script has had them since that commit, without the pair rule, which changes no region. The links
(orange) hold the left edge, with their receive logic in ``rx_links``. The reorder engine (red) sits in
the lower middle, and the read DMA and profile buffers (green) fill the middle and the upper right.
Channel 0's builder (dark purple) and framer (dark brown) are in the upper left beside channel 0's
pairs, and channel 1's builder (light purple) and framer (light brown) on the right. The SRAM banks
(blue) line the top and right edges.

Results
=======

Run 16 is the newest routed run with this floorplan: the RTL of commit 7ac2a4e, the floorplan of
commit 418572b, static placer and router2, seed 1. It routes with no hold violation and uses 55,467
LUT4 and 35,850 flip-flops. Run 15b placed the same RTL without the floorplan (commit 6b60dce, whose
RTL differs from 7ac2a4e only by an unused module that was removed). Achieved MHz on seed 1:

.. csv-table::
   :header: Clock, Target, "Run 16, floorplan", "Run 15b, no floorplan"

   ``core_clk``, 75.00, 66.23, 61.19
   ``sram_clk``, 133.33, 134.34, 133.62
   ``gtx_clk``, 125.00, 144.80, 154.49
   ``link_sclk[0]``, 125.00, 117.52, 128.07
   ``link_sclk[1]``, 125.00, 119.30, 132.40
   ``rgmii_rxc[0]``, 125.00, 117.95, 114.90
   ``rgmii_rxc[1]``, 125.00, 112.94, 126.77
   ``rgmii_rxc[2]``, 125.00, 110.36, 116.36
   ``rgmii_rxc[3]``, 125.00, 113.80, 89.80

On this one seed the floorplan raises ``core_clk`` and the slowest RX clock, keeps ``sram_clk`` met, and
costs both link clocks their closure. One seed per side does not separate the floorplan's effect from
the seed's, so this is a pointer and not a result.

Not yet measured: seeds 2 to 4 of run 16, the worst paths and the per-region cell counts of run 16,
and any placement of the current RTL, whose SRAM unit now has a per-bank issue register in each
``sram_bank`` and whose framers changed after commit 7ac2a4e. No picture of run 16 has been drawn.
