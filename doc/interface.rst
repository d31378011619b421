=====================
Ports and registers
=====================

From the outside the image is a set of pins and one register port. DEPI traffic enters on four
RGMII links, every payload goes through two ZBT SRAM banks, and codewords leave on two LVDS links
to the modulator ASIC, each with a return pair for symbol timing and credit. A host configures and
watches everything through an SPI slave that drives one 32-bit register bus in ``core_clk``. Every
register and table lives in the core domain, so the host sees the same register map whichever
other domain is in reset. Where a unit section of the specification and the RTL differ, the figures
here are those of the RTL.

Ports
=====

Every port bit of ``rphy_top`` is listed below with its ball on the CABGA554 package. The clock
column names the clock that launches or captures the pin. ``async`` means the pin is sampled
without a clock. An LVDS port is its true pin, and its complement is given in the next table.

.. csv-table:: Pin plan
   :header: Port, Pin, Bank, Standard, Direction, Clock

   ref_clk, W25, 3, LVCMOS25, in, "ref_clk"
   rgmii_rxc[0], H2, 6, LVCMOS25, in, "rgmii_rxc[0]"
   rgmii_rx_ctl[0], H1, 6, LVCMOS25, in, "rgmii_rxc[0]"
   rgmii_rxd[0], K3, 6, LVCMOS25, in, "rgmii_rxc[0]"
   rgmii_rxd[1], L3, 6, LVCMOS25, in, "rgmii_rxc[0]"
   rgmii_rxd[2], K1, 6, LVCMOS25, in, "rgmii_rxc[0]"
   rgmii_rxd[3], L1, 6, LVCMOS25, in, "rgmii_rxc[0]"
   rgmii_rxc[1], H3, 6, LVCMOS25, in, "rgmii_rxc[1]"
   rgmii_rx_ctl[1], J3, 6, LVCMOS25, in, "rgmii_rxc[1]"
   rgmii_rxd[4], K2, 6, LVCMOS25, in, "rgmii_rxc[1]"
   rgmii_rxd[5], J1, 6, LVCMOS25, in, "rgmii_rxc[1]"
   rgmii_rxd[6], L2, 6, LVCMOS25, in, "rgmii_rxc[1]"
   rgmii_rxd[7], M1, 6, LVCMOS25, in, "rgmii_rxc[1]"
   rgmii_rxc[2], N6, 7, LVCMOS25, in, "rgmii_rxc[2]"
   rgmii_rx_ctl[2], N5, 7, LVCMOS25, in, "rgmii_rxc[2]"
   rgmii_rxd[8], M6, 7, LVCMOS25, in, "rgmii_rxc[2]"
   rgmii_rxd[9], M4, 7, LVCMOS25, in, "rgmii_rxc[2]"
   rgmii_rxd[10], H4, 7, LVCMOS25, in, "rgmii_rxc[2]"
   rgmii_rxd[11], L5, 7, LVCMOS25, in, "rgmii_rxc[2]"
   rgmii_rxc[3], K4, 7, LVCMOS25, in, "rgmii_rxc[3]"
   rgmii_rx_ctl[3], L4, 7, LVCMOS25, in, "rgmii_rxc[3]"
   rgmii_rxd[12], K5, 7, LVCMOS25, in, "rgmii_rxc[3]"
   rgmii_rxd[13], J4, 7, LVCMOS25, in, "rgmii_rxc[3]"
   rgmii_rxd[14], H6, 7, LVCMOS25, in, "rgmii_rxc[3]"
   rgmii_rxd[15], F3, 7, LVCMOS25, in, "rgmii_rxc[3]"
   rgmii_txc[0], P4, 6, LVCMOS25, out, "gtx_clk90"
   rgmii_tx_ctl[0], P5, 6, LVCMOS25, out, "gtx_clk"
   rgmii_txd[0], P6, 6, LVCMOS25, out, "gtx_clk"
   rgmii_txd[1], N4, 6, LVCMOS25, out, "gtx_clk"
   rgmii_txd[2], R4, 6, LVCMOS25, out, "gtx_clk"
   rgmii_txd[3], T5, 6, LVCMOS25, out, "gtx_clk"
   rgmii_txc[1], R6, 6, LVCMOS25, out, "gtx_clk90"
   rgmii_tx_ctl[1], T4, 6, LVCMOS25, out, "gtx_clk"
   rgmii_txd[4], V4, 6, LVCMOS25, out, "gtx_clk"
   rgmii_txd[5], U5, 6, LVCMOS25, out, "gtx_clk"
   rgmii_txd[6], U6, 6, LVCMOS25, out, "gtx_clk"
   rgmii_txd[7], U4, 6, LVCMOS25, out, "gtx_clk"
   rgmii_txc[2], W4, 6, LVCMOS25, out, "gtx_clk90"
   rgmii_tx_ctl[2], V6, 6, LVCMOS25, out, "gtx_clk"
   rgmii_txd[8], W5, 6, LVCMOS25, out, "gtx_clk"
   rgmii_txd[9], W6, 6, LVCMOS25, out, "gtx_clk"
   rgmii_txd[10], T3, 6, LVCMOS25, out, "gtx_clk"
   rgmii_txd[11], U3, 6, LVCMOS25, out, "gtx_clk"
   rgmii_txc[3], R3, 6, LVCMOS25, out, "gtx_clk90"
   rgmii_tx_ctl[3], P3, 6, LVCMOS25, out, "gtx_clk"
   rgmii_txd[12], P2, 6, LVCMOS25, out, "gtx_clk"
   rgmii_txd[13], P1, 6, LVCMOS25, out, "gtx_clk"
   rgmii_txd[14], T2, 6, LVCMOS25, out, "gtx_clk"
   rgmii_txd[15], R1, 6, LVCMOS25, out, "gtx_clk"
   mdc, N1, 6, LVCMOS25, out, "core_clk"
   mdio, N3, 6, LVCMOS25, inout, "core_clk"
   phy_reset_n, M3, 6, LVCMOS25, out, "core_clk"
   sram_a_dq[0], B4, 0, LVCMOS25, inout, "sram_clk, sram_clk_capture"
   sram_a_dq[1], A4, 0, LVCMOS25, inout, "sram_clk, sram_clk_capture"
   sram_a_dq[2], D5, 0, LVCMOS25, inout, "sram_clk, sram_clk_capture"
   sram_a_dq[3], C5, 0, LVCMOS25, inout, "sram_clk, sram_clk_capture"
   sram_a_dq[4], E6, 0, LVCMOS25, inout, "sram_clk, sram_clk_capture"
   sram_a_dq[5], D6, 0, LVCMOS25, inout, "sram_clk, sram_clk_capture"
   sram_a_dq[6], C6, 0, LVCMOS25, inout, "sram_clk, sram_clk_capture"
   sram_a_dq[7], B6, 0, LVCMOS25, inout, "sram_clk, sram_clk_capture"
   sram_a_dq[8], A5, 0, LVCMOS25, inout, "sram_clk, sram_clk_capture"
   sram_a_dq[9], A6, 0, LVCMOS25, inout, "sram_clk, sram_clk_capture"
   sram_a_dq[10], A8, 0, LVCMOS25, inout, "sram_clk, sram_clk_capture"
   sram_a_dq[11], A9, 0, LVCMOS25, inout, "sram_clk, sram_clk_capture"
   sram_a_dq[12], B8, 0, LVCMOS25, inout, "sram_clk, sram_clk_capture"
   sram_a_dq[13], C8, 0, LVCMOS25, inout, "sram_clk, sram_clk_capture"
   sram_a_dq[14], E8, 0, LVCMOS25, inout, "sram_clk, sram_clk_capture"
   sram_a_dq[15], D8, 0, LVCMOS25, inout, "sram_clk, sram_clk_capture"
   sram_a_bw_n[0], D9, 0, LVCMOS25, out, "sram_clk"
   sram_a_bw_n[1], C9, 0, LVCMOS25, out, "sram_clk"
   sram_a_addr[0], E10, 0, LVCMOS25, out, "sram_clk"
   sram_a_addr[1], D10, 0, LVCMOS25, out, "sram_clk"
   sram_a_addr[2], C10, 0, LVCMOS25, out, "sram_clk"
   sram_a_addr[3], B10, 0, LVCMOS25, out, "sram_clk"
   sram_a_addr[4], A10, 0, LVCMOS25, out, "sram_clk"
   sram_a_addr[5], A11, 0, LVCMOS25, out, "sram_clk"
   sram_a_addr[6], C11, 0, LVCMOS25, out, "sram_clk"
   sram_a_addr[7], B11, 0, LVCMOS25, out, "sram_clk"
   sram_a_addr[8], E11, 0, LVCMOS25, out, "sram_clk"
   sram_a_addr[9], D11, 0, LVCMOS25, out, "sram_clk"
   sram_a_ce_n, A12, 0, LVCMOS25, out, "sram_clk"
   sram_a_we_n, A13, 0, LVCMOS25, out, "sram_clk"
   sram_a_clk, E13, 1, LVCMOS25, out, "sram_clk"
   sram_a_adv_ld_n, E14, 1, LVCMOS25, out, "sram_clk"
   sram_a_oe_n, D13, 1, LVCMOS25, out, "sram_clk"
   sram_a_addr[10], D14, 1, LVCMOS25, out, "sram_clk"
   sram_a_addr[11], C13, 1, LVCMOS25, out, "sram_clk"
   sram_a_addr[12], C14, 1, LVCMOS25, out, "sram_clk"
   sram_a_addr[13], B13, 1, LVCMOS25, out, "sram_clk"
   sram_a_addr[14], B14, 1, LVCMOS25, out, "sram_clk"
   sram_a_addr[15], A14, 1, LVCMOS25, out, "sram_clk"
   sram_a_addr[16], A15, 1, LVCMOS25, out, "sram_clk"
   sram_a_addr[17], D16, 1, LVCMOS25, out, "sram_clk"
   sram_a_addr[18], E16, 1, LVCMOS25, out, "sram_clk"
   sram_a_bw_n[2], B16, 1, LVCMOS25, out, "sram_clk"
   sram_a_bw_n[3], C16, 1, LVCMOS25, out, "sram_clk"
   sram_a_dq[16], A16, 1, LVCMOS25, inout, "sram_clk, sram_clk_capture"
   sram_a_dq[17], A17, 1, LVCMOS25, inout, "sram_clk, sram_clk_capture"
   sram_a_dq[18], B17, 1, LVCMOS25, inout, "sram_clk, sram_clk_capture"
   sram_a_dq[19], C17, 1, LVCMOS25, inout, "sram_clk, sram_clk_capture"
   sram_a_dq[20], D17, 1, LVCMOS25, inout, "sram_clk, sram_clk_capture"
   sram_a_dq[21], E17, 1, LVCMOS25, inout, "sram_clk, sram_clk_capture"
   sram_a_dq[22], C18, 1, LVCMOS25, inout, "sram_clk, sram_clk_capture"
   sram_a_dq[23], D18, 1, LVCMOS25, inout, "sram_clk, sram_clk_capture"
   sram_a_dq[24], E19, 1, LVCMOS25, inout, "sram_clk, sram_clk_capture"
   sram_a_dq[25], D19, 1, LVCMOS25, inout, "sram_clk, sram_clk_capture"
   sram_a_dq[26], C19, 1, LVCMOS25, inout, "sram_clk, sram_clk_capture"
   sram_a_dq[27], B19, 1, LVCMOS25, inout, "sram_clk, sram_clk_capture"
   sram_a_dq[28], A18, 1, LVCMOS25, inout, "sram_clk, sram_clk_capture"
   sram_a_dq[29], A19, 1, LVCMOS25, inout, "sram_clk, sram_clk_capture"
   sram_a_dq[30], A21, 1, LVCMOS25, inout, "sram_clk, sram_clk_capture"
   sram_a_dq[31], A22, 1, LVCMOS25, inout, "sram_clk, sram_clk_capture"
   sram_b_dq[0], H24, 3, LVCMOS25, inout, "sram_clk, sram_clk_capture"
   sram_b_dq[1], J24, 3, LVCMOS25, inout, "sram_clk, sram_clk_capture"
   sram_b_dq[2], H25, 3, LVCMOS25, inout, "sram_clk, sram_clk_capture"
   sram_b_dq[3], H26, 3, LVCMOS25, inout, "sram_clk, sram_clk_capture"
   sram_b_dq[4], K25, 3, LVCMOS25, inout, "sram_clk, sram_clk_capture"
   sram_b_dq[5], J26, 3, LVCMOS25, inout, "sram_clk, sram_clk_capture"
   sram_b_dq[6], K24, 3, LVCMOS25, inout, "sram_clk, sram_clk_capture"
   sram_b_dq[7], L24, 3, LVCMOS25, inout, "sram_clk, sram_clk_capture"
   sram_b_dq[8], L25, 3, LVCMOS25, inout, "sram_clk, sram_clk_capture"
   sram_b_dq[9], M26, 3, LVCMOS25, inout, "sram_clk, sram_clk_capture"
   sram_b_dq[10], K26, 3, LVCMOS25, inout, "sram_clk, sram_clk_capture"
   sram_b_dq[11], L26, 3, LVCMOS25, inout, "sram_clk, sram_clk_capture"
   sram_b_dq[12], N26, 3, LVCMOS25, inout, "sram_clk, sram_clk_capture"
   sram_b_dq[13], N25, 3, LVCMOS25, inout, "sram_clk, sram_clk_capture"
   sram_b_dq[14], N24, 3, LVCMOS25, inout, "sram_clk, sram_clk_capture"
   sram_b_dq[15], M24, 3, LVCMOS25, inout, "sram_clk, sram_clk_capture"
   sram_b_bw_n[0], P23, 3, LVCMOS25, out, "sram_clk"
   sram_b_bw_n[1], P22, 3, LVCMOS25, out, "sram_clk"
   sram_b_clk, P21, 3, LVCMOS25, out, "sram_clk"
   sram_b_ce_n, N23, 3, LVCMOS25, out, "sram_clk"
   sram_b_we_n, R23, 3, LVCMOS25, out, "sram_clk"
   sram_b_adv_ld_n, T22, 3, LVCMOS25, out, "sram_clk"
   sram_b_oe_n, R21, 3, LVCMOS25, out, "sram_clk"
   sram_b_bw_n[2], T23, 3, LVCMOS25, out, "sram_clk"
   sram_b_bw_n[3], V23, 3, LVCMOS25, out, "sram_clk"
   sram_b_dq[16], U22, 3, LVCMOS25, inout, "sram_clk, sram_clk_capture"
   sram_b_dq[17], U21, 3, LVCMOS25, inout, "sram_clk, sram_clk_capture"
   sram_b_dq[18], U23, 3, LVCMOS25, inout, "sram_clk, sram_clk_capture"
   sram_b_dq[19], W23, 3, LVCMOS25, inout, "sram_clk, sram_clk_capture"
   sram_b_dq[20], V21, 3, LVCMOS25, inout, "sram_clk, sram_clk_capture"
   sram_b_dq[21], W22, 3, LVCMOS25, inout, "sram_clk, sram_clk_capture"
   sram_b_dq[22], W21, 3, LVCMOS25, inout, "sram_clk, sram_clk_capture"
   sram_b_dq[23], T24, 3, LVCMOS25, inout, "sram_clk, sram_clk_capture"
   sram_b_dq[24], U24, 3, LVCMOS25, inout, "sram_clk, sram_clk_capture"
   sram_b_dq[25], R24, 3, LVCMOS25, inout, "sram_clk, sram_clk_capture"
   sram_b_dq[26], P24, 3, LVCMOS25, inout, "sram_clk, sram_clk_capture"
   sram_b_dq[27], P25, 3, LVCMOS25, inout, "sram_clk, sram_clk_capture"
   sram_b_dq[28], P26, 3, LVCMOS25, inout, "sram_clk, sram_clk_capture"
   sram_b_dq[29], T25, 3, LVCMOS25, inout, "sram_clk, sram_clk_capture"
   sram_b_dq[30], R26, 3, LVCMOS25, inout, "sram_clk, sram_clk_capture"
   sram_b_dq[31], V26, 3, LVCMOS25, inout, "sram_clk, sram_clk_capture"
   sram_b_addr[0], U25, 3, LVCMOS25, out, "sram_clk"
   sram_b_addr[1], U26, 3, LVCMOS25, out, "sram_clk"
   sram_b_addr[2], T26, 3, LVCMOS25, out, "sram_clk"
   sram_b_addr[3], V24, 3, LVCMOS25, out, "sram_clk"
   sram_b_addr[4], W26, 3, LVCMOS25, out, "sram_clk"
   sram_b_addr[5], W24, 3, LVCMOS25, out, "sram_clk"
   sram_b_addr[6], K22, 2, LVCMOS25, out, "sram_clk"
   sram_b_addr[7], J23, 2, LVCMOS25, out, "sram_clk"
   sram_b_addr[8], M21, 2, LVCMOS25, out, "sram_clk"
   sram_b_addr[9], M23, 2, LVCMOS25, out, "sram_clk"
   sram_b_addr[10], K23, 2, LVCMOS25, out, "sram_clk"
   sram_b_addr[11], L23, 2, LVCMOS25, out, "sram_clk"
   sram_b_addr[12], N21, 2, LVCMOS25, out, "sram_clk"
   sram_b_addr[13], N22, 2, LVCMOS25, out, "sram_clk"
   sram_b_addr[14], H21, 2, LVCMOS25, out, "sram_clk"
   sram_b_addr[15], H23, 2, LVCMOS25, out, "sram_clk"
   sram_b_addr[16], L22, 2, LVCMOS25, out, "sram_clk"
   sram_b_addr[17], E23, 2, LVCMOS25, out, "sram_clk"
   sram_b_addr[18], F24, 2, LVCMOS25, out, "sram_clk"
   asic0_lane[0], C2, 7, LVDS, out, "link_sclk[0], link_eclk[0]"
   asic0_lane[1], D4, 7, LVDS, out, "link_sclk[0], link_eclk[0]"
   asic0_lane[2], F2, 7, LVDS, out, "link_sclk[0], link_eclk[0]"
   asic0_lane[3], F5, 7, LVDS, out, "link_sclk[0], link_eclk[0]"
   asic0_clk, D2, 7, LVDS, out, "link_sclk[0], link_eclk[0]"
   asic0_ret, J6, 7, LVDS, in, "link_sclk[0]"
   asic1_lane[0], C25, 2, LVDS, out, "link_sclk[1], link_eclk[1]"
   asic1_lane[1], D23, 2, LVDS, out, "link_sclk[1], link_eclk[1]"
   asic1_lane[2], F25, 2, LVDS, out, "link_sclk[1], link_eclk[1]"
   asic1_lane[3], F22, 2, LVDS, out, "link_sclk[1], link_eclk[1]"
   asic1_clk, D25, 2, LVDS, out, "link_sclk[1], link_eclk[1]"
   asic1_ret, J21, 2, LVDS, in, "link_sclk[1]"
   reset_n, AA22, 4, LVCMOS33, in, "async"
   spi_sclk, AA23, 4, LVCMOS33, in, "core_clk"
   spi_cs_n, AB24, 4, LVCMOS33, in, "core_clk"
   spi_mosi, AA24, 4, LVCMOS33, in, "core_clk"
   spi_miso, AB25, 4, LVCMOS33, tristate, "core_clk"
   irq_n, AA25, 4, LVCMOS33, out, "core_clk"
   asic_reset_n[0], AE25, 4, LVCMOS33, out, "core_clk"
   asic_reset_n[1], AD25, 4, LVCMOS33, out, "core_clk"
   led[0], AF25, 4, LVCMOS33, out, "core_clk"
   led[1], AE26, 4, LVCMOS33, out, "core_clk"
   led[2], AD26, 4, LVCMOS33, out, "core_clk"
   led[3], AC26, 4, LVCMOS33, out, "core_clk"
   led[4], AB26, 4, LVCMOS33, out, "core_clk"

.. list-table:: LVDS pairs
   :header-rows: 1

   * - Port
     - True pin
     - Complement
     - Notes
   * - ``asic0_lane[0]`` to ``[3]``
     - C2, D4, F2, F5
     - C1, D3, F1, F4
     - 500 Mb/s on both edges of the forwarded clock
   * - ``asic0_clk``
     - D2
     - E1
     - 250 MHz, delayed by half a bit against the lanes
   * - ``asic0_ret``
     - J6
     - K6
     - input, 100 ohm on-chip termination
   * - ``asic1_lane[0]`` to ``[3]``
     - C25, D23, F25, F22
     - C26, D24, F26, F23
     - as channel 0
   * - ``asic1_clk``
     - D25
     - E26
     - as channel 0
   * - ``asic1_ret``
     - J21
     - K21
     - input, 100 ohm on-chip termination

.. list-table:: Pin settings other than the standard
   :header-rows: 1

   * - Pins
     - Settings
   * - ``reset_n``, ``spi_cs_n``
     - pull-up
   * - ``mdio``
     - pull-up, slow slew
   * - ``mdc``, ``phy_reset_n``
     - slow slew
   * - RGMII transmit, SRAM outputs and DQ
     - fast slew, default drive
   * - ``spi_miso``, ``irq_n``, ``asic_reset_n``, ``led``
     - 8 mA, slow slew
   * - every other input
     - none

The 197 port bits and the 12 complements use 209 of the 259 user pins. ``spi_miso`` is a
tristate output, released while ``spi_cs_n`` is high (see SPI port). ``irq_n`` is a push-pull
output, low while an interrupt is pending.

Port protocols
--------------

.. list-table::
   :header-rows: 1

   * - Interface
     - What the pins carry
   * - RGMII receive
     - 1000 Mb/s only, RGMII-ID timing (the PHY delays RXC by about 2 ns). The rising-edge nibble
       is the low half of each byte. In-band status between frames: bit 0 link up, bits 2:1 speed
       (``10`` for 1000 Mb/s), bit 3 duplex. Accepted frames and the header checks are those of
       the Ingress section.
   * - RGMII transmit
     - Idle except for PAUSE frames to 01-80-C2-00-00-01 from the link's MAC. TXC is forwarded
       from ``gtx_clk90`` and runs whenever the core PLL is locked, also in reset. TX_CTL and
       TXD are low when idle.
   * - MDIO
     - Clause 22, MDC at 2.5 MHz, MDC low and MDIO released between transactions.
   * - SRAM banks
     - See below.
   * - ASIC lanes
     - Idle pairs, bursts and CRC-32 as in the ASIC link section. The two channels are
       independent. Within a channel, descriptors go out in symbol order and codewords in seq
       order, and each descriptor goes out before the codeword that it names. A descriptor can
       go out ahead of a codeword that starts in an earlier symbol, so the ASIC must take the
       codeword that a descriptor names by its seq.
   * - ASIC return
     - 25 Mb/s NRZ, 32-bit messages, bit 31 first, as in the ASIC link section.
   * - SPI
     - See SPI port below.

The two SRAM banks run in lockstep from one issue register. A 64-bit word at word address A is
bank A's ``sram_a_dq`` (bits 31:0) and bank B's ``sram_b_dq`` (bits 63:32) at address A on both
banks. Address bits 18:17 name the link whose 1 MB ring holds the word. Address and controls
change on ``sram_clk``, and ``sram_a_clk`` and ``sram_b_clk`` leave inverted, so the SRAM samples
them half a cycle later. Every operation asserts ``ce_n`` for one cycle, with ``we_n`` low for a
write. ``adv_ld_n``, ``oe_n`` and every ``bw_n`` bit are held low outside reset, so every write
stores all four bytes. Write data are driven two SRAM cycles after their address, launched by
``sram_clk_capture``, and DQ is driven only in those data cycles. Read data are captured by
``sram_clk_capture`` and must follow the pipelined ZBT timing of two cycles from address to data.
Between operations both banks see deselect cycles (``ce_n`` high). ``sram_clk_capture`` lags
``sram_clk`` by the clock generator's ``CAPTURE_PHASE``, which the image as built leaves at its
default of 165 degrees.

SPI port
========

The port is an SPI slave in mode 0, most significant bit first. SCLK, CS_n and MOSI are
oversampled by ``core_clk`` through two synchronizer stages, so the port has no clock of its own.

.. list-table:: Frame
   :header-rows: 1

   * - Bits after CS_n falls
     - Write frame
     - Read frame
   * - 0 to 7
     - opcode 0x02
     - opcode 0x03
   * - 8 to 23
     - 16-bit word address, MSB first
     - 16-bit word address, MSB first
   * - 24 to 31
     - first data word begins
     - turnaround, MOSI ignored, MISO low
   * - then
     - 32-bit words on MOSI, MSB first
     - 32-bit words on MISO, MSB first

A write is issued on the bus after the 32nd bit of each word, and a read of the first address
after the last address bit. The address steps by one after every word, so one frame can fill a
table. Bits of a word left incomplete when CS_n rises are dropped. After any other opcode the
port ignores the rest of the frame. For example, writing 0x1234 to address 0x0205 is the 56-bit
frame 02 02 05 00 00 12 34, and reading the ID register is 03 00 00 followed by 40 clocks, the
last 32 of which return 52 50 48 59.

A read frame issues the read of the next address as soon as the host has sampled the first bit of
the current word, so the unit has 31 SCLK periods to answer. The read of the word after the last
one is therefore issued as well, and its answer is discarded. No register has a side effect on
read, but when that address belongs to no unit the extra read times out and is counted in
BUS_ERRORS (for example, a read frame that ends at the jump limit, 0x0480).

MISO is driven while CS_n is low and released (high impedance) while it is high, so the host's
MISO line can be shared with other slaves. Outside the data words of a read frame it is low. The
output enable is taken from the CS_n pin through two LUTs and not from the synchronized select,
which would hold the line for two to three ``core_clk`` cycles (27 to 40 ns) after CS_n rises,
into the time when the host may already have selected another slave. The release time in the
table below is a budget, because nextpnr models neither I/O buffer, and the specification's pins
and clocks section derives it. A host that shares the line must not select another slave sooner
than the release time after raising this one's CS_n.

.. list-table:: Timing at the pins
   :header-rows: 1

   * - Parameter
     - Limit
   * - SCLK frequency
     - 10 MHz at most
   * - SCLK high, SCLK low, CS_n high between frames
     - each at least 40 ns (three ``core_clk`` cycles)
   * - CS_n falling to the first rising SCLK edge
     - at least 40 ns
   * - MOSI valid
     - from 5 ns before the rising SCLK edge until 15 ns after it
   * - MISO change after a rising SCLK edge
     - 27 to 40 ns plus the output delay, through two synchronizer stages and one register
   * - MISO first data bit
     - driven after the last rising edge of the turnaround byte
   * - MISO released after CS_n rises, and driven after CS_n falls
     - at most 15 ns, of which 10 ns are the two I/O buffers (assumed), without a clock

The 40 ns levels are what the synchronizers need to see every edge. A SCLK edge that falls in the
same core cycle as a detected CS_n fall is lost. A mode 0 host at 10 MHz meets every limit with
its half period of 50 ns.

Register bus
------------

The port is the only master. Every request is one ``core_clk`` cycle, and the next one comes at
least nine SCLK periods later (the first two reads of a read frame) and otherwise 32, so two
requests never overlap. The unit that owns
the address acknowledges within 16 cycles of seeing the request, and the bus's register stages add
three cycles in all, so the port sees the acknowledge within 19. A request that no unit acknowledges within 32 cycles
completes as a timeout: a read returns 0xDEADBEEF, a write is lost, BUS_ERRORS counts one and
IRQ_STATUS bit 12 is set. The address still steps.

Register map
============

Addresses are 32-bit word addresses. The access column uses these terms.

.. list-table::
   :header-rows: 1

   * - Access
     - Meaning
   * - RO
     - read only, writes are acknowledged and ignored
   * - RW
     - read and write, a read returns what was written within the field widths
   * - W1C
     - read, and a 1 written to a bit clears it
   * - WC
     - read, and any write clears the whole register
   * - pulse
     - write only, the write starts an action and the register does not hold the value

Reset values are those after a core reset or a board reset, except TIME, which only a board reset
clears. Fields not named read as zero and are ignored on write. Counters are 32 bits and wrap.

.. list-table:: Windows
   :header-rows: 1

   * - Addresses
     - Unit
     - Addresses in the window that answer
   * - 0x0000-0x00FF
     - global registers
     - all, unlisted ones read zero
   * - 0x0100-0x01FF
     - ingress links, 0x40 words each
     - offsets 0x00-0x2F of each link, and 0x38 and 0x39 of link 0. Offsets 0x30-0x3F
       otherwise time out
   * - 0x0200-0x03FF
     - session table and flow map
     - all, 0x0300-0x03FF read zero
   * - 0x0400-0x07FF
     - reorder configuration
     - 0x0400-0x0480 only
   * - 0x0800-0x0BFF
     - reorder counters
     - reads of all, 0x0A00-0x0BFF repeat 0x0800-0x09FF. Writes time out
   * - 0x0C00-0x0CFF
     - SRAM port
     - all
   * - 0x0D00-0x0DFF
     - read DMA
     - all
   * - 0x1000-0x13FF, 0x1400-0x17FF
     - profile buffers of channels 0 and 1
     - all
   * - 0x2000-0x23FF, 0x2400-0x27FF
     - codeword builders of channels 0 and 1
     - all
   * - 0x4000-0x5FFF, 0x6000-0x7FFF
     - bit-loading maps of channels 0 and 1
     - all
   * - 0x8000-0x80FF, 0x8100-0x81FF
     - ASIC link framers of channels 0 and 1
     - all
   * - 0x9000-0x9FFF
     - latency monitor
     - all
   * - everything else
     -
     - none

Global registers
----------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields and side effects
   * - 0x0000
     - ID
     - RO
     - 0x52504859
     - "RPHY"
   * - 0x0001
     - VERSION
     - RO
     - 0x00010000
     -
   * - 0x0002
     - SCRATCH
     - RW
     - 0
     - 31:0
   * - 0x0003
     - SOFT_RESET
     - pulse
     - 0
     - 8:0, a 1 resets that domain for 16 core cycles plus its synchronizer: bit 0 core, 1
       ``gtx_clk``, 2 to 5 ``rgmii_rxc[0]`` to ``[3]``, 6 SRAM, 7 and 8 ASIC links 0 and 1.
       Several bits may be set at once. Reads return zero
   * - 0x0004
     - RESET_STATUS
     - RO
     - 0x1FF
     - 8:0, set while that domain is in reset, same order
   * - 0x0005
     - IRQ_STATUS
     - W1C
     - 0
     - latched events: 3:0 link i down, 7:4 link i up, 9:8 ASIC timing lost on channel c, 11:10
       ASIC timing regained, 12 bus timeout. An event in the cycle of a clearing write stays set
   * - 0x0006
     - IRQ_MASK
     - RW
     - 0
     - 31:0, ``irq_n`` is low while any bit is set in both IRQ_STATUS and IRQ_MASK
   * - 0x0007
     - THROTTLE
     - RW
     - 0
     - 3:0, the SRAM arbiter idles on the first N cycles of every ten. Values above 9 act as 9
   * - 0x0008
     - TIME
     - RO
     - 0
     - 15:0, the microsecond time base, wraps. A board reset clears it, and a core reset does not
   * - 0x0009
     - BUS_ERRORS
     - RO
     - 0
     - 31:0, requests that timed out
   * - 0x000A
     - STATUS
     - RO
     -
     - 3:0 PLL locked (core, SRAM, link 0, link 1), 7:4 link i up, 9:8 ASIC timing locked
   * - 0x000C
     - LED
     - RW
     - 0
     - bit 31 drives ``led`` from bits 4:0. Otherwise ``led[0]`` is 1, ``led[1]`` all PLLs
       locked, ``led[2]`` any link up, ``led[3]`` and ``led[4]`` ASIC timing locked on channels
       0 and 1

A link counts as up when its RX clock runs and its in-band status shows link up at 1000 Mb/s
(``ignore_inband`` does not change this bit). STATUS bits 3:0 are read without a synchronizer.

Ingress links
-------------

Link i owns 0x0100 + 0x40i to 0x013F + 0x40i. The table gives offsets in that window.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields and side effects
   * - 0x00
     - MAC_HIGH
     - RW
     - 0
     - 15:0, the first two bytes of the link's MAC, first byte in bits 15:8
   * - 0x01
     - MAC_LOW
     - RW
     - 0
     - 31:0, the last four bytes, first of them in bits 31:24
   * - 0x02
     - CONTROL
     - RW
     - 0x02000001
     - 0 PAUSE enable, 1 ``ignore_inband``, 31:16 PAUSE quanta
   * - 0x03
     - WATER
     - RW
     - 0x01000200
     - 10:0 ``high_water``, 26:16 ``low_water``, in link FIFO words
   * - 0x04
     - STATUS
     - RO
     -
     - 0 in-band link up, 2:1 speed, 3 duplex, 4 RXC stopped, 5 PAUSE asserted, 6 link FIFO held
       in reset, 26:16 link FIFO words
   * - 0x05-0x0F
     -
     - RO
     - 0
     -
   * - 0x10 + code
     - counters
     - RO
     - 0
     - codes 0 to 19 below, codes 20 to 31 read zero
   * - 0x38
     - MDIO_COMMAND
     - RW, link 0 only
     - 0
     - write: 27:26 opcode (01 write, 10 read), 25:21 PHY, 20:16 register, 15:0 data. A write with
       another opcode, or while busy, is ignored. Read: bit 31 busy, 15:0 last read data
   * - 0x39
     - PHY_CONTROL
     - RW, link 0 only
     - 0
     - bit 0 drives ``phy_reset_n`` low for every PHY

A write to MAC_HIGH, MAC_LOW or CONTROL reaches the RX and TX domains through a toggle a few
cycles later. For example, the MAC 02-00-00-00-00-10 on link 1 is 0x0200 at 0x0140 and 0x00000010
at 0x0141.

.. list-table:: Link counters (offset 0x10 + code)
   :header-rows: 1

   * - Code
     - Name
     - Counts
   * - 0
     - RX_GOOD
     - frames written to the link FIFO ending good
   * - 1
     - RX_FCS
     - frames with a wrong FCS
   * - 2
     - RX_ERROR
     - frames with RX_ER or a broken preamble
   * - 3
     - RX_LENGTH
     - runts, giants, truncated frames, IPv4 or UDP length errors
   * - 4 to 10
     - RX_MAC, RX_ETHERTYPE, RX_IP_HEADER, RX_IP_CHECKSUM, RX_UDP_PORT, RX_L2TP, RX_DEPI
     - frames dropped by that header check
   * - 11
     - RX_TABLE
     - frames with a wrong segment table
   * - 12
     - RX_OVERFLOW
     - frames dropped or aborted because the link FIFO was full
   * - 13
     - RX_LINK_DOWN
     - frames received while the in-band status showed the link down
   * - 14
     - RX_CUT
     - frames cut by a reset of the link FIFO
   * - 15
     - TX_PAUSE
     - PAUSE frames sent
   * - 16
     - DMA_GOOD
     - descriptors handed to the reorder engine
   * - 17
     - DMA_SESSION
     - good frames whose session ID matched no valid entry
   * - 18
     - DMA_BAD
     - frames that ended bad at the write DMA
   * - 19
     - DMA_ABORTED
     - frames that ended aborted, were cut by a reset of the link FIFO or the SRAM side, or were
       dropped from the done queue by an SRAM reset

RX counter events are spaced eight RX cycles apart, so a run of frames shorter than eight bytes is
undercounted.

Session table and flow map
--------------------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields and side effects
   * - 0x0200 + pw
     - SESSION_ID
     - RW
     - kept
     - 31:0, the L2TPv3 session ID of pseudowire pw
   * - 0x0240 + pw
     - SESSION_VALID
     - RW
     - 0
     - bit 0, the entry takes part in lookups
   * - 0x0280 + pw
     - FLOW_PROFILE
     - RW
     - kept
     - profile of flow f in bits 4f+3:4f
   * - 0x02C0 + pw
     - FLOW_ENABLE
     - RW
     - 0
     - bit f enables flow f. Cleared over the first 64 cycles after reset
   * - 0x0300-0x03FF
     -
     - RO
     - 0
     -

"Kept" means that no reset changes the value, and it is zero after configuration. A lookup of a
session ID that matches several valid entries returns the lowest. To bring up pseudowire 5 with
session 0x1234, flow 0 on profile 2 and flow 1 on profile 7, the host writes 0x1234 to 0x0205,
0x72 to 0x0285, 0x03 to 0x02C5 and then 1 to 0x0245. Each register reads back directly.

Reorder configuration and counters
----------------------------------

Each pseudowire has one 40-bit configuration entry in two words. The word at 0x0400 + 2p only
stages bits 31:0. A write to the word at 0x0401 + 2p commits its bits 39:32 together with the
staged word in one table write. The staging register is shared by all entries, so the low word of
an entry must be written just before its high word. A burst in address order from 0x0400 + 2p
does exactly that.

.. list-table:: Configuration entry
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - enable
     - pseudowire enabled
   * - 1
     - channel
     - destination channel
   * - 14:2
     - base
     - first slot of the pseudowire's slice of the 8,192 descriptor slots
   * - 28:15
     - length
     - slots in the slice, 1 to 8,192
   * - 39:29
     - hold
     - hold in us, 0 to 2,000

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields and side effects
   * - 0x0400 + 2p
     - REORDER_LOW
     - RW
     - 0
     - write: stages entry bits 31:0. Read: committed bits 31:0
   * - 0x0401 + 2p
     - REORDER_HIGH
     - RW
     - 0
     - write: entry bits 39:32 from bits 7:0, commits the entry. Read: committed bits 39:32 in bits 7:0, bit 8
       set while the pseudowire is synchronized, bit 9 while a walk empties its window
   * - 0x0480
     - JUMP_LIMIT
     - RW
     - 0
     - 13:0, the jump limit J of every pseudowire
   * - 0x0800 + 8p + i
     - counter i of pw p
     - RO, writes time out
     - 0
     - i: 0 received, 1 released, 2 lost, 3 late, 4 duplicate, 5 aged out, 6 resynchronizations,
       7 discarded, as in the Reorder section

A configuration write takes effect in the reorder pipeline as described in the collision table.
``base`` and ``length`` are taken only while the pseudowire is disabled, unsynchronized and not
walking, and otherwise the old slice is kept and the other fields are taken. To move a slice the
host disables the pseudowire, polls REORDER_HIGH until bits 9 and 8 read zero and then writes the
new entry. Reads of an entry or a counter answer four cycles after the request.

For example, pseudowire 5 enabled on channel 1 with base 640, length 128 and a hold of 300 us is
0x80400A03 written to 0x040A and then 0x25 written to 0x040B.

The jump limit resets to zero, which leaves no "ahead" and no "late" class. Every packet outside
the window is then a resynchronization candidate, so the host must set the jump limit before
traffic.

SRAM port
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields and side effects
   * - 0x0C00
     - SRAM_DROPPED
     - RO
     - 0
     - 15:0, writes accepted but never retired, added up at every reset of the SRAM side
   * - 0x0C01
     - SRAM_RETIRED
     - RO
     - 0
     - 15:0 writes retired by bank A, 31:16 by bank B, modulo 2^16
   * - 0x0C02
     - SRAM_STATUS
     - RO
     -
     - 0 core side's reset handshake acknowledged, 1 SRAM side's reset handshake acknowledged,
       2 reorder engine clearing its RAMs after a core reset
   * - 0x0C03-0x0CFF
     -
     - RO
     - 0
     -

Read DMA
--------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields and side effects
   * - 0x0D00
     - AGEOUT
     - RW
     - 4,000
     - 15:0, age-out of released packets and fragment records in us. Set it to the longest hold
       plus 2,000
   * - 0x0D01
     - RELEASED
     - RO
     - 0
     - releases accepted
   * - 0x0D02
     - AGED_PACKETS
     - RO
     - 0
     - released packets discarded for age
   * - 0x0D03
     - AGED_RECORDS
     - RO
     - 0
     - fragment records discarded for age
   * - 0x0D04
     - OVERFLOW
     - RO
     - 0
     - frames spanning more than five packets or holding more than 1,999 bytes in SRAM
   * - 0x0D05
     - FIRST_DROPPED
     - RO
     - 0
     - continuations without a held head
   * - 0x0D06
     - FLOW_DISABLED
     - RO
     - 0
     - packets of disabled flows
   * - 0x0D07
     - ORPHANED
     - RO
     - 0
     - records replaced by a new head
   * - 0x0D08
     - GAP_RECORDS
     - RO
     - 0
     - records dropped by a gap
   * - 0x0D09
     - GAPS
     - RO
     - 0
     - packets handled with a gap
   * - 0x0D0A
     - TAG_ERRORS
     - RO
     - 0
     - read data with an unexpected tag
   * - 0x0D0B-0x0DFF
     -
     - RO
     - 0
     -

Profile buffers
---------------

Offsets from 0x1000 for channel 0 and 0x1400 for channel 1.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields and side effects
   * - 0x000 + p
     - PROFILE
     - RW
     - 0x00400000
     - 0 enable, 24:16 quota in pages. A quota below 40 is stored and read back as 40
   * - 0x010
     - WATERMARK
     - RW
     - 128
     - 8:0, pages in use above which the buffer flags a high pool. Nothing in the image reads
       the flag (the builder has its own WATERMARK)
   * - 0x011
     - POOL
     - RO
     - 240
     - 8:0 free pages, 25:16 pages reserved
   * - 0x020 + p
     - QUEUED
     - RO
     - 0
     - 16:0, bytes queued for profile p
   * - 0x030 + p
     - HELD
     - RO
     - 1
     - 8:0, pages held by profile p, its tail page included
   * - 0x040
     - FRAMES
     - RO
     - 0
     - frames queued
   * - 0x041
     - DISABLED
     - RO
     - 0
     - frames discarded because the profile was disabled or the packet had no reservation
   * - 0x042
     - LENGTH
     - RO
     - 0
     - frames discarded, shorter than 6 or longer than 2,000 bytes
   * - 0x043
     - OPEN
     - RO
     - 0
     - frames discarded, segment without an end bit
   * - 0x044
     - MALFORMED
     - RO
     - 0
     - packets whose segment table does not fit the payload
   * - 0x045
     - FIRST_DROPPED
     - RO
     - 0
     - first segments dropped
   * - 0x046
     - POOL_OVERFLOW
     - RO
     - 0
     - frames that found no free page
   * - 0x047
     - PACKETS
     - RO
     - 0
     - packet headers received
   * - others
     -
     - RO
     - 0
     -

Every profile starts disabled here, and frames of a disabled profile are discarded and counted.
A profile carries traffic only when it is enabled both here and in the builder's ENABLE register.

Codeword builders
-----------------

Offsets from 0x2000 for channel 0 and 0x2400 for channel 1. A written value outside a field's
range is held to the range given.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields and side effects
   * - 0x00
     - ENABLE
     - RW
     - 0
     - 15:0 profile enables, copied to the active set at the next symbol tick. With none active
       the builder sends no codeword
   * - 0x01
     - CLOSE_TIMEOUT
     - RW
     - 10
     - 15:0, us
   * - 0x02
     - AGE_LIMIT
     - RW
     - 20
     - 15:0, us
   * - 0x03
     - WATERMARK
     - RW
     - 128
     - 8:0, pages, at most 256
   * - 0x04
     - SUBCARRIERS
     - RW
     - 3,800
     - 12:0, N_sc, a write of 0 gives 1 and one above 4,096 gives 4,096 (bits 15:0 are compared)
   * - 0x05
     - SYMBOL_PERIOD
     - RW
     - 1,570
     - 15:0, core cycles, a write of 0 gives 1
   * - 0x06
     - FILL_TIME
     - RW
     - 1,080
     - 15:0, core cycles
   * - 0x07
     - FILL_PROFILE
     - RW
     - 0
     - 3:0
   * - 0x08
     - RESTART_LEAD
     - RW
     - 2
     - 3:0, symbols, a write of 0 gives 1
   * - 0x09
     - STATUS
     - RO
     -
     - 2:0 state (0 down, 1 flush, 2 waiting for the flush answer, 3 waiting for a symbol, 4
       running), 11:8 codewords outstanding, 14:12 short codewords outstanding, 31:16 active
       profiles
   * - 0x0A
     - THRESHOLD
     - RO
     -
     - 16:0, fill threshold in subcarriers
   * - 0x0B
     - HELD
     - RO
     -
     - 19:0, held span in subcarriers
   * - 0x10-0x17
     - counters
     - RO
     - 0
     - codewords picked, shortened, stuffed, fill, symbol descriptors, flushes, map writes
       rejected, late symbols
   * - others
     -
     - RO
     - 0
     -

Bit-loading maps
----------------

Profile p of channel c has 512 words at 0x4000 + 0x2000c + 512p. Word k holds the loads of
subcarriers 8k to 8k + 7, subcarrier 8k + j in bits 4j+3:4j, so the host reaches subcarriers 0 to
4,095. A load above 12 is stored as 12, and a read returns the stored loads. Every access takes
14 cycles to its acknowledge. A write is accepted only while the profile is disabled in ENABLE,
not in the active set and not being walked. Otherwise it is acknowledged, dropped and counted in
the builder's map-reject counter. Reads are always answered. The maps are not cleared by any
reset and are zero after configuration.

To change a map, the host clears the profile's ENABLE bit, waits one symbol, and writes the map,
for example 0xCCCCCCCC to 0x4602 sets subcarriers 16 to 23 of profile 3 on channel 0 to 12 bits.
To avoid losing traffic it first moves the profile's flows to another profile in the flow map.

ASIC link framers
-----------------

Offsets from 0x8000 for channel 0 and 0x8100 for channel 1.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields and side effects
   * - 0x00
     - CONTROL
     - RW
     - 0
     - bit 0 drives ``asic_reset_n`` low and keeps the link side hunting
   * - 0x01
     - STATUS
     - RO, bit 4 W1C
     -
     - 0 timing locked, 2:1 state (0 hunt, 1 flush, 2 locked), 3 return message framing found,
       4 underrun seen, 15:8 symbol, 23:16 consumed, 31:24 codewords outstanding
   * - 0x02
     - LOSS_PERIOD
     - RW
     - 12,500
     - 19:0, link cycles without a symbol start before timing is lost
   * - 0x03
     - CREDIT_WINDOW
     - RW
     - 6
     - 7:0, codewords the ASIC may hold
   * - 0x04
     - FIFO_LEVEL
     - RO
     -
     - 9:0, words in the framer FIFO as the core sees them
   * - 0x05
     - START_WORDS
     - RW
     - 32
     - 8:0, FIFO words of a codeword before its burst starts
   * - 0x08
     - CW_BURSTS
     - WC
     - 0
     - codeword bursts sent
   * - 0x09
     - SYMBOL_BURSTS
     - WC
     - 0
     - descriptor bursts sent
   * - 0x0A
     - FLUSH_BURSTS
     - WC
     - 0
     - flush bursts sent, the framer's own included
   * - 0x0B
     - MESSAGES
     - WC
     - 0
     - valid return messages
   * - 0x0C
     - RETURN_ERRORS
     - WC
     - 0
     - return messages failing sync or CRC-8 once framed
   * - 0x0D
     - COUNT_CORRUPT
     - WC
     - 0
     - messages thrown away for an impossible consumed count
   * - 0x0E
     - TIMING_LOSSES
     - WC
     - 0
     - falls from locked to hunt, a reset of the link domain not counted
   * - 0x0F
     - DISCARDED
     - WC
     - 0
     - items dropped from the FIFO without timing
   * - others
     -
     - RO
     - 0
     -

STATUS, the counters and the events to the builder come from the link side in one status word
about every seven link cycles, which the core keeps four cycles before it takes effect, so they
lag the link by up to about 0.2 us. A link reset loses the events that the link side counted in
about the last 0.15 us before it (those not yet in a status word and those in a word on its way),
at most two bursts and one return message. LOSS_PERIOD,
CREDIT_WINDOW and START_WORDS reach the link side through a handshake.

Latency monitor
---------------

Each pseudowire p has eight words at 0x9000 + 8p (0x9000 to 0x91FF). The figures are in
microseconds and defined in the Latency monitor section of the specification.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields and side effects
   * - 0
     - FRAMES
     - RO
     - 0
     - frames measured. The read loads the whole entry into the snapshot and returns its frames,
       without changing the entry
   * - 1
     - MIN
     - RO
     - 0xFFFF
     - 15:0, smallest latency of the snapshot
   * - 2
     - MAX
     - RO
     - 0
     - 15:0, largest latency of the snapshot
   * - 3
     - SUM_LOW
     - RO
     - 0
     - bits 31:0 of the snapshot's latency sum
   * - 4
     - SUM_HIGH
     - RO
     - 0
     - 15:0, bits 47:32 of the snapshot's latency sum
   * - 5
     - OVER
     - RO
     - 0
     - frames of the snapshot whose latency was greater than THRESHOLD
   * - 6
     - SNAP_FRAMES
     - RO
     - 0
     - frames of the snapshot
   * - 7
     - CLEAR
     - pulse
     - 0
     - a 1 in bit 0 loads the entry into the snapshot and clears the entry in the same operation,
       and captures the pseudowire's histogram

Words 1 to 6 return the snapshot when the last snapshot was taken from the same pseudowire, and
otherwise load a new one first. No read changes an entry. A host normally reads words 0 to 5 in one
SPI frame. To read and clear, it writes 1 to CLEAR and then reads words 1 to 6 in one SPI frame,
with no other monitor entry read in between. FRAMES, SUM and OVER stop at their largest value
instead of wrapping, and MIN reads 0xFFFF while FRAMES is 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields and side effects
   * - 0x9800
     - THRESHOLD
     - RW
     - 50
     - 15:0, latency in us above which a frame counts in OVER
   * - 0x9801
     - CLEAR_ALL
     - pulse
     - 0
     - bit 0 clears every entry in one cycle
   * - 0x9802, 0x9803
     - DROPPED0, DROPPED1
     - RO
     - 0
     - frame ends of channel 0 or 1 not measured because the record FIFO or its input stage was
       full
   * - 0x9804, 0x9805
     - UNSENT0, UNSENT1
     - RO
     - 0
     - frame ends of channel 0 or 1 whose codeword never left (timing loss, link reset, bad CRC
       after an underrun) or whose departure was lost
   * - 0x9808 to 0x9816
     - BOUND0 to BOUND14
     - RW
     - 5, 10, ..., 75
     - 14:0, histogram bound in us. A write of more than 32,766 (bits 31:0 taken as unsigned)
       stores 32,766
   * - 0x9400 + 16p + k
     - BIN
     - RO
     - 0
     - bin k of pseudowire p in its captured bank (0x9400 to 0x97FF): the frames measured
       between the last capture of p and the one before it, or the last CLEAR_ALL or core reset
       if later, whose latency L has exactly k bounds smaller than L. Stops at 2^32 - 1
   * - others
     -
     - RO
     - 0
     -

Requests that meet
==================

Only the SPI port issues register requests, one at a time, so two host requests never meet. The
table lists every place where a host request meets the traffic, or two streams of traffic meet on
one address or resource.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Host write to SESSION_ID or SESSION_VALID while packets of that session arrive
     - A lookup sees every bus write made in the cycle of its request or earlier and none made
       later. The lookup is requested in the cycle after the write DMA takes the frame's head word,
       and the frame keeps the pseudowire found then until its end, even if the entry changes. To
       move a session without a mix, the host clears the old valid bit, waits 100 us for frames in
       flight, and writes the new entry
   * - Host write to FLOW_PROFILE or FLOW_ENABLE while releases of that pseudowire are accepted
     - The read DMA reads the flow map in the cycle it accepts a release. A release accepted in
       the cycle of the write or earlier keeps the old entry, a later one takes the new entry.
       Releases already queued are not changed
   * - Reorder configuration write while an operation of that pseudowire is in the pipeline
     - The write waits until no operation of its pseudowire is in stages R, A or M and takes
       effect in its own W cycle. Operations issued before it use the old entry and operations
       issued after it the new one. Clearing enable sets the gap flag and walks the window empty,
       counting every descriptor as discarded. Setting enable leaves the pseudowire
       unsynchronized, and packets arriving during a walk are dropped and counted as discarded
   * - Two reorder configuration writes within eight cycles
     - The second replaces the first if it has not yet entered the pipeline. SPI writes are
       always farther apart
   * - Two links deliver the same sequence number
     - Both frames are written to SRAM and both get a descriptor. The order in which the two
       descriptors reach the reorder engine is free. The first is stored. The second is dropped
       and counted as a duplicate while its slot or the park holds the first, or as late once
       the first has been released and the distance is within the jump limit. Beyond the limit
       (always with the reset jump limit of zero) it is discarded and becomes the
       resynchronization candidate, and a copy of the candidate never resynchronizes
   * - Reorder counter read while the counter counts
     - The read returns the count as of the last completed write, two cycles after the address.
       An increment still in its three cycles is left out. A torn value is never returned
   * - Link counter read while events arrive
     - Pending events are added first, and the read takes the first cycle with no event pending.
       It returns every event already added. The answer times out if events fill 32 cycles in a
       row, and whether the event rates allow that is not specified
   * - Read DMA, profile buffer or builder counter read while it counts
     - The value registered in the request cycle is returned, with every event before that cycle
   * - Framer counter read or clear while it counts
     - Increments arrive in batches with each status word. A read returns the batches loaded
       before it. A clearing write in the cycle of a batch loses that batch
   * - Clearing write to IRQ_STATUS, or to STATUS bit 4 of a framer, in the cycle of a new event
     - The event wins and the bit stays set
   * - Map write or read while the walk reads the maps
     - A write to a profile that is enabled, active or being walked is dropped, acknowledged and
       counted. A read is always answered. Any host access to a channel's maps pauses that
       channel's walk for two cycles
   * - MDIO_COMMAND write while a transaction runs
     - Ignored, and acknowledged
   * - MAC_HIGH or MAC_LOW written while frames arrive
     - A frame compares against the MAC taken at its start. Frames that start between the writes
       of the two words see a mixed MAC. Which frames see which value is not specified beyond the
       toggle taking a few cycles
   * - SRAM arbiter with both the write queue and the read queue waiting
     - Open slots follow a pattern of 19, ten owned by writes and nine by reads, and an owner
       without work gives its slot to the other side. THROTTLE idles the first N cycles of every
       ten. Read data return in request order
   * - SRAM read and write of the same address
     - The port keeps no order between its write queue and its read queue, so the order is free.
       A packet is never read before its own writes because the write DMA hands its descriptor
       to the reorder engine only when both banks have retired its last word. Reads of other data
       are not ordered against writes
   * - THROTTLE written while traffic runs
     - The four bits reach the SRAM domain through two synchronizer stages without a handshake,
       a few SRAM cycles later, and a change may be taken with some bits old and some new for one
       SRAM cycle
   * - Profile buffer quota written while frames are queued
     - The quota applies to the next reservation. Pages already held are never taken back, so a
       quota below the pages held stops new packets for that profile, and with them the channel's
       release queue behind them, until the builder reads it down
   * - Profile buffer enable cleared or set while frames are queued
     - Clearing discards, and counts in DISABLED, the frames of every packet whose header beat
       arrives after the write. Frames already queued stay and can still be read. Setting applies
       to packets that reserve after the write
   * - Builder ENABLE written while frames are queued
     - The active set changes at the next symbol tick. A codeword in the walk is finished. Frames
       queued for a profile that becomes inactive stay in the profile buffer and hold their pages
       until the profile is active again
   * - Builder CLOSE_TIMEOUT, AGE_LIMIT, WATERMARK, FILL_PROFILE written while running
     - The scheduler compares with the new value from the cycle after the write. Which pick is
       the first to use it in every term of its seven-stage decision is not specified
   * - Builder SUBCARRIERS, SYMBOL_PERIOD, FILL_TIME written while running
     - SUBCARRIERS is taken at each symbol of the walk. The fill threshold is recomputed after a
       change of SYMBOL_PERIOD or FILL_TIME, and the cycle from which it holds is not specified
   * - Framer LOSS_PERIOD, CREDIT_WINDOW, START_WORDS written while running
     - Taken by the link side when the settings handshake completes, a few link cycles later.
       The burst or message at which they apply is not specified
   * - Framer CONTROL bit 0 set while traffic runs
     - ``asic_reset_n`` falls in the next core cycle. The link side hunts while it is set, so
       timing is lost after LOSS_PERIOD at most, and after release the framer flushes before it
       locks
   * - Soft reset of a domain other than the core while a bus request is in flight
     - The request completes normally, since every register lives in the core domain. Status
       read during the reset shows it (RESET_STATUS, a framer's STATUS in hunt, a link's STATUS
       with the FIFO held)
   * - Soft reset of the core domain while a bus request is in flight
     - The only request in flight is the SOFT_RESET write itself. It takes effect, and the core
       reset then clears the port while the acknowledge is still in the bus's register stages, so
       the port never counts it as a timeout. Any later word of the same frame is lost. If
       CS_n is still low when the port leaves reset, the port takes the next SCLK edges as a new
       frame, so the write must be the last word of its frame, followed by CS_n rising with no
       further SCLK edge
   * - SOFT_RESET written while an earlier soft reset of the same domain is still held
     - The 16-cycle hold restarts from the second write
   * - Latency monitor read of FRAMES or write to CLEAR while frames of the same pseudowire are
       measured
     - Host requests and frame updates pass one pipeline in turn. The snapshot holds every
       update that entered the pipeline before the request and none after, and CLEAR clears
       exactly those, so each frame counts once, in the snapshot or in the entry afterwards. A
       frame ready in the same cycle as the request comes after it. Which of the frames that reach
       the monitor within a few cycles of the request fall before it is free
   * - Latency monitor words 1 to 6 read while frames are measured
     - They return the snapshot, not the live entry, so the words of one entry always agree
   * - THRESHOLD written or CLEAR_ALL pulsed while frames are measured
     - Updates that enter the pipeline after the write's cycle use the new threshold or start
       from a cleared entry. For updates already in the pipeline the order is free
   * - CLEAR written (capture) while frames of the same pseudowire are measured
     - The capture swaps the pseudowire's banks in its pick cycle, and every update takes its
       bank in its own pick cycle. Updates picked before the capture are in the captured bins,
       including those still in the pipeline, and updates picked after it are in the new live
       bank. The captured bins therefore hold the same frames as the snapshot and add up to
       SNAP_FRAMES unless a bin saturated. A frame ready in the same cycle as the capture comes
       after it
   * - CLEAR_ALL pulsed while frames are measured, for the histograms
     - CLEAR_ALL empties both banks of every pseudowire in its W2 cycle and hides every older
       bin result from the forwarding. An update picked before CLEAR_ALL is in neither the
       entries nor the bins, and one picked after it is in both
   * - BOUND written while frames are measured
     - The bound is loaded in the write's pick cycle. Updates picked after it use the new bound,
       updates picked before it the old one, including those still in the pipeline. Which of the
       frames that reach the monitor within a few cycles of the write fall before it is free
   * - Two captures of the same pseudowire
     - The second makes the bank of the first live again and empty, so bins of the first that
       were not read are lost. Every update picked before the first capture has been written by
       then, since two register requests are at least 67 cycles apart and a bin write lands six
       cycles after its pick
   * - Capture in flight when the core domain is reset
     - The reset wins. Both banks of every pseudowire read as zero, the live bits return to bank
       0 and the bounds to their defaults, and the capture is lost with its request
   * - BIN read and a capture of the same pseudowire
     - Requests are served in bus order. A read after the capture returns the bins of that
       capture, with the updates that were picked before it and not yet written taken from the
       forwarding. A read before it returns the capture before
   * - BIN read while frames of the same pseudowire are measured
     - The read takes the captured bank, which no update writes, so the frames in flight do not
       change the answer. No read changes a count, the SPI port's read-ahead included
   * - BIN read after CLEAR_ALL or a core reset
     - Zero, also in the first cycle after the reset ends

Resets
======

A board reset (``reset_n`` low) or the loss of lock of any PLL resets every domain. Each domain
can also be reset alone through SOFT_RESET, and an RX domain is held by the hardware while its
RXC is stopped and for 100 us after it returns. A domain reset is asserted at once and released
on the domain's own clock. Configuration lives in the core domain and survives every reset but
a core reset and a board reset. The time base (TIME) restarts only with a board reset.

.. list-table:: Outputs while every domain is in reset
   :header-rows: 1

   * - Ports
     - Level
   * - ``rgmii_txc``
     - toggling at 125 MHz whenever the core PLL runs
   * - ``rgmii_tx_ctl``, ``rgmii_txd``
     - low
   * - ``mdc``
     - low
   * - ``mdio``
     - released, pulled up
   * - ``phy_reset_n``
     - high, the PHYs are not held
   * - ``sram_*_clk``
     - toggling whenever the SRAM PLL runs
   * - ``sram_*_ce_n``, ``we_n``, ``adv_ld_n``, ``oe_n``, ``bw_n``
     - high
   * - ``sram_*_dq``
     - released by the third ``sram_clk_capture`` edge of the reset, after any write data already
       in the pipeline
   * - ``sram_*_addr``
     - not defined
   * - ``asic*_lane``, ``asic*_clk``
     - low on the true pin (differential low)
   * - ``asic_reset_n``
     - high, the ASICs are not held
   * - ``spi_miso``
     - released while ``spi_cs_n`` is high, low while it is low
   * - ``irq_n``
     - high
   * - ``led``
     - ``led[0]`` high, ``led[1]`` high when every PLL is locked, the rest low

Each output reaches its level on the next edge of its own clock, so after a loss of lock it is
defined once that clock runs again.

.. list-table:: A reset of one domain alone
   :header-rows: 1
   :widths: 12 48 40

   * - Domain
     - At the ports and registers while it is held
     - First access after it ends
   * - core
     - The reset lasts about 0.25 us. The SPI port drops the frame in progress and holds MISO low
       while CS_n is low. Every register returns to its reset value, with the maps, SESSION_ID and
       FLOW_PROFILE kept. ``irq_n``, ``asic_reset_n`` and ``phy_reset_n`` go high, so a host-held
       ASIC or PHY is released. MDC stops. Every link FIFO is emptied and every RX domain is held
       for 100 us (RESET_STATUS bits 5:2), so frames arriving meanwhile are lost uncounted. A link's
       counters RX_GOOD to RX_CUT read zero until a frame arrives after the reset, whether or not its
       RXC ran. A link that was sending PAUSE sends one PAUSE with zero quanta. The SRAM side stops
       issuing after its operations in flight, and its queues are emptied. Both framers drop timing,
       and each gearing sends IDLE_A words alone until the link side leaves reset
     - The SPI port takes a frame whose CS_n falls after the reset ends. The host reads ID
       (0x52504859) to see the port back, since a read during the reset returns all zeros. The
       latency monitor answers from its first cycle out of reset, with every entry at its reset
       values and THRESHOLD at 50. The
       reorder engine then clears its RAMs for 8,192 cycles (109 us, SRAM_STATUS bit 2). Meanwhile
       it takes no arrival and releases nothing, reads of its entries and counters return values
       being cleared, and of the configuration writes made meanwhile only the last is kept and
       applied when it finishes. Links come up 100 us after the reset, which sets IRQ_STATUS
       bits 7:4. Each ASIC link hunts for four symbol starts, sends the framer's flush burst, locks
       (IRQ_STATUS bits 11:10) and then carries the builder's flush burst before any codeword
   * - ``gtx_clk``
     - TX_CTL and TXD go low within one ``gtx_clk`` cycle, cutting a PAUSE frame short on the wire
       unless its last FCS byte has already reached the output registers. A frame cut short is not
       counted in TX_PAUSE, and a frame that finishes is counted once. TXC keeps running
     - A link still above high water sends a new PAUSE within seven ``gtx_clk`` cycles of the
       release, once its own reset register and the request's synchronizer have passed it, with the
       MAC and quanta taken at release
   * - ``rgmii_rxc[i]``
     - The link's parser drops the frame in flight, which is counted once at most (RX_CUT,
       RX_LINK_DOWN or RX_ERROR). A frame whose end was on the pins eight RXC cycles before the
       reset asserts is counted once, when RXC returns if RXC stopped before the frame's event had
       crossed. The link FIFO is emptied through its handshake and the write DMA
       closes a started frame as aborted (DMA_ABORTED). The in-band status clears, so link i's up
       bit falls and IRQ_STATUS bit i is set. A PAUSE in force ends with a zero-quanta PAUSE. Other
       links go on
     - The parser takes the first frame that starts after the release. Link i's up bit returns
       with the next in-band status, setting IRQ_STATUS bit 4 + i
   * - SRAM
     - Controls go high as above, DQ is released, the clocks keep running. Writes not yet
       retired are dropped and added to SRAM_DROPPED. The write DMA aborts every open frame and
       drops every frame waiting for retirement (DMA_ABORTED). Reads in flight are dropped and
       their data never return. The read DMA ends every packet whose reads had started and not all
       returned with abort beats instead of its remaining data, and counts it in its own ABORTED
       and in the profile buffer's ABORTED. The open frame of that packet is dropped, its frames
       already queued stay, and the next release of its pseudowire is treated as a gap. Both
       channels go on with their next releases
     - An operation can issue in the first SRAM cycle after the handshake releases both sides.
       The write DMA takes new frames normally. A packet that had issued only its header beat at
       the reset reads its data once the handshake ends
   * - every domain (``reset_n`` or PLL lock)
     - The outputs take the levels of the previous table. Every register takes its reset value
     - As after a core reset, once every PLL is locked. Each link PLL's lock bit rises only after
       its edge clock start-up, and the lanes of that channel stay low until then
   * - ASIC link c
     - The lanes and clock of channel c go low at once. The framer FIFO is emptied, ``fw_ready``
       stays low until its handshake ends, timing is lost within six core cycles (IRQ_STATUS
       bit 8 + c) and the builder of channel c stops. Registers and counters keep their values
     - After the release the lanes send idle pairs. After four valid symbol starts the framer
       sends its own flush burst, locks on the flush answer (IRQ_STATUS bit 10 + c), and the
       builder sends its flush burst and restarts at symbol S + RESTART_LEAD

Every crossing resets both of its sides together, so a port facing a domain in reset shows
not-ready for as long as the handshake lasts. A side whose clock has stopped acknowledges from its
reset, so a core reset ends on time while an RXC is stopped, and that link's FIFO stays held until
RXC returns.
