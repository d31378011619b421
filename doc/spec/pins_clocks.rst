Pins and clocks
===============

The pins, banks and I/O settings are given in the Pin and bank plan, and the clocks, PLL settings and
resets in the Clock and reset plan. Both are hand-off documents of their own, and the pin table and
the clock plan in them are what the checks below compare with the constraints. Every external
interface has a timing budget, either below or in the unit section that owns the interface.

I/O timing budgets
------------------

.. csv-table:: Where each budget is given
   :header: Interface, Budget

   RGMII receive and transmit, below
   "SRAM banks A and B: address and control out, write data, read data on ``sram_clk_capture``", Interface timing in the SRAM controller section
   "ASIC lanes of both channels, lane skew against the ASIC's receive window", Output timing in the ASIC link section
   ASIC return pairs, below
   SPI host port, below
   MDIO and MDC, below
   "``ref_clk``, ``reset_n``, ``irq_n``, ``phy_reset_n``, ``asic_reset_n``, ``led``", "none, the pins are a PLL reference, asynchronous or static"

Every figure is in nanoseconds. A figure marked assumed is not measured and must be replaced by the
data sheet of the part on the board or by the board's extraction. Every other figure follows from the
RTL and the clock plan, or from the interface's standard where a row names it.

Routed figures are not available for any of these pins. nextpnr models neither the pad buffers nor the
setup, hold and clock-to-out of the I/O registers and DDR cells, which carry every RGMII, SRAM and ASIC
lane pin. For a pin whose first or last register is in the fabric (SPI, MDIO, the return pairs and the
other ``core_clk`` pins) it reports, per clock, only the largest routed delay from any input buffer to
a register and from a register to any output buffer (the ``Max delay <async>`` lines of its log). The
run records of the full image keep the per-clock frequencies only, so the rows below that a routed
delay would settle are assumed.

RGMII
~~~~~

We assume the PHYs run with their internal receive clock delay on and their transmit clock delay off
(RGMII-RXID). Each PHY must be strapped or set over MDIO that way.

.. csv-table:: RGMII receive, at the FPGA pins
   :header: Term, Setup, Hold

   PHY output with internal RXC delay (RGMII 2.0 minimum), 1.2, 1.2
   Board skew RXC to RXD and RX_CTL (assumed), -0.1, -0.1
   "IDDRX1F at the pin, RXC through its PCLKT pin and primary clock, DELAYG at ``DATA_DELAY`` 0 (assumed)", -0.5, -0.8
   Margin, 0.6, 0.3

The IDDRX1F row is the one that decides this budget. The data inputs pass through DELAYG with no delay
set, so the insertion delay of RXC from its PCLKT pin to the IDDRX1F moves the capture edge later and
eats hold. The row must come from the vendor's figures for this capture mode, and ``DATA_DELAY`` must be
raised if they show less hold than the PHY gives.

.. csv-table:: RGMII transmit, at the PHY pins
   :header: Term, Setup, Hold

   Shift of ``gtx_clk90`` against ``gtx_clk`` (a quarter of 8 ns), 2.0, 2.0
   Output skew between ODDRX1F pins on one primary clock (assumed), -0.3, -0.3
   PLL output phase error (assumed), -0.1, -0.1
   Board skew TXC to TXD and TX_CTL (assumed), -0.1, -0.1
   PHY input requirement without internal TX delay (RGMII 2.0 minimum), -1.0, -1.0
   Margin, 0.5, 0.5

ASIC return pairs
~~~~~~~~~~~~~~~~~

The return line runs at 25 Mb/s, a 40 ns bit, and carries no clock. The framer samples it with
``link_sclk[c]`` (8 ns) through a two-stage synchronizer, restarts its bit phase on every edge and
takes the bit from the third sample after the edge. The first sample that sees an edge falls 0 to 8 ns
after it, so the bit is taken 16 to 24 ns into the bit that the edge starts, and every 40 ns of
``link_sclk[c]`` after that while no edge comes. The sync field (``101100``) ends in two zeros and every
message starts with a one, so at most 28 bits pass without an edge, and the last of them is sampled 27
bits after the edge that the sampling follows.

.. csv-table:: Return pair sampling, each side of the sample
   :header: Term, Bit start to sample, Sample to bit end

   Sample position after the edge (40 ns bit), 16.0, 16.0
   "Rate difference over 27 bits, ASIC bit clock against ``ref_clk`` (assumed 200 ppm)", -0.2, -0.2
   ASIC output jitter and duty-cycle distortion (assumed), -2.0, -2.0
   Difference of rising and falling delay through the LVDS input (assumed), -0.5, -0.5
   Margin, 13.3, 13.3

The line reaches one register only, so board length and the routed input delay shift every edge alike
and take nothing from the margin.

SPI host port
~~~~~~~~~~~~~

The host runs SPI mode 0 at up to 10 MHz, a 100 ns SCLK period. The port has no clock of its own.
SCLK, CS_n and MOSI pass through the same two ``core_clk`` stages (13.3 ns), and MOSI is taken at the
first ``core_clk`` edge that sees SCLK high, which is 0 to 13.3 ns after SCLK rises at the pin. MOSI
must therefore be stable from the SCLK rise until 13.3 ns after it. The host changes MOSI on the
falling edge, half a period away on either side.

.. csv-table:: MOSI at the FPGA pins, against the SCLK rise
   :header: Term, Setup, Hold

   Half SCLK period from the host's falling edge, 50.0, 50.0
   Host MOSI output delay after SCLK falls (assumed 0 to 10), -10.0, 0.0
   Latest sampling edge after the SCLK rise (one ``core_clk`` cycle), 0.0, -13.3
   Board skew SCLK to MOSI (assumed), -0.5, -0.5
   Routed delay difference from the two pins to their first registers (assumed), -2.0, -2.0
   Margin, 37.5, 34.2

The same sampling sets the other host requirements. SCLK must stay high and low for at least 16 ns
each (one ``core_clk`` cycle and both skews), CS_n must fall at least 16 ns before the first SCLK rise
of a frame, because a rise seen in the same ``core_clk`` cycle as the falling CS_n is not taken, and
CS_n must stay low for at least 16 ns after the last SCLK rise.

The port loads MISO two to three ``core_clk`` cycles (26.7 to 40.0 ns) after SCLK rises at the pin,
so each bit changes just after the host has sampled the one before, and the host samples it at the next
SCLK rise.

.. csv-table:: MISO at the host, against the SCLK rise that samples it
   :header: Term, Setup, Hold

   SCLK period, 100.0, 0.0
   MISO register load after the SCLK rise at the FPGA pin, -40.0, 26.7
   "Register to pad, routing and LVCMOS33 at 8 mA slow slew (assumed 3 to 10)", -10.0, 3.0
   Board flight of SCLK to the FPGA and MISO back (assumed 0.5 each way), -1.0, 1.0
   Host setup and hold (assumed), -5.0, -5.0
   Margin, 44.0, 25.7

MISO is driven only while CS_n is low. Its output enable is taken from the CS_n pin through two
LUTs, without a register, so the line is released within a pad-to-pad delay of CS_n rising and not
two to three ``core_clk`` cycles later, when the host may have selected another slave on the same
line. nextpnr times the fabric part of that path but neither I/O buffer.

.. csv-table:: MISO released or driven after CS_n changes at the FPGA pin
   :header: Term, Delay

   CS_n input buffer (assumed), 3.0
   "Two LUTs and their routing (2.10 routed in the image on seed 4)", 5.0
   "MISO output buffer, LVCMOS33 at 8 mA slow slew (assumed)", 7.0
   Total, 15.0

MDIO and MDC
~~~~~~~~~~~~

The MDIO master divides ``core_clk`` by 30, so MDC runs at 2.5 MHz with 200 ns high and 200 ns low.
That is the fastest MDC that IEEE 802.3 clause 22 allows (400 ns period, 160 ns high and low at
least), so a reference oscillator that runs fast puts the period below 400 ns by its own error in ppm.
The PHYs must therefore accept MDC at 2.5 MHz plus the oscillator's tolerance. MDC and MDIO leave
from fabric registers on ``core_clk``, and MDIO changes on the same
``core_clk`` edge that drives MDC low. In a write the PHY takes MDIO on the MDC rise, half a period
later, and clause 22 asks for 10 ns of setup and hold there.

.. csv-table:: MDIO written by the FPGA, at the PHY pins
   :header: Term, Setup, Hold

   MDIO change to MDC rise and MDC rise to the next change, 200.0, 200.0
   "MDC to MDIO skew through routing, pads and the board (assumed)", -3.5, -3.5
   PHY setup and hold (IEEE 802.3 clause 22), -10.0, -10.0
   Margin, 186.5, 186.5

In a read the PHY drives MDIO 0 to 300 ns after each MDC rise (clause 22). The FPGA takes the bit
from its two-stage MDIO synchronizer on the edge that raises the next MDC, so it samples the pin two
``core_clk`` cycles (26.7 ns) before that rise, 373.3 ns after the rise that launched the bit.

.. csv-table:: MDIO read by the FPGA, against the MDC register edge
   :header: Term, Setup, Hold

   Sample after the launching MDC rise and before the next one, 373.3, 26.7
   PHY output delay (IEEE 802.3 clause 22: 0 to 300), -300.0, 0.0
   "MDC out and MDIO back through routing, pads and the board (assumed 2.5 to 9)", -9.0, 2.5
   Margin, 64.3, 29.2

Core port list
--------------

``rphy_top`` contains only ``clock_gen`` and ``rphy_core``. ``rphy_core`` takes every clock
from ``clock_gen``, ``pll_locked``, ``reset_n`` and every top-level pin under its top-level
name and direction. The inouts (``sram_a_dq``, ``sram_b_dq`` and ``mdio``) pass through as
inouts, and the unit that owns each interface instantiates its tristates, DDR cells and
delays. LVDS ports are single bits because the I/O buffer makes the complement.

.. csv-table:: Ports of rphy_core beyond the top-level pins
   :header: Port, Direction, Width, Meaning

   ``core_clk``, in, 1, 75 MHz core clock
   ``gtx_clk``, in, 1, 125 MHz RGMII transmit clock
   ``gtx_clk90``, in, 1, ``gtx_clk`` delayed by 90 degrees for the forwarded TXC
   ``sram_clk``, in, 1, 133.33 MHz SRAM clock
   ``sram_clk_capture``, in, 1, SRAM read capture clock at ``CAPTURE_PHASE``
   ``link_eclk``, in, 2, 250 MHz edge clock per channel for ODDRX2F only
   ``link_sclk``, in, 2, 125 MHz link clock per channel
   ``pll_locked``, in, 4, "core, SRAM, link 0 and link 1 ready, asynchronous"
   ``reset_n``, in, 1, "board reset, asynchronous, active low"

Checks
------

``flow/pin_check.py`` compares the constraints with the ports of ``rphy_top``, with the pin
table of the Pin and bank plan and with the package in the Trellis database. It fails on a port bit
without exactly one location or without an I/O standard, on any column of the table that disagrees
with the constraints or the package (pin, bank, standard, direction, slew, drive, pull or
termination, complement and pin function), on a bank whose pin counts or VCCIO in the bank table
differ from the constraints and the package, on a pin used twice or missing from the package, on an
LVDS port off a true A pin or with its complement in use, on a clock input without a frequency, and
on a bank with two VCCIO levels. ``make clock-table`` fails when a ``FREQUENCY`` line of the
constraints and the clock plan of the Clock and reset plan differ, and ``flow/timing_report.py``
takes its targets from the same clock plan.
