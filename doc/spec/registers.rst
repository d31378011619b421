Registers and resets
====================

SPI port
--------

The host reaches every register and table through one SPI port. The pins are oversampled by ``core_clk``,
so the port adds no clock domain. SCLK is at most 10 MHz, in mode 0 (data sampled on the rising edge) and
most significant bit first. SCLK, CS_n and MOSI pass through the same two synchronizer stages, so MOSI is
sampled as it stood within one core cycle of the SCLK edge. MISO changes just after each detected rising
edge, which gives the host almost a whole SCLK period of setup (at 10 MHz, about 60 ns after the 27 to 40 ns
of synchronizer and output delay).

A frame starts when CS_n falls.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Write frame
     - Read frame
   * - 0
     - opcode 0x02
     - opcode 0x03
   * - 1, 2
     - word address, high byte first
     - word address, high byte first
   * - 3
     - first data word begins
     - turnaround byte, ignored
   * - then
     - 32-bit words, most significant byte first
     - 32-bit words on MISO

The address steps by one after every word, so a frame can fill a table or a map. Any other opcode makes the
port ignore the rest of the frame. A read is issued on the bus as soon as the previous word starts to shift
out, so the unit has 31 SCLK periods to answer, far more than the 16 core cycles it may take.

Register bus
------------

The SPI port drives one bus that every unit sees: ``bus_addr``, ``bus_wdata`` and one-cycle ``bus_wr`` or
``bus_rd`` pulses. The unit that owns the address answers with ``bus_ack`` and ``bus_rdata`` within 16
cycles, and every other unit drives zero, so the answers are ORed. A request that nobody acknowledges within
32 cycles reads as 0xDEADBEEF and increments the bus error count.

The bus spans the die, so each unit takes the request through a register stage of its own and returns its
answer through one, and the ORed answer is registered once more at the port. A unit that answers in 16
cycles is therefore seen by the port after 19, inside the timeout.

.. list-table:: Windows (32-bit word addresses)
   :header-rows: 1

   * - Window
     - Unit
   * - 0x0000-0x00FF
     - global registers (below)
   * - 0x0100-0x01FF
     - ingress links, 0x40 words each
   * - 0x0200-0x03FF
     - session table and flow map
   * - 0x0400-0x07FF
     - reorder configuration
   * - 0x0800-0x0BFF
     - reorder counters
   * - 0x0C00-0x0CFF
     - SRAM port
   * - 0x0D00-0x0DFF
     - read DMA
   * - 0x1000-0x13FF, 0x1400-0x17FF
     - profile buffers of channels 0 and 1
   * - 0x2000-0x23FF, 0x2400-0x27FF
     - codeword builders of channels 0 and 1
   * - 0x4000-0x5FFF, 0x6000-0x7FFF
     - bit-loading maps of channels 0 and 1
   * - 0x8000-0x80FF, 0x8100-0x81FF
     - ASIC link framers of channels 0 and 1
   * - 0x9000-0x9FFF
     - latency monitor

Global registers
----------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x52504859
     - "RPHY"
   * - 0x01
     - VERSION
     - RO
     - 0x00010000
     -
   * - 0x02
     - SCRATCH
     - RW
     - 0
     -
   * - 0x03
     - SOFT_RESET
     - WO
     - 0
     - one bit per domain, pulses that domain's reset: 0 core, 1 gtx, 2 to 5 rx0 to rx3, 6 sram, 7 and 8
       link0 and link1
   * - 0x04
     - RESET_STATUS
     - RO
     - 0x1FF
     - one bit per domain, set while it is in reset, same order
   * - 0x05
     - IRQ_STATUS
     - RW1C
     - 0
     - latched events; a bit written with 1 clears, unless its event fires in the same cycle
   * - 0x06
     - IRQ_MASK
     - RW
     - 0
     - IRQ_n is asserted while any unmasked status bit is set
   * - 0x07
     - THROTTLE
     - RW
     - 0
     - bits 3:0, SRAM cycles in every 10 on which the arbiter idles
   * - 0x08
     - TIME
     - RO
     -
     - bits 15:0, the microsecond time base, cleared by a board reset only
   * - 0x09
     - BUS_ERRORS
     - RO
     - 0
     - requests that timed out
   * - 0x0A
     - STATUS
     - RO
     -
     - bits 3:0 PLL locked (core, SRAM, link 0, link 1), 7:4 link up, 9:8 ASIC timing locked
   * - 0x0C
     - LED
     - RW
     - 0
     - bit 31 takes the LEDs from bits 4:0; otherwise they show ASIC timing, link up, PLL lock and power

The ASIC resets are held from each framer's CONTROL register and the PHY reset from the first ingress
link's window, so that each unit knows when its far end is held.

The interrupt events are, by bit: 3:0 link down, 7:4 link up, 9:8 ASIC timing lost, 11:10 ASIC timing
regained, 12 bus timeout.

Resets
------

A board reset (``reset_n``) or the loss of lock of any PLL resets every domain. Each domain also has its own
reset, which the host pulses through SOFT_RESET, asserted asynchronously and released on the domain's own
clock. The soft reset is stretched to 16 core cycles by a counter that only the board reset clears, so the
host can reset the core domain itself. An RX domain is also held in reset while the ingress unit reports
its RXC stopped, and leaves it on its own clock after RXC has been stable for 100 us.

Configuration lives in the core domain. It survives every reset except a board reset and a core reset, so no
link or timing event needs the host. A core reset keeps the maps, SESSION_ID and FLOW_PROFILE, which sit in
RAM, and returns every other register to its reset value. The time base (TIME) is the exception. Only a board
reset restarts it, and it counts on through a core reset, because each link copies it into its RX domain as
a Gray code, which must never change more than one bit at a time. A core reset also resets the SPI port, so
the host must wait for RESET_STATUS bit 0 to clear, about 1 us, and then reconfigure. The reorder engine clears its RAMs for about
110 us after a core reset, and the SPI port must not write its table until then.

Every clock crossing resets both of its sides together through a request and acknowledge handshake, and a
domain leaves reset only after the far side has acknowledged. A side whose clock has stopped acknowledges
from its asynchronous reset, so no domain waits for a stopped clock. While a domain is in reset, every port
facing it shows not-ready.
