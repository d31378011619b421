=====================================================
Downstream codeword builder: design specification
=====================================================

The image takes DEPI pseudowires from four 1 GbE RGMII links, writes every payload byte to two banks of
external ZBT SRAM, releases each pseudowire's packets in sequence order, splits them into DOCSIS frames,
queues the frames per OFDM profile, and builds codewords for two channels. Each channel leaves on its own
LVDS link to the modulator ASIC. A host configures everything over an SPI register port. The device is the
LFE5U-85F, speed grade 7, in the CABGA554 package.

This document is what the RTL builds. The unit sections it includes hold the detail of each unit, and
``interface.rst`` holds what is seen at the pins and registers. The Pin and bank plan, the
Clock and reset plan and the Floorplan are hand-off documents of their own, and the Pins and clocks
section below refers to them. The customer's figures are never eased here.
Where two of them cannot both hold, we keep both, record the arithmetic, and list the miss.

Normal operation
================

A packet takes this path. Clock domains are in parentheses.

1. The RGMII receiver of its link (``rx_clk[i]``) checks the preamble and FCS. The DEPI parser checks the
   destination MAC, an optional 802.1Q tag, IPv4 without options and its header checksum, UDP port 1701,
   the L2TPv3 data header and the DEPI PSP sub-layer header. It strips these headers and streams the PSP
   payload, segment table included, into the link FIFO as it arrives. The frame ends with a status word
   that carries the arrival time and the fragment flags taken from the segment table.
2. The write DMA (``core_clk``) looks the session ID up in the 64-entry session table and writes the
   payload word by word into its link's own 1 MB ring in SRAM. When the frame ended good and both SRAM banks
   have retired its last word, its descriptor goes to the reorder engine.
3. The reorder engine keeps a window of descriptors per pseudowire and releases them in sequence order.
   A missing packet is waited on for at most the pseudowire's hold, then declared lost, and the next
   release of that pseudowire carries a gap flag.
4. The read DMA takes each released packet, adds any leading fragment of a frame that the packet
   completes (held in SRAM until now), reserves room in the channel's page pool, and streams the bytes to
   the channel's profile buffer.
5. The profile buffer parses the segment table, joins split frames, and links each whole frame onto the
   queue of its profile.
6. The codeword builder picks a profile, packs its frames into a codeword behind a 2-byte header, walks the
   profile's bit-loading map to place the codeword on the channel's subcarriers, and passes the codeword
   and the symbol descriptors to the framer.
7. The framer sends them over four LVDS lanes under credit from the ASIC and receives symbol timing and
   credit on the return pair.

Units
=====

.. list-table::
   :header-rows: 1

   * - Unit
     - Count
     - Clocks
     - Section
   * - RGMII MAC, DEPI parser, link FIFO
     - 4
     - ``rx_clk[i]``, ``gtx_clk``, ``core_clk``
     - Ingress
   * - Session table, write DMA
     - 1
     - ``core_clk``
     - Ingress
   * - SRAM port and bank controllers
     - 1 and 2
     - ``core_clk``, ``sram_clk``
     - SRAM
   * - Reorder engine
     - 1
     - ``core_clk``
     - Reorder
   * - Read DMA
     - 1
     - ``core_clk``
     - Egress
   * - Profile buffer
     - 2
     - ``core_clk``
     - Egress
   * - Codeword builder
     - 2
     - ``core_clk``
     - Codeword builder
   * - ASIC link framer
     - 2
     - ``link_sclk[c]``, ``link_eclk[c]``, ``core_clk``
     - ASIC link
   * - Register port, resets, time base
     - 1
     - ``core_clk``
     - Registers and resets
   * - Latency monitor
     - 1
     - ``core_clk``
     - Latency monitor

Sizes and margins
=================

SRAM bandwidth
--------------

Every payload byte is written once and read once. At 2.8 Gb/s that is 5.6 Gb/s, or 87.5 M words/s of
64 bits. The two banks run in lockstep, each 32 bits wide at 133.33 MHz, so one SRAM cycle moves one 64-bit
word: 133.3 M words/s raw, 93.3 M words/s at the customer's 70% planning efficiency. The margin at 70% is
6.6%. A ZBT part loses no cycle on a read-write turnaround and needs no refresh, so our controller issues an
operation on every cycle that has work.

Each payload starts on a word boundary, so a P-byte payload costs ceil(P/8) words each way. Payloads too
small to reach 2.8 Gb/s are limited by the line instead (four links carry at most 4P/(P + 78) Gb/s of
P-byte payloads). Over all payload sizes the worst case is 90.8 M words/s at 185-byte payloads, which
leaves 2.8% at 70%. A held fragment read from the middle of a word costs at most one more word per frame.
The SRAM throttle register idles the arbiter on a set share of cycles, so the bench can run at 70%.

The arbiter is weighted and work-conserving. Under contention, reads get at least 44 M words/s (2.8 Gb/s)
and writes at least 49 M words/s (3.14 Gb/s) at 70%, and either side takes slots that the other leaves idle
(SRAM section).

Core paths
----------

The core moves 64 bits per cycle at 75 MHz, 4.8 Gb/s. Four links at line rate deliver at most 4 Gb/s of
payload, so the write DMA keeps up with a burst. The read path needs 2.8 Gb/s. During a 100 us burst at
4 Gb/s while reads take their guaranteed 2.8 Gb/s, writes are held to about 3.16 Gb/s, so the links build
up 84 kbit. That is 2.6 KB per link when the burst is spread over all four links, against 8 KB of link FIFO.

Reorder window
--------------

A DEPI packet with a P-byte PSP payload occupies P + 78 bytes of line time without a VLAN tag: 14 bytes of
Ethernet header, 20 of IPv4, 8 of UDP, 8 of L2TPv3, 4 of DEPI sub-layer header, 4 of FCS and 20 of
preamble and inter-frame gap. Four links at 1 Gb/s therefore deliver 10^6 / (P + 78) packets in 2 ms. The
8,192 descriptors hold 2 ms when P + 78 >= 122.07, that is, for every payload of **45 bytes** or more. The
plan said 44 bytes, but at 44 bytes four links deliver 8,197 packets in 2 ms, five more than the RAM holds.
The host splits the descriptors among the pseudowires, so a pseudowire's window covers 2 ms only if its
share of the descriptors matches its share of the packet rate.

SRAM log
--------

Each link writes a circular log of 1 MB. At the 1 Gb/s line rate a log wraps after 8.39 ms. Every
descriptor and held fragment is discarded once it is older than the age-out (hold plus 2 ms, at most
4 ms), so a live packet is never overwritten.

Descriptor
----------

A descriptor holds the payload's word address (19 bits), its length (11), the flow ID (3), the arrival time
(16), the two fragment flags and the byte offset of the last segment (11): 62 bits. The plan allowed 54 bits
(24 block RAMs in a 1,024 x 18 arrangement), which does not hold the fragment offset. The descriptor RAM is
8,192 x 62 bits, which takes 32 block RAMs.

Latency
=======

Latency runs from the last bit of a packet at the RGMII pins to the last bit at the LVDS pins of the
codeword that carries its last byte, less the time the packet waited behind a missing predecessor.

.. list-table:: One loaded profile at 1.4 Gb/s
   :header-rows: 1

   * - Step
     - Budget
   * - Link FIFO and cut-through write, until both banks retire the last word
     - 3.0 us
   * - Read DMA, own packet and one 1,460-byte packet ahead at the guaranteed 2.8 Gb/s
     - 8.4 us
   * - Depacketizing and queueing
     - 1.0 us
   * - Codeword fill (1,777 data bytes at 1.4 Gb/s)
     - 10.2 us
   * - Credit wait (one codeword consumed by the ASIC)
     - 10.2 us
   * - Codeword transfer (framed codeword over the ASIC link)
     - 7.2 us
   * - Total
     - 40.0 us

The credit wait occurs only while the ASIC's buffer is full, which happens after a burst above the
channel's capacity has built a backlog. In steady state a codeword is finished at the rate the ASIC uses
codewords, the ASIC holds the few codewords that the fill threshold keeps there, and a finished codeword
leaves at once. The steady-state latency is then 19.6 us plus the fill time.

How long a byte waits for its codeword to close depends on the coded capacity C that the map leaves
beside the data rate R. A codeword of D data bytes takes 8D + 1,984 coded bits, so a channel whose k
equally loaded profiles each close a codeword every T needs R + 1,984k/T of coded capacity. T is
therefore at least 1,984k/(C - R) and at least the close timeout, and at most the time a profile takes
to fill a whole codeword, 14,216k/R, which is 10.2k us at 1.4 Gb/s.

On a map that carries exactly 1.4 Gb/s in full codewords (C = 1.6 Gb/s, for example 4,000 subcarriers
of 8 bits in a 20 us symbol), the full codewords alone take 1.4 x 16,200/14,216 = 1.595 Gb/s, so
shortening buys almost nothing (T is at least 9.9k us) and every profile waits for a whole codeword. The
latency is 19.6 + 10.2k us in steady state and 29.8 + 10.2k us behind a backlog: 29.8 us and 40.0 us for
one profile, 40.0 us and 50.2 us for two, and 50.1 us or more for three or more profiles even in steady
state. Three profiles would reach 49.4 us only if every codeword were shortened to exactly 1,736 data
bytes and none ever waited behind another on the link. Steady state does not last on this map, because
the channel is 99.7% busy. Every fill codeword and every shortened codeword leaves a backlog that drains
at only 4.6 Mb/s (a fill codeword's 16,200 bits take 3.5 ms), so the ASIC's buffer soon stays full and
the channel runs behind a backlog, where two profiles need 50.2 us.

The densest map the link carries (C = 2.23 Gb/s) leaves 0.83 Gb/s for shortened codewords. The Codeword
builder section gives the latency there as 29.8 us + T while T is the close timeout, which holds for one
and two profiles (39.8 us). From four profiles on, T is set by the builder's cover window, which makes the
five newest of the ASIC's six codewords span the fill time, so a codeword carries at least 555 bytes on
average and each profile closes about every 3.17k us. Those codewords are short on the link, and the
section estimates the steady state at 25.1 us + T: 37.8 us for four profiles, 44.1 us for six, 50.5 us
for eight, 56.8 us for ten and 75.8 us for sixteen. These are estimates, not bounds, and the latency
runs measure every count below its figure. Closing sixteen profiles every 20.2 us would need C of at
least 2.97 Gb/s, more than the link carries.

The customer's 1.4 Gb/s a channel and 50 us are therefore in conflict for every mix of two or more
equally loaded profiles at full load on a map that carries exactly 1.4 Gb/s (three or more even in
steady state), and for every mix of ten or more on the densest map by the section's estimate. We keep
both figures. Mixes below these counts must meet 50 us, eight profiles on the densest map among them,
although the estimate puts eight at 50.5 us, and so must every mix at 0.5 Gb/s on the densest map (sixteen profiles:
T = 18.4 us, 48.2 us). The bench measures every count of the latency table, and the known issues list
the misses with their figures.

A burst above the channel's capacity leaves a backlog in the profile buffer, and a frame that arrives
behind it also waits for the bytes ahead of it, at the channel's full-codeword rate (1.96 Gb/s of data
on the densest map). For example, four links at line rate for 100 us, with channel 1 at its 1.4 Gb/s and
the rest for channel 0, give channel 0 about 2.25 Gb/s, and the 3.6 KB left over add about 15 us to the
frames behind it. A burst that takes one channel above its capacity therefore conflicts with 50 us in
the same way, and the bench measures that case too.

Limits
======

.. list-table::
   :header-rows: 1

   * - Limit
     - Value
   * - Smallest PSP payload at which the 2 ms window holds at full line rate on four links
     - 45 bytes
   * - Largest PSP payload (segment table included)
     - 1,460 bytes
   * - Largest DOCSIS frame
     - 2,000 bytes
   * - Densest bit-loading map the ASIC link carries
     - ASIC link section
   * - SPI clock
     - 10 MHz
   * - Packets per frame held as fragments
     - Egress section

.. include:: spec/ingress.rst
.. include:: spec/sram.rst
.. include:: spec/reorder.rst
.. include:: spec/egress.rst
.. include:: spec/builder.rst
.. include:: spec/asic_link.rst
.. include:: spec/monitor.rst
.. include:: spec/registers.rst
.. include:: spec/pins_clocks.rst
.. include:: spec/crossings.rst
.. include:: spec/flow.rst
