==========
Floorplan
==========

The floorplan holds the interface logic beside its pins and leaves the core domain to the placer. The
RGMII receivers and parsers, the PAUSE transmitters, the link side of each ASIC framer and each SRAM
bank's pipeline get a region on the edge of their pins, so their fast clocks never cross the die. The
floorplan is the script ``flow/floorplan.py``, which nextpnr runs with ``--pre-place`` after packing.
It draws seven rectangles and constrains to them the logic cells (LUTs, flip-flops and LUT RAM) whose
hierarchical names start with the region's prefixes, and six more for the block RAMs of the FIFOs on
pin clocks (below). I/O logic, DDR cells and gearing are not constrained, because the pins fix their
sites, and every other block RAM is left to the placer.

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
     - 1 to 24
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
instance would cause if the region had one prefix (see Frozen tables for the check of the rest).

Distributed RAM in a region
===========================

A distributed RAM cell takes three slices of one tile: two for its RAM LUTs and the third for its
write port. nextpnr's static placer legalises clusters in order of how many kinds of site they fill,
so carry chains come first, then LUT and flip-flop pairs, and last the single cells together with any
RAM cell that has no flip-flop of its own. Its global placement does not see the regions, so other
units' logic is mixed into a region's tiles, and by the time a RAM cell of the SRAM port came up, the
pairs held at least one slice of every tile of the ``sram`` region. The legaliser cannot move a
cluster that it has placed, so it searched for those RAM cells without end (run 34, commit 4d9a1a2:
seeds 2 and 3 stopped with 516 of 1,152 RAM cells placed, the nine left in ``sram`` being the
FIFO words that went through the address multiplexer). A RAM cell whose output loads a flip-flop
with no logic between is packed with that flip-flop and legalised with the pairs, while the region
is still open. The SRAM port therefore registers every RAM output bit directly (SRAM controller
section), and the script stops with an error when a RAM cell in a region has no such flip-flop, so a
netlist that would stall is refused before placement.

Block RAMs
==========

The FIFOs whose fast side runs on a region's pin clock have their block RAMs placed beside the logic
that drives their enables and addresses. Left free, the placer pulled them towards their core side,
and run 20 missed ``link_sclk[0]`` and ``rgmii_rxc[3]`` on those RAMs, 4 to 8 ns away from their
drivers. Block RAM sits only in rows 22, 46, 70 and 82, so a region for block RAM is one of these
rows. Each link FIFO gets a stretch of one row next to its pins, and each framer FIFO stays in its
``asic`` region. The script's ``RAM_REGIONS`` list:

.. list-table::
   :header-rows: 1

   * - Region
     - Columns
     - Rows
     - Block RAMs
     - Pins of the link
   * - ``rx_fifo0``
     - 1 to 14
     - 46
     - link 0's FIFO
     - rows 47 to 53
   * - ``rx_fifo1``
     - 7 to 25
     - 46
     - link 1's FIFO
     - rows 47 to 53
   * - ``rx_fifo2``
     - 16 to 40
     - 46
     - link 2's FIFO
     - rows 38 to 44
   * - ``rx_fifo3``
     - 12 to 29
     - 22
     - link 3's FIFO
     - rows 20 to 44
   * - ``asic0_fifo``
     - 1 to 30
     - 1 to 44
     - channel 0's framer FIFO
     -
   * - ``asic1_fifo``
     - 96 to 125
     - 1 to 44
     - channel 1's framer FIFO
     -

Run 21 kept the four link FIFOs to the whole ``rx_links`` region, and every link's four RAMs were
then split between rows 22 and 46, 24 rows apart. With exactly four sites a link the legaliser
stalled on three seeds of four, so each stretch has spare sites and the stretches of links 0 to 2
overlap (row 46 has 17 sites up to column 40 for their 12 RAMs). Every other block RAM is placed
freely.

Frozen tables
=============

Release 1.1 and every later release are closed on the pins, clocks and floorplan of release 1.0
(commit a536291). Frozen are the whole of ``constraints/rphy.lpf`` and the ``REGIONS`` and
``RAM_REGIONS`` tables of ``flow/floorplan.py``, with their coordinates, their row order and the
cell name prefixes each row matches. The rest of the script (the flip-flop pair rule, the messages)
may still change.

``make frozen`` runs ``flow/frozen.py``, which takes the SHA-256 of the constraint file's bytes and
of each table as nextpnr will see it. The script is parsed rather than read by line, and each table
is evaluated on its own, so a prefix list built with ``range`` is compared as the prefixes it gives
and a change of layout or comments passes. The prefixes of one row are sorted before the digest, but
the row order is kept, because a cell that two regions match goes to the later one. The digests of release 1.0, one for the file, one for each table and one for each
row, are in ``flow/frozen.tsv``, which is generated from the commit's own files by the commands in
its header. The check needs no history, so it runs in a shallow clone.

``make regions`` runs ``flow/region_content.py`` on the synthesized netlist. The floorplan picks its
cells by name, so an RTL change that renames or moves an instance can take logic out of a region or
bring other logic in without touching the tables. The script lists, for each region, what the
prefixes match and compares it with ``flow/regions.tsv``, the same list made from ``make synth`` of
commit a536291 (netlist 6a039133630e86fb, command in the file's header):

.. list-table::
   :header-rows: 1

   * - Item
     - Taken from
     - Allowed change
   * - Instances
     - every instance and generate block up to two levels below a prefix, from the ``hdlname`` of
       the netlist's wires and cells (two levels reach the deepest one, the FIFO sides)
     - none
   * - Named registers
     - flip-flops named after their own output, counted by the RTL file of their ``src``
     - 64 or a tenth, whichever is more, and no file may appear or vanish
   * - Block RAMs and I/O cells
     - count by cell type
     - none
   * - Fabric cells (``LUT4``, ``CCU2C``, ``TRELLIS_FF``, ``TRELLIS_DPR16X4``)
     - count by cell type
     - half, at least 64

The fabric counts are loose because Yosys names a cell without a net of its own after a chain of
cells that can start in another unit, and such cells come and go with changes elsewhere. From run
25's netlist (commit 4199bfe) to the release's, with RTL changes only in the read DMA, the session
table and the latency monitor, the ``sram`` region went from 335 to 528 LUTs and from 709 to 857
flip-flops, most of them read DMA registers, while its named registers did not change at all. Note
that this means the release constrains 166 of the read DMA's flip-flops to the ``sram`` region, and a
later netlist can put fewer of them there with the tables unchanged. A pipeline register added
inside a unit passes, and a renamed or moved instance fails on the instance list, with the
register counts showing whose logic left. In the block RAM regions only the instances and the block
RAM count are compared, because those regions place nothing but their block RAMs.

An RTL change inside a region that the check would refuse is listed in ``flow/region_changes.tsv``
with its reason, and the check applies the list to the release's summary first. A listed change that
the netlist does not show fails, so the list cannot outlive its change. For release 1.1 it holds the
receive parsers' time-base synchronizer and the transmitters' settings capture, which are now built
from the common ``sync_bit`` and ``sync_word`` in the same places, and the last stage of each link
domain's reset synchronizer, which release 1.0 named under the framer's link and which now drives
the framer through a kept register of its own, and the SRAM port's pick register, whose one address
register behind the multiplexer became the write and the read address registers (35 registers that
synthesis names without a source line, section Distributed RAM in a region). A row with no file
before lists registers that a file gained in a region. The receive parsers gained 120 named registers
in ``rx_links`` after release 1.1, for their frame flags registered a cycle ahead, the CRC share of
each byte and the FCS compare in four parts.

The check was run on these netlists:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Result
   * - release 1.0 and the current RTL (the same netlist)
     - ``99 passed, 0 failed``
   * - run 25's RTL, changes outside every region
     - ``99 passed, 0 failed``
   * - a copy with the return message of ``framer_link`` registered once more (19 more named registers in each framer region)
     - ``99 passed, 0 failed``
   * - a copy with the framer's ``link`` instance renamed ``link_side``
     - ``81 passed, 18 failed``, both framer regions

The renamed copy shows why the script's own guard against an empty region is not enough. Each
framer region keeps its ``phy`` prefix, so it still holds 28 cells and the floorplan would have run.

In CI, ``frozen`` and ``regions`` must pass, and four planted faults must fail through
``tests/expect_failure.py``: a copy of the constraints with ``ref_clk`` moved from W25 to W24, a copy
of the script with the top row of ``bank_b`` moved from 18 to 19, the netlist with channel 1's
framer ``link`` instance renamed, and the netlist with the SRAM port's write FIFO moved up to the core
(``--rename`` rewrites the names before the check). The frozen check also fails on each planted
constraint fault of ``tests/faults.tsv`` (F1, F2 and F11), which their own checks catch in CI.

Routed placement
================

.. image:: ../runs/placement.png
   :alt: Placement of release 1.6, seed 2, one dot per placed cell coloured by unit

The picture is the routed placement of release 1.6 (commit 5f3bc85, seed 2, run 45), drawn by
``flow/placement_png.py`` at one 4-pixel square per tile. The links (orange) hold the left edge,
with their receive logic in ``rx_links`` and their transmitters below it. The read DMA and profile
buffers (green) fill the upper middle and the right, with the latency monitor and the register
logic (grey) in the middle of them, and the reorder engine (red) sits in the lower left and middle. Channel
0's builder (dark purple) lies between the links and the reorder engine, and channel 1's (light
purple) in the lower right. The framers (brown) keep their regions at the left and right edges,
and the SRAM banks and port (blue) line the top edge.

Results
=======

Release 1.6 was placed with these tables, unchanged since release 1.0, by the static placer and
routed by router2 with its timing-driven ripup, seeds 1 to 4 (``runs/release.md``, run 45 in
``runs/full_pnr.md``). All four seeds meet every clock, setup and hold, and seed 1 keeps the
release's 0.3 ns margin on every clock. Achieved MHz (bold where met):

.. csv-table::
   :header: Clock, Target, Seed 1, Seed 2, Seed 3, Seed 4

   ``core_clk``, 75.00, **80.30**, **78.09**, **76.38**, **82.77**
   ``sram_clk``, 133.33, **161.81**, **149.84**, **156.96**, **152.02**
   ``gtx_clk``, 125.00, **139.18**, **159.64**, **163.72**, **151.58**
   ``link_sclk[0]``, 125.00, **139.63**, **126.01**, **146.99**, **125.87**
   ``link_sclk[1]``, 125.00, **140.53**, **148.02**, **156.52**, **141.82**
   ``rgmii_rxc[0]``, 125.00, **150.29**, **154.04**, **167.93**, **134.48**
   ``rgmii_rxc[1]``, 125.00, **162.34**, **158.38**, **161.79**, **158.40**
   ``rgmii_rxc[2]``, 125.00, **132.66**, **128.40**, **134.41**, **159.03**
   ``rgmii_rxc[3]``, 125.00, **155.42**, **168.52**, **173.49**, **155.28**

Utilization on seed 2 is 65,489 logic cells (78.3%), 41,422 flip-flops and 180 of 208 block RAMs.
Release 1.5 (run 44) met every clock on seeds 1, 2 and 3 with 65,431 logic cells, missed
``core_clk`` by 0.110 ns on seed 4, and seeds 1 and 3 kept the margin.
Release 1.4 (run 43) met every clock on seeds 1, 2 and 4 with 65,467 logic cells, missed
``sram_clk`` by 0.250 ns on seed 3, and seed 4 alone kept the margin.
Release 1.3 (run 42) met every clock on every seed with 65,410 logic cells, and seeds 1 and 4 kept
the margin.
Release 1.2 (run 40) met every clock on every seed with 65,923 logic cells, and seed 4 alone kept the
margin.
Release 1.1 (run 35) met every clock on every seed with 63,025 logic cells.
Release 1.0 (run 27) met on seeds 2, 3 and 4 and missed ``sram_clk`` by 0.023 ns on seed 1, on the
SRAM write FIFO's read, which now reads through four pointer copies.

The static placer's strict legalisation did not always finish with these tables. Runs 28 and 29 (the
histograms alone) stalled on three seeds of four and on two, the first attempt at release 1.1
(839ace0, run 30) passed on all four, and its later netlists stalled on one to three seeds (runs 31
and 32). Run 34 found the cause: the SRAM port's FIFO RAM cells without a register of their own came
up for legalisation after every LUT and flip-flop pair and found no free tile in ``sram`` (section
Distributed RAM in a region). With every RAM output registered, run 35 and the release legalise all
four seeds in about five minutes. Run 39's seed 2 stopped once more, in the annealing refinement
after the static placer, and was not traced. The flow still stops a seed after 110 minutes, and
the tables stay as they are.

Two changes made the pin clocks close on every seed from run 23 on. Each domain reset now drives
its flip-flops straight from its synchronizer (clock and reset plan), where run 21 had one inverter
LUT, placed beside the core, in front of 712 RX flip-flops. And each link's FIFO RAMs sit in one
row of ``RAM_REGIONS``. Run 20's seeds, without the block RAM rule, missed ``link_sclk[0]`` and
``rgmii_rxc[3]`` on two seeds each, and run 21's, with the four link FIFOs free anywhere in
``rx_links``, missed ``rgmii_rxc[2]`` and ``[3]`` on two (``runs/full_pnr.md``).

At release 1.0 two weak spots remained: the SRAM write FIFO's read over the far corner of the
``sram`` region (seed 1's 0.023 ns miss), and the reset synchronizers, which are not constrained
(on run 26's seed 1 the last stage of link 3's landed 57 rows below its domain). Release 1.1 reads
that FIFO through four pointer copies and takes each domain's reset into every unit through a kept
register of the unit's own (clock and reset plan), both in the RTL, since the tables are frozen.
The thinnest margins are now ``link_sclk[0]`` on seeds 1 and 3 (0.052 and 0.022 ns).
