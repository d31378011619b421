ASIC link
=========

Each channel has its own framer (``asic_framer``). It takes the builder's codewords and symbol
descriptors from the framer FIFO, sends them to the modulator ASIC as bursts on four LVDS lanes
with a forwarded clock, and receives the ASIC's symbol timing and consumed count on one return
pair. The core side (``core_clk``) holds the registers, the counters and the events to the builder.
The link side (``link_sclk[c]``, 125 MHz) holds the formatter, the CRC, the return receiver and
the timing and credit logic. The gearing runs on ``link_eclk[c]`` (250 MHz) and ``link_sclk[c]``.

Lanes and words
---------------

The link moves one 16-bit word per ``link_sclk`` cycle. Lane l (0 to 3) carries bits 4l+3 to 4l
of the word, at 500 Mb/s on both edges of the 250 MHz forwarded clock, with bit 4l first and bit
4l+3 last. A byte stream goes two bytes to a word, the earlier byte in bits 7:0. Byte 2k of a
burst therefore leaves on lanes 0 and 1 (low nibble on lane 0) and byte 2k+1 on lanes 2 and 3.

The forwarded clock is an ODDRX2F driven with 1, 0, 1, 0, so it rises at the start of bits 4l
and 4l+2 and is edge aligned with the data until its DELAYG moves it by half a bit. The ASIC
samples on both clock edges.

Idle and alignment
------------------

Between bursts the framer sends idle pairs, IDLE_A (0x1111) then IDLE_B (0xEEEE). On every lane
this is the nibble 0x1 then 0xE, which on the wire reads 1000 0111 and repeats every 8 bits. The
pattern has exactly one phase in 8 bits, so the ASIC finds the nibble boundary on each lane from
it, and lanes that lead or lag one another by up to 3 bits are put back into the same word. A
burst starts only after a whole pair, and after every burst at least one pair follows, so the
ASIC sees IDLE_A after every CRC and either IDLE_A or a burst start after every IDLE_B. Any other
word outside a burst means lost alignment.

Bursts
------

A burst is an 8-byte header, the body and a CRC-32. Every burst begins with byte 0x5C and a type
byte, so its first word is never IDLE_A. Multi-byte fields are little endian.

=========  ==================  ==========================  ===========================
Byte       Codeword (0x01)     Symbol descriptor (0x02)    Flush (0x03)
=========  ==================  ==========================  ===========================
0          0x5C                0x5C                        0x5C
1          0x01                0x02                        0x03
2          bit 7 fill,         symbol                      origin (0 builder,
           bits 3:0 profile                                1 framer)
3          0                   bit 0 has_first             0
4, 5       seq                 subcarrier (13 bits)        0
6, 7       info_len (11 bits)  seq                         0
=========  ==================  ==========================  ===========================

A codeword's body is its info_len information bytes, the 2-byte codeword header first, exactly as
the ``FW_DATA`` words carry them (lane k of data word w holds byte 8w + k). An odd info_len is
followed by one pad byte of 0x00. Descriptor and flush bursts have no body.

The CRC-32 is the one of IEEE 802.3: polynomial 0x04C11DB7, bits taken least significant first,
register preset to all ones and the result inverted. It covers every byte from the 0x5C through
the pad byte and is sent least significant byte first, so it equals Python's ``zlib.crc32`` of
those bytes. For example, the flush burst from the framer is 5C 03 01 00 00 00 00 00 followed by
its CRC.

A burst that the framer had to send without all its data (see Underrun) goes out with its CRC not
inverted, so the ASIC drops it.

Sizes and rates
---------------

A full codeword burst is 8 + 1,779 + 1 + 4 = 1,792 bytes, or 896 words, and takes 7.168 us at
2.0 Gb/s. With the idle pair that follows it, a codeword occupies 898 words, 7.184 us. A shortened
codeword of L information bytes occupies 8 + ceil(L/2) words. A descriptor or flush burst
occupies 8 words with its pair. The plan's 1,792 framed bytes and 7.2 us hold.

A symbol of period T carries B coded bits, which is B / 16,200 codewords, and one descriptor. The
link carries a map when

   (B / 16,200) x 7.184 us + 0.064 us <= T

which for the shortest 4K symbol (T = 20.9375 us, 4,096 + 192 samples at 204.8 MHz) allows
B <= 47,069 bits, for example 3,922 subcarriers at 12 bits. The plan's densest map, 3,800
subcarriers at 12 bits, needs 45,600 bits, or 2.815 codewords a symbol, 20.29 us of the 20.94 us
(96.9%, 1.93 Gb/s framed). The ASIC uses that map at 2.18 Gb/s of coded bits and one full codeword
every 7.44 us.

Output timing
-------------

Every lane and the clock leave through ODDRX2F and DELAYG in the same bank, so their insertion
delays match and only the DELAYG settings differ. The lanes use DEL_VALUE 0 (parameter
``LANE_DELAY``) and the clock DEL_VALUE 40 (``CLOCK_DELAY``). At the assumed 25 ps a step this
delays the clock by 1.0 ns, half of the 2.0 ns bit. The figures marked assumed below are not
measured and must be checked against the board and the ASIC's data sheet.

=================================================  ========================
Item (each side of the sampling point)              ps
=================================================  ========================
Half bit                                            1,000
DELAYG step error over 40 steps (assumed 10%)       100
Output skew between pins of one bank (assumed)      100
Board skew, clock pair to any lane pair (assumed)   100
Edge clock duty cycle error (assumed)               50
ASIC setup or hold (assumed)                        250
Margin                                              400
=================================================  ========================

Lane skew beyond this window in whole bits (up to 3) is taken out by the ASIC's alignment, not
by the framer. There is no run-time skew setting, because DELAYG is fixed when the image is
built.

Return messages
---------------

The return pair runs at 25 Mb/s NRZ. Messages of 32 bits follow each other without gaps, one every
1.28 us, bit 31 first.

=======  ============  ==============================================================
Bits     Field         Content
=======  ============  ==============================================================
31:26    sync          101100
25       symbol_start  1 in the first message that begins after a symbol starts
24       flush_done    1 in the first message that begins after a flush burst was taken
23:16    symbol        the ASIC's symbol number, counting up by one a symbol
15:8     consumed      running count of codewords used, modulo 256
7:0      crc           CRC-8 of bits 31:8
=======  ============  ==============================================================

The CRC-8 has polynomial 0x07 (x^8 + x^2 + x + 1), starts at zero, takes bits 31 down to 8 most
significant first and is not inverted. A codeword dropped by a flush, or by the ASIC on its own
loss of timing, counts as used, so the running count always equals what left the ASIC's queue.

The receiver samples the line with ``link_sclk`` through a two-stage synchronizer, five samples a
bit. Every edge restarts the bit phase and the bit is taken at the third sample, which follows
a transmitter within several hundred ppm. To find messages it slides one bit at a time until
the sync field and the CRC-8 agree, and from then on checks every 32nd bit. A message that fails
there is counted as a return error and the receiver slides again. The check of a position takes
two cycles after the shift (CRC-8 and sync field, then the compare), on a copy of the 32 bits, so
a message is delivered three ``link_sclk`` cycles after its last bit is taken.

Timing and credit
-----------------

The framer's link side has three states.

Hunt
   Timing is lost. Every word read from the framer FIFO is dropped. The framer waits for four
   valid symbol-start messages in a row with consecutive symbol numbers.

Flush
   The framer sends its own flush burst and waits for a message with flush_done set. Its consumed
   field becomes the credit base, with nothing outstanding. If no flush_done comes within 16
   messages (20.5 us) the flush burst is sent again. Words read from the FIFO are still dropped.
   A flush_done from any earlier flush cannot arrive here, because the hunt before it lasts four
   symbols.

Locked
   ``timing_locked`` is high, and symbol ticks, consumed counts and flush answers go to the core.

Timing is lost when no valid symbol-start message arrives for LOSS_PERIOD link cycles (default
12,500, 100 us, four 25 us symbols). The host should set four of its own symbol periods. Timing
is also lost while the ASIC is held in reset from the CONTROL register.

The framer counts codeword bursts as it starts them (``sent``, modulo 256), so it knows exactly
how many are outstanding: sent minus the last accepted consumed count. While locked, a message
whose count moved forward by more than that is corrupt. It is counted, and the whole message is
thrown away, symbol start included, so an ASIC that restarted its count can never keep timing
with a wrong base and soon drops to hunt. A codeword burst starts only while fewer than
CREDIT_WINDOW (default 6) codewords are outstanding. The builder keeps the same limit with its own
count, so this check only matters when the two disagree.

Events reach the core in one status word that crosses through a request and acknowledge
handshake, about every seven link cycles. It carries ``timing_locked``, the last symbol and consumed
count, pending tick and flush-done flags and the counter increments. ``timing_locked`` and
``consumed`` change in the same ``core_clk`` cycle, so at the rise of ``timing_locked`` the
consumed value is the new base. A symbol tick and a flush answer are passed on only while locked.

Underrun
--------

A codeword burst starts once START_WORDS (default 32) of its words, or all of them, are in the
framer FIFO. The count the framer uses is registered and can run up to two words ahead for a
cycle, which moves the start by at most two words. The builder sends a codeword from a full buffer at one word per core cycle, 4.8 Gb/s
against the link's 2.0 Gb/s, so the rest always arrives in time, and the codeword does not wait
the 3.0 us that a whole one takes to write. If a data word is still missing when it is due, the
burst goes out with a bad CRC, the codeword is taken off ``sent``, and the sticky underrun bit
is set in STATUS. The ASIC drops the burst and the words left behind are dropped by the framer
as data without a codeword. The builder still counts that codeword as outstanding until its next
flush. Setting START_WORDS to 511 makes the framer wait for whole codewords.

Resets
------

Either domain's reset clears the crossing logic on both sides of the framer. The framer FIFO has
its own two-sided reset handshake, and each side of the framer leaves reset only after that
handshake has released the FIFO, so neither side starts against the other's stale state. A side
learns of the far domain's reset only through the FIFO's hold, a register of its own clock, and
clears its crossing logic from a register (``core_side_reset``, ``link_side_reset``) at an edge of
that clock. Its own domain's reset clears it at once.

A reset also clears the hold register of the handshake that its side sources, and a word of that
handshake may be on its way to the far side at that moment. The far side hears of the reset
through the FIFO's hold three or four of its cycles later, so it keeps every word it takes for four
cycles and drops the word if that hold has risen meanwhile. A word loaded while its hold was being
cleared therefore never reaches the far side's registers, and a far reset changes nothing there
before the clear described below.

A reset of link domain c alone stops the lanes at once (the gearing is reset, so the lanes and
clock are held low) and empties the framer FIFO. The request of the FIFO's read half passes a
two-stage synchronizer into ``core_clk`` and sets the write half's hold, which sets
``core_side_reset`` on the next edge. ``timing_locked`` is therefore low in the core from the
fourth ``core_clk`` edge after the reset is asserted, or from the fifth when the request reaches the
first stage too late for the first edge. Both come at most four periods (53 ns) plus that stage's
setup time after the assertion, and IRQ_STATUS bit 8 + c is set on the next edge. The core side's
event registers and every register that loads them then see one clean step. ``fw_ready`` is low
until the FIFO handshake ends. A burst cut short is dropped by the ASIC on its CRC or on the alignment
check. Afterwards the link side hunts again, and the flush it sends before it locks makes the
ASIC drop its queue and report a consumed count that is exact, so a full ASIC cannot be
overfilled afterwards. Registers and counters are in the core and survive.

A reset of the core domain resets the registers to their defaults, clears the counters, and
resets the whole link side except the gearing, which keeps sending IDLE_A alone, so the ASIC
loses alignment until the idle pairs return. The link side is cleared in the same way as the core
side above, from the fourth or fifth ``link_sclk`` edge after the core reset is asserted. The link side
then hunts, flushes and locks again as after a link reset, so the builder, which was reset too,
always starts from an empty ASIC queue.

CONTROL bit 0 drives ``asic_reset_n`` low. While it is set the link side stays in hunt. The ASIC
restarts its counts from zero, and the flush after the hunt sets the base.

The two framers share no register and no logic, so a reset of one link domain never reaches the
other channel. This has to be kept in the netlist as well as in the RTL, and the channel check of
the Flow section tests it on every netlist. Yosys merges registers
with the same clock, reset and inputs, and it had joined the FIFO handshake's ``armed`` register
(low in reset, high one cycle later) of both framers, the four link FIFOs and both builders into
one register, so channel 0's framer drove channel 1's across the die. The FIFO's write half
therefore takes the core reset through a kept register of its own channel (``fifo_core_reset_n``),
which releases it one core cycle after the rest of the core domain. That register loads
``core_reset_n`` rather than a constant, because Yosys would merge the other registers of the
group into a kept register that loads a 1.

Crossings
---------

==============================  ==================================================  =========
Signal                          Structure                                           Direction
==============================  ==================================================  =========
``fw`` words                    framer FIFO, 512 x 72 bits, Gray pointers (2 EBRs)  core to link
settings                        bundled data, toggle request and acknowledge        core to link
status and events               bundled data, toggle request and acknowledge        link to core
crossing resets                 far reset through the FIFO's hold, at an edge       both
``asic_ret``                    two-stage synchronizer, 5x oversampling             pin to link
==============================  ==================================================  =========

The bundled data is held in the source for at least two destination cycles before the
synchronized request moves, so every bit is settled when it is loaded. The destination then keeps
the word four cycles before passing it on (Resets, above). The source's next word is taken four
destination cycles after the last at the earliest, because the acknowledge and the request each
pass a two-stage synchronizer and the source registers its toggle, so a kept word is always passed
on before the next one replaces it. This holds because the acknowledge is the toggle register that
the destination loads at the take, so the echo starts at the take. In the status direction it
leaves 2.67 ns, and keeping a word longer would need the echo delayed as well.

The framer builds these from the design's common structures. The FIFO is ``afifo``, every
synchronizer bit (the return line and each handshake's request and acknowledge) is a
``sync_bit``, and the crossing resets follow the FIFO's hold, so they add no crossing of their
own. ``framer_handshake`` holds the
two bundled-data words and their toggles around two ``sync_bit`` instances. Its source takes the
next word only after the far side has echoed the toggle, which the ingress links' one-way
``sync_word`` captures do not need, so the two modules are kept apart. ``framer_timing`` is the symbol timing and credit logic and contains no
crossing.

The FIFO holds 2.3 full codewords, so the builder can write the next codeword while one is sent.
It is built from two DP16KD block RAMs in 512 x 36 pseudo dual-port mode (``afifo`` with
``OUTPUT_REGISTER`` set), and each RAM's output register is in use, so read data leaves the RAM about
0.8 ns after the ``link_sclk`` edge instead of about 5 ns. The RAM's read latch and its output
register are the FIFO's two prefetch words, and ``FIFO_DEPTH`` must stay 512, the RAM's depth at
36 bits. A two-word register stage on its read side lets the FIFO be read from a flop rather
than from the formatter's decisions.

The formatter's own read strobe is also built from flops. A burst reads its head word in its
first header slot, one cycle after the start, and its data words in fixed slots that are known a
cycle ahead. A word that is dropped (in hunt and flush, or a data word with no codeword in
progress) is judged on the head of the cycle before, and only after a cycle in which nothing was
read, so that head is still in place. Dropping therefore runs at one word every second cycle,
62.5 M words/s, which empties a full FIFO in 8.2 us. The head register's enable
(``!out_valid || out_ready``) is a flop of its own (``out_free``), formed a cycle early from the
next values of the skid's valid bit and of the read strobe, and the framer's testbench checks
that the two agree on every link cycle. A codeword's start is judged over three cycles (its
word count, the compare with the FIFO count, the verdict), and while the head waits nothing
leaves the FIFO, so the count it sees can only be low. A word then passes three register stages
in the formatter (word, CRC term, CRC and output) before the gearing, so a data word leaves on
the lanes four ``link_sclk`` cycles (32 ns) after it is read.

Registers
---------

Channel c answers at 0x8000 + 0x100c. Counters are 32 bits, wrap, and clear when written.

======  ==============  ====  ========  =================================================
Offset  Name            Bits  Reset     Content
======  ==============  ====  ========  =================================================
0x00    CONTROL         1     0         bit 0 holds the ASIC in reset
0x01    STATUS          32    (ro)      bit 0 timing_locked, bits 2:1 state (0 hunt,
                                        1 flush, 2 locked), bit 3 message framing,
                                        bit 4 underrun seen (write 1 to clear),
                                        15:8 symbol, 23:16 consumed, 31:24 outstanding
0x02    LOSS_PERIOD     20    12,500    link cycles without a symbol start before loss
0x03    CREDIT_WINDOW   8     6         codewords the ASIC may hold
0x04    FIFO_LEVEL      10    (ro)      words in the framer FIFO, as the core sees it
0x05    START_WORDS     9     32        FIFO words of a codeword before its burst starts
0x08    CW_BURSTS       32    0         codeword bursts sent
0x09    SYMBOL_BURSTS   32    0         descriptor bursts sent
0x0A    FLUSH_BURSTS    32    0         flush bursts sent, the framer's own included
0x0B    MESSAGES        32    0         valid return messages
0x0C    RETURN_ERRORS   32    0         return messages failing sync or CRC-8 in framing
0x0D    COUNT_CORRUPT   32    0         messages thrown away for an impossible count
0x0E    TIMING_LOSSES   32    0         falls from locked to hunt, a reset of the link
                                        domain not counted
0x0F    DISCARDED       32    0         items dropped from the FIFO without timing
======  ==============  ====  ========  =================================================

Ports
-----

One ``asic_framer`` per channel. Parameters: ``CHANNEL`` (register window), ``FIFO_DEPTH``
(512), ``LANE_DELAY`` (0) and ``CLOCK_DELAY`` (40).

=============  ====  =====  ==================================================================
Port           Dir   Width  Use
=============  ====  =====  ==================================================================
core_clk       in    1      core clock
core_reset_n   in    1      core domain reset, asserted asynchronously
fw_valid       in    1      builder words
fw_ready       out   1      low while either side is in reset or the FIFO is full
fw             in    72     ``fw_word_t``
timing_locked  out   1      ``core_clk``
symbol_tick    out   1      one-cycle pulse at each symbol start message
symbol         out   8      symbol number of the last tick
consumed       out   8      last accepted consumed count
flush_done     out   1      one-cycle pulse when a flush is answered
bus_addr       in    16     register bus
bus_wdata      in    32
bus_wr         in    1
bus_rd         in    1
bus_rdata      out   32     zero when not answering
bus_ack        out   1
asic_reset_n   out   1      ASIC reset, from CONTROL, ``core_clk``
link_eclk      in    1      250 MHz edge clock after ECLKSYNCB
link_sclk      in    1      125 MHz from CLKDIVF
link_reset_n   in    1      link domain reset, released on ``link_sclk``
asic_lane      out   4      LVDS25 lanes (P pins)
asic_clk       out   1      LVDS25 forwarded clock
asic_ret       in    1      LVDS25 return pair
=============  ====  =====  ==================================================================

ASIC model
----------

The benches use ``asic_model`` (testbench only). It deserializes the lanes on both edges of the
forwarded clock, finds the idle pattern with lane 0 two bits into its window so that other lanes
may lead or lag by two bits, parses bursts and checks their CRC-32. It holds six codewords and
flags an overflow when a seventh arrives. It sends return messages with symbol timing every
``symbol_ns``, and the bench can stall it, stop its timing (which drops its queue), spoil a
message's CRC-8, send a wild count with a good CRC-8, drift its return bit period and reset it
through ``asic_reset_n``.

In the top-level bench the model uses codewords at the rate of its channel's maps, as the
Codeword builder section assumes of the ASIC. It reads the sixteen maps of its channel from a file
that the bench writes from the scenario, and on a 100 MHz bench clock it loads N_sc subcarriers
evenly over every symbol period, the subcarriers of symbol N during its own symbol N. A codeword of
L information bytes takes 8L + 1,968 coded bits from the loads of its own profile, starting on the
subcarrier after the previous codeword's last, and is counted consumed when its last subcarrier is
loaded. After a flush the model waits for the first descriptor that names a codeword start and
begins at that subcarrier of that symbol. An empty queue when a subcarrier is due, or a first
descriptor that arrives after its subcarrier was due, is an underrun. While stalled it loads
nothing and the symbols go on. For example, on 3,716 subcarriers of 12 bits in a 20 us symbol a
full codeword covers 1,350 subcarriers and lasts 7,266 ns, and a shortened one of 14 information
bytes covers 174 and lasts 936 ns.

The framer's own bench uses the model with a fixed ``consume_ns`` instead, one codeword of any
length per period, because its stand-in builder sends no maps.

Every received item is one line of its log, fields separated by spaces, time first in
picoseconds.

==========================================================  ========================================
Line                                                        Meaning
==========================================================  ========================================
``t cw seq profile fill info_len crc bytes``                codeword, burst CRC and the information
                                                            bytes in hex, in order
``t symbol symbol has_first subcarrier seq``                symbol descriptor
``t flush origin``                                          flush taken, queue dropped
``t crc_error type``                                        burst dropped for its CRC-32
``t overflow seq``                                          codeword arrived with six held
``t underrun``                                              use due with an empty queue
``t used seq``                                              codeword consumed (map rate only)
==========================================================  ========================================

``check_log.py`` reads such a log, rebuilds each codeword burst from its line and checks the
logged CRC against ``zlib.crc32``. It fails on any line it cannot parse, on a CRC or length
mismatch, on an overflow line and on an empty log. CRC error and underrun lines are counted and
reported, because the bench provokes some on purpose.

Verification
------------

The framer's own testbench (``tb/framer``, ``make sim`` in Verilator and ``make icarus``) runs one
framer against the model with a symbol period scaled to 5 us and a loss period of four symbols.
Lane 2 reaches the model one bit late. It checks, with 41 checks that all pass in both
simulators: lock from start, codewords of full, odd and short lengths and descriptors through
bit for bit in order, the burst counters, three spoiled return messages counted with timing
kept, a wild count with a good CRC-8 thrown away, a builder flush and its answer, timing lost and
regained with the FIFO emptied meanwhile and a codeword abandoned by the builder never sent, a
builder pause inside a codeword (bad CRC, underrun flag), a stall holding six codewords, a link
reset alone with a full ASIC (no overflow afterwards), a core reset alone in mid-traffic with a
register read in the first cycle after it, an ASIC reset from CONTROL, a return bit period
off by 100 ppm either way, and the skid's enable flop against the enable it stands for on every
link cycle. ``make sim-break`` flips a bit on lane 1 now and then, and ``make sim-break-enable``
holds the enable flop high. Both must fail.

``make far-reset`` runs a second bench (``tb_far_reset``) that asserts each domain's reset alone
at 900 times in mid-traffic, with a 2.6 us symbol and short codewords. The times step by 1 ns over
96 ns after a take of the status word and after a take of the settings word (one whole handshake
each), by 2 ns over the end of a return message and the count that follows it, and by 3 ns over
480 ns from the last write of a 60-byte codeword, which covers its burst start and end. The bench
includes the core's interrupt capture (``global_regs``). These results are required in every phase:

================================================  ==================================================
Reset                                             Required
================================================  ==================================================
link                                              ``timing_locked`` falls at the fourth
                                                  ``core_clk`` edge (the fifth for a request that
                                                  arrives within 0.2 ns of the first), with
                                                  ``consumed`` and ``symbol`` at zero in that same
                                                  edge, and rises once, at relock
link                                              IRQ_STATUS bit 8 is set on the next edge, by one
                                                  event
link                                              STATUS reads around the assertion show the locked
                                                  word or the reset word, never a mix
link                                              RETURN_ERRORS, COUNT_CORRUPT and TIMING_LOSSES do
                                                  not move
core                                              the link side is cleared at the fourth
                                                  ``link_sclk`` edge (or the fifth, as above), and
                                                  its settings keep the host's LOSS_PERIOD,
                                                  CREDIT_WINDOW and START_WORDS until that edge
both                                              no counter runs ahead of the counts that the link
                                                  side took into status words (after a core reset,
                                                  since its own clear), ticks and flush answers
                                                  pass only while locked, and relock follows
both                                              a word that a handshake takes within two
                                                  destination cycles of its hold changing never
                                                  reaches that side's output
both                                              a word that a handshake passes on was not
                                                  replaced by a later take while it was kept
================================================  ==================================================

The last row stands for the bundled-data rule of the Crossings section. A simulator takes a clean
word either way, so a word taken that soon after a reset cleared its hold is the one that could
mix live and reset bits in silicon. The bench also prints, for each sweep, the youngest such word
and the counts that the link side took and the core never added, which the specification does not
bound. ``+phases`` prints one line for each phase. ``make far-reset-plant`` runs the bench on a
handshake whose source reads the acknowledge without its synchronizer, so the next word comes
sooner than four cycles after a take, and it must fail on the last row.

At the top level, ``reset_link0`` resets link domain 0 in mid-traffic, and ``reset_link0_quiet``
plays the same traffic without the reset. ``tb/top/compare_channel.py`` then requires channel 1's
codewords, descriptors and events in the two runs to be the same items in the same order, each
within 1 us of its time in the quiet run, so a gap, a repeat, a sequence break or a flush on
channel 1 fails. The same comparison on channel 0, which the reset does disturb, must fail and
is kept as a check.

Not covered here: the builder's fill policy (the ASIC model flags underruns, but the bench's
stand-in builder does not fill), the real gearing primitives (the bench uses behavioural models
of ODDRX2F and DELAYG), and a link domain whose clock stops.
