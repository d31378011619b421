Latency monitor
===============

The latency monitor measures every DOCSIS frame that leaves in a codeword on either channel and
keeps, for each of the 64 pseudowires, the frame count, the minimum, the maximum, the sum and the
count over a host-set threshold. It runs in ``core_clk``. It does not stamp anything itself. The
start time of a frame travels with the data from the reorder engine to the codeword builder, the
builder hands the monitor one record per frame end, tagged with the codeword that carries it, and
the framer reports each codeword when its last word has left. The monitor then subtracts and
updates the pseudowire's entry in block RAM, one frame per cycle.

Latency of a frame
------------------

A frame's latency runs from the last bit of the packet that carries its last byte at the RGMII
pins to the last bit of the codeword that carries that byte at the LVDS pins, less the time the
packet waited behind a missing predecessor. The monitor takes it as

   latency = D - S (modulo 65,536)

where S is the frame's start stamp and D the departure stamp of its codeword, both readings of the
16-bit microsecond time base ``now_us``. The resolution is 1 us.

Start stamp
~~~~~~~~~~~

Every release from the reorder engine carries a start stamp besides the descriptor. For packet
s of a pseudowire it is

   start(s) = the later of arrival(s) and start(s - 1)

where arrival(s) is the descriptor's ``arrival`` (``now_us`` when the packet's last byte was
received) and start(s - 1) is the stamp of the sequence number before it. A sequence number that
the engine declares lost, either at the end of the hold or when a sliding window pushes out its
empty slot, has the time of that decision as its stamp. So a packet released in order starts at
its own arrival. A packet that waited for a predecessor that arrived later starts at that
predecessor's arrival, and a packet that waited for a loss to be declared starts when the loss
was declared. The hold and the reordering are therefore left out, and a packet that waits behind a
predecessor blocked for channel room keeps its own arrival, so a stalled channel counts in full.

For example, with a hold of 1,000 us, packets 10 and 12 arrive at 100 and 104 and packet 11 never
comes. Packet 10 starts at 100. Packet 11 is declared lost at 1,104, so packet 12 starts at 1,104,
and a packet 13 that arrived at 110 also starts at 1,104. Had packet 11 arrived at 130 instead,
packets 11, 12 and 13 would all start at 130.

The engine keeps the last stamp of each pseudowire (``floor``, 16 bits) in a small table beside its
state and computes the release's stamp from it in the cycle of the release. A floor that has not
moved for 65.5 ms can look recent again, because the stamps wrap. The engine therefore uses the
floor only when it is later than the arrival and no later than ``now_us``. After a pause of the
pseudowire close to a multiple of 65.536 ms, the first packet can still take a stale floor that
falls inside that window. Its start is then late by at most the time from its arrival to its
release. Aged-out heads, late and duplicate packets, walks and resynchronizations leave the floor
alone.

The stamp of the packet carrying a frame's last byte is the frame's stamp. A frame joined from
held fragments therefore takes the stamp of the packet that completes it.

Departure stamp
~~~~~~~~~~~~~~~

The framer's link side notes a codeword when its formatter forms the last word of the burst (the
upper half of the CRC), about four link cycles before that word reaches the pins, and counts it
in the status word that crosses to the core. A burst sent with a bad CRC after an underrun is not
counted, since the ASIC drops it. The monitor takes D as ``now_us`` of the cycle before
``cw_done`` shows the count, from its own register of the time base. The status word crosses about
every seven link cycles, so D is later than the last bit at the pins by up to 0.2 us (at most one
status period of nine link cycles, the two synchronizer stages and the load, the four cycles that
the core keeps the word, less the four link cycles to the pins). When the codeword ends just before a status word is taken, D can be up to
6 ns before the last bit leaves, which the 1 us resolution does not show.

Accuracy
~~~~~~~~

Each of S and D is a truncated microsecond reading, so D - S lies within 1 us either way of the
difference of the true times. With the departure delay above, a frame's figure is never more than
1.1 us below or 1.3 us above its latency as defined. Verification compares with a window of
-1.2 us to +1.5 us a frame.

Latencies of 32,768 us or more are stored as 32,767. A frame that waits 65.536 ms or more in the
image aliases, which only a channel stalled for that long can cause.

Datapath
--------

.. list-table:: Where the stamps travel
   :header-rows: 1

   * - Stage
     - Field
     - Carries
   * - reorder engine release
     - ``rel_start``
     - start stamp of the released packet
   * - read DMA release queue
     - ``release_t.start``
     - the packet's start stamp, beside the descriptor's ``arrival``
   * - packet header beat to the profile buffer
     - ``pkt_info_t.start``
     - the start stamp in place of the arrival, which the read DMA keeps for its age-out
   * - profile buffer frame header word
     - bits 33:12
     - tag of the frame: pseudowire (bits 33:28) and start stamp (bits 27:12)
   * - profile buffer queue heads and queue data beats
     - ``qd_tag``
     - two tags a beat: the first and the last frame that end in it
   * - codeword builder
     - ``frame_end``
     - one record for each frame end, with the low 8 bits of the codeword's ``seq``
   * - framer status word
     - ``cw_done``, ``cw_done_seq``
     - codewords that left since the last status word, and the ``seq`` of the last one

A beat holds at most two frame ends, since a frame is at least 6 bytes. ``qd_fe`` marks the lanes.
When it has one bit set, both tags are that frame's. The tag lives in the frame header word of the
pool, so queued frames cost no more pool space, and the queue head keeps it for a frame that a
command leaves half read.

The packet header beat has no room for a second 16-bit stamp, so the start stamp replaces the
arrival there. The profile buffer's queue times (``q_time``), and with them the builder's close
timeout, age limit and oldest-first pick, therefore count from the start stamp. For a packet
released in order the two are the same. A packet released after a hold is treated as fresh data
instead of as data that is already late, which matches the latency budget, from which the hold is
left out.

Frame records
-------------

The builder's packer writes a record for every frame end in a beat it takes for a data codeword:
pseudowire, start stamp and the low 8 bits of the codeword's ``seq``, 30 bits. A beat can give two
records. The monitor keeps one record FIFO per channel, 512 x 30 bits in one block RAM, with a
four-entry register stage in front of it that takes two records a cycle and passes one, and a
two-word read-ahead behind it, so a channel holds at most 518 records before a departure. A record
that finds the FIFO full is dropped and counted in the channel's DROPPED register.

Each status word with a nonzero ``cw_done`` adds a departure to a 16-entry queue of the channel:
the first and last ``seq`` that left and D. The monitor compares the record at the head of the
FIFO with the departure at the head of the queue, taking 8-bit ``seq`` differences as signed:

* a record whose ``seq`` lies between the first and the last is measured with that D,
* a record before the first belongs to a codeword that never left (timing was lost, a link domain
  was reset or the burst had a bad CRC). It is dropped and counted in UNSENT,
* a record after the last, or an empty FIFO, ends the departure, which leaves the queue.

A record is written before its codeword enters the framer FIFO, so every record of a codeword is
in the FIFO by the time the codeword leaves. The monitor relies on this: a record must reach its
ports at least eight cycles before the departure of its codeword. A departure that finds the
queue full is dropped, so its records later count as UNSENT.

Sizes
~~~~~

Between read-in and departure a channel holds at most 4.3 codewords: the one the packer fills, the
one it writes to the framer FIFO, and the 2.3 that the framer FIFO holds. The FIFO's 512 records
therefore cover every case in which those codewords carry frames of 15 bytes or more on average
(1,777 / 15 is 118 frames a codeword, 508 for 4.3). Frames this short only come from a backlog of
DOCSIS frames without a PDU, and the DROPPED count shows any that are missed. A full FIFO never
holds back the builder.

The profile buffer's reader spends a header read, a two-cycle wait and at least one data word on
every frame, so a channel ends a frame at most every fourth cycle. Both channels together give at
most one record every two cycles against the update pipeline's one a cycle, which leaves half the
pipeline for departures, host requests and bursts.

Per-pseudowire entries
----------------------

The entry table holds 64 entries of 144 bits in four 512 x 36 block RAMs, of which the first 64
rows are used. Each entry also has a valid bit in a register. An entry whose bit is clear reads as
the reset values below, and the next update starts from them, so a clear takes one cycle and a
core reset needs no sweep of the RAM.

The monitor uses six block RAMs, against the four of the requirements' estimate. The width of an
entry sets the table's count, since 144 bits take four RAMs at their widest of 36 bits although
only 64 of their 512 rows are used. Each channel's record FIFO takes one more. A table of two RAMs
would need two cycles for each update, which leaves no room beside the records of both channels,
and LUT RAM would add logic to a unit that already uses more than its estimated 2,500 LUTs (2,853
after synthesis in run 4 of Latency monitor, out of context).

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Reset
     - Update for a frame of latency L
     - Saturation
   * - frames
     - 32
     - 0
     - plus 1
     - stops at 2^32 - 1
   * - min
     - 16
     - 0xFFFF
     - L when L is smaller
     -
   * - max
     - 16
     - 0
     - L when L is larger
     -
   * - sum
     - 48
     - 0
     - plus L
     - stops at 2^48 - 1
   * - over
     - 32
     - 0
     - plus 1 when L is greater than THRESHOLD
     - stops at 2^32 - 1

The fields saturate independently. At the largest frame rate of one pseudowire, one frame every
fourth cycle (18.75 M frames/s), frames saturates after 229 s, and a sum of 2^48 - 1 us at 50 us a
frame lasts 3.5 days at that rate. The host computes the mean as sum / frames while frames has
not saturated. THRESHOLD is 16 bits in microseconds with a reset value of 50.

Update pipeline
---------------

Every operation takes five stages, and one operation can enter each cycle.

=====  ========================================================================
Stage  Work
=====  ========================================================================
P      pick a host request first, else the channels' record heads in turn, and
       compute D - S
R      read the entry, saturate L and compare it with THRESHOLD, find which of
       the operations one, two and three ahead hold the same pseudowire
M1     register the new entry of the operation right ahead when it holds the
       same pseudowire, else the younger of the two older results, or the RAM
       data, or the reset values when the valid bit is clear
M2     compute the new entry from the M1 choice and load the snapshot
W      write the new entry and set the valid bit
=====  ========================================================================

An operation's read misses the writes of the three operations ahead of it, and their results are
forwarded. While an operation is in M1, the operation right ahead is in M2 and its result is still
being computed. M1 takes that result straight from the M2 adders when the pseudowire matches, and
otherwise one of the two older results, the RAM output or the reset values, and registers the
choice. Every match is found in R, so the choice has registered selects. M2 then updates one entry, every carry chain of M2 starts at a register, and the wide
select and the block RAM's clock-to-output delay both stay in front of that register, off the
48-bit add. Operations on the same pseudowire follow each other cycle by cycle, so the pipeline
never stalls. A CLEAR_ALL clears the valid bits in its M2 cycle and hides every result older than
it from the forwarding.

A host request waits at most one cycle for P, and ``bus_ack`` comes at most eight cycles after
``bus_rd`` or ``bus_wr``, inside the 16 of the register bus. Registers other than the entries
answer in the same time.

Host access
~~~~~~~~~~~

The host reads an entry through a snapshot register. A read of FRAMES (word 0) passes the
pipeline as an operation of its own and copies the whole entry into the snapshot, with every frame
update that entered P before it and none after. Words 1 to 6 then answer from the snapshot at
once, so the words that the host reads in one SPI frame belong together. When the snapshot holds
another pseudowire, or none since a reset or CLEAR_ALL, a read of words 1 to 6 loads it first in
the same way.

No read changes an entry. This matters because the SPI port also reads the word after the last one
of every read frame and drops the answer. Reading words 0 to 5 therefore reads word 6 as well, and
reading all eight words loads the snapshot of the next pseudowire. Neither changes a count.

To read and clear, the host writes 1 to CLEAR (word 7) and then reads words 1 to 6 in one SPI
frame, where word 6 (SNAP_FRAMES) returns the frames of the snapshot. The write passes the
pipeline like a read of FRAMES, copies the entry into the snapshot and writes the reset values back
in the same W cycle. It is acknowledged once the snapshot is loaded. The same write is the capture of the
pseudowire's histogram (Histograms below). A read of FRAMES or of another entry between
the write and the reads replaces the snapshot, and the cleared counts are then lost.

A clear meets the updates of its pseudowire in P, which orders them. An update picked before the
clear is in the snapshot, since M2 takes it from the forwarding registers when it has not been
written yet. An update picked after the clear starts from the reset values, which the clear
forwards to the three operations behind it. An update that is ready in the same cycle as the clear
waits a cycle, because P picks host requests first, and counts in the entry after the clear. Every
frame is thus counted exactly once, in the snapshot of the clear or in the entry after it.
The register table is in the Latency monitor part of the register map in Ports and registers.

Resets
------

The monitor is reset with the core domain. The valid bits, the snapshot, the record FIFOs, the
departure queues and the counters are cleared and THRESHOLD returns to 50. The block RAMs keep
their contents, which the cleared valid bits hide. A request in the first cycle after the reset is
answered from reset values in the usual time. The builders and framers are reset with the
core, so no record or departure from before the reset reaches the monitor after it.

A link domain reset or a loss of timing drops the codewords in the framer FIFO. Their records stay
in the FIFO until the next departure of the channel, and are then counted in UNSENT. Departures
counted by the link side in the status period of a link reset are lost with the status word, and
their records also end in UNSENT.

Histograms
----------

Each pseudowire also has a latency histogram of 16 bins, each a saturating count of frames. The
bins sit in block RAM in two banks. For every pseudowire one bank is live and takes the frame
updates, and the other holds the last capture, which the host reads at leisure. The entry's CLEAR
write is the capture: besides loading the snapshot and resetting the entry as before, it swaps the
pseudowire's two banks and empties the new live one. So the captured bins hold exactly the frames
that the snapshot holds, and their sum equals SNAP_FRAMES unless a bin saturated. Every frame
measured since the last CLEAR_ALL or core reset counts in exactly one capture. A host that wants
running totals adds up its captures, because a capture also resets the entry.

Bins
~~~~

The host sets 15 bounds, BOUND0 to BOUND14, in microseconds. A frame of latency L goes to bin k,
where k is the number of bounds that are smaller than L. L is the saturated figure that also
updates the entry (at most 32,767), so a frame's bin and its entry always agree. Bounds are held
to 32,766 and a larger write is clamped, so a saturated latency is above every bound and always
lands in bin 15. The rule needs no sorting and gives one bin for any set of bounds.

With the default bounds of 5, 10, ..., 75 us, bin 0 holds latencies up to 5 us, bin 9 those from
46 to 50 us and bin 15 everything above 75 us, so the 50 us budget is a bin edge. With bounds that
are not sorted the bins are still well defined, but some stay empty. For example, with BOUND3 and
BOUND4 both 20, a frame of 20 us goes to bin 3 and one of 21 us to bin 5, and bin 4 stays empty.

A count stops at 2^32 - 1. The width is the parameter ``BIN_WIDTH`` (32 in the image), which the
unit testbench sets to 4 to reach saturation in a short run.

Banks and valid bits
~~~~~~~~~~~~~~~~~~~~

A live bit per pseudowire names its live bank. The bins of one bank and pseudowire have a 16-bit
valid word in LUT RAM and an empty flag in a flip-flop, as the entries have valid bits, so no
sweep of the block RAM is ever needed. A bin reads as zero when its pair's empty flag is set or its
valid bit is clear. A bin write sets its valid bit, writes the rest of the valid word as it was,
or as zero when the pair was empty, and clears the pair's empty flag.

.. list-table::
   :header-rows: 1

   * - Event
     - Live bits
     - Empty flags
   * - capture of pseudowire p
     - p's bit flips in the capture's P cycle
     - the new live pair of p is set in the same cycle
   * - CLEAR_ALL
     - unchanged
     - all 128 set in the CLEAR_ALL's W2 cycle
   * - core reset
     - all cleared, bank 0 live
     - all set, so both banks read as zero

Every operation takes its bank from the live bit as it stands in its own P cycle. An update picked
before a capture therefore lands in the captured bank, even if its write comes several cycles
later, and one picked after it lands in the new live bank. Nothing can be in flight to the new live
bank when it is emptied, because it last took updates before the previous capture, and the
register bus brings two requests at least 67 cycles apart (Register bus in Ports and registers)
against the six cycles from pick to bin write.

An update looks its live bit up in R. A capture and a bin read use the bank that is not live, and
they look it up when the request is decoded, the cycle before P, so that the 64-way select of the
live bits does not lie in front of the empty flags. The bit is still the same in P, because only a
capture changes it and captures are host requests, which are at least 67 cycles apart.

CLEAR_ALL empties both banks of every pseudowire at the bin path's write stage, and hides every
older bin result from the bin forwarding, as it does for the entries. An update picked before it
is then in neither the entry nor a bin, and one picked after it counts in both.

Update pipeline of the bins
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bin update is a second read-modify-write in the same pipeline, ordered by the same pick. Its
address (bank, pseudowire, bin) needs L and the bin search. The count of the bounds below L takes a
stage of its own (K), so that the bin RAM's address and every forwarding compare start at a
register. The bin path therefore runs two stages behind the entry path, and a bin write lands six
cycles after its pick. It has forwarding of its own.

=====  ======================================================================================
Stage  Bin path
=====  ======================================================================================
P      a capture flips its pseudowire's live bit and sets the empty flag of the new live pair.
       A bound write loads its bound
R      take the bank, compare L with the 15 bounds
K      count the bounds below L into k
M1     present (bank, pseudowire, k) to the bin RAM and (bank, pseudowire) to the valid word
       RAM, compare the address with the operations in W and W2
M2     choose the older count: the result of the operation two or three ahead on the same
       bin, or the RAM data. Choose the older valid word in the same way, or zero when hidden.
       Find whether the bin holds a count, and compare the address with the operation in W
W      take the result of the operation right ahead on the same bin, or the M2 choice, or
       zero when the bin holds no count, and add 1, saturating
W2     write the count and the valid word, clear the empty flag. A CLEAR_ALL sets every
       empty flag
=====  ======================================================================================

The forwarding works as in the entry path. A count forwards on the whole address, and the valid
word on (bank, pseudowire), from the youngest operation ahead on that pair. A CLEAR_ALL in between
hides every older result, and an operation three ahead of a CLEAR_ALL is seen in the empty flags.
Every forwarding decision is registered a stage before it is used. In M1 an operation compares its
address with the operations in W and W2, which will be two and three ahead in M2, and registers the
two pair hits, the two bin hits and one bit that hides the RAM data (its pair's empty flag, or a
CLEAR_ALL one to three ahead). In M2 the RAM data then passes a single 2:1 select into the count
register, because the block RAM's output arrives late in the cycle (about 5 ns after the clock). The
choice between the two forwarded counts is made ahead of that select. Whether the bin holds a count
at all is found beside it, from the two bin hits and the bin's bit of the valid word, and applied in
W, where the forwarded count of the operation right ahead takes precedence over both. A read in M1
that meets the W2 write of its own address takes that count from the forwarding or is hidden by a
CLEAR_ALL, so the RAM's data on such a collision is never used and the RAM has no collision logic.
The record rate is unchanged at one record every two cycles for both channels, so the pipeline
still never stalls.

Bounds are written in the write's own P cycle, and an update compares in R, the cycle after its
pick. A bound write therefore applies to exactly the updates picked after it. K only counts
the compare results, so it changes nothing here.

Host access
~~~~~~~~~~~

A read of bin k of pseudowire p (0x9400 + 16p + k) passes the pipeline like a read of FRAMES. It
takes the captured bank, the one that is not live, in its P cycle, reads through the same
forwarding and returns the count in its W cycle without writing it. ``bus_ack`` comes at most nine
cycles after ``bus_rd``, within the 16 of the register bus. No read changes a count. The SPI
port's read-ahead of the word after a read frame is therefore harmless, also when it reads bin 0
of the next pseudowire.

A read in the first cycle after a core reset returns zero in the usual time. The bounds return to
their defaults with the reset.

Sizes
~~~~~

The two banks are 2 x 64 x 16 words of 32 bits, 65,536 bits, which is two 1,024 x 18 block RAMs
wide and two deep, four in all. The valid words are 128 x 16 bits of LUT RAM, the empty flags 128
flip-flops and the live bits 64. Keeping the 2,048 valid bits in flip-flops instead, with their
2,048-to-1 read select, would cost about 4,200 LUT4, near the whole allowance. The bin search is
15 compares of 16 bits and a 15-input count, and the forwarding compares three addresses of 11
bits. We expected about 1,500 LUT4 in all. Synthesized alone, the monitor grew by 1,320 LUT4,
176 carry cells, 32 LUT RAM cells and 733 flip-flops, and it uses ten block RAMs.

The requirements allow the upgrade a tenth of the design's LUTs and block RAMs. We hold it to the
tighter of the two readings, a tenth of the specification's estimate of 50,600 LUTs and 130 block
RAMs, which is 5,060 LUT4 and 13 block RAMs of growth over release 1.0 (seed 2 of its routed run:
60,476 logic cells and 177 block RAMs). The other reading, a tenth of release 1.0 itself, allows
6,047 logic cells and 17 block RAMs. Both figures are reported with the runs. Placed alone on the
release (run 28), the histograms added 1,952 logic cells and 4 block RAMs, within both.

Ports
-----

One ``latency_monitor`` in ``rphy_core``. ``REG_BASE`` is 0x9000.

===================  ====  =======  ========================================================
Port                 Dir   Width    Use
===================  ====  =======  ========================================================
clk                  in    1        ``core_clk``
rst                  in    1        core domain reset, asserted asynchronously
now_us               in    16       microsecond time base
frame_end            in    2x2      per channel, record valid for the first and the second
                                    frame end of a beat
frame_tag            in    2x2x22   per channel and end, pseudowire (21:16) and start stamp
frame_seq            in    2x8      per channel, low bits of the codeword's ``seq``
cw_done              in    2x2      per channel, codewords that left since the last status word,
                                    valid for one cycle with the status load
cw_done_seq          in    2x8      per channel, low bits of the ``seq`` of the last one
bus_addr             in    16       register bus
bus_wdata            in    32
bus_wr               in    1
bus_rd               in    1
bus_rdata            out   32       zero when not answering
bus_ack              out   1
===================  ====  =======  ========================================================

``frame_end[c][1]`` is asserted only with ``frame_end[c][0]``. ``frame_tag`` of an end not
asserted is ignored. ``cw_done[c]`` is nonzero for one cycle for each status word that counts
codewords, and D is ``now_us`` of the cycle before.
