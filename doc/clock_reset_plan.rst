=====================
Clock and reset plan
=====================

The image runs from one 25 MHz board oscillator (``ref_clk``) and the four PHY receive clocks. Four
PLLs, one in each corner of the LFE5U-85F, make every other clock, and ``clock_gen`` (instance
``clocks`` of ``rphy_top``) holds all of them. Every domain has its own reset, asserted at once and
released on its own clock by ``reset_ctrl`` (instance ``core.resets``). A board reset or the loss of
lock of any PLL resets every domain, and the host can reset one domain alone.

Clocks
======

.. csv-table:: Clock plan
   :header: Clock, Frequency, Source, Settings, Phase, Drives

   ``ref_clk``, 25 MHz, board oscillator on pin W25, , , "SRAM PLL reference, DCCA ``clocks.ref_buffer`` (``ref_global``) to the other three PLLs and the edge clock start-up"
   ``core_clk``, 75 MHz, core PLL (LL) CLKOP, "CLKI_DIV 1, CLKFB_DIV 3, VCO 750 MHz, CLKOP_DIV 10", 0, "the core side of every unit, the register port, SPI port, MDIO master and time base"
   ``gtx_clk``, 125 MHz, core PLL (LL) CLKOS, CLKOS_DIV 6, 0, "the four PAUSE transmitters and their TX_CTL and TXD ODDRX1F"
   ``gtx_clk90``, 125 MHz, core PLL (LL) CLKOS2, "CLKOS2_DIV 6, CPHASE 6, FPHASE 4", 90 degrees after ``gtx_clk``, the four TXC ODDRX1F only
   ``sram_clk``, 133.33 MHz, SRAM PLL (LR) CLKOP, "CLKI_DIV 3, CLKFB_DIV 16, VCO 800 MHz, CLKOP_DIV 6", 0, "the SRAM side of ``core.sram``, both ``sram_bank`` pipelines, address and control I/O registers, the forwarded SRAM clocks"
   ``sram_clk_capture``, 133.33 MHz, SRAM PLL (LR) CLKOS, "CLKOS_DIV 6, CPHASE 9, FPHASE 6", 285 degrees, the DQ I/O registers of both banks
   ``link_eclk[0]``, 250 MHz, link PLL (UL) through bank 7 ECLKSYNCB, "CLKI_DIV 1, CLKFB_DIV 10, VCO 750 MHz, CLKOP_DIV 3", 0, channel 0's ODDRX2F and CLKDIVF only
   ``link_eclk[1]``, 250 MHz, link PLL (UR) through bank 2 ECLKSYNCB, as channel 0, 0, channel 1's ODDRX2F and CLKDIVF only
   ``link_sclk[c]``, 125 MHz, CLKDIVF /2 of ``link_eclk[c]``, DIV 2.0, aligned to ``link_eclk[c]``, "the link side of ``core.g_channel[c].framer`` (FIFO read side, skid, formatter, return receiver) and the SCLK of its ODDRX2F"
   ``rgmii_rxc[i]``, 125 MHz +/-100 ppm, PHY i on a PCLKT pin, , , "link i's IDDRX1F, receiver, parser and the write side of its link FIFO"

.. csv-table:: PLLs
   :header: PLL, Site, Reference, Lock bit

   core, ``X2/Y94/EHXPLL_LL``, ``ref_global``, ``pll_locked[0]``
   SRAM, ``X124/Y94/EHXPLL_LR``, ``ref_clk`` pin, ``pll_locked[1]``
   link channel 0, ``X1/Y4/EHXPLL_UL``, ``ref_global``, ``pll_locked[2]`` after the edge clock start-up
   link channel 1, ``X125/Y4/EHXPLL_UR``, ``ref_global``, ``pll_locked[3]`` after the edge clock start-up

``clock_gen`` fixes every PLL to its site with a ``BEL`` attribute. Every PLL uses internal feedback
(``INT_OP``), so no feedback net is routed and no output is phase aligned to the reference, and every
PLL has the same loop settings (``ICP_CURRENT`` 12, ``LPF_RESISTOR`` 8). Each VCO stays inside the ECP5
range of 400 to 800 MHz, and each phase detector runs at 25 MHz, except the SRAM PLL's at 8.33 MHz.

A phase is set in whole VCO cycles (``CPHASE``, counted from ``DIV - 1``) plus eighths of a cycle
(``FPHASE``). For ``gtx_clk90`` the 2 ns shift is 1.5 VCO cycles of 1.333 ns, hence ``CPHASE`` 6 and
``FPHASE`` 4. The SRAM capture phase is the ``CAPTURE_PHASE`` parameter of ``clock_gen`` in degrees,
rounded to the nearest eighth of the 1.25 ns VCO period (7.5 degrees at 133.33 MHz). Its value of 285
degrees, 5.94 ns after the ``sram_clk`` edge, comes from the read budget under Interface timing in the
SRAM controller section of the specification.

``core_clk`` and ``gtx_clk`` share a PLL but meet only every 40 ns, so the design treats them as
unrelated and synchronizes every transfer between them. ``gtx_clk`` and ``gtx_clk90``, ``sram_clk``
and ``sram_clk_capture``, and ``link_eclk[c]`` and ``link_sclk[c]`` are related pairs. The Clock
crossings section of the specification lists every crossing.

Reference distribution
----------------------

A pin reaches a PLL through its dedicated input only in its own corner, so one pin cannot feed all
four PLLs that way. ``ref_clk`` sits on W25 (``LRC_GPLL0T_IN``, bank 3), which feeds the SRAM PLL
directly, because the SRAM read timing is the tightest interface. The same pin drives a DCCA, and the
primary clock from that DCCA reaches the CLKI of the core PLL and both link PLLs. The pin to DCCA hop
uses general routing (nextpnr routes it through ``G_JLRQPCLKCIB0``), so those three PLLs see a few
nanoseconds more insertion delay and some routing jitter on their reference. No crossing relies on a
phase relation between two PLLs, so only the jitter matters, and the PLL loop filters most of it.

Edge clocks for the ASIC links
------------------------------

Each link PLL's CLKOP reaches the ECLKSYNCB of its own side over the dedicated corner wire
(``G_JULCPLL0CLKOP`` and ``G_JURCPLL0CLKOP``). nextpnr promotes ``link_eclk[0]`` to bank 7 ECLK0 and
``link_eclk[1]`` to bank 2 ECLK0, and places each CLKDIVF beside its ECLKSYNCB. The 125 MHz
``link_sclk[c]`` then goes onto a primary clock. No edge clock bridge is used, because each channel
stays in one bank.

ODDRX2F needs a fixed phase between its ECLK and SCLK. After the link PLL locks, a sequence in
``clocks.link[c]`` on ``ref_global`` holds the CLKDIVF in reset and the ECLKSYNCB stopped, releases the
divider after 8 reference cycles (320 ns), restarts the edge clock after 12 and raises
``pll_locked[2 + c]`` after 16. A loss of lock restarts the sequence.

Receive clocks
--------------

Each RXC enters on a PCLKT pin and goes straight onto a primary clock: links 0 and 1 on ``PCLKT6_0``
(H2) and ``PCLKT6_1`` (H3), links 2 and 3 on ``PCLKT7_0`` (N6) and ``PCLKT7_1`` (K4). Each link's RX_CTL
and RXD share the bank of their RXC. The PHY delays RXC (RGMII-ID), and the data inputs pass through a
DELAYG at ``DATA_DELAY`` 0 into IDDRX1F.

Resets
======

.. csv-table:: Reset sources
   :header: Source, Kind, Resets

   ``reset_n`` (pin AA22), "asynchronous, active low, pull-up", every domain
   ``pll_locked[3:0]``, "asynchronous, low while any PLL is unlocked or an edge clock starts", every domain
   SOFT_RESET bits 8:0, "register, one pulse per bit, stretched in ``core_clk`` (Registers and resets section)", one domain each
   ``rx_stopped[i]``, "``core_clk``, from ``core.links.g_link[i].link.control``", RX domain i
   PHY_CONTROL bit 0 and each framer's CONTROL bit 0, register, "the PHYs (``phy_reset_n``) and ASIC c (``asic_reset_n[c]``), never the FPGA"

``reset_ctrl`` ANDs ``reset_n`` with the four lock bits into one board request (``board_n``). Each
domain's request is the board request, less its stretched soft reset, and for an RX domain less
``rx_stopped``. A request enters a ``reset_sync`` on the domain's own clock, which asserts the
domain's reset at once and releases it on the third clock edge after the request rises. Its chain
holds the reset active high and starts asserted, which is the value its set flip-flops load at
configuration, so the last stage drives the set-reset inputs of the domain's flip-flops with no
inverter between. With an active-low chain one inverter LUT fed every flip-flop of an RX domain (712
of them), and placed beside the status synchronizer in the core it cost the RX clocks up to 9 ns of
routing (run 21). Apart from the edge clock start-up, nothing else in the image resets from a pin or
a lock bit directly.

The synchronizers sit in ``core.resets`` and no floorplan region holds them, so the placer may put
one far from its domain. On run 26 seed 1 it placed link 3's at (13,84), below the transmit region
and 57 rows from a parser flip-flop at (8,27), and ``rgmii_rxc[3]`` missed by 0.241 ns on that
route. Every domain that is distributed in the fabric therefore takes its reset from one kept
flip-flop in the unit that uses it, and the synchronizer drives only that flip-flop and its status
synchronizer. The flip-flop is set asynchronously by the synchronizer and cleared on the next edge,
so the domain is still asserted at once, also with its clock stopped, and is released on the fourth
edge after the request rises instead of the third. Like the chain it holds the reset active high, so
it drives the set-reset inputs of its loads directly. A long route from the synchronizer is then a
register-to-register hop with one load. The register's own fan-out still spans its loads, and the
placer puts the register at the edge of that area nearest the synchronizer. On the four seeds of the
first netlist with these registers every clock met, and link 3's register fan-out to the far end of
the receive region was the worst ``rgmii_rxc[3]`` path on seeds 1, 2 and 4 (6.04 to 6.48 ns of
routing, 0.71 to 1.14 ns of slack). On seed 1 the synchronizer sat at (33,63), its register at
(16,61), 1.51 ns away, and the worst load at (7,18). The flip-flops lie outside every floorplan
region's prefix (``link.rx_local_reset`` is not under ``link.rx.parser.``), so they add nothing to a
region.

.. csv-table:: Unit reset registers
   :header: Domain, Register, Loads

   ``gtx_clk``, ``core.links.g_link[i].link.tx_reset_n``, link i's PAUSE transmitter
   ``rgmii_rxc[i]``, ``core.links.g_link[i].link.rx_local_reset``, "link i's receiver, parser and the write side of its link FIFO"
   ``sram_clk``, ``core.sram_local_reset``, "the SRAM port's reset and ``sram_side_hold``"
   ``link_sclk[c]``, ``core.g_channel[c].framer.link_local_reset``, "framer c's FIFO read side, crossing resets and gearing"

The core reset needs no such register, because it leaves the synchronizer on a global line.
RESET_STATUS samples the synchronizer's output, so a domain bit clears up to one domain clock
before the domain itself leaves reset.

.. csv-table:: Domain resets
   :header: Domain, SOFT_RESET bit, Reset, Synchronizer, Distribution

   ``core_clk``, 0, ``core_reset_n``, ``core.resets.g_domain[0].domain_sync``, "global line through DCCA ``core.core_reset_buffer``"
   ``gtx_clk``, 1, ``gtx_reset_n``, ``core.resets.g_domain[1].domain_sync``, "fabric, then one kept register per link (``tx_reset_n``)"
   ``rgmii_rxc[i]``, 2 + i, ``rx_reset_n[i]``, ``core.resets.g_domain[2+i].domain_sync``, "fabric, then one kept register per link (``rx_local_reset``)"
   ``sram_clk``, 6, ``sram_reset_n``, ``core.resets.g_domain[6].domain_sync``, "fabric, then a kept register (``sram_local_reset``) to the SRAM port, and through its handshake (``sram_side_hold``) onto a global line to both banks (DCCA ``core.sram_reset_buffer``)"
   ``link_sclk[c]``, 7 + c, ``link_reset_n[c]``, ``core.resets.g_domain[7+c].domain_sync``, "fabric, then one kept register per framer (``link_local_reset``) into the framer's crossing resets and the gearing"
   ``ref_global``, none, ``start_reset_n``, ``clocks.link[c].start_reset``, "the edge clock start-up of channel c, from its link PLL's lock only"

``sram_clk_capture`` and ``link_eclk[c]`` have no reset of their own. The DQ registers take the
``sram_clk`` domain's reset, and the ODDRX2F of a channel takes ``link_reset_n[c]`` through its
framer's register. A third
``reset_sync`` (``core.resets.board_sync``) brings the board request into ``core_clk`` for the soft
reset stretchers, the RESET_STATUS synchronizers and the time base (``core.time_base``), which only
a board reset clears.

The time base runs in ``core_clk`` but is not reset with the core domain. Each link copies
``now_us`` into its RX domain as a Gray code, and the parser samples it on every RXC edge, so the
copy must change at most one bit per clock, which a proof covers. A reset takes the count to zero in
one step. The board reset is the only reset that does so, and it also resets every RX domain, which
then stays held until 100 us after the core domain leaves reset, so no parser uses a sample of the
step. A core reset holds every RX domain in the same way through ``rx_stopped``, so the step that it
used to make was not used either, but that rested on the loss detector of the ingress unit and not on
this plan. A core reset now leaves the time base counting, and TIME reads on without a jump.

Every clock crossing resets both of its sides together. A side's domain reset raises a request to the
far side, and each side leaves reset only after the far side has acknowledged, so a crossing never
restarts with one side on stale state. The SRAM port holds its two sides in ``sram_core_hold`` and
``sram_side_hold``, the framer in ``core_side_reset`` and ``link_side_reset``, and every asynchronous
FIFO in its own request and acknowledge logic. A side whose clock has stopped acknowledges from its
asynchronous reset, so a stopped RXC never holds another domain.

No reset of one domain clears a register of another asynchronously, except where every load of
that register is cleared with it. The framer's two crossing resets are registers of their own side,
set from the framer FIFO's hold, so the far domain's reset reaches them through the FIFO's request
synchronizer (a two-stage synchronizer row of the crossing list, bounded by one destination period).
A side is cleared from the fourth or fifth edge of its clock after the far reset is asserted, and
its own domain's reset clears it at once.

Release order
-------------

After configuration, or when ``reset_n`` rises with every PLL locked, the domains leave reset in this
order:

1. The core and SRAM PLLs lock. Each link PLL locks, and its edge clock start-up leaves its own
   synchronizer and runs for 16 reference cycles (640 ns) before its lock bit rises.
2. With ``reset_n`` high and all four lock bits high, every ``reset_sync`` releases on the third edge of
   its own clock, and each unit reset register on the fourth: ``core_clk`` after 40 ns, ``sram_clk``
   after 30 ns, ``gtx_clk`` and each ``link_sclk[c]`` after 32 ns. The RX domains stay held (step 4).
3. Each crossing finishes its handshake, and only then does each of its sides run. The SRAM banks
   leave reset when ``sram_side_hold`` falls, and each framer's link side when its FIFO is released.
4. ``rx_stopped`` is set by the core reset and clears only after RXC has run without a gap for
   ``STABLE_US`` (Ingress section). Each RX domain then leaves reset on its own RXC and completes its
   link FIFO handshake, and a link whose PHY sends no RXC stays in reset.
5. The reorder engine clears its RAMs after the core reset (Reorder section), and takes arrivals only
   once ``init_busy`` falls.
6. Each framer hunts for four symbol starts from its ASIC, sends its flush and locks, and only then
   carries codewords (ASIC link section).

A soft reset of one domain follows steps 2 and 3 for that domain alone, once its stretch has ended.
The host sees every domain in RESET_STATUS and may configure the image once bit 0 has cleared, with
the limits on table writes that the Registers and resets section gives.

The image never holds the PHYs or the ASICs by itself. ``phy_reset_n`` and ``asic_reset_n`` are high
after every reset until the host sets PHY_CONTROL or a framer's CONTROL, so a PHY or an ASIC that
needs a reset at power-up must get it from the board.
