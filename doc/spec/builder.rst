Codeword builder
================

Each channel has one codeword builder in ``core_clk``. It chooses which profile sends next,
packs that profile's queued bytes into a codeword for the framer, and places every codeword on
the channel's subcarriers with its profile's bit-loading map so that each symbol can carry a
pointer to the first codeword that starts in it. It also decides when the ASIC needs a fill
codeword, and it restarts the channel after a loss of symbol timing.

The builder has four parts. The scheduler keeps the per-profile eligibility and the credit, the
packer reads the bytes and writes the framer FIFO, the placement walk computes where every
codeword lands, and the map block holds the sixteen bit-loading maps and their register window.
A codeword goes through them in this order: the scheduler picks it, then the walk and the
read-in of its bytes run side by side, and the codeword leaves the packer while the next one is
being read in.

Ports
-----

One ``codeword_builder`` per channel. Parameters ``REG_BASE`` (0x2000 for channel 0, 0x2400 for
channel 1) and ``MAP_BASE`` (0x4000 and 0x6000) place its register windows.

===================  ====  =====  ==========================================================
Port                 Dir   Width  Use
===================  ====  =====  ==========================================================
core_clk             in    1      core clock, 75 MHz
core_reset_n         in    1      core domain reset, asserted asynchronously
now_us               in    16     microsecond time base
q_bytes              in    16x17  bytes queued per profile
q_time               in    16x16  start stamp of the oldest queued frame per profile
q_frame_start        in    16     not used (the data beats carry the frame starts)
cmd_valid            out   1      read command to the profile buffer
cmd_ready            in    1
cmd_prof             out   4
cmd_bytes            out   11     1 to 1,777
cmd_limit            out   8      read-in limit in cycles while fill is wanted (Fill, credit and
                                  stuffing)
qd_valid             in    1      queue data beats
qd_ready             out   1      held high while the channel is down
qd_data              in    64
qd_cnt               in    4
qd_fs                in    8
qd_fe                in    8
qd_last              in    1
qd_arrival           in    16
qd_tag               in    2x22   pseudowire and start stamp of the first and last frame end
pool_pages_used      in    9      pages in use in the channel's pool, 0 to 256
profile_active       out   16     profiles in use, the enable register as taken at a symbol
chan_down            out   1      channel down, queued frames are to be flushed
fill_wanted          out   1      held span less the codeword being read in is below the fill
                                  threshold, to the profile buffer's reader
fw_valid             out   1      framer FIFO write
fw_ready             in    1
fw                   out   72     ``fw_word_t``
frame_end            out   2      one or two frame ends in the beat taken a cycle ago
frame_tag            out   2x22   their ``qd_tag``, to the latency monitor
frame_seq            out   8      low bits of the ``seq`` of the codeword they are in
timing_locked        in    1      from the framer, already in ``core_clk``
symbol_tick          in    1
symbol               in    8
consumed             in    8
flush_done           in    1
bus_addr             in    16     register bus
bus_wdata            in    32
bus_wr               in    1
bus_rd               in    1
bus_rdata            out   32     zero when not answering
bus_ack              out   1
===================  ====  =====  ==========================================================

The profile buffer and the read DMA should take ``profile_active`` as the set of enabled
profiles, so that frames for a profile the builder does not serve are discarded there.

Scheduling
----------

A profile is eligible when it is active and either holds a full codeword of data (1,777 bytes)
or its oldest byte has waited the close timeout and the shortened codeword it would send fits the
cover window (Fill, credit and stuffing). While the ASIC needs fill (below), every active
profile with queued bytes is eligible as well. Among the eligible profiles the one whose
oldest byte has waited longest is picked, and the lower profile number wins a tie. Ages are
taken as ``now_us - q_time`` and saturate once they pass 32.8 ms, so a head that waits through
a long stall is not made young by the 16-bit wrap.

The choice runs through a seven-stage pipeline, so a pick is taken only once the packer and the
walk have both been idle for twelve cycles. The count starts again at every symbol tick, because
the active set may change there, and every decision of the pick is then taken from registers
that already show the new set. It also starts again at every consume and every change of the fill
threshold, because the cover window needs eight cycles to show them. The queue state (``q_bytes``, ``q_time``) and the wait of every
head are registered before the first stage, so they are a cycle older than the active set. That
is safe because a profile's bytes only fall through the builder's own command, whose read-in ends
well before the next pick. When the flag that asks for fill rises while no profile has won, the count
also starts again and no pick is taken in that cycle, because the flag makes more profiles
eligible and the pipeline shows them only six cycles later. Without this a fill codeword would win the pick from a profile that had just become
eligible. A pick with a winner is never held up this way, so data is not delayed.

The opposite case is a walk that ends just before the settling is over. Its span reaches the held
span four cycles later, and the flags that follow from it reach the winner six cycles after that,
so the winner can be a profile with a partial codeword that the new flags no longer allow (a
shortened codeword that no longer fits the cover window, with the held span now at or above the
threshold). Such a winner is not taken, the
count starts again, and the tournament then shows the flags of the new held span. Taken as it was,
it went stuffed to full length although the ASIC needed no fill. The builder bench counted 35 of 88
stuffed codewords sent so, with no underrun, only link time spent on stuffing.

Each candidate's profile number resets to the lowest number its stage slot can hold (slot i of
the eight-entry stage to 2i), so the bits that the slot fixes are constants and no register holds
them. They used to reset to zero, which made them registers with the same clock, reset and input
in both builders, and Yosys joined them into one register that fed both channels' pipelines.

A profile with less than a full codeword sends a shortened codeword of exactly the bytes it has
queued. It has L = D + 2 information bytes for D data bytes and 8L + 1,968 coded bits. A
shortened codeword may be sent when any one of these holds:

- the channel's pool is below the watermark (``pool_pages_used`` is less than the register),
- no active profile has a full codeword,
- the profile's oldest byte has waited the age limit.

The second rule keeps a channel from locking up when the pool sits above the watermark with only
partial codewords queued. The pool, or the profiles' quotas, can fill before any profile reaches a
full codeword, and the first rule alone would then never let one leave. Because the oldest profile wins, it is the oldest timed-out profile that
goes. The third rule bounds the wait of a small frame while one busy profile keeps the pool above
the watermark. With the defaults a lone frame waits at most about 20 us plus one codeword.

Fill, credit and stuffing
-------------------------

The ASIC holds at most six codewords (an assumed figure). The builder counts every codeword it
picks as sent and never has more than six outstanding, where outstanding is sent minus the
``consumed`` count from the framer. For every outstanding codeword it also keeps its span, the
number of subcarriers it covers, which is how long the ASIC will take to use it, since the ASIC
loads subcarriers at an even rate. The walk provides the span. We call the sum of the spans of
all outstanding codewords except the oldest the held span. The oldest is left out because the
ASIC is already using it and it may be nearly gone.

When the held span is below the fill threshold the ASIC needs another codeword soon. The oldest
eligible profile then goes as usual, and every profile with queued bytes counts as eligible. A
profile that may not shorten yet (its oldest byte is younger than the close timeout, or the rules
above forbid it) sends all of its queued bytes stuffed to full length, so the ASIC gets the same
cover as from a fill codeword and the bytes do not wait behind one. A fill codeword is sent only
when no active profile has queued bytes. The threshold must cover the time between the ASIC
finishing a codeword and the arrival of a codeword sent because of it.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Consumption seen, at most two return messages of 1.28 us, the receiver's three link cycles,
       the wait for the next status word and its crossing (nine link and three core cycles), the
       four cycles that the core keeps the word (ASIC link, Resets) and one cycle to register the
       count
     - 2.76 us
   * - Pick waits for the read-in of the codeword in progress (at most 238 cycles, settling and
       emit pipeline, 256 cycles)
     - 3.41 us
   * - Transfer of a full codeword (1,792 framed bytes, 2.0 Gb/s)
     - 7.17 us
   * - Framer FIFO crossing (the wait for START_WORDS, 0.43 us), a descriptor burst ahead of the
       codeword (0.06 us), gearing, ASIC input, and margin
     - 1.06 us
   * - Total, default fill time
     - 14.40 us

The pick row covers one read-in, either of the codeword in progress or of a data codeword that
goes in place of fill, because a codeword in progress covers more of the ASIC's time than its own
read-in takes. Both hold only because the read-in is limited while fill is wanted. The profile
buffer's reader spends three or four cycles on every frame's header, so a codeword of short frames
reads far more slowly than its words (about 1,200 cycles for 296 frames of 6 bytes, against 545
cycles that a full codeword lasts on the densest map). The builder asserts ``fill_wanted`` while the
held span, less the span of the newest codeword once its walk has ended, is below the threshold, and
while fewer than two codewords are outstanding. A pick waits for the packer, so during a read-in
the newest codeword is the one being read in, which counts in the held span but has not reached
the ASIC. The flag follows a consume or a walk's end three to four cycles later, which the margin
row covers. The reader then ends the
command at the first frame that would take it past the command's limit (Egress, queues and the read
side), which ends the read-in within the limit plus 20 cycles at the ports. The codeword keeps the length and span
that the walk gave it, and the bytes after the data are stuffed with 0xFF, so a frame left behind
costs link time but never cover.

The limit is 210 cycles, or floor(L / 4) + 23 for a codeword of L information bytes where that is
less. Such a codeword has 8L + 1,968 coded bits and lasts at least (8L + 1,968) / 2,230 us in the ASIC
on any map that the link carries (Limits), which is more than (8L + 1,968) / 32 = L / 4 + 61.5
cycles. Less the 18 cycles of settling and emit and the 20 of the limit's bound, every codeword picked
while fill is wanted is built in less time than the ASIC takes to use it, shortened ones included. A
run of shortened codewords of short frames would otherwise spend more time in the read-in than it
adds to the ASIC's queue, which the fill rule cannot make up. The 210-cycle cap applies from 748
information bytes up, and the first frame of a command, which is always taken, never passes a
codeword's own limit below it.

Above the threshold a read-in can take as long as its frames need, because a consume that takes the
held span (less the codeword being read in) below the threshold raises the flag, and the read-in in
progress then ends within the pick row's time. The last row was first estimated at 0.62 us (13.55 us in all). The top-level bench's
map-rate ASIC model then ran dry for 0.14 us once in a latency run, where a data codeword arrived
13.70 us after the consumption that took the held span below the threshold, so we kept 1.49 us for
the crossing, the gearing, the ASIC input and margin. The twelve-cycle settling of the cover window
took four cycles of it, the read-in's page steps, closing and output stages fourteen more, the four
cycles that the core keeps the status word four more, and the status word's path to the builder,
now counted in the first row, 0.14 us, which leaves the last row 1.06 us. The wait for START_WORDS
and a descriptor burst take 0.49 us of that, so about 0.57 us is left for the gearing, the ASIC
input and margin. The total stays below the 14.5 us that two
full codewords last on the densest map, which the stuffing rule below relies on. The register
holds this time in core cycles (1,080). The builder turns it into subcarriers as fill time x N_sc /
symbol period, by shift and subtract, whenever the registers change. With 3,800 subcarriers and
1,570 cycles a symbol this gives 2,614 subcarriers.

A codeword that is already on the link ahead of the fill does not lengthen this loop, because on
any map the link can carry, a codeword lasts at least as long in the ASIC as its transfer takes.

Counting codewords alone is not enough, because six shortened codewords can last less than the
loop. The builder therefore keeps a cover window of five terms. With n codewords outstanding, the
newest min(n, 5) of them each count their span, and each of the other 5 - min(n, 5) terms is a
free credit, on which a full-length codeword could still be sent. Every term is capped at the
smaller of half the fill threshold and 1,350 subcarriers, the least span of a full codeword
(16,200 coded bits at the heaviest load of 12 bits a subcarrier), and a free credit counts the cap.
No pick is taken until the walk of the codeword before it has ended (Scheduling), so every term
at a pick is a span that the walk has found. A shortened codeword is picked only when the window,
taken after the pick with the new codeword counted at its least span, reaches the threshold. The least span is the codeword's coded bits divided by 12, rounded up, so it never
exceeds the span that the walk will find on any map. On a sparser map it is smaller than the real
span by the ratio of the loads, so the window asks for more bytes there than the ASIC needs. A profile
whose shortened codeword does not fit waits while the held span is at or above the threshold, since
it would only join the ASIC's queue behind the others. When the held span is below the threshold it
is stuffed to full length (1,779 information bytes, the bytes after the data set to 0xFF).

For a fixed threshold the window reaches the threshold at every pick, counting each codeword at
its least span until its walk ends, which is what keeps the ASIC from running dry:

- a shortened pick is taken only when the window after it reaches the threshold,
- a full-length pick replaces a term of at most the cap by a full codeword's, which is the cap,
- a consume with five or fewer outstanding replaces the oldest codeword's term by a free credit's
  cap, and a consume with six outstanding leaves the five newest as they are,
- the end of a walk only raises a term from the least span to the span.

Whenever six codewords are outstanding the window holds exactly the five newest, so the held span
is at least the threshold and the ASIC cannot run dry while the builder waits for credit. Five caps
must reach the threshold, which holds for any threshold up to 6,750 subcarriers. Where half the
threshold is above 1,350, as on the full-rate runs' map (4,096 subcarriers, 1,500 cycles, threshold
2,949), the window counts a full codeword at 1,350. Its average span over the symbol is longer, but
a full codeword placed on a run of 12-bit subcarriers spans exactly 1,350.

A rise of the threshold is a change of the rule's premise. With six codewords outstanding the held
span can be just above the old threshold and below the new one, and no pick can restore it before
the next consume, so the ASIC can run short by the rise for one loop. A rise of SUBCARRIERS at a
fixed symbol period also makes the ASIC use subcarriers faster. The host must therefore raise
FILL_TIME, SUBCARRIERS or SYMBOL_PERIOD only while the channel is down or every profile is
disabled. A fall only shrinks every term and cap in proportion, so the window still reaches the
new threshold.

The rule used to be a count. At most three shortened codewords that spanned less than half the
threshold could be outstanding, and a fourth was stuffed whenever the held span was below the
threshold. That is the window with every short codeword counted as zero. At full load on the
densest map the shortened codewords carry a few hundred bytes and span a few hundred subcarriers,
so the count held the ASIC's queue to three of them and stuffed the next to full length, about one
codeword in three. Each stuffed codeword took a full codeword's time for a few hundred bytes, so
the spare capacity that the Limits section gives to shortened codewords went to stuffing, and eight
profiles with 256-byte payloads at 1.4 Gb/s reached 54 to 59 us against 48.9 us. Counting the
spans lets the queue hold as many shortened codewords as cover the threshold, and stuffing is left
for the codeword that would otherwise take the last credit too short.

The window follows the stored spans and the threshold continuously, and a change of the threshold
caps every term again. The sum takes six cycles and is turned into the fewest data bytes that a
shortened codeword needs to fit, which every profile compares with its own queue before the
tournament. After a consume the comparison shows the new window nine cycles later and the winner
ten. The settling count therefore starts again at every consume and at every change of the
threshold, and it lasts twelve cycles, so a pick never sees a window older than the credit it
takes. STATUS still shows how many outstanding shortened codewords span less than half the
threshold in force, two cycles after either changes.

For example, take the case of three full codewords held and three profiles timing out with one
70-byte frame each, on the top-level bench's map-rate map of 3,716 subcarriers at 12 bits in 20 us
(threshold 2,675 subcarriers, half 1,337, a full codeword 1,350). Each shortened codeword has 2,544 coded bits and a least span of 212. The first makes the
window 3 x 1,337 + 212 + 1,337 = 5,560, the second 3 x 1,337 + 2 x 212 = 4,435 and the third,
which takes the sixth credit, 2 x 1,337 + 3 x 212 = 3,310, so all three are sent. The held span is
then two full codewords and three short ones, 3,336 subcarriers or 17.9 us. After the first full
codeword is used the held span is 10.6 us, so a full-length codeword (fill, or queued bytes
stuffed) is sent at once and arrives within 14.40 us, while the ASIC still has 17.9 us of
codewords to use. With 430-subcarrier shortened codewords holding five credits, a further one
would make the window 5 x 430 = 2,150, so it waits, or goes stuffed once the held span falls below
the threshold.

The credit base is taken only from a flush answer. After timing regain (and after a reset of the
link domain, which the framer reports as a loss of timing) the builder sends ``FW_FLUSH``, waits
for ``flush_done`` and then sets sent to the ``consumed`` value given with it. Both the
``consumed`` count and the flush answer act one cycle after they arrive, and a codeword is
counted consumed at most every other cycle. A flush with no answer by the fourth symbol tick
after it was sent is sent again.

Codeword format
---------------

Each codeword is one ``FW_CW`` word and ceil(info_len / 8) ``FW_DATA`` words. It starts on lane 0
of its own first word, and lanes after the last information byte are 0xFF.

===========  ==============================================================================
FW_CW field  Content
===========  ==============================================================================
fill         1 for a fill codeword
profile      the profile whose map places the codeword (the fill profile for fill)
seq          running 16-bit count of codewords picked, fill included
info_len     information bytes including the 2-byte header, 3 to 1,779
arrival      ``qd_arrival`` of the first beat with a frame end, or the oldest frame's arrival
             when no frame ends in the codeword (``now_us`` at the pick for fill)
===========  ==============================================================================

The codeword header comes first, most significant byte on lane 0. Bit 15 is set when a frame
starts in the codeword, bits 10:0 hold the offset of the first frame start counted from the first
data byte, and the other bits are zero. A frame continues in the next codeword of its profile.
Fill codewords have header 0x0000 and all data bytes 0xFF. In a data codeword, the bytes after the
last byte that the profile buffer delivered are 0xFF as well. They follow a frame's end, either in a
codeword stuffed to full length or in one whose read-in the profile buffer ended early (Fill, credit and
stuffing).

For example, a shortened codeword with 12 data bytes, of which the first 5 end a frame begun in
the previous codeword and the next 7 are a whole frame, has info_len 14, header 0x8005, and two
data words: lanes 0 to 7 hold 0x80, 0x05 and data bytes 0 to 5, and the second word holds data
bytes 6 to 11 and two lanes of 0xFF.

The queue data beats pass a two-entry register stage before the packer, so ``qd_ready`` is a
register and no logic of the builder lies between ``qd_valid`` and a register. The stage adds one
cycle to the read-in. ``cmd_valid`` and ``chan_down`` are registers as well.

The packer needs the whole codeword before it knows the header, so it reads a codeword into one
of two 256-word slots (two EBRs) and sends it while the next one fills. Fill and stuffing bytes
are inserted on the way out.

Placement
---------

Each profile has one 512 x 36 EBR holding nine 4-bit loads a word, subcarrier 9m + i in bits
[4i+3:4i] of word m, for up to 4,608 subcarriers. The channel uses the first N_sc (at most 4,096).
The walk reads one word a cycle from the map of the codeword's own profile, masks the subcarriers
before the codeword's start and from N_sc on, and compares prefix sums with the coded bits still
to place. The codeword ends on the first subcarrier where the sum reaches its coded length (8L +
1,968, or 16,200 for a full codeword). The next codeword starts on the next subcarrier, in its
own profile's map, and after subcarrier N_sc - 1 the walk goes on at subcarrier 0 of the next
symbol.

Every symbol gets one ``FW_SYMBOL`` descriptor. It carries the symbol number, ``has_first``, and
the subcarrier and seq of the first codeword that starts in the symbol (both zero without one).
The descriptor is queued in the cycle in which that first codeword is picked. A symbol in which no
codeword starts gets its descriptor when the walk passes its last subcarrier, in the walk of the
codeword that covers that subcarrier, one that ends on it included. Descriptors go out between
codewords and ahead of a codeword that waits in the packer, so a descriptor always reaches the
framer before the codeword that it names. Descriptors stay in symbol order, but one can go out
ahead of a codeword that starts in an earlier symbol (the codeword whose walk passed the end of a
symbol without a start, or one still waiting in the packer), so the ASIC matches a descriptor to
its codeword by seq.

The ASIC holds little more than the fill threshold, which is shorter than a symbol, so the first
codeword of a symbol is often picked only shortly before that symbol begins. Queued at the end of
the symbol, the descriptor would wait behind that codeword's burst and arrive late. Queued at the
pick, it reached the top-level bench's ASIC model at least 4.1 us before its symbol on the densest
map (``asic_map_rate``, channel 0).

A descriptor can still be late when the first codeword of its symbol starts far into the symbol.
The fill rule picks that codeword only about the fill time before its first subcarrier is due, and
with the fill time shorter than a symbol that can be after the symbol began. In the 39 CI
scenarios 12 descriptors were late this way, up to 2.6 us, each naming a codeword picked at a held
span of zero that started 13.7 us or more into a 20 us symbol of 1,024 subcarriers, and
LATE_SYMBOLS counted 4 of them. The other late descriptors of those runs, 129, follow the stall of
``asic_stall``. Keeping them all in time needs a pick rule that looks at the start of the next
codeword's symbol rather than at its first subcarrier. A symbol in which no codeword starts has its
descriptor queued only once the walk has crossed the whole symbol, which can take a codeword that
started in the symbol before it, so that descriptor leaves later than the others.

The walk is a seven-stage pipeline (map read, two registers that merge the sixteen maps' read
words, mask and pair sums, prefix sums, compare, end). The end of a codeword is acted on in the
stage after the compare. Loads are never negative, so the nine compares form a thermometer code
that is set from the end lane up, and the end stage decodes the lane from it directly (the
simulation checks the code). The words behind it in the pipeline are then dropped and the next
codeword's walk starts from its own first word, which costs about 21 cycles a codeword including
the scheduler's settling time of twelve cycles. Per symbol the walk therefore needs ceil(N_sc / 9)
words plus this restart for each codeword that starts in the symbol and up to twelve cycles for
the settling after the symbol tick. It overlaps the read-in, which takes one cycle for eight data
bytes. On the densest allowed map with the shortest codewords (1,992 bits, 24 a symbol) that is
at most 456 + 24 x 21 + 12 = 972 cycles, and with full codewords, where the read-in of 224 cycles
is longer than the walk, 2.9 x (224 + 21) + 12 = 723 cycles. Both are well inside the 1,570 cycles
of a 20.94 us symbol and the 1,500 of 20 us. A sparse map costs no more, because the walk moves nine
subcarriers a cycle whatever the loads are, 3.4 times faster than the ASIC uses them. A map with
no loaded subcarrier never ends a codeword, so the walk also stays less than 100 symbols ahead of
the ASIC's last reported symbol, which keeps 8-bit symbol numbers unambiguous. A walk that an ASIC
stall has left behind the ASIC's symbol reads as 128 or more symbols ahead and is never held.
Its descriptors are counted in LATE_SYMBOLS.

LATE_SYMBOLS compares the symbol of each descriptor, as it is queued, with the symbol of the last
tick. The tick reaches the builder up to about 2.6 us after the ASIC's symbol began (two return
messages and the crossing), and a queued descriptor can still wait behind codewords in the framer
FIFO. The counter therefore shows a walk that has fallen behind the ASIC, and it does not count a
descriptor that turns late after it is queued. Only the ASIC knows whether a descriptor came in
time, and the top-level bench's ASIC model reports every late one.

Maps and enables
----------------

The host reaches profile p's map at ``MAP_BASE + 512p + k``, eight loads a 32-bit word with
subcarrier 8k + j in bits [4j+3:4j]. A host word touches one or two RAM words, so the builder reads
both, merges the nibbles and writes both back. Loads above 12 are stored as 12. An access takes
14 cycles to its acknowledge. The host reads through the same path as the walk, so the walk
pauses for two cycles of every host access to any map.

A map write is accepted only while the profile is disabled in the enable register, not active,
and not in use by the walk. Otherwise the write is dropped, acknowledged and counted. Reads are
always answered. The enable register is copied to ``profile_active`` at each symbol tick, and at
the restart. A profile disabled in the register can still finish the codeword in the walk, and
its map stays locked until it is inactive and the walk has left it. To change a map the host
disables the profile, waits one symbol and writes.

Fill codewords use the fill profile's map. If the fill profile is not active, the lowest active
profile is used. With no active profile the builder sends nothing.

Loss of timing
--------------

When ``timing_locked`` falls the builder stops at once, drops the codeword being read or sent,
and asserts ``chan_down``. The descriptor queue is emptied with it, so a descriptor of a dropped
codeword never follows the flush. While it is asserted, ``qd_ready`` is high and beats are discarded. The
framer is expected to drop every word it reads while timing is lost, so a partial codeword never
reaches the ASIC. When timing returns the builder sends ``FW_FLUSH``, takes the credit base from
``flush_done``, and at the next symbol tick (symbol S) at which the enable register holds at least
one profile starts the walk at subcarrier 0 of symbol S + restart lead (two by default) with a
fresh codeword and descriptor. ``chan_down`` is released at that tick. Sequence numbers carry on
from where they stopped.

The walk waits for an enabled profile because it only moves when a codeword is placed. A walk
anchored while nothing can be sent would stay at S + restart lead while the ASIC's symbols move
on, and its first codeword would name a symbol long past. For the same reason, when a symbol tick
finds the enable register empty, no profile active since the last tick and nothing outstanding,
with the packer and the walk idle, the builder goes back to the flush. It then waits for an enable
as after a timing regain. The ASIC has used up every codeword by then, so the flush drops nothing.
While every profile is disabled the builder sends no fill and the ASIC runs dry.

Limits
------

**Densest map.** The link carries 2.0 Gb/s, which is 41,875 bits in a 20.94 us symbol (the 4K FFT
with the shortest cyclic prefix). A full codeword is 1,792 bytes or 14,336 bits on the link, for
16,200 coded bits, and each symbol adds one descriptor, about 128 bits. Keeping 1% for alignment
idles and the clock tolerance leaves 41,328 bits for codewords, or 2.88 codewords and 46,700
coded bits a symbol. The sum of the loads over N_sc subcarriers must therefore not exceed 2,230
bits per microsecond of symbol period (46,700 bits at 20.94 us). The plan's 3,800 subcarriers at
12 bits give 45,600 bits, which is 1.93 Gb/s on the link. Shortened codewords have fewer link
bits per coded bit, so they never raise the link load above this.

**Latency.** From DEPI arrival, a byte spends 12.4 us before it is queued (link FIFO 3 us, read
DMA 8.4 us, depacketizing 1 us). It then waits for its codeword to close (T), for the read-in
(3.0 us), for the codeword ahead of it on the link (7.2 us) and for its own transfer (7.2 us),
which is 29.8 us + T. The 50 us budget leaves T at most 20.2 us. The fill rule keeps the ASIC's
queue near the threshold, so credit does not hold data codewords back while the channel runs
below capacity.

A profile closes when it has a full codeword or at the close timeout. Shortened codewords cost
1,984 bits of parity and header each, so closing k equally loaded profiles every T adds 1,984k /
T bits per second to the data rate R, and the channel's coded capacity C (the map's loads per
symbol period) must carry it. T is therefore at least 1,984k / (C - R), at least the close
timeout, and at most the full-codeword fill time 14,216k / R.

The cover window adds a third term where shortened data codewords alone keep the ASIC's six
places full, as at 1.4 Gb/s with four or more profiles on the densest map. The window then makes
the five newest span the fill time F, so a codeword carries on average at least C x F / 5 - 1,984
data bits, 4,438 bits (555 bytes) on that map with F = 14.40 us. Six codewords of the capacity's
size would span only 14.3 us. Each of k profiles then closes about every k (C x F / 5 - 1,984) /
R, which is 3.17k us at 1.4 Gb/s against 2.39k us from the capacity. That is an estimate of the
steady state rather than a bound. The window gives the least average size of a codeword, not the
longest wait, and the arithmetic bounds neither the wait for credit nor the share of codewords that
go stuffed when the oldest profile's does not fit. With codewords of this size a byte's own
transfer takes 2.3 us, but the codeword ahead of it on the link can still be a full-length one,
whose read-in (3.23 us with the settling) and transfer (7.2 us) come first. The estimate is then
12.4 + T + 3.2 + 7.2 + 2.3 = 25.1 us + T. On the map that carries exactly 1.4 Gb/s the window's
term (1.87k us) stays below the capacity's.

=========  ==========================  =====================================
Profiles   C = 1.6 Gb/s (map carries    C = 2.23 Gb/s (densest map the link
           exactly 1.4 Gb/s)            carries): T and the estimate
=========  ==========================  =====================================
1          40.0 us                      10 us, 39.8 us
2          50.2 us (miss)               10 us, 39.8 us
4          70.6 us (miss)               12.7 us, 37.8 us
6          91.0 us (miss)               19.0 us, 44.1 us
8          111 us (miss)                25.4 us, 50.5 us (at the limit)
10         132 us (miss)                31.7 us, 56.8 us (miss)
12         152 us (miss)                38.0 us, 63.1 us (miss)
16         193 us (miss)                50.7 us, 75.8 us (miss)
=========  ==========================  =====================================

All figures are at R = 1.4 Gb/s. For one and two profiles T is the close timeout and the figure is
29.8 us + T, and from four profiles on the window sets T and the figure is 25.1 us + T. Sixteen
equally loaded profiles at 1.4 Gb/s and 50 us are in conflict. Closing them every 20.2 us would
need C of at least 1.4 + 16 x 1,984 / 20.2 us = 2.97 Gb/s, more than the densest map the link can
carry, and codewords that the ASIC's six places could not hold to the fill time. Ten and twelve
profiles are past 50 us by the estimate, and eight lie at it. The estimate counts a full-length
codeword ahead of every byte and the window's least average size for every codeword, and the
latency runs measure all three below their figures, eight profiles below 50 us, so 50 us stays the
requirement for eight and fewer. We keep both customer figures and list the miss. At lighter loads
the spare capacity pays for shortened codewords, and every mix whose T is at most 20.2 us meets
50 us. A burst above capacity adds its backlog at the channel's rate.

Before the cover window this section gave 48.9, 53.7, 58.5 and 68.0 us for eight, ten, twelve
and sixteen profiles, from 29.8 us + 1,984k / (C - R) as a bound. That left out the window's term,
which the old count of short codewords did not have either, and counted full-length transfers for
codewords that are shortened to a third of a full one.

Registers
---------

Word offsets from ``REG_BASE``. Unlisted offsets in the window read zero.

======  ==============  ====  =======  =====================================================
Offset  Name            Bits  Reset    Use
======  ==============  ====  =======  =====================================================
0x00    ENABLE          16    0        profile enables, taken at the next symbol tick
0x01    CLOSE_TIMEOUT   16    10       us
0x02    AGE_LIMIT       16    20       us
0x03    WATERMARK       9     128      pages, at most 256
0x04    SUBCARRIERS     13    3,800    N_sc, held to 1..4,096, taken at each walk symbol
0x05    SYMBOL_PERIOD   16    1,570    core cycles, used for the fill threshold only
0x06    FILL_TIME       16    1,080    core cycles (14.40 us)
0x07    FILL_PROFILE    4     0
0x08    RESTART_LEAD    4     2        symbols, at least 1
0x09    STATUS          32    (ro)     [2:0] state, [11:8] outstanding, [14:12] short
                                       outstanding, [31:16] profile_active
0x0A    THRESHOLD       17    (ro)     fill threshold in subcarriers
0x0B    HELD            20    (ro)     held span in subcarriers
0x10    CODEWORDS       32    (ro)     codewords picked, fill included
0x11    SHORTENED       32    (ro)
0x12    STUFFED         32    (ro)
0x13    FILL            32    (ro)
0x14    SYMBOLS         32    (ro)     descriptors queued
0x15    FLUSHES         32    (ro)
0x16    MAP_REJECTS     32    (ro)     map writes dropped
0x17    LATE_SYMBOLS    32    (ro)     descriptors queued for the symbol of the last tick or
                                       an earlier one (Placement)
======  ==============  ====  =======  =====================================================

The state field is 0 down, 1 flush, 2 waiting for the flush answer, 3 waiting for a symbol tick
with a profile enabled, 4 running. Counters wrap.

Assumptions
-----------

These figures and behaviours of the ASIC and the framer are assumed and must be confirmed:

- the ASIC holds six codewords per channel,
- it loads subcarriers at an even rate and counts a codeword consumed once its last subcarrier is
  loaded,
- it starts the stream at the symbol named in the first descriptor after a flush,
- it needs a symbol's descriptor before that symbol begins. The first descriptor after a restart,
  for symbol S + restart lead, is queued with the first codeword, and in the top-level bench it
  reached the ASIC model 38 us before its symbol began. An ASIC that loads each symbol during the
  one before would have that one in time with a restart lead of two or more (with a lead of one it
  arrives 1.6 to 3.0 us into the symbol before, because the tick reaches the builder that late).
  In steady operation descriptors reached the model as little as 4.1 us ahead of their symbol, and
  the walk moves only with the picks, which the fill time (at most 14.5 us, Fill, credit and
  stuffing) keeps less than a symbol ahead, so this design does not serve such an ASIC,
- the framer lowers ``timing_locked`` while its link domain is in reset, drops every word it
  reads while timing is lost, and presents ``consumed`` from the flush answer no later than the
  ``flush_done`` pulse.

Testbench
---------

``tb/builder`` runs one channel in Verilator against a profile-buffer model, a framer model that
accepts five words in twelve cycles (2.0 Gb/s), and an ASIC model that loads subcarriers at the
symbol rate, reports its consumed count through 1.28 us messages and flags any codeword that is
not complete when its first subcarrier is due. A reference walk over the same maps predicts every
descriptor, and every codeword that starts a symbol must come after the descriptor that names it.
The bench checks map write and readback with clamping, a rejected map write, the
flush at bring-up, a bring-up with every profile disabled that sends nothing until the host
enables one and then starts the walk from that tick, fill-only operation, codeword headers, data
and shortened lengths, fill and stuffing bytes, seq order, descriptors, at most six outstanding
codewords, the partial-codeword lock-up case above the watermark, the age limit, tiny frames on
many profiles against the densest fill map, every profile disabled in mid-run (flush once the
ASIC is drained, a new walk after the enable), and a timing loss in mid-traffic. A walk left
behind by an ASIC stall is not made here, and the top-level ``asic_stall`` scenario covers it.
The cover window is checked from what the bench sees. At every shortened pick the bench forms the
window after the pick from the spans of its reference walk and the consumed count that the ASIC
model had reported two cycles before the pick, with every term and free credit capped at the
smaller of half the threshold and a full codeword's least span, and the window must reach the threshold in force. At
every pick that leaves six outstanding the five newest must span the threshold. Where every frame
may shorten, a stuffed codeword must be one whose shortened form would not have fit. STATUS bits
[14:12] are compared with the bench's count of outstanding shortened codewords that span less than
half the threshold at every steady reading. The first RTL of the window failed this after a change
of the threshold, because a rise counted every outstanding shortened codeword as short and a fall
judged none of them again, and the count is now judged continuously. The ASIC model must never run
dry, and every stuffed codeword must reach it with a held span below the threshold in force.

The cases run on uniform maps of profiles 8 to 15 with every frame past the close timeout. Eight
shortened codewords that span less than half the threshold but cover it together must all go
shortened with more than three held in the ASIC model, and eight tiny ones must go stuffed once the
window cannot reach the threshold. The worked example above is run with its fill codewords on an
8-bit map, because on the densest map a full codeword's transfer takes about as long as the ASIC
takes to use it and a consume came between the picks. Its windows are the same and its held span
is 4,686 subcarriers. With the fill on the sparse profile 3, whose codewords span about 16,200
subcarriers, three tiny codewords go and the fourth goes stuffed once the first fill is used.

FILL_TIME is then doubled and restored in mid-traffic. The host must not raise it so, and the case
only shows that the builder keeps its other rules through such a rise. The doubled 28.8 us is above the 14.5 us that the full-length
step allows on the densest map, so this part runs on 6-bit maps with profile 8 as the fill profile,
where a full codeword spans 2,700 subcarriers. A rise in mid-traffic changes the threshold under
codewords already held, so a state of six outstanding is judged here only once its five newest were
all picked after THRESHOLD showed the new value. The same rise is then made the host's way. Every
profile is disabled, the bench waits until STATUS shows nothing outstanding and the wait for an
enable, doubles FILL_TIME and enables the profiles again with the first frames queued at once. From
the first pick on, every window and every state of six outstanding is judged against the doubled
threshold, and none is left out.

The last case takes the channel the host's way to 4,096 subcarriers and 1,500 cycles a symbol
(threshold 2,949), where half the threshold (1,474) is above the least span of a full codeword.
Profile 8 carries fill on a 6-bit map (2,700 subcarriers), profiles 9 to 12 have 12-bit maps, and
profile 13 has 12 bits on subcarriers 0 to 2,399 and 9 bits on the rest. The channel is restarted
twice, and each time, as the first fill reaches the framer, the bench queues three 200-byte frames
(299 subcarriers each), one closely sized frame and a full codeword's worth on profile 13. The six
codewords are then outstanding before the ASIC model starts on the fill, and the full codeword
lands on the 12-bit band with a span of exactly 1,350. A frame of 805 bytes (least span 702) fits
the window exactly, and the held span with six outstanding is exactly 2,949. A frame of 619 bytes (least span 578) fits only
with the fill counted at half the threshold, so it must go stuffed. A builder that caps at half
the threshold sends it shortened and is left with six outstanding and 2,825 held. The channel then
goes back to 3,800 subcarriers and 1,570 cycles.

Timing is dropped one, two, three and six cycles after the pick of a codeword that starts a symbol,
with the framer model held full so that the descriptor waits behind a full-length codeword, and the
first descriptor after the flush must be the one for S + restart lead. On uniform maps where a full
codeword spans exactly two symbols (1,350 subcarriers at 6 bits) or nine (150 subcarriers at 12 bits,
whose last map word is partly masked), every symbol must get one descriptor in order, with
``has_first`` clear on the symbols without a start, as the reference walk gives.

``make sim`` runs the bench and ``make bad`` gives the reference walk a map that differs from the
one written, which must fail. The planted copies build the bench against the RTL with one fault.
``make bad-window`` uses a copy in which every timed-out profile's shortened codeword fits the
window, and ``make bad-cap`` one that counts an outstanding codeword's whole span, and both must
fail on the window checks. ``make bad-half`` uses a copy whose cap is half the threshold alone,
which must fail on the band case's check of six outstanding. ``make bad-stale`` uses a copy whose
pick takes a partial winner chosen on flags from before the last walk (the pick never refuses a
stale winner), which must fail on the stuffed codeword check. ``make bad-order`` uses a copy whose
descriptor queue is hidden from the packer in the cycle after a push, so a fill codeword that
starts a symbol can leave ahead of its descriptor, which must fail on the descriptor order check.
``make bad-queue`` uses a copy whose descriptor queue keeps its entries through a loss of timing,
and ``make bad-ending`` one that queues no descriptor for a symbol without a start when a codeword
ends on its last subcarrier. Each must fail on its own case and may also fail the comparison with
the reference walk.
None may fail on another check, except the window copy on the underrun checks, since without the
window the tiny codewords run the ASIC model dry. The model stops at an underrun, so the window
copy may also fail the checks of the slow read-in, of every profile disabled in mid-run and of the
two descriptor cases, which need the model running. Where it runs dry depends on the timing of every item on the output, and
it does so before the disable.

Every command's ``cmd_limit`` is compared with 210 cycles, or floor(L / 4) + 23 where that is less,
for the information bytes L of the codeword it became. ``fill_wanted`` is compared in every cycle
with the bench's own held span less the newest pick, where at least two codewords are outstanding,
against the threshold. The output follows that view three to four cycles late, and a cycle is left
out where a pick's time or a change of the threshold leaves the answer open. In three slow read-ins
a full codeword is picked with that span at or above the threshold and its beats come one in four
cycles, and ``fill_wanted`` must rise at the consume that takes the span below it.
``make bad-wanted`` uses a copy whose ``fill_wanted`` compares the whole held span, and ``make
bad-limit`` one whose limit is floor(L / 4) + 29. They must fail on these checks alone.

This bench's ASIC model loads each symbol during the one before it, and the top-level bench's model
(ASIC link section) loads it during the symbol itself and starts from the first descriptor it
receives, so the two together cover both readings of the ASIC's timing for codewords. Descriptors
are judged on the top-level model's reading alone (Assumptions).
