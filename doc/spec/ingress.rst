Ingress
=======

The ingress unit receives DEPI traffic on four RGMII links and writes every accepted payload into its
link's ring in SRAM. Each link has its own receiver in its PHY's receive clock, a parser that checks the
headers as the bytes arrive, and a link FIFO that carries the PSP payload into the core domain cut-through.
In the core domain one write DMA serves all four link FIFOs, looks each packet's session ID up in the
session table, writes the payload into the link's ring, and hands a descriptor to the reorder engine once
the packet ended good and both SRAM banks have retired its last word. A small transmitter per link sends
PAUSE frames when its link FIFO fills, and an MDIO master gives the host access to the PHYs.

Receive path
------------

Each PHY runs in RGMII-ID mode and delays RXC by about 2 ns inside the PHY, so data and control are centred
on the clock at the FPGA pins. This mode is an assumption that the board and the PHY strapping must meet,
and the receive timing budget in the Pins and clocks section rests on it. RXC enters on its PCLKT pin and
clocks the link's own domain (``rx_clk[i]``). RXD and RX_CTL pass a DELAYG, whose ``DATA_DELAY`` parameter
offsets the insertion delay of RXC through its primary clock, and an IDDRX1F. The rising-edge nibble is the
low half of the byte. Only 1000 Mb/s is supported, one byte per RXC cycle.

Between frames (RX_CTL low on both edges) the PHY sends its link status on RXD: bit 0 is link up, bits 2:1
are the speed (``10`` for 1000 Mb/s) and bit 3 is full duplex. A link counts as up when it shows link up at
1000 Mb/s. While it is not up, frames are dropped and counted (``RX_LINK_DOWN``). The host can set
``ignore_inband`` for PHYs that do not send the status.

A clock-loss detector in the core domain watches bit 2 of a free-running counter on RXC. When that bit has
not moved for 2 us, ``rx_stopped`` is set. It is cleared only after RXC has run for ``STABLE_US`` (100 us)
without a gap. The reset controller holds the RX domain in reset while ``rx_stopped`` is set. Note that
``rx_stopped`` is also set by a core reset, so every link restarts its RX domain 100 us after the core
leaves reset.

Parser
~~~~~~

The parser works on the byte stream as it arrives. It finds the SFD after one or more preamble bytes,
computes the FCS over the whole frame, and checks the headers at fixed offsets from the start of the IPv4
header, after an optional 802.1Q tag. The first failed check names the frame's drop reason. A frame that
fails a header check never enters the link FIFO. Once the last byte of the DEPI sub-layer header has passed
all checks, the parser writes the head word and then streams the PSP payload, segment table first. The
payload length is the IPv4 total length less 40, so Ethernet padding is never written.

.. list-table:: Header checks (offsets from the first byte of the IPv4 header)
   :header-rows: 1

   * - Field
     - Rule
     - Counter
   * - destination MAC
     - equals the link's ``MAC`` register
     - ``RX_MAC``
   * - EtherType
     - 0x0800, or 0x8100 followed by 0x0800
     - ``RX_ETHERTYPE``
   * - IPv4 byte 0
     - 0x45 (version 4, no options)
     - ``RX_IP_HEADER``
   * - IPv4 total length
     - 40 to 1,500 (a PSP payload of at most 1,460 bytes)
     - ``RX_LENGTH``
   * - IPv4 flags and fragment offset
     - MF clear and offset zero
     - ``RX_IP_HEADER``
   * - IPv4 protocol
     - 17
     - ``RX_IP_HEADER``
   * - IPv4 header checksum
     - the ones' complement sum of the header is 0xFFFF
     - ``RX_IP_CHECKSUM``
   * - UDP destination port
     - 1701
     - ``RX_UDP_PORT``
   * - UDP length
     - IPv4 total length less 20
     - ``RX_LENGTH``
   * - L2TPv3 flags and version (offsets 28, 29)
     - T bit clear, version 3
     - ``RX_L2TP``
   * - L2TPv3 session ID (offsets 32 to 35)
     - any; looked up by the write DMA
     - ``DMA_SESSION``
   * - DEPI byte 0 (offset 36)
     - V clear, S set; flow ID in bits 2:0
     - ``RX_DEPI``
   * - DEPI bytes 1 to 3
     - segment count N, then the sequence number
     -
   * - receive error
     - RX_ER seen before the last byte of the DEPI sub-layer header, or a byte other than 0x55 before
       the SFD
     - ``RX_ERROR``

The UDP checksum is not checked. A frame that has passed the header checks ends with an end word whose
status is decided by these checks, in this order of priority:

.. list-table:: End status
   :header-rows: 1

   * - Condition
     - Status
     - Counter
   * - a payload word found the link FIFO full
     - ``END_ABORTED``
     - ``RX_OVERFLOW``
   * - RX_ER during the frame
     - ``END_BAD``
     - ``RX_ERROR``
   * - FCS wrong
     - ``END_BAD``
     - ``RX_FCS``
   * - frame shorter than 64 or longer than 1,522 bytes, or fewer than four bytes after the payload
     - ``END_BAD``
     - ``RX_LENGTH``
   * - segment table wrong (below)
     - ``END_BAD``
     - ``RX_TABLE``
   * - none of these
     - ``END_GOOD``
     - ``RX_GOOD``

The segment table holds N big-endian entries ``{B, E, length[13:0]}``. It is wrong when N is 0, when the
payload ends inside the table, when an entry other than the first has B clear, when an entry other than
the last has E clear, or when 2N plus the sum of the lengths differs from the payload length. The end word
carries ``first_cont`` (entry 0 has B clear), ``last_open`` (entry N-1 has E clear) and ``last_off``, the
byte offset of the last segment, which is 2N plus the sum of the first N-1 lengths. For example, a payload
of 750 bytes with the entries (B=0, E=1, 5), (1, 1, 700) and (1, 0, 39) is good, with ``first_cont`` and
``last_open`` set and ``last_off`` = 6 + 5 + 700 = 711.

Parser timing
~~~~~~~~~~~~~

The RX domain of a link holds the capture registers, the parser and the write side of the link FIFO.
The parse stays there rather than behind the FIFO, because the core domain has the least timing margin
of the image. A byte reaches the parser two cycles after its capture edge, first in the capture register
and then in the parser's input register. Every compare that the checks make on a byte is made on the way into the input
register and loaded with the byte as a flag: the preamble and SFD values, the fixed header values, each
byte of the link's MAC and both bytes of the expected UDP length. The flags add no cycle, and no path
into the drop flag, the state or the FIFO word passes through a byte compare. For example, the first
byte of the destination MAC is judged by the flag ``mac_hit[0]``, which was loaded from a compare with
the ``MAC`` register in the same cycle as the byte itself. The byte's share of the CRC step is also
worked out on the way into the input register. The step is linear in the CRC register and the byte, so
the CRC register is then updated from two registers and never from the byte itself.

The frame flags that enable most of the parser's registers are registers themselves, loaded a cycle
ahead from the next state and from the valid bit and byte on their way into the input register. They
hold the same values as the state decode would, cycle for cycle, and simulation stops if they ever
differ.

.. list-table:: Frame flags
   :header-rows: 1

   * - Flag
     - Set while
   * - ``in_frame``
     - the state is FRAME and the byte is valid
   * - ``frame_start``
     - the state is PREAMBLE and the valid byte is the SFD
   * - ``frame_end``
     - the state is FRAME or DISCARD and the valid bit has fallen

A preamble that stops without an SFD ends no frame and makes no event.

A few results are taken a cycle after the byte they depend on, where the frame leaves room for it.

* The IPv4 header checksum is judged on IPv4 byte 21, from a compare registered on byte 20.
* The head word is decided on the byte before it. No check ends on that byte, so only a receive error
  there can still stop the head word.
* A head word that the link FIFO refused marks the frame dropped a cycle later. Only the frame end
  reads the mark, and it is at least four bytes away.
* The segment table's verdict is registered a cycle after its last entry, and the FCS always follows.
* The FCS is compared in four registered parts in the cycle after the frame end, which is the cycle
  that decides the end status. No byte enters the CRC register between the frame end and the next SFD,
  so the parts still describe the frame that ended.

None of these steps moves the capture latency or the cycle in which a released RX domain takes its
first frame.

Link FIFO
~~~~~~~~~

The link FIFO is an ``afifo`` of 1,024 words of 72 bits in four block RAMs, written in ``rx_clk[i]`` and
read in ``core_clk``. Its words follow the link FIFO format of the specification: a head word (session,
sequence number, flow), data words of up to eight bytes with the byte count in ``spare[2:0]``, and an end
word (status, payload length, arrival time, fragment flags). Lanes above the count are zero. The arrival
time is ``now_us`` when the frame ended, carried into ``rx_clk[i]`` as Gray code.

The parser writes at most one word per cycle and never waits. When the FIFO is full, a head word is not
written and the frame is dropped (``RX_OVERFLOW``). A data word that is not taken ends the frame as
``END_ABORTED``; its later data words are dropped, and the end word waits for room. A new frame that finds
an end word still waiting is dropped as well. A reset of the link FIFO empties it, so a frame that had
started is dropped on the RX side (``RX_CUT``) and closed as aborted by the write DMA.

Counter events cross into the core as a toggle with a code that stays steady until the next event. The
parser spaces them at least eight cycles apart, so a run of frames shorter than eight bytes merges its
events and is undercounted. The toggle and its code are left out of the RX domain's reset, because a
toggle cleared by a reset of that domain alone would reach the core as one more event. The transmitter's
toggle for PAUSE frames sent is left out of the ``gtx_clk`` reset for the same reason. The parser's
spacing is left out as well, because an event that waits behind the previous one belongs to a frame
that has already ended. The parser raises a frame's event seven RXC cycles after RX_CTL falls at the
pins, and only a reset within that time can lose the count of a frame that has ended. On the core side
the synchronizer of each toggle and its last level keep running through the core reset, so the first
cycle after it compares against the toggle's present level, and a level left from before the reset
counts as no event. An event that waits in the parser while RXC is stopped fires when RXC returns, and
a core reset in between would otherwise count it after the reset. The core reset sets ``rx_stopped``,
which holds the RX domain until RXC has run for ``STABLE_US``, and the core takes a link's RX events only
once ``rx_stopped`` has fallen after its reset. The parser is held until then and raises no event of its
own, so a core reset drops the event of every frame that ended before it, whether or not RXC runs, and a
reset of the RX domain alone keeps it.

A frame on the line while its RX domain is held is lost and counted once at most (``RX_CUT``,
``RX_LINK_DOWN`` or ``RX_ERROR``), and a frame whose first byte is sampled on the release edge or later
is received.

PAUSE transmitter
-----------------

The transmitter of each link runs on ``gtx_clk`` and is idle except for PAUSE frames. TXD and TX_CTL leave
through ODDRX1F, and TXC is forwarded from ``gtx_clk90`` by an ODDRX1F with fixed data, so TXC is centred
on the data (the PHY's TX delay is off). The link FIFO's read-side count is compared in the core with two
water marks. When it reaches ``high_water`` the transmitter sends a PAUSE frame (to 01-80-C2-00-00-01, from
the link's MAC, opcode 1) with the configured quanta, and repeats it every half quanta while the count
stays above ``low_water``. When the count falls to ``low_water`` it sends one PAUSE with zero quanta.
``TX_PAUSE`` counts a frame on the edge at which the TXD and TX_CTL output registers take its last FCS
byte, read from the register that drives TX_CTL, so a reset cannot cut a counted frame.

With the default marks of 512 and 256 words, a FIFO at high water still has 512 words (4 KB) free. After a
PAUSE leaves, the link partner may still finish a frame of 1,522 bytes and react within 512 bit times, and
the PAUSE itself takes 84 bytes of line time, so less than 2 KB arrives after the mark. A burst of 4 Gb/s
spread over four links builds about 2.6 KB per link, which stays below the mark and sends no PAUSE.

Registers and counters of a link
--------------------------------

Link i owns the words 0x0100 + 0x40i to 0x013F + 0x40i. Reads of unused words return zero.

.. list-table:: Link registers (word offsets in the link's window)
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``MAC_HIGH``
     - R/W
     - 0
     - bits 15:0 hold the first two bytes of the link's MAC on the wire
   * - 0x01
     - ``MAC_LOW``
     - R/W
     - 0
     - the last four bytes of the MAC, first byte in bits 31:24
   * - 0x02
     - ``CONTROL``
     - R/W
     - 0x0200_0001
     - bit 0 PAUSE enable, bit 1 ``ignore_inband``, bits 31:16 PAUSE quanta
   * - 0x03
     - ``WATER``
     - R/W
     - 0x0100_0200
     - bits 10:0 ``high_water``, bits 26:16 ``low_water``, in words
   * - 0x04
     - ``STATUS``
     - R
     -
     - bit 0 in-band link up, bits 2:1 speed, bit 3 duplex, bit 4 ``rx_stopped``, bit 5 PAUSE asserted, bit 6
       link FIFO held in reset, bits 26:16 link FIFO words
   * - 0x10 + code
     - counters
     - R
     - 0
     - 32-bit event counters, wrapping
   * - 0x38
     - ``MDIO_COMMAND``
     - R/W
     - 0
     - link 0's window only, below
   * - 0x39
     - ``PHY_CONTROL``
     - R/W
     - 0
     - link 0's window only; bit 0 holds ``phy_reset_n`` low

A write to ``MAC_HIGH``, ``MAC_LOW`` or ``CONTROL`` is carried to the RX and TX domains with a toggle and
takes effect there a few cycles later. The host should write the MAC while the link is idle. The toggle
is left out of the core reset and steps once in the second cycle after it, so the TX domain takes the
reset values whatever the number of earlier writes. Each domain also loads the values in its first cycle
out of its own reset.

.. list-table:: Counter codes
   :header-rows: 1

   * - Code
     - Name
     - Counts
   * - 0
     - ``RX_GOOD``
     - frames written to the link FIFO with ``END_GOOD``
   * - 1
     - ``RX_FCS``
     - frames with a wrong FCS
   * - 2
     - ``RX_ERROR``
     - frames with RX_ER or a broken preamble
   * - 3
     - ``RX_LENGTH``
     - runts, giants, truncated frames and IPv4 or UDP length errors
   * - 4 to 10
     - ``RX_MAC``, ``RX_ETHERTYPE``, ``RX_IP_HEADER``, ``RX_IP_CHECKSUM``, ``RX_UDP_PORT``, ``RX_L2TP``,
       ``RX_DEPI``
     - header drops, by the check that failed
   * - 11
     - ``RX_TABLE``
     - frames with a wrong segment table
   * - 12
     - ``RX_OVERFLOW``
     - frames dropped or aborted because the link FIFO was full
   * - 13
     - ``RX_LINK_DOWN``
     - frames received while the in-band status showed the link down
   * - 14
     - ``RX_CUT``
     - frames cut by a reset of the link FIFO
   * - 15
     - ``TX_PAUSE``
     - PAUSE frames sent
   * - 16
     - ``DMA_GOOD``
     - descriptors handed to the reorder engine
   * - 17
     - ``DMA_SESSION``
     - good frames whose session ID had no valid entry
   * - 18
     - ``DMA_BAD``
     - frames that ended ``END_BAD`` at the write DMA
   * - 19
     - ``DMA_ABORTED``
     - frames that ended ``END_ABORTED``, were cut by a reset of the link FIFO or the SRAM side, or were
       dropped from the done queue by an SRAM reset

PHY management
~~~~~~~~~~~~~~

A write to ``MDIO_COMMAND`` starts a clause 22 transaction: bits 27:26 are the opcode (01 write, 10 read),
bits 25:21 the PHY address, bits 20:16 the register and bits 15:0 the write data. Writes that arrive while
a transaction runs are ignored. A read returns the busy flag in bit 31 and the last read data in bits 15:0.
MDC runs at ``core_clk`` / (2 x ceil(``CORE_MHZ`` / 5)), 2.5 MHz at 75 MHz. ``phy_reset_n`` follows only
``PHY_CONTROL``, so a core reset does not reset the PHYs and does not stop RXC.

Write DMA
---------

The write DMA takes one word per core cycle from the four link FIFOs, choosing among the links with a word
ready in round-robin order word by word, so a slow cut-through frame never holds up the others. A
two-word skid per link sits between each FIFO and the arbiter, and the granted word leaves its skid a cycle
after the grant. One link therefore moves at most one word every two cycles, 2.4 Gb/s at 75 MHz against
its 1 Gb/s line, and any two links together fill every cycle (4.8 Gb/s).

* A head word starts a lookup in the session table and records the frame's sequence number, flow and start
  address. The link's next head and end words wait until the lookup has answered (five cycles).
* A data word becomes one SRAM write of its 64 bits at ``{link, ring pointer}``, and the link's ring pointer
  steps. Every link has its own ring of 128 K words (1 MB), ``wr_addr[18:17]`` is the link, and the pointer
  wraps. Every payload starts on a word boundary.
* An end word of a frame that ended ``END_GOOD`` and whose session matched a valid entry puts the frame on
  the link's done queue. Any other frame leaves dead space in the ring and is counted.

Every SRAM write gets an index, counted modulo 2^16 in the order of the writes. A frame on the done queue
is tagged with the index after its last write. A scanner visits one link per cycle, reads the oldest entry
of its queue, and hands it to the reorder engine once both ``retired_count_a`` and ``retired_count_b``
have reached the tag, that is, when ``(retired - tag) mod 2^16 < 2^15`` for both banks. A read of the
packet can therefore never overtake its own write. The done queue holds 16 frames per link, and a link's
end word waits while its queue is full. The descriptor register on the arrival port takes a new frame only
while it is empty, so the reorder engine's ready reaches nothing but that register's valid flag. The port
then hands over at most one descriptor every two cycles (37.5 M/s), far more than four links can deliver.
In the core the port passes a two-entry register stage (``arrival_stage``, registered valid and ready)
on its way to the reorder engine, because the write DMA sits by the links and the reorder engine far
across the die (run 28 missed ``core_clk`` on that route). A descriptor reaches the engine one cycle
later, and the rate is unchanged.

.. list-table:: Descriptor fields on the arrival port
   :header-rows: 1

   * - Field
     - Value
   * - ``arr_pw``
     - the lowest valid session-table entry whose ID matched
   * - ``arr_seq``, ``desc.flow``
     - from the head word
   * - ``desc.addr``
     - ``{link, ring pointer}`` of the first payload word
   * - ``desc.len``, ``desc.arrival``, ``desc.first_cont``, ``desc.last_open``, ``desc.last_off``
     - from the end word

Resets seen by the write DMA
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When a link FIFO's core half is held (a reset of its RX domain, or of the core), its skid is emptied and
the link's open frame is closed as aborted. When ``sram_flush`` pulses, the SRAM side has dropped the writes
it had not retired: every open frame is marked and closed as aborted at its end word, and every frame
already on a done queue is dropped and counted, one per visit of the scanner. The retired counts may jump
in the cycle of the pulse, and no frame is handed over in that cycle. A new frame that starts after the
pulse is handled normally.

Session table
-------------

The session table holds 64 entries, one per pseudowire, each with a 32-bit session ID and a valid bit, and
the flow map of each pseudowire. A lookup compares the key with every entry and answers five cycles after
the request with a hit flag and the lowest matching valid entry. The key goes to a copy of its own for
every sixteen entries, and each entry compares it a byte at a time before the bytes are joined, because
the entries spread over much of the die. The lowest match is then found in two registered steps, first
within each group of eight entries and then among the groups. The flow map
gives each pseudowire and flow a 4-bit profile and an enable bit. The read DMA reads it through
``flowmap_pw``, ``flowmap_flow``, and gets ``flowmap_profile`` and ``flowmap_enable`` one cycle later. A
register read is answered five cycles after the request: the request is registered, each table's host
copy gets its own read index and registers its word, and the words are joined before the bus register.
A host write is registered once before its decode, so it reaches the table a cycle after the request.

.. list-table:: Session table registers (words)
   :header-rows: 1

   * - Address
     - Name
     - Meaning
   * - 0x0200 + pw
     - ``SESSION_ID``
     - the session ID of pseudowire pw
   * - 0x0240 + pw
     - ``SESSION_VALID``
     - bit 0 makes the entry take part in lookups; cleared by a core reset
   * - 0x0280 + pw
     - ``FLOW_PROFILE``
     - profile of flow f in bits 4f+3:4f
   * - 0x02C0 + pw
     - ``FLOW_ENABLE``
     - bit f enables flow f; cleared by a core reset
   * - 0x0300 to 0x03FF
     - none
     - read as zero

Host writes and packets of the same session meet in a defined order. A lookup sees every bus write that
happened in the same cycle as the lookup request or earlier, and none that happened later. The write DMA
requests the lookup in the cycle after its arbiter takes the head word, and the frame keeps the
pseudowire found then, even when the entry changes before the frame ends. A head word taken after the
write therefore uses the new entry, and a frame already past its head word is delivered under the old
one. To move a session to another pseudowire without a mix, the host clears the old entry's valid bit,
waits for the packets in flight (the link FIFO and done queue drain within 100 us at line rate), and then
writes the new entry. A flow map read in the cycle of a bus write to the same pseudowire returns the old
entry, and later reads the new one. Writes to ``FLOW_ENABLE`` in the first 64 cycles after a core reset are
lost, because the enables are swept to zero then.

Resets
------

.. list-table:: Effect of a reset of one domain
   :header-rows: 1

   * - Domain
     - Effect in the ingress unit
   * - ``rx_clk[i]``
     - the link's parser restarts and loses the frame in flight, the link FIFO is reset through the
       handshake, and the write DMA closes the frame as aborted if it had started. Other links go on.
   * - ``gtx_clk``
     - the PAUSE transmitters stop and restart idle, and a PAUSE in progress is cut short on the wire
       unless its last FCS byte has reached the output registers. A link that is still above high
       water sends a new PAUSE after the reset
   * - ``core_clk``
     - registers, counters, the session table and the write DMA are reset, every link FIFO is emptied, and
       ``rx_stopped`` holds every RX domain for 100 us. RX events are taken again once ``rx_stopped`` has
       fallen
   * - SRAM
     - seen as ``sram_flush``: open frames and queued frames are aborted and counted

Clock crossings
---------------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signal
     - Structure
   * - ``rx_clk[i]``
     - core
     - link FIFO words
     - ``afifo``, Gray pointers, reset handshake
   * - core
     - ``rx_clk[i]``
     - ``now_us``
     - Gray code register in core (``timebase_gray``, one per link), ``sync_bit`` 16 bits wide
   * - core
     - ``rx_clk[i]``, ``gtx_clk``
     - MAC, ``ignore_inband``, quanta
     - held steady in core, captured by ``sync_word`` on the edge of a synchronized toggle
   * - ``rx_clk[i]``
     - core
     - counter events
     - toggle with a steady code, captured by ``sync_word``
   * - ``rx_clk[i]``
     - core
     - RXC activity, in-band status
     - two-stage synchronizers (levels)
   * - core
     - ``gtx_clk``
     - PAUSE request
     - two-stage synchronizer (level)
   * - ``gtx_clk``
     - core
     - PAUSE sent
     - toggle, two-stage synchronizer

Asynchronous FIFO
-----------------

Every FIFO between two free-running clocks in the design is an ``afifo``. It is a dual-port memory
addressed by binary pointers, and each pointer crosses to the far side as Gray code through two
synchronizer stages. Reads are first-word-fall-through: the memory's output register and one more
register form a two-word prefetch, so ``rd_valid`` shows a word as soon as it is in the FIFO, and a word
can leave on every cycle. Both flags are computed ahead of the strobes that move them, which keeps the
pointer compare off the handshake path.

.. list-table:: Parameters
   :header-rows: 1

   * - Parameter
     - Meaning
   * - ``WIDTH``
     - word width in bits
   * - ``DEPTH``
     - words in the memory, a power of two
   * - ``STYLE``
     - ``"block"`` for block RAM (DP16KD), ``"distributed"`` for LUT RAM

.. list-table:: Ports (write side, the read side mirrors it with ``rd_``)
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``wr_clk``
     - in
     - write clock
   * - ``wr_reset_n``
     - in
     - the write domain's reset, asserted asynchronously and released on ``wr_clk``
   * - ``wr_stopped``
     - in
     - the write clock has stopped, a level of ``rd_clk`` (from a clock-loss detector in the read
       domain)
   * - ``wr_valid``, ``wr_ready``, ``wr_data``
     - in, out, in
     - write handshake; ``wr_ready`` is low while the FIFO is full or the side is held
   * - ``wr_count``
     - out
     - words in the FIFO as seen by the writer, registered in ``wr_clk``
   * - ``wr_held``
     - out
     - the write half is held in reset
   * - ``wr_pending``
     - out
     - the write side's own reset request has not been answered yet
   * - ``rd_count``
     - out
     - words the reader can take, registered in ``rd_clk``

The memory holds ``DEPTH`` words and the prefetch two more, so a full FIFO holds up to ``DEPTH + 2``
words. ``wr_count`` never exceeds ``DEPTH`` and ``rd_count`` never exceeds ``DEPTH + 2``. Both counts lag
the far side by the synchronizer delay, so they err on the safe side: the writer sees the FIFO fuller and
the reader sees it emptier than it is.

Reset
~~~~~

A reset of either side resets both halves together. A pointer is never reset by a domain reset, because
a Gray pointer that jumps while the far side samples it can show any value there. Instead each side runs
a request and acknowledge handshake with the far side, and a pointer is cleared only while the far side
is known to be holding its half.

1. The domain reset sets the side's request at once, asynchronously, and holds the side's own half
   (``wr_ready`` or ``rd_valid`` low).
2. The far side sees the request through two synchronizer stages. It holds its half and clears its
   own pointer, and from the next cycle on steps its echo one phase a clock until the echo equals the
   request's phase.
3. When the requester sees the echo of its current phase and its domain reset has been released, it
   clears its own pointer and drops the request.
4. The far side releases its half four cycles after it sees the request drop, and the requester releases
   its half four cycles after dropping the request.

The phase is a two-bit Gray count that every request steps. An echo that was on its way from an earlier
request therefore never matches a later one. The echo steps rather than loads, because the far phase
may have stepped twice since the echo last moved (a request answered while this side's clock was
stopped, for example), and a load would then change both bits in one clock. Without the phase, a requester that drops its request and
raises it again before the far side has seen the drop could take the old acknowledge for a new one and
leave reset while the far side still runs on its old pointer. The four trailing cycles cover a Gray
sample taken while the far pointer was being cleared, which can be wrong for one cycle, and the register
behind the synchronizer.

While either side is held, both halves show not-ready, so a reset of one domain empties the FIFO. Words
written before the reset are lost and no word written before it is read after it. A side that leaves
reset can be accessed in its first cycle.

A side whose clock has stopped cannot echo. Its ``stopped`` input is a level of the far clock, and the
far side takes that input, together with the stopped side's request seen through the far side's own
synchronizer, as the answer to its own request. The request is set asynchronously by the stopped side's domain reset, so the
far side completes its own reset without waiting for the clock. For the receive links this is the case where a PHY stops RXC: the core domain can be reset and
leaves reset on time, while the link FIFO's core half stays held (empty) because the RX side's request
is still up. When RXC returns, the RX side completes its own handshake, clears its pointer and both halves
are released. The stopped side's pointer does not move while its clock is stopped, so the far side never
samples it in motion. Both terms of the answer are levels of the far clock behind its own synchronizer,
so no logic sits ahead of a first stage. The reset controller holds the RX domain in reset while
``rx_stopped`` is set, so the request cannot fall while ``stopped`` is set.

.. list-table:: Afifo bench (tb/ingress/afifo_tb.sv, depth 16)
   :header-rows: 1

   * - Case
     - What it checks
   * - power-up and traffic
     - random valid and ready at 125 and 75 MHz, every word in order
   * - write reset, read reset, mid-traffic
     - 20 resets each at random points, no stale word after a reset, sequence restarts at zero
   * - overlapping and repeated resets
     - resets of both sides close together and a second write reset within a few cycles
   * - access in the first cycle after reset
     - both sides always willing across resets
   * - fill and drain
     - full at ``DEPTH`` on the write count, read count within ``DEPTH`` to ``DEPTH + 2``, both zero drained
   * - stopped write clock
     - the read side's own reset finishes while the write clock is stopped and reported, its port stays
       empty, traffic resumes after the clock returns
   * - paused write clock
     - the read side does not leave reset while an unreported write clock is paused
   * - drifting clocks
     - clock ratios from 0.4 to 2.5 with resets of both sides

Every word carries an epoch, which the writer steps whenever its half is held, and a sequence number. The
reader fails on a gap, on a word of an old epoch after its half was held, and on a new epoch without a
hold in between. The paused-clock case fails when the requester does not wait for the echo (the bench
reads a stale word). The simulators do not model metastability, so the four trailing cycles and the
one-cycle delay of the echo are argued above and not tested. That every phase and echo changes one bit
per clock is proved (Crossings section).

Unit ports
----------

``ingress`` holds the four links, the write DMA, the session table and the MDIO master.

.. list-table:: Ports of ingress
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``core_clk``, ``core_reset_n``
     - in
     - 1
     -
     - core clock and its domain reset
   * - ``gtx_clk``, ``gtx_clk90``, ``gtx_reset_n``
     - in
     - 1
     -
     - RGMII transmit clock, its 90 degree copy for TXC, and the transmit domain reset
   * - ``rx_reset_n``
     - in
     - 4
     - ``rx_clk[i]``
     - receive domain resets from the reset controller
   * - ``rx_clk``
     - out
     - 4
     -
     - receive clocks, ``rgmii_rxc`` on its PCLKT pin, for the reset controller
   * - ``rx_stopped``
     - out
     - 4
     - core
     - RXC lost, held until RXC has run for 100 us; the reset controller holds the RX domain meanwhile
   * - ``link_up``
     - out
     - 4
     - core
     - in-band link status shows link up at 1000 Mb/s
   * - ``now_us``
     - in
     - 16
     - core
     - microsecond time base
   * - ``bus_addr``, ``bus_wdata``, ``bus_wr``, ``bus_rd``
     - in
     - 16, 32, 1, 1
     - core
     - register bus
   * - ``bus_rdata``, ``bus_ack``
     - out
     - 32, 1
     - core
     - register bus answer for the windows 0x0100-0x03FF
   * - ``wr_valid``, ``wr_ready``, ``wr_addr``, ``wr_data``
     - out, in, out, out
     - 1, 1, 19, 64
     - core
     - SRAM write port
   * - ``retired_count_a``, ``retired_count_b``
     - in
     - 16
     - core
     - writes retired per bank, modulo 2^16
   * - ``sram_flush``
     - in
     - 1
     - core
     - pulse when the SRAM side was reset and unretired writes were dropped
   * - ``arr_valid``, ``arr_ready``, ``arr_pw``, ``arr_seq``, ``arr_desc``
     - out, in, out, out, out
     - 1, 1, 6, 16, 62
     - core
     - arrival of a good packet to the reorder engine (``desc_t``)
   * - ``flowmap_pw``, ``flowmap_flow``
     - in
     - 6, 3
     - core
     - flow map read address
   * - ``flowmap_profile``, ``flowmap_enable``
     - out
     - 4, 1
     - core
     - flow map entry, one cycle after the address
   * - ``rgmii_rxc``, ``rgmii_rx_ctl``, ``rgmii_rxd``
     - in
     - 4, 4, 16
     - pins
     - RGMII receive, link i on ``rgmii_rxd[4i+3:4i]``
   * - ``rgmii_txc``, ``rgmii_tx_ctl``, ``rgmii_txd``
     - out
     - 4, 4, 16
     - pins
     - RGMII transmit
   * - ``mdc``, ``mdio``, ``phy_reset_n``
     - out, inout, out
     - 1
     - pins
     - PHY management and reset

Benches
-------

``tb/ingress`` holds two smoke benches for Verilator. ``make check`` there runs both, their deliberately
broken runs, which must fail, Icarus on the FIFO bench, and lint. The ingress bench drives four RGMII PHY
models with RXC 2 ns behind the data and slightly different frequencies, a register host, an SRAM stub whose
banks retire each write 12 and 30 cycles later and only then show its data, and a reorder engine that
takes arrivals at random. It checks every link FIFO word against frames it builds itself, and every
descriptor's fields and payload bytes in the stub's retired memory.

.. list-table:: Ingress bench cases
   :header-rows: 1

   * - Case
     - What it checks
   * - registers and flow map
     - MAC and session registers read back, link status shows link up at 1000 Mb/s, the flow map port
   * - MDIO write and read
     - a clause 22 write seen by the PHY model bit for bit, and a read returning the model's data
   * - good frames on all links
     - 52 frames, tagged and untagged, tables of one to five entries, all fragment flags, four links at once
   * - bad FCS
     - the frame reaches the FIFO with ``END_BAD``, no descriptor, ``RX_FCS`` counts one
   * - unknown session
     - ``END_GOOD`` in the FIFO, no descriptor, ``DMA_SESSION`` counts one
   * - bad segment tables
     - a B=0 entry that is not the first and lengths that do not add up end ``END_BAD``, and a good frame
       right behind lengths that overran their payload still ends ``END_GOOD``
   * - header drops
     - wrong MAC, IP checksum, UDP port, L2TPv3 version and RX_ER never reach the FIFO, each counter counts one
   * - padded short frame
     - a one-byte segment in a padded 64-byte frame, the pad is not payload
   * - payloads of none and one byte
     - IPv4 total lengths of 40 and 41 in padded frames end ``END_BAD`` with no data word for the pad,
       ``RX_TABLE`` counts two and ``RX_LENGTH`` none
   * - PAUSE on high water
     - with the SRAM stalled, PAUSE frames with quanta and one with zero quanta on the TX pins, their FCS,
       and the ``TX_PAUSE`` counter
   * - link FIFO full
     - with the SRAM stalled, the sixth of seven long frames ends ``END_ABORTED``, the seventh finds its
       end word waiting and is dropped, ``RX_OVERFLOW`` counts two and ``DMA_ABORTED`` one, and the link
       delivers again once the SRAM moves
   * - RXC loss in mid-frame
     - the frame is closed as aborted, another link carries on, the link comes back after RXC returns
   * - core reset with one RXC stopped
     - the core leaves reset while link 3 has no RXC, link 3's FIFO stays held, links 0 and 1 deliver
       frames at once, and link 3 delivers after RXC returns
   * - one side of a counter crossing reset alone
     - a ``gtx_clk`` reset leaves ``TX_PAUSE`` unchanged, and after a core reset ``RX_GOOD`` and
       ``TX_PAUSE`` read zero on every link

Seven more cases run alone, each after the configuration, with ``make -C tb/ingress case-NAME``.

.. list-table:: Ingress bench cases run alone
   :header-rows: 1

   * - Name
     - What it checks
   * - ``empty_payload``
     - a DEPI frame with IPv4 total length 40, padded to 64 bytes, counts in ``RX_TABLE`` and not in
       ``RX_LENGTH``, and puts no data word in the link FIFO and none in the SRAM. With total length 41 the
       one payload byte ends inside the table, which counts in ``RX_TABLE`` as well
   * - ``pause_gtx_reset``
     - a gtx reset 1 us after the first PAUSE frame, with the SRAM stalled and the FIFO above high water.
       ``TX_PAUSE`` never counts more frames than have started on the wire, and at the end it equals the
       PAUSE frames seen there
   * - ``pause_gtx_reset_gap``
     - with the SRAM stalled and PAUSE frames with quanta 3 leaving about every 0.77 us, 120 gtx
       resets swept from the 60th byte of a PAUSE frame to the end of the 12 idle bytes after it.
       The sweep must reach every transmitter byte index from 64 to 83 and the idle transmitter. In
       each trial ``TX_PAUSE`` grows by the whole PAUSE frames that left the pins, and at the end it
       equals the whole PAUSE frames seen there. ``make -C tb/ingress plant-pause-count`` builds the
       count stepped at the end of the gap, which must fail
   * - ``rx_reset_event_gap``
     - 113 RX resets of link 0 swept across the ends of a frame to a wrong MAC and, one idle byte
       later, a preamble byte with its SFD alone, whose event waits out the spacing behind the
       first. The RX counters grow by at most one a frame, and by one for each frame whose end was
       on the pins 64 ns before the reset. Every 8 ns step from 64 ns before the second frame's end
       to 128 ns after it must be reached. ``make -C tb/ingress plant-event-spacing`` builds the
       waiting event cleared by the reset, which must fail
   * - ``core_reset_stopped_rxc``
     - 25 trials on link 0: a frame to a wrong MAC, then RXC held low after the falling edge that follows
       the k-th rising edge after the one at which RX_CTL falls, for k from 0 to 24, a core reset 5 us
       after the stop and RXC back 20 us after the reset, with no frame. Once the RX domain has left its
       hold, all 20 counters of link 0 read 0. At least one stop must leave the frame's event waiting in
       the parser and at least one must come after it has crossed. ``make -C tb/ingress
       plant-core-reset-event`` builds the core taking RX events from its reset on, which must fail
   * - ``pause_core_reset``
     - PAUSE episodes with quanta 3, each ending with its zero-quanta PAUSE and an empty FIFO, until an odd
       number of PAUSE frames has left, then a core reset. ``TX_PAUSE`` reads 0 20 us later
   * - ``counters_core_reset``
     - links 0 to 3 take one to four good frames, then a core reset. Once every RX domain has left its
       hold, all 20 counters of every link read 0
