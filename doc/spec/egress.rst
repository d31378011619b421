Egress
======

The egress unit takes the packets that the reorder engine releases, reads them back from SRAM, and
turns them into whole DOCSIS frames queued per profile for the codeword builder of each channel. It
contains the read DMA, which serves both channels, and one profile buffer per channel. All of it runs
in ``core_clk``.

A released packet waits in a four-deep queue of its channel. When it reaches the head, the read DMA
reserves pool pages for it in its channel's profile buffer, looks up the flow's fragment record, and
reads the held leading fragments of any frame that the packet completes, then the packet itself. The
profile buffer parses the PSP segment table, joins the held bytes to the first segment, and links every
complete frame onto its profile's queue. A frame is never visible to the builder before its last byte is
in the pool, so the pool never holds an open frame.

Read DMA
--------

Release queues
~~~~~~~~~~~~~~

Each channel has a queue of four releases, and every release that ``rel_valid`` presents is taken.
The reorder engine decides a release in cycle s on ``rel_ready`` as it was in cycle s - 3 (registered
twice in the engine, and ``rel_valid`` registered once), so four releases can arrive after a count that
showed room: the three already decided and the one decided on it. ``rel_ready[c]`` is therefore
asserted only while the queue is empty and the unit is out of reset. A release that meets a full queue
would be lost, and the simulation reports it as an error. In the cycle a release is accepted, its
pseudowire and flow drive the session table's flow map port, and the profile and flow enable returned
one cycle later are stored with the queue entry.

The head of a queue moves on in one of three ways:

* It is older than the age-out, measured from its arrival time, or its channel is down
  (``chan_down[c]``). It is then discarded and counted (``AGED_PACKETS`` or ``DOWN_DISCARDS``), and its
  pseudowire is marked, so the next release of that pseudowire is treated as carrying a gap.
* Its flow is disabled in the flow map, or the packet holds only a fragment (see below). It then goes
  straight to the record engine without a reservation and sends nothing to the profile buffer.
* Otherwise it reserves pages (``res_prof``, ``res_ok``, ``res_take``) and then goes to the record
  engine.

A head that cannot reserve waits, and only its own channel waits. The channel takes its next
reservation only when the previous packet's reads have all been issued.

The reservation takes at least two cycles. A head found ready and not due for discard moves the channel
into a reserving state, and from the second cycle in that state ``res_take`` is ``res_ok`` gated by it,
so the take depends on the profile buffer through one gate only. ``res_prof`` is a register that follows
the queue head a cycle late, so it settles in the first reserving cycle. ``res_ok`` is a register too,
and it answers for the ``res_prof`` of the cycle before, which is why no take is made in the first
cycle. A head that ages while it waits in the reserving state is still taken if ``res_ok`` comes in the
same cycle, and otherwise it goes back to be discarded. ``chan_down[c]`` is registered before the read
DMA uses it, so a discard for a channel that went down starts a cycle late.

Age-out
~~~~~~~

One global age-out register (default 4,000 us) is used for released packets and for fragment
records. We did not take each pseudowire's hold from the reorder engine. The host sets the register to
the longest configured hold plus 2 ms, so a pseudowire with a shorter hold keeps its fragments longer
than it needs, which costs nothing but SRAM that is not reused for 8.4 ms anyway. Ages are differences
of 16-bit microsecond stamps, which wrap after 65 ms. The scan uses every record-engine operation that
no packet needs. The engine does 18.75 M operations/s at 75 MHz and four links deliver at most 4.1 M
packets/s, so the scan visits all 512 records within about 35 us, far inside the wrap.

Fragment records
~~~~~~~~~~~~~~~~

The read DMA keeps one record per pseudowire and flow (512 in all). A record holds up to four chunks,
each an SRAM byte address and a length, the total length, and the arrival of the oldest chunk. The
record RAM is 512 x 163 bits (five block RAMs). The valid bits are kept as one 8-bit word per
pseudowire in distributed RAM, so a gap clears all eight records of a pseudowire in one write.

A single record engine serves both channels and the age-out scan. It handles one operation at a
time in four cycles (read, read register, decide, write), so no two operations can overlap on a record.
When neither channel has a packet for it, it scans the next record and discards it if it has aged out.

The rules for a packet with flags ``first_cont`` (FC), ``last_open`` (LO) and last-segment offset
``last_off`` are listed below. A packet with LO and ``last_off`` = 2 has exactly one segment and is
called a lone fragment. Before any rule, a packet with the gap flag (or a marked pseudowire) drops the
records of every flow of its pseudowire.

.. list-table::
   :header-rows: 1

   * - Packet
     - Record of its flow
     - Action
   * - Flow disabled
     - any
     - Record dropped, packet discarded and counted
   * - Lone, not FC (a frame's head only)
     - any
     - New record with bytes [2, len). A valid record it replaces is counted as orphaned
   * - Lone, FC (a frame's middle only)
     - valid
     - Bytes [2, len) appended as a chunk. A fifth chunk, or a total above 1,999 bytes, drops the record
       and is counted
   * - Lone, FC
     - none
     - Dropped and counted as a first segment dropped
   * - FC, not lone
     - valid
     - Chunks read ahead of the payload (``prefix_len`` = total), record consumed
   * - FC, not lone
     - none
     - ``drop_first`` set and counted
   * - not FC, not lone
     - valid
     - Record counted as orphaned and consumed
   * - LO, not lone
     - any
     - Payload read only up to ``last_off`` (``tail_held``), new record with bytes [``last_off``, len)

A frame can therefore span at most five packets: one head, three middles and the packet that
completes it.

Take the two-flow case. Packet 10 of flow B ends with the head of frame X, so B's record holds it.
Packet 11 (B) is lost. Packet 12 (A) arrives with the gap flag and drops the records of A and B. Packet
13 (B) starts with the rest of frame Y, finds no record, and has its first segment dropped, so X's head
is never joined to Y's tail.

Reads
~~~~~

A job is the header beat followed by up to five runs: the prefix chunks, then the payload. Each run
covers the 64-bit words from its first to its last byte, and addresses wrap inside the link's 1 MB ring
(``addr[18:17]`` is the link). Each channel issues its header beats and sets up its runs on its own,
since they only touch its own FIFOs, and the word requests of the two channels alternate on the SRAM
port, one request a cycle. A channel may issue only while it has credit, which counts the free places
in its own 32-beat output FIFO less the beats already requested. Read data return in request order, and
``rd_tag[0]`` names the channel, so each channel keeps its own list of runs and takes only the words
tagged with its number. A stalled profile buffer therefore holds back only its own channel's requests,
and read data are never refused for the other channel's sake.

Each returned word becomes one beat. The first word of a run has ``pb_lo`` set to the run's byte
offset in the word, the last has ``pb_cnt`` cut to the run's end, and ``pb_last`` marks the last word of
the payload. The header beat carries ``pkt_info_t``.

The requests to the SRAM port, the words that come back and the beats to each profile buffer pass a
two-entry register stage on the read DMA's side. Each stage drives valid from its first register and
ready from the state of its second, so no valid or ready runs combinationally between the read DMA and
the SRAM port or a profile buffer. The profile buffer's ``pb_ready`` is a register as well (see Parser),
so the beat stage's enable is one gate on two registers. The request stage replaces the request register
and adds no delay. The other two add a cycle each, so a word reaches its profile buffer two cycles (26.7
ns) later than it would without them. The read-data stage never holds a word for long, because every
word requested has its place in the output FIFO. For the same reason the output FIFO is never found full
when a beat arrives, which the simulation checks.

Profile buffer
--------------

PSP segment table
~~~~~~~~~~~~~~~~~

The payload starts with the segment table. Every entry is two bytes, most significant first: bit 15
(B) is set when the segment begins a frame, bit 14 (E) when it ends one, and bits 13 to 0 give the
segment length, which must be 1 to 2,047. The segments follow the table in order. The number of entries
is not coded in the packet: the table ends at the entry n for which 2n plus the sum of the n lengths
equals the payload length. Because that sum grows by at least three bytes per entry, only one n can
match. ``last_off`` is then 2n plus the lengths of the first n - 1 segments. When ``tail_held`` is set
the payload stops at ``last_off``, so the table ends at the entry whose data would start there, and
that entry is skipped.

A packet beat carries bytes of one chunk only, and the payload starts in a new beat at lane 0, as the
read DMA delivers it.

Parser
~~~~~~

The parser handles a beat, a table entry or a segment boundary each cycle. Prefix bytes open the
joined frame, the first segment completes it, and every later segment is a frame of its own. A segment
without E, other than a held tail, discards its frame. Frames shorter than 6 bytes or longer than
2,000 bytes are discarded and counted. A table that does not fit the payload discards the rest of the
packet. Whether a packet's frames are kept is decided when its header beat arrives: they are kept when
the packet held a real reservation and the profile is enabled at that time.

Beats enter through a register stage of the profile buffer's own. ``pb_ready`` is a register, low only
while a beat waits in the stage's skid register, which happens when a beat arrives in a cycle in which
the parser keeps its current one. The parser always takes the waiting beat first, so the stage costs no
cycle while the parser keeps up.

The table step reads its entry from a register that holds the beat from the current entry on and
shifts by one entry a step, so no lane select sits in front of the length compares. The table must
therefore start in a beat of its own, which the read DMA guarantees and the simulation checks. Each entry
is stored with its length checks and a flag for a length below 16. The set-up step of segment s reads
the entry through a second register behind the block RAM, whose address is s from the set-up step of
segment s - 1 on. A segment takes at least two cycles, so the entry is always there in time, which the
simulation also checks. The address moves on to s + 1 as segment s - 1 ends, so the second register
keeps entry s while the set-up step of segment s waits for the writer. Short frames make that wait
common, since the writer then spends most of its cycles on flushes and headers.

Page pool
~~~~~~~~~

The pool is 8,192 words of 72 bits (32 block RAMs) in 256 pages of 32 words. Every queued frame is a
header word followed by its data words. The header holds the length in bits 11:0, the packet's start
stamp in bits 27:12, its pseudowire in bits 33:28 and a marker in bit 71. The start stamp is the
packet's arrival unless it waited behind a missing predecessor (Latency monitor section). Data start at lane 0 of the word after the header, so every frame is
word-aligned and its last word may be partial. A queue is a chain of pages linked through a 256-entry
link table, and free pages sit in a 256-entry list. Each queue always owns its tail page, so pages 0 to
15 belong to the sixteen queues after reset and 240 pages are free. The writer allocates from one free
page that is popped from the list in advance and held in a register, and the list refills it in the
next cycle. The writer's take is registered and hides the held page for one cycle, so the allocation
decision ends at that flip-flop and reaches neither the list pointers nor the spare page register in
the same cycle. The refill still starts in the cycle after the take. Allocations are at least two
cycles apart (a new page is needed once per 32 words, and a frame's last page and the next frame's
header page are separated by the header write), so the spare is always back in time, which the
simulation checks. ``pool_used`` and the ``POOL`` register count the spare as free.

Example: a 13-byte frame followed by a 6-byte frame takes five words. Word 0 is the header of the
first frame, words 1 and 2 hold its 8 and 5 bytes, word 3 is the second header and word 4 holds 6 bytes.

The writer reserves the header word when a frame opens, writes the data as it arrives, and writes the
header at the end. Only then is the frame linked onto the queue (commit), so the builder never sees part
of a frame. A frame that is discarded after it opened gives its pages back to the free list. When a
frame lands in an empty queue it becomes the head at once, and if its header went to a new page, the
old tail page is freed.

After reset the profile buffer spends 240 cycles filling its free list, and ``pb_ready``,
``res_ok`` and ``cmd_ready`` stay low meanwhile. Its tables in LUT RAM are cleared in the first 16 of
those cycles, and QUEUED, HELD and the counters read as their reset values until then. The read DMA spends 64 cycles clearing its record
valid bits and takes no packet to its record engine in that time.

Reservation
~~~~~~~~~~~

``res_ok`` is asserted when the pool has ``RESERVE_PAGES`` pages free beyond those already reserved and
the profile's pages held plus reserved stay within its quota by that much, or when the profile is
disabled. The pool's room is registered every cycle. ``res_prof`` and ``res_take`` are registered as
they arrive, so nothing from the read DMA reaches the tables in the cycle it changes. The pages held and
reserved and the quota of the profile are then read and registered in one cycle and compared in the
next, and ``res_ok`` is a register that answers for the ``res_prof`` of the cycle before. After
``res_prof`` changes in cycle y, ``res_ok`` answers for the new profile from cycle y + 4. A take in
cycle t is applied in cycle t + 1 and holds ``res_ok`` low from t + 2 to t + 6. ``res_ok`` may still be
high in cycle t + 1, which the read DMA never uses, because a take ends its reserving state. Page events
are counted one cycle late, and the check always errs towards fewer free pages. A take reserves
``RESERVE_PAGES`` from the pool and from the profile, and each page the packet takes is drawn from its
reservation. The rest is returned when the packet's last beat has been written. At most eight packets
can hold a reservation before their header beat arrives.

``RESERVE_PAGES`` must cover the most pages one packet can take. A frame of L bytes costs
1 + ceil(L/8) words. The most words come from a 2,000-byte joined frame (1,999 held bytes and a 1-byte
first segment, 251 words) followed by as many 9-byte frames as the rest of a 1,460-byte payload holds,
since a 9-byte frame and its 2-byte entry take 3 words for 11 bytes, more per byte than any other
length. After the first segment and its entry, 1,457 bytes remain, which hold 132 such frames (396
words) and a last frame of 5 bytes' worth (1 more word). That is 648 words, or 20.3 pages, so a packet
takes at most 21 new pages. The package constant is 24, which is safe and holds three spare pages per
reservation in flight.

Queues and the read side
~~~~~~~~~~~~~~~~~~~~~~~~

``q_bytes[p]`` counts the bytes of committed frames not yet read. ``q_time[p]`` is the start stamp of
the frame at the head, and ``q_frame_start[p]`` is asserted when no byte of that frame has been read. A
command takes min(``cmd_bytes``, ``q_bytes``) bytes from one profile, and ``q_bytes`` drops by that
amount three cycles after the command is accepted (the new count is registered once more on its way to
the sixteen count registers, which lie beside the builder). ``q_time`` and ``q_frame_start`` are copies of the head
table that follow it a cycle late, so those of the commanded profile change the cycle after the head is
written back when the command has finished, and those of an empty queue the cycle after a frame lands in
it. One command runs at a time, and ``cmd_ready`` is low meanwhile. A command for an empty profile
returns one beat with ``qd_cnt`` = 0 and ``qd_last``.

A command can end before its bytes are read. Each command carries a limit (``cmd_limit``, in cycles
from the command's start). While ``fill_wanted[c]`` is asserted (the ASIC needs a codeword soon), the
reader looks at each frame header it reads within a command and leaves the frame at the head when the
frame's bytes, up to what the command has left, would take the read-in past the limit. The head is
written back with that frame, the command's last beat goes out with ``qd_last`` (carrying the bytes
still held to fill a beat, or none with ``qd_cnt`` = 0), and the bytes not read go back to ``q_bytes``
three cycles after the refund. The first frame of a command is always taken, and so is the rest of a
frame under way when the flag rises.

The read-in is counted at the ports, from the cycle that accepts the command to the one that offers
its last beat. The reader counts the limit down from the accept. A frame is taken only when its words fit in
the cycles left, and frames in the pool start on a word, so its last word is read by the limit plus three cycles and its page steps (at most eight). The
next header read and its wait take three or four cycles, and the closing beat reaches the port five
cycles after the stop, so the last beat leaves by the limit plus 20 cycles. A command's first frame, or
the rest of a frame under way, is at most 222 words and seven page steps when another frame follows,
which brings the last beat to 238 cycles. The read-in of a command that runs or starts while fill is
wanted therefore ends within the larger of the limit plus 20 and 238 cycles of the later of its accept
and the flag's rise.

The segment table, the free list and the page links are block RAMs (the links twice, one copy for the
reader and one for the rollback of a discarded frame), each read a cycle ahead (the segment table two
cycles), so a buffer takes 36 block RAMs with its pool. Queue heads and tails, the frame, byte and page
counts (kept as running counts per source, one writer each), the quotas and the event counters sit in
LUT RAM. A discarded open frame returns one page every two cycles, and while the channel is down the
reader picks a queue to drain by its frame count.

When a command ends exactly at the end of a frame and another frame is queued behind it, the reader
reads that frame's header before it writes the head back, so the head shows the new frame's start
stamp and ``q_frame_start``. The frame behind may commit in the same cycle as the command's last read.
Its header word reaches the pool a cycle after the commit, so the reader reads no header in the cycle
after any commit and waits one cycle instead. A read that meets the pending write of its word would
return the word's old contents, and the simulation stops on one.

Moving to the next page costs the reader one cycle. The reader joins the word-aligned frames into
full beats: ``qd_cnt`` is 8 on every beat but the last
of a command, ``qd_fs[k]`` and ``qd_fe[k]`` mark the lanes where frames start and end, and
``qd_arrival`` is the start stamp of the last frame that ends in the beat, and ``qd_tag`` holds the
pseudowire and start stamp of the first and the last frame that end in it. A page goes back to the free list
when the reader moves past its last word.

Host writes
~~~~~~~~~~~

A quota write takes effect for the next reservation. Pages that a profile already holds are never
taken back, so a quota below the pages held stops new packets for that profile until the builder has
read it down. A packet waiting for its reservation holds the channel's release queue, so every
profile of the channel waits with it. A quota must therefore always admit a packet and let a
codeword fill. The reservation needs ``RESERVE_PAGES`` (24) above the pages held, which are at least
the tail page, and a full codeword of 1,777 data bytes spreads over up to 13 pages of frames with
their headers, so a quota below 40 pages (``RESERVE_PAGES`` plus 16) is raised to 40 as it is
written. With a quota of 15, for example, no packet of that profile could ever reserve, and the
channel would stop until its head aged out after 4 ms. Clearing an enable discards the frames of every packet whose header beat arrives after
the write, and counts them. Frames already queued stay and can still be read, so the builder must
skip a disabled profile itself if it wants them held. Setting an enable applies to packets that reserve
after the write.

Throughput
~~~~~~~~~~

These figures are derived from the pipeline and were not measured at full rate. The read DMA issues one
request per cycle for both channels together. The parser and writer take a cycle per beat and about
five more per frame (table entry, segment set-up, last partial word, header, and the wait for the queue
counts of the previous commit). A channel therefore keeps up with 1.4 Gb/s at 75 MHz for frames of 14
bytes or more, and a stream of 6-byte frames is handled at about 0.8 Gb/s. The reader spends three
cycles per frame on the header word, four when any frame committed in the cycle before, and one per
page. A full codeword of 6-byte frames takes about 1,200 cycles
(16 us) to read, longer than the ASIC takes to use it on a dense map, and the builder takes no pick, fill
included, until a read-in ends. The read-in limit above keeps the fill loop's budget for every frame
length.

The register stages between the two units cost latency in two places. A reservation is taken in the
second reserving cycle at the soonest, or in the fifth when the packet's profile differs from that of
the channel's previous packet, because ``res_ok`` answers for a new profile four cycles after
``res_prof`` changes. That is one or two cycles more than a take in the first reserving cycle would
need. ``q_time`` and ``q_frame_start`` follow the head table a cycle late. A packet's beats pass the
profile buffer's input stage without delay while the parser keeps up. The sum, at most three cycles
(40 ns) per packet, sits inside the 1.0 us that the specification's latency budget gives to
depacketizing and queueing.

Assumptions
~~~~~~~~~~~

All releases of a pseudowire go to one channel. The gap mark of a discarded packet and its record
updates rely on that order.

Channel down
~~~~~~~~~~~~

``chan_down[c]`` comes from the codeword builder of channel c and is asserted from a loss of timing
until the builder has restarted its walk (and while a channel with every profile disabled waits for an
enable). While it is asserted, the read DMA discards every release of that channel at the queue head
and marks its pseudowire, and the profile buffer discards every packet whose header beat arrives and
drains its queues itself. Its reader takes each non-empty queue down with commands of its own and
sends nothing to the builder, which holds ``cmd_valid`` low anyway, and ``cmd_ready`` stays low.
Frames drained and frames of discarded packets are counted in ``FLUSHED``. Reads already issued for
the channel complete normally, and their frames are discarded by the profile buffer. Frames that the
drain has not reached when the builder restarts stay queued and leave after the restart. A frame whose
head was in a codeword dropped at the loss then sends its tail, which the next codeword's header offset
skips and the latency monitor counts as a frame.

Take a pseudowire whose packet 7 holds the head of frame X when timing is lost. Packet 8 is released
while the channel is down and discarded, and packet 9, released after the restart, completes X. The
mark from packet 8 makes packet 9 a gap, so the held head is dropped and X is never joined across the
missing bytes.

SRAM reset
~~~~~~~~~~

A reset of the SRAM domain alone drops every read request accepted but not yet delivered, and
``sram_flush`` pulses once, after the SRAM port has shown not-ready for two cycles. The read DMA then
empties its request and read-data stages and marks every run not yet returned as dead, except a run
whose last word is returned in the cycle of the pulse. A run set up in that cycle for a job that had
already read is made an abort run at once. A dead run, and every later run of a job that had already
set up a data run, returns one empty beat per word with ``pb_abort`` set instead of data. Each beat was
charged a credit when it was issued, so the credits come back through the output FIFO as usual, and
nothing waits for a word that will not come. A job that had only issued its header beat reads its data
normally once the SRAM side is back, since the words in the SRAM array survive the reset.

The words of a cut job that were not yet issued are still issued after the flush, without a request to
the SRAM port and in turn with the other channel's words, and an abort beat leaves only for a word
already issued. Each channel counts the beats charged and not yet in its output FIFO, and the return
side sends an abort beat only while that count is nonzero. Because issue and return keep the same order,
the counted beat is always the next word of the run being returned. Without this pacing a run would
return its abort beats at once, ahead of their charge, and the credit would climb past the 32 places of
the output FIFO, which the simulation reports. For example, take a 182-word run cut after 68 words were
issued and 60 returned. The 8 lost words give abort beats at once, and the other 114 give one each as
the issuer reaches them, which is every second cycle when both channels are cut.

The last beat of an aborted packet carries ``pb_last`` and ``pb_abort``. It marks the packet's
pseudowire as having a gap and is counted in ``ABORTED``. The profile buffer drops the open frame at
the first abort beat, skips to the packet's last beat, returns the reservation as usual and counts the
packet in its own ``ABORTED``. Frames of the packet that were already committed stay queued.

Profile enables
~~~~~~~~~~~~~~~

A profile's frames are queued only when it is enabled in its ``PROFILE`` register and active in the
builder (``profile_active``, the builder's enable register as taken at a symbol tick). The profile
buffer registers the AND of the two, so a change takes effect two cycles after the builder's tick.
Frames of a profile that the builder does not serve are then discarded and counted in ``DISABLED``
instead of filling the profile's quota, which would stop the channel's queue head at its reservation.
``profile_active`` is all zero until the builder first starts its walk, which is also while
``chan_down`` is asserted, so no frame is queued before the channel runs. The read DMA does not use
``profile_active``: it reserves nothing for a disabled profile, and the profile buffer decides.

Ports
-----

.. list-table:: Ports of ``egress``
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Notes
   * - ``clk``, ``rst``
     - in
     - 1
     - ``core_clk`` and its reset (asserted asynchronously, released synchronously)
   * - ``now_us``
     - in
     - 16
     - microsecond time base
   * - ``chan_down``
     - in
     - 2
     - per channel, from its codeword builder
   * - ``fill_wanted``
     - in
     - 2
     - per channel, from its codeword builder, read-in limit in force
   * - ``profile_active``
     - in
     - [2] x 16
     - per channel, from its codeword builder
   * - ``sram_flush``
     - in
     - 1
     - one-cycle pulse from the SRAM port, reads in flight were dropped
   * - ``rel_valid``, ``rel_ch``, ``rel``
     - in
     - 1, 1, ``release_t``
     - releases from the reorder engine
   * - ``rel_ready``
     - out
     - 2
     - per channel
   * - ``flowmap_pw``, ``flowmap_flow``
     - out
     - 6, 3
     - driven from ``rel`` in the cycle of acceptance
   * - ``flowmap_profile``, ``flowmap_enable``
     - in
     - 4, 1
     - one cycle later
   * - ``rd_valid``, ``rd_addr``, ``rd_tag``
     - out
     - 1, 19, 4
     - SRAM read requests, ``rd_tag[0]`` is the channel
   * - ``rd_ready``
     - in
     - 1
     -
   * - ``rdata_valid``, ``rdata``, ``rdata_tag``
     - in
     - 1, 64, 4
     - read data in request order
   * - ``rdata_ready``
     - out
     - 1
     - depends on ``rdata_tag[0]``
   * - ``q_bytes``, ``q_time``, ``q_frame_start``
     - out
     - [2][16] x 17, 16, 1
     - queue state per channel and profile
   * - ``cmd_valid``, ``cmd_prof``, ``cmd_bytes``, ``cmd_limit``
     - in
     - [2] x 1, 4, 11, 8
     - read commands, with the read-in limit in cycles
   * - ``cmd_ready``
     - out
     - 2
     -
   * - ``qd_valid``, ``qd_data``, ``qd_cnt``, ``qd_fs``, ``qd_fe``, ``qd_last``, ``qd_arrival``, ``qd_tag``
     - out
     - [2] x 1, 64, 4, 8, 8, 1, 16, 2 x 22
     - read data
   * - ``qd_ready``
     - in
     - 2
     -
   * - ``pool_used``, ``pool_high``
     - out
     - [2] x 9, 1
     - pages in use, and above the watermark
   * - ``bus_addr``, ``bus_wdata``, ``bus_wr``, ``bus_rd``
     - in
     - 16, 32, 1, 1
     - register bus
   * - ``bus_rdata``, ``bus_ack``
     - out
     - 32, 1
     - zero when not answering, acknowledged one cycle after the request to the read DMA and two
       cycles after one to a profile buffer

Each profile buffer takes the bus through a register stage of its own (``g_pb_bus``). With one
shared request, Yosys joined the two buffers' address and write-data decoders, so each channel's
buffer read its registers through logic shared with the other. The stage registers are kept so
that they stay two copies.

``pool_high`` is for the codeword builder. The read DMA does not use the watermark: it refills a pool
whenever a reservation succeeds, so a pool above the watermark cannot stop a profile from growing to a
full codeword.

Registers
---------

Counters are 32 bits, wrap, and are read only. Addresses are word addresses.

.. list-table:: Read DMA, 0x0D00
   :header-rows: 1

   * - Offset
     - Name
     - Reset
     - Meaning
   * - 0x00
     - AGEOUT
     - 4,000
     - age-out in us (bits 15:0), read and write
   * - 0x01
     - RELEASED
     - 0
     - releases accepted
   * - 0x02
     - AGED_PACKETS
     - 0
     - released packets discarded for age
   * - 0x03
     - AGED_RECORDS
     - 0
     - fragment records discarded for age
   * - 0x04
     - OVERFLOW
     - 0
     - frames spanning more than five packets or held beyond 1,999 bytes
   * - 0x05
     - FIRST_DROPPED
     - 0
     - continuations without a held head (first segments and lone middles)
   * - 0x06
     - FLOW_DISABLED
     - 0
     - packets of disabled flows
   * - 0x07
     - ORPHANED
     - 0
     - records replaced by a new head
   * - 0x08
     - GAP_RECORDS
     - 0
     - records dropped by a gap
   * - 0x09
     - GAPS
     - 0
     - packets handled with a gap
   * - 0x0A
     - TAG_ERRORS
     - 0
     - read data with an unexpected tag
   * - 0x0B
     - DOWN_DISCARDS
     - 0
     - released packets discarded while their channel was down
   * - 0x0C
     - ABORTED
     - 0
     - packets cut short by an SRAM reset

.. list-table:: Profile buffer, 0x1000 (channel 0) and 0x1400 (channel 1)
   :header-rows: 1

   * - Offset
     - Name
     - Reset
     - Meaning
   * - 0x000 + p
     - PROFILE
     - 0x0040_0000
     - bit 0 enable, bits 24:16 quota in pages, read and write
   * - 0x010
     - WATERMARK
     - 128
     - pages in use above which ``pool_high`` is asserted
   * - 0x011
     - POOL
     - 240
     - bits 8:0 free pages, bits 25:16 pages reserved
   * - 0x020 + p
     - QUEUED
     - 0
     - bytes queued for profile p
   * - 0x030 + p
     - HELD
     - 1
     - pages held by profile p, its tail page included
   * - 0x040
     - FRAMES
     - 0
     - frames queued
   * - 0x041
     - DISABLED
     - 0
     - frames discarded, profile disabled here or not active in the builder, or no reservation
   * - 0x042
     - LENGTH
     - 0
     - frames discarded, shorter than 6 or longer than 2,000 bytes
   * - 0x043
     - OPEN
     - 0
     - frames discarded, segment without an end bit
   * - 0x044
     - MALFORMED
     - 0
     - packets whose segment table does not fit the payload
   * - 0x045
     - FIRST_DROPPED
     - 0
     - first segments dropped (``drop_first``)
   * - 0x046
     - POOL_OVERFLOW
     - 0
     - frames that found no free page (never expected)
   * - 0x047
     - PACKETS
     - 0
     - packet headers received
   * - 0x048
     - FLUSHED
     - 0
     - frames drained or discarded while the channel was down
   * - 0x049
     - ABORTED
     - 0
     - packets cut short by an SRAM reset
