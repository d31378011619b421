==================
Pin and bank plan
==================

The image sits in an LFE5U-85F, speed grade 7, in the CABGA554 package. Each interface is kept on the
edge nearest its board route: SRAM bank A on the top, SRAM bank B on the right, the four RGMII links and
ASIC channel 0 on the left, ASIC channel 1 on the right, and the host port and board signals on the
bottom. The image uses 209 of the 259 user pins (197 port bits and the complements of 12 LVDS pairs).
Every pin below is taken from the Trellis database for this device and package, and
``flow/pin_check.py`` fails when the constraints, the top-level ports or the package disagree with the
bank table or the pin table.

Banks
=====

.. csv-table:: Bank usage (pins, counting both pins of an LVDS pair)
   :header: Bank, Edge, VCCIO, In package, Used, Free, Contents

   0, top, 2.5 V, 32, 30, 2, SRAM bank A (low half)
   1, top, 2.5 V, 40, 30, 10, SRAM bank A (high half)
   2, right, 2.5 V, 32, 25, 7, "ASIC channel 1 (12), SRAM bank B address (13)"
   3, right, 2.5 V, 48, 48, 0, "SRAM bank B (47), ``ref_clk``"
   4, bottom, 3.3 V, 14, 13, 1, "host port, resets, LEDs"
   6, left, 2.5 V, 48, 39, 9, "RGMII TX of all links, RX of links 0 and 1, MDC, MDIO, PHY reset"
   7, left, 2.5 V, 32, 24, 8, "ASIC channel 0 (12), RGMII RX of links 2 and 3"
   8, bottom, 3.3 V, 13, 0, 13, configuration pins
   Total, , , 259, 209, 50,

Every 2.5 V bank carries only LVCMOS25 and LVDS, and bank 4 carries only LVCMOS33. Bank 8 is left
unused because its pins are the sysCONFIG port (``CSSPIN``, ``MOSI``, ``MISO`` and the data pins) that
the configuration flash shares, so bank 4 alone holds the 13 bottom signals.

The customer asked for the SRAM banks on the top and bottom edges. In CABGA554 the bottom edge has 27
user pins, 14 in bank 4 and 13 in bank 8, and an SRAM bank needs 60 (19 address, 32 data, 4 byte
writes, the clock and four controls). Even both bottom banks together hold less than half of one SRAM
bank, and bank 8 is the configuration port. Bank B therefore sits on the right, in all 48 pins of bank
3 less ``ref_clk`` and in 13 pins of bank 2. The top edge has 72 pins, of which bank A uses 60.

Clock inputs
============

.. csv-table:: Clock pins
   :header: Port, Pin, Pin function, Feeds

   ``ref_clk``, W25, LRC_GPLL0T_IN, "the SRAM PLL (LR) directly, and a DCCA onto the primary clock network"
   ``rgmii_rxc[0]``, H2, PCLKT6_0, primary clock
   ``rgmii_rxc[1]``, H3, PCLKT6_1, primary clock
   ``rgmii_rxc[2]``, N6, PCLKT7_0, primary clock
   ``rgmii_rxc[3]``, K4, PCLKT7_1, primary clock

Each RXC is on a true PCLK pin of its link's bank, and the RX_CTL and RXD pins of a link share that
bank. The complement pins of the PCLK pairs (``PCLKC``) carry RX_CTL, which is a plain data input. The
``Pin function`` column of the pin table names the dedicated function of every pin that has one. Only
the five pins above use theirs. The others are used as ordinary I/O, among them the complement input
of the SRAM PLL (W24) and the PLL inputs of the two upper corners (C2 and C25), which carry ASIC lanes.

LVDS pairs
==========

Each ASIC channel has five output pairs (four lanes and the forwarded clock) and one input pair (the
return). True LVDS outputs exist only on the A pin of each group of four on the left and right edges
(only ``PIOA`` has an ``OUTPUT_LVDS`` setting in the PICL0, PICL1, PICR0 and PICR1 tiles of the
database). Every pair therefore uses an A pin as its true (P) pin and the B pin beside it as its
complement (N), and the complement appears in no constraint. The standard is written ``LVDS`` in the
constraints, which is the ECP5 name of LVDS at 2.5 V VCCIO, because nextpnr stops with an assertion on
``LVDS25``. Channel 0 uses rows 11, 14, 20 and 35 of the left edge for lanes 0 to 3, row 17 for the clock
and row 38 for the return. Channel 1 mirrors this on the right. The return inputs have the on-chip
100 ohm termination (``DIFFRESISTOR=100``), so the board needs none at the FPGA. The output pairs need
the board's termination at the ASIC.

Drive, slew and pulls
=====================

Every LVCMOS output has its slew rate set: fast on the RGMII transmit and SRAM pins, slow on the
management, host and board pins. Drive strength is set (8 mA) only on the 3.3 V outputs. nextpnr
ignores a drive setting on a 2.5 V pin with a warning (``DRIVE can only be set on 3V3 IO pins``), and
the bitstream then holds no drive bits for those pins at all, which is none of the four drive values
(4, 8, 12 and 16 mA) that the Trellis database names. The drive of every 2.5 V output is therefore the
device's unprogrammed setting and is not known from the tools used here. It must be measured on the
board or taken from the vendor before the SRAM and RGMII signal integrity is signed off.

``reset_n``, ``spi_cs_n`` and ``mdio`` have a pull-up set. Every other LVCMOS pin keeps the device's
default pull, which the Trellis database gives as a weak pull-down. The image drives its outputs only
after configuration, so the board sets the level of ``phy_reset_n`` and ``asic_reset_n`` while the
device configures.

Pin table
=========

The direction is as seen from the FPGA. A tristate output is released (high impedance) while it
carries nothing. ``spi_miso`` is the only one. It is driven while ``spi_cs_n`` is low and released
while it is high, so other slaves can share the host's MISO line, and ``flow/pin_check.py`` takes
an output for tristate when ``rphy_top`` assigns it ``'z'``. The clock column names the clock that
launches or captures the pin, and a clock input names itself. The output enable of ``spi_miso``
follows the ``spi_cs_n`` pin without a clock. ``async`` means the pin is sampled without a clock.
A dash means that the setting does not apply or is left at its default. Each LVDS port is its true
pin, and the complement column gives the B pin of the pair.

.. csv-table:: Pin plan
   :header: Port, Pin, Bank, Standard, Direction, Clock, Slew, Drive, Pull or termination, Complement, Pin function

   ref_clk, W25, 3, LVCMOS25, in, "ref_clk", -, -, -, -, LRC_GPLL0T_IN
   rgmii_rxc[0], H2, 6, LVCMOS25, in, "rgmii_rxc[0]", -, -, -, -, PCLKT6_0
   rgmii_rx_ctl[0], H1, 6, LVCMOS25, in, "rgmii_rxc[0]", -, -, -, -, PCLKC6_0
   rgmii_rxd[0], K3, 6, LVCMOS25, in, "rgmii_rxc[0]", -, -, -, -, GR_PCLK6_1
   rgmii_rxd[1], L3, 6, LVCMOS25, in, "rgmii_rxc[0]", -, -, -, -, -
   rgmii_rxd[2], K1, 6, LVCMOS25, in, "rgmii_rxc[0]", -, -, -, -, -
   rgmii_rxd[3], L1, 6, LVCMOS25, in, "rgmii_rxc[0]", -, -, -, -, -
   rgmii_rxc[1], H3, 6, LVCMOS25, in, "rgmii_rxc[1]", -, -, -, -, PCLKT6_1
   rgmii_rx_ctl[1], J3, 6, LVCMOS25, in, "rgmii_rxc[1]", -, -, -, -, PCLKC6_1
   rgmii_rxd[4], K2, 6, LVCMOS25, in, "rgmii_rxc[1]", -, -, -, -, GR_PCLK6_0
   rgmii_rxd[5], J1, 6, LVCMOS25, in, "rgmii_rxc[1]", -, -, -, -, -
   rgmii_rxd[6], L2, 6, LVCMOS25, in, "rgmii_rxc[1]", -, -, -, -, -
   rgmii_rxd[7], M1, 6, LVCMOS25, in, "rgmii_rxc[1]", -, -, -, -, -
   rgmii_rxc[2], N6, 7, LVCMOS25, in, "rgmii_rxc[2]", -, -, -, -, PCLKT7_0
   rgmii_rx_ctl[2], N5, 7, LVCMOS25, in, "rgmii_rxc[2]", -, -, -, -, PCLKC7_0
   rgmii_rxd[8], M6, 7, LVCMOS25, in, "rgmii_rxc[2]", -, -, -, -, GR_PCLK7_0
   rgmii_rxd[9], M4, 7, LVCMOS25, in, "rgmii_rxc[2]", -, -, -, -, -
   rgmii_rxd[10], H4, 7, LVCMOS25, in, "rgmii_rxc[2]", -, -, -, -, -
   rgmii_rxd[11], L5, 7, LVCMOS25, in, "rgmii_rxc[2]", -, -, -, -, -
   rgmii_rxc[3], K4, 7, LVCMOS25, in, "rgmii_rxc[3]", -, -, -, -, PCLKT7_1
   rgmii_rx_ctl[3], L4, 7, LVCMOS25, in, "rgmii_rxc[3]", -, -, -, -, PCLKC7_1
   rgmii_rxd[12], K5, 7, LVCMOS25, in, "rgmii_rxc[3]", -, -, -, -, GR_PCLK7_1
   rgmii_rxd[13], J4, 7, LVCMOS25, in, "rgmii_rxc[3]", -, -, -, -, -
   rgmii_rxd[14], H6, 7, LVCMOS25, in, "rgmii_rxc[3]", -, -, -, -, -
   rgmii_rxd[15], F3, 7, LVCMOS25, in, "rgmii_rxc[3]", -, -, -, -, -
   rgmii_txc[0], P4, 6, LVCMOS25, out, "gtx_clk90", fast, default, -, -, -
   rgmii_tx_ctl[0], P5, 6, LVCMOS25, out, "gtx_clk", fast, default, -, -, -
   rgmii_txd[0], P6, 6, LVCMOS25, out, "gtx_clk", fast, default, -, -, -
   rgmii_txd[1], N4, 6, LVCMOS25, out, "gtx_clk", fast, default, -, -, -
   rgmii_txd[2], R4, 6, LVCMOS25, out, "gtx_clk", fast, default, -, -, -
   rgmii_txd[3], T5, 6, LVCMOS25, out, "gtx_clk", fast, default, -, -, -
   rgmii_txc[1], R6, 6, LVCMOS25, out, "gtx_clk90", fast, default, -, -, -
   rgmii_tx_ctl[1], T4, 6, LVCMOS25, out, "gtx_clk", fast, default, -, -, -
   rgmii_txd[4], V4, 6, LVCMOS25, out, "gtx_clk", fast, default, -, -, -
   rgmii_txd[5], U5, 6, LVCMOS25, out, "gtx_clk", fast, default, -, -, -
   rgmii_txd[6], U6, 6, LVCMOS25, out, "gtx_clk", fast, default, -, -, -
   rgmii_txd[7], U4, 6, LVCMOS25, out, "gtx_clk", fast, default, -, -, -
   rgmii_txc[2], W4, 6, LVCMOS25, out, "gtx_clk90", fast, default, -, -, -
   rgmii_tx_ctl[2], V6, 6, LVCMOS25, out, "gtx_clk", fast, default, -, -, -
   rgmii_txd[8], W5, 6, LVCMOS25, out, "gtx_clk", fast, default, -, -, -
   rgmii_txd[9], W6, 6, LVCMOS25, out, "gtx_clk", fast, default, -, -, -
   rgmii_txd[10], T3, 6, LVCMOS25, out, "gtx_clk", fast, default, -, -, -
   rgmii_txd[11], U3, 6, LVCMOS25, out, "gtx_clk", fast, default, -, -, -
   rgmii_txc[3], R3, 6, LVCMOS25, out, "gtx_clk90", fast, default, -, -, -
   rgmii_tx_ctl[3], P3, 6, LVCMOS25, out, "gtx_clk", fast, default, -, -, -
   rgmii_txd[12], P2, 6, LVCMOS25, out, "gtx_clk", fast, default, -, -, -
   rgmii_txd[13], P1, 6, LVCMOS25, out, "gtx_clk", fast, default, -, -, -
   rgmii_txd[14], T2, 6, LVCMOS25, out, "gtx_clk", fast, default, -, -, -
   rgmii_txd[15], R1, 6, LVCMOS25, out, "gtx_clk", fast, default, -, -, -
   mdc, N1, 6, LVCMOS25, out, "core_clk", slow, default, -, -, -
   mdio, N3, 6, LVCMOS25, inout, "core_clk", slow, default, up, -, -
   phy_reset_n, M3, 6, LVCMOS25, out, "core_clk", slow, default, -, -, -
   sram_a_dq[0], B4, 0, LVCMOS25, inout, "sram_clk, sram_clk_capture", fast, default, -, -, -
   sram_a_dq[1], A4, 0, LVCMOS25, inout, "sram_clk, sram_clk_capture", fast, default, -, -, -
   sram_a_dq[2], D5, 0, LVCMOS25, inout, "sram_clk, sram_clk_capture", fast, default, -, -, -
   sram_a_dq[3], C5, 0, LVCMOS25, inout, "sram_clk, sram_clk_capture", fast, default, -, -, -
   sram_a_dq[4], E6, 0, LVCMOS25, inout, "sram_clk, sram_clk_capture", fast, default, -, -, -
   sram_a_dq[5], D6, 0, LVCMOS25, inout, "sram_clk, sram_clk_capture", fast, default, -, -, -
   sram_a_dq[6], C6, 0, LVCMOS25, inout, "sram_clk, sram_clk_capture", fast, default, -, -, -
   sram_a_dq[7], B6, 0, LVCMOS25, inout, "sram_clk, sram_clk_capture", fast, default, -, -, -
   sram_a_dq[8], A5, 0, LVCMOS25, inout, "sram_clk, sram_clk_capture", fast, default, -, -, -
   sram_a_dq[9], A6, 0, LVCMOS25, inout, "sram_clk, sram_clk_capture", fast, default, -, -, -
   sram_a_dq[10], A8, 0, LVCMOS25, inout, "sram_clk, sram_clk_capture", fast, default, -, -, -
   sram_a_dq[11], A9, 0, LVCMOS25, inout, "sram_clk, sram_clk_capture", fast, default, -, -, -
   sram_a_dq[12], B8, 0, LVCMOS25, inout, "sram_clk, sram_clk_capture", fast, default, -, -, -
   sram_a_dq[13], C8, 0, LVCMOS25, inout, "sram_clk, sram_clk_capture", fast, default, -, -, -
   sram_a_dq[14], E8, 0, LVCMOS25, inout, "sram_clk, sram_clk_capture", fast, default, -, -, -
   sram_a_dq[15], D8, 0, LVCMOS25, inout, "sram_clk, sram_clk_capture", fast, default, -, -, -
   sram_a_bw_n[0], D9, 0, LVCMOS25, out, "sram_clk", fast, default, -, -, -
   sram_a_bw_n[1], C9, 0, LVCMOS25, out, "sram_clk", fast, default, -, -, -
   sram_a_addr[0], E10, 0, LVCMOS25, out, "sram_clk", fast, default, -, -, -
   sram_a_addr[1], D10, 0, LVCMOS25, out, "sram_clk", fast, default, -, -, -
   sram_a_addr[2], C10, 0, LVCMOS25, out, "sram_clk", fast, default, -, -, -
   sram_a_addr[3], B10, 0, LVCMOS25, out, "sram_clk", fast, default, -, -, -
   sram_a_addr[4], A10, 0, LVCMOS25, out, "sram_clk", fast, default, -, -, -
   sram_a_addr[5], A11, 0, LVCMOS25, out, "sram_clk", fast, default, -, -, -
   sram_a_addr[6], C11, 0, LVCMOS25, out, "sram_clk", fast, default, -, -, GR_PCLK0_1
   sram_a_addr[7], B11, 0, LVCMOS25, out, "sram_clk", fast, default, -, -, GR_PCLK0_0
   sram_a_addr[8], E11, 0, LVCMOS25, out, "sram_clk", fast, default, -, -, PCLKT0_1
   sram_a_addr[9], D11, 0, LVCMOS25, out, "sram_clk", fast, default, -, -, PCLKC0_1
   sram_a_ce_n, A12, 0, LVCMOS25, out, "sram_clk", fast, default, -, -, PCLKT0_0
   sram_a_we_n, A13, 0, LVCMOS25, out, "sram_clk", fast, default, -, -, PCLKC0_0
   sram_a_clk, E13, 1, LVCMOS25, out, "sram_clk", fast, default, -, -, PCLKT1_1
   sram_a_adv_ld_n, E14, 1, LVCMOS25, out, "sram_clk", fast, default, -, -, PCLKC1_1
   sram_a_oe_n, D13, 1, LVCMOS25, out, "sram_clk", fast, default, -, -, PCLKT1_0
   sram_a_addr[10], D14, 1, LVCMOS25, out, "sram_clk", fast, default, -, -, PCLKC1_0
   sram_a_addr[11], C13, 1, LVCMOS25, out, "sram_clk", fast, default, -, -, GR_PCLK1_0
   sram_a_addr[12], C14, 1, LVCMOS25, out, "sram_clk", fast, default, -, -, GR_PCLK1_1
   sram_a_addr[13], B13, 1, LVCMOS25, out, "sram_clk", fast, default, -, -, -
   sram_a_addr[14], B14, 1, LVCMOS25, out, "sram_clk", fast, default, -, -, -
   sram_a_addr[15], A14, 1, LVCMOS25, out, "sram_clk", fast, default, -, -, -
   sram_a_addr[16], A15, 1, LVCMOS25, out, "sram_clk", fast, default, -, -, -
   sram_a_addr[17], D16, 1, LVCMOS25, out, "sram_clk", fast, default, -, -, -
   sram_a_addr[18], E16, 1, LVCMOS25, out, "sram_clk", fast, default, -, -, -
   sram_a_bw_n[2], B16, 1, LVCMOS25, out, "sram_clk", fast, default, -, -, -
   sram_a_bw_n[3], C16, 1, LVCMOS25, out, "sram_clk", fast, default, -, -, -
   sram_a_dq[16], A16, 1, LVCMOS25, inout, "sram_clk, sram_clk_capture", fast, default, -, -, -
   sram_a_dq[17], A17, 1, LVCMOS25, inout, "sram_clk, sram_clk_capture", fast, default, -, -, -
   sram_a_dq[18], B17, 1, LVCMOS25, inout, "sram_clk, sram_clk_capture", fast, default, -, -, -
   sram_a_dq[19], C17, 1, LVCMOS25, inout, "sram_clk, sram_clk_capture", fast, default, -, -, -
   sram_a_dq[20], D17, 1, LVCMOS25, inout, "sram_clk, sram_clk_capture", fast, default, -, -, -
   sram_a_dq[21], E17, 1, LVCMOS25, inout, "sram_clk, sram_clk_capture", fast, default, -, -, -
   sram_a_dq[22], C18, 1, LVCMOS25, inout, "sram_clk, sram_clk_capture", fast, default, -, -, -
   sram_a_dq[23], D18, 1, LVCMOS25, inout, "sram_clk, sram_clk_capture", fast, default, -, -, -
   sram_a_dq[24], E19, 1, LVCMOS25, inout, "sram_clk, sram_clk_capture", fast, default, -, -, -
   sram_a_dq[25], D19, 1, LVCMOS25, inout, "sram_clk, sram_clk_capture", fast, default, -, -, -
   sram_a_dq[26], C19, 1, LVCMOS25, inout, "sram_clk, sram_clk_capture", fast, default, -, -, -
   sram_a_dq[27], B19, 1, LVCMOS25, inout, "sram_clk, sram_clk_capture", fast, default, -, -, -
   sram_a_dq[28], A18, 1, LVCMOS25, inout, "sram_clk, sram_clk_capture", fast, default, -, -, -
   sram_a_dq[29], A19, 1, LVCMOS25, inout, "sram_clk, sram_clk_capture", fast, default, -, -, -
   sram_a_dq[30], A21, 1, LVCMOS25, inout, "sram_clk, sram_clk_capture", fast, default, -, -, -
   sram_a_dq[31], A22, 1, LVCMOS25, inout, "sram_clk, sram_clk_capture", fast, default, -, -, -
   sram_b_dq[0], H24, 3, LVCMOS25, inout, "sram_clk, sram_clk_capture", fast, default, -, -, PCLKT3_1
   sram_b_dq[1], J24, 3, LVCMOS25, inout, "sram_clk, sram_clk_capture", fast, default, -, -, PCLKC3_1
   sram_b_dq[2], H25, 3, LVCMOS25, inout, "sram_clk, sram_clk_capture", fast, default, -, -, PCLKT3_0
   sram_b_dq[3], H26, 3, LVCMOS25, inout, "sram_clk, sram_clk_capture", fast, default, -, -, PCLKC3_0
   sram_b_dq[4], K25, 3, LVCMOS25, inout, "sram_clk, sram_clk_capture", fast, default, -, -, GR_PCLK3_0
   sram_b_dq[5], J26, 3, LVCMOS25, inout, "sram_clk, sram_clk_capture", fast, default, -, -, -
   sram_b_dq[6], K24, 3, LVCMOS25, inout, "sram_clk, sram_clk_capture", fast, default, -, -, GR_PCLK3_1
   sram_b_dq[7], L24, 3, LVCMOS25, inout, "sram_clk, sram_clk_capture", fast, default, -, -, -
   sram_b_dq[8], L25, 3, LVCMOS25, inout, "sram_clk, sram_clk_capture", fast, default, -, -, -
   sram_b_dq[9], M26, 3, LVCMOS25, inout, "sram_clk, sram_clk_capture", fast, default, -, -, -
   sram_b_dq[10], K26, 3, LVCMOS25, inout, "sram_clk, sram_clk_capture", fast, default, -, -, -
   sram_b_dq[11], L26, 3, LVCMOS25, inout, "sram_clk, sram_clk_capture", fast, default, -, -, -
   sram_b_dq[12], N26, 3, LVCMOS25, inout, "sram_clk, sram_clk_capture", fast, default, -, -, -
   sram_b_dq[13], N25, 3, LVCMOS25, inout, "sram_clk, sram_clk_capture", fast, default, -, -, VREF1_3
   sram_b_dq[14], N24, 3, LVCMOS25, inout, "sram_clk, sram_clk_capture", fast, default, -, -, -
   sram_b_dq[15], M24, 3, LVCMOS25, inout, "sram_clk, sram_clk_capture", fast, default, -, -, -
   sram_b_bw_n[0], P23, 3, LVCMOS25, out, "sram_clk", fast, default, -, -, -
   sram_b_bw_n[1], P22, 3, LVCMOS25, out, "sram_clk", fast, default, -, -, -
   sram_b_clk, P21, 3, LVCMOS25, out, "sram_clk", fast, default, -, -, -
   sram_b_ce_n, N23, 3, LVCMOS25, out, "sram_clk", fast, default, -, -, -
   sram_b_we_n, R23, 3, LVCMOS25, out, "sram_clk", fast, default, -, -, -
   sram_b_adv_ld_n, T22, 3, LVCMOS25, out, "sram_clk", fast, default, -, -, -
   sram_b_oe_n, R21, 3, LVCMOS25, out, "sram_clk", fast, default, -, -, -
   sram_b_bw_n[2], T23, 3, LVCMOS25, out, "sram_clk", fast, default, -, -, -
   sram_b_bw_n[3], V23, 3, LVCMOS25, out, "sram_clk", fast, default, -, -, -
   sram_b_dq[16], U22, 3, LVCMOS25, inout, "sram_clk, sram_clk_capture", fast, default, -, -, -
   sram_b_dq[17], U21, 3, LVCMOS25, inout, "sram_clk, sram_clk_capture", fast, default, -, -, -
   sram_b_dq[18], U23, 3, LVCMOS25, inout, "sram_clk, sram_clk_capture", fast, default, -, -, -
   sram_b_dq[19], W23, 3, LVCMOS25, inout, "sram_clk, sram_clk_capture", fast, default, -, -, -
   sram_b_dq[20], V21, 3, LVCMOS25, inout, "sram_clk, sram_clk_capture", fast, default, -, -, -
   sram_b_dq[21], W22, 3, LVCMOS25, inout, "sram_clk, sram_clk_capture", fast, default, -, -, -
   sram_b_dq[22], W21, 3, LVCMOS25, inout, "sram_clk, sram_clk_capture", fast, default, -, -, -
   sram_b_dq[23], T24, 3, LVCMOS25, inout, "sram_clk, sram_clk_capture", fast, default, -, -, -
   sram_b_dq[24], U24, 3, LVCMOS25, inout, "sram_clk, sram_clk_capture", fast, default, -, -, -
   sram_b_dq[25], R24, 3, LVCMOS25, inout, "sram_clk, sram_clk_capture", fast, default, -, -, -
   sram_b_dq[26], P24, 3, LVCMOS25, inout, "sram_clk, sram_clk_capture", fast, default, -, -, -
   sram_b_dq[27], P25, 3, LVCMOS25, inout, "sram_clk, sram_clk_capture", fast, default, -, -, -
   sram_b_dq[28], P26, 3, LVCMOS25, inout, "sram_clk, sram_clk_capture", fast, default, -, -, -
   sram_b_dq[29], T25, 3, LVCMOS25, inout, "sram_clk, sram_clk_capture", fast, default, -, -, -
   sram_b_dq[30], R26, 3, LVCMOS25, inout, "sram_clk, sram_clk_capture", fast, default, -, -, -
   sram_b_dq[31], V26, 3, LVCMOS25, inout, "sram_clk, sram_clk_capture", fast, default, -, -, -
   sram_b_addr[0], U25, 3, LVCMOS25, out, "sram_clk", fast, default, -, -, -
   sram_b_addr[1], U26, 3, LVCMOS25, out, "sram_clk", fast, default, -, -, -
   sram_b_addr[2], T26, 3, LVCMOS25, out, "sram_clk", fast, default, -, -, -
   sram_b_addr[3], V24, 3, LVCMOS25, out, "sram_clk", fast, default, -, -, -
   sram_b_addr[4], W26, 3, LVCMOS25, out, "sram_clk", fast, default, -, -, -
   sram_b_addr[5], W24, 3, LVCMOS25, out, "sram_clk", fast, default, -, -, LRC_GPLL0C_IN
   sram_b_addr[6], K22, 2, LVCMOS25, out, "sram_clk", fast, default, -, -, GR_PCLK2_1
   sram_b_addr[7], J23, 2, LVCMOS25, out, "sram_clk", fast, default, -, -, -
   sram_b_addr[8], M21, 2, LVCMOS25, out, "sram_clk", fast, default, -, -, GR_PCLK2_0
   sram_b_addr[9], M23, 2, LVCMOS25, out, "sram_clk", fast, default, -, -, -
   sram_b_addr[10], K23, 2, LVCMOS25, out, "sram_clk", fast, default, -, -, PCLKT2_1
   sram_b_addr[11], L23, 2, LVCMOS25, out, "sram_clk", fast, default, -, -, PCLKC2_1
   sram_b_addr[12], N21, 2, LVCMOS25, out, "sram_clk", fast, default, -, -, PCLKT2_0
   sram_b_addr[13], N22, 2, LVCMOS25, out, "sram_clk", fast, default, -, -, PCLKC2_0
   sram_b_addr[14], H21, 2, LVCMOS25, out, "sram_clk", fast, default, -, -, -
   sram_b_addr[15], H23, 2, LVCMOS25, out, "sram_clk", fast, default, -, -, -
   sram_b_addr[16], L22, 2, LVCMOS25, out, "sram_clk", fast, default, -, -, -
   sram_b_addr[17], E23, 2, LVCMOS25, out, "sram_clk", fast, default, -, -, -
   sram_b_addr[18], F24, 2, LVCMOS25, out, "sram_clk", fast, default, -, -, -
   asic0_lane[0], C2, 7, LVDS, out, "link_sclk[0], link_eclk[0]", -, -, -, C1, ULC_GPLL0T_IN
   asic0_lane[1], D4, 7, LVDS, out, "link_sclk[0], link_eclk[0]", -, -, -, D3, -
   asic0_lane[2], F2, 7, LVDS, out, "link_sclk[0], link_eclk[0]", -, -, -, F1, -
   asic0_lane[3], F5, 7, LVDS, out, "link_sclk[0], link_eclk[0]", -, -, -, F4, -
   asic0_clk, D2, 7, LVDS, out, "link_sclk[0], link_eclk[0]", -, -, -, E1, -
   asic0_ret, J6, 7, LVDS, in, "link_sclk[0]", -, -, 100 ohm, K6, -
   asic1_lane[0], C25, 2, LVDS, out, "link_sclk[1], link_eclk[1]", -, -, -, C26, URC_GPLL0T_IN
   asic1_lane[1], D23, 2, LVDS, out, "link_sclk[1], link_eclk[1]", -, -, -, D24, -
   asic1_lane[2], F25, 2, LVDS, out, "link_sclk[1], link_eclk[1]", -, -, -, F26, -
   asic1_lane[3], F22, 2, LVDS, out, "link_sclk[1], link_eclk[1]", -, -, -, F23, -
   asic1_clk, D25, 2, LVDS, out, "link_sclk[1], link_eclk[1]", -, -, -, E26, -
   asic1_ret, J21, 2, LVDS, in, "link_sclk[1]", -, -, 100 ohm, K21, -
   reset_n, AA22, 4, LVCMOS33, in, "async", -, -, up, -, -
   spi_sclk, AA23, 4, LVCMOS33, in, "core_clk", -, -, -, -, -
   spi_cs_n, AB24, 4, LVCMOS33, in, "core_clk", -, -, up, -, -
   spi_mosi, AA24, 4, LVCMOS33, in, "core_clk", -, -, -, -, -
   spi_miso, AB25, 4, LVCMOS33, tristate, "core_clk", slow, 8 mA, -, -, -
   irq_n, AA25, 4, LVCMOS33, out, "core_clk", slow, 8 mA, -, -, -
   asic_reset_n[0], AE25, 4, LVCMOS33, out, "core_clk", slow, 8 mA, -, -, -
   asic_reset_n[1], AD25, 4, LVCMOS33, out, "core_clk", slow, 8 mA, -, -, -
   led[0], AF25, 4, LVCMOS33, out, "core_clk", slow, 8 mA, -, -, -
   led[1], AE26, 4, LVCMOS33, out, "core_clk", slow, 8 mA, -, -, -
   led[2], AD26, 4, LVCMOS33, out, "core_clk", slow, 8 mA, -, -, -
   led[3], AC26, 4, LVCMOS33, out, "core_clk", slow, 8 mA, -, -, -
   led[4], AB26, 4, LVCMOS33, out, "core_clk", slow, 8 mA, -, -, -
