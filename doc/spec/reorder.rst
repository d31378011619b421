Reorder engine
==============

The reorder engine keeps a window of descriptors for each of the 64
pseudowires and hands them to the read DMA in sequence order. A descriptor
enters when the write DMA has seen both SRAM banks retire the packet's last
word. It leaves when every earlier sequence number of its pseudowire has been
released or declared lost, or when it is discarded. Everything runs in
``core_clk`` through one read-modify-write pipeline that takes one operation a
cycle.

Windows
-------

The descriptor RAM holds 8,192 slots of 63 bits: the 62-bit descriptor and a
valid bit. The host gives each pseudowire a slice of it (``base``,
``length``). The slice is the pseudowire's whole window, so a window of
``length`` slots covers the sequence numbers ``head`` to
``head + length - 1``. The slot of the head is kept in the pseudowire's state
(``head_slot``) and moves with the head, wrapping from ``base + length - 1``
back to ``base``.

The slot of a sequence number ``s`` is found with one add and one compare and
subtract. We keep ``offset = head_slot - head`` (16 bits, wrapping) in the
state, so ``raw = s + offset`` and the slot is ``raw - length`` when
``raw >= base + length``, else ``raw``. Both candidates and the compare are
computed side by side from precomputed constants.

An arriving packet is classified by its distance ``d = s - head`` (16 bits,
wrapping) with ``L`` the window length and ``J`` the global jump limit.

============================  ===================  ============================
Distance                      Class                Action
============================  ===================  ============================
``0 <= d < L``                in window            stored, or dropped as a
                                                   duplicate if the slot is full
``L <= d < L + J``            ahead                window slides (see below)
``65536 - J <= d``            late                 dropped, counted
anything else                 beyond the limit     resynchronization candidate
============================  ===================  ============================

``J`` is 14 bits (0 to 16,383), which keeps ``L + 2J`` below 65,536 so the
classes never overlap.

Normal operation
----------------

Every pseudowire starts unsynchronized. Its first packet becomes the head.
From then on a packet is stored in its slot, and the engine releases the head
as soon as the head slot is full and the pseudowire's channel has room. Each
release advances the head by one. The released descriptor goes out with
``rel_pw``, ``rel_seq``, ``rel_gap`` and ``rel_start``, the start stamp that
the latency monitor measures from (Latency monitor section). The engine keeps
the last such stamp of each pseudowire as its ``floor``, in a table of its own
beside the state.

The head can be empty while later packets wait behind it. We call that a gap
at the head. The engine waits for the missing packet for at most the
pseudowire's hold, counted from the arrival time (the descriptor's
``arrival`` field) of the first packet behind the gap. "First" means the
lowest sequence number above the gap present in the window when the engine
starts timing, and the time is lowered when an earlier-stamped packet takes
that place. When the hold runs out the head is declared lost, counted, and
the head advances.

The timer is kept across consecutive losses. If the new head is still empty
and the first packet behind it is the same one, its time has already run out,
so a run of missing packets is declared lost one per operation without
waiting again. When the head reaches the first packet, that packet is
released, and at the next gap the timer starts from the arrival of the packet
behind that gap. Packets that arrived long ago are therefore not held a second
time. For example, with one uplink down and every fourth sequence number
missing, packet 3 is declared lost at ``arrival(4) + hold``, packets 4 to 6
are released, and packet 7 is declared lost at ``arrival(8) + hold``, which
is only about four packet times later. Each loss costs about one hold from
the packets behind it, never one hold per loss in series.

Note that a packet can wait longer than one hold after its own arrival when
it arrived before the first packet behind the gap (it overtook that packet on
another link). The excess is the reordering between the two, which the link
skew bounds.

Head modes
~~~~~~~~~~

To find the first packet behind a gap, the engine reads the window slot by
slot, one slot per operation. The state records what it knows about the head
in a mode.

=========  =================================  =================================
Mode       Meaning                            Next operation on the head
=========  =================================  =================================
none       head slot not yet read             read the head slot
probe      head empty, slots up to ``probe``  read slot ``probe``, advance it
           exclusive are empty                while empty
timing     head empty, first packet behind    declare the head lost once
           it is ``first``, stamped ``time``  ``now >= time + hold``
blocked    head full but its channel had no   release when the channel has
           room, head stamped ``time``        room, discard once
                                              ``now >= time + hold + 2000``
=========  =================================  =================================

An arrival updates the mode too. A packet stored at the head sets mode none.
A packet stored in front of ``probe`` or ``first`` becomes the first packet
behind the gap (mode timing, ``time`` is the earlier of the two stamps). A
packet stored into an empty window (count zero) goes straight to mode timing
with its own stamp, since the head is then known to be empty.

Age-out
~~~~~~~

A head that is full but cannot be released because its channel has no room
is discarded once ``now >= arrival + hold + 2000`` us, and counted as aged
out. The next head is checked in the same way, so a stalled channel loses its
pseudowires' packets one by one as they pass the age limit. The other channel
is never affected, because the engine never waits on ``rel_ready`` of a
channel it is not releasing to.

Sliding window
~~~~~~~~~~~~~~

A packet ``s`` that is ahead of the window but within the jump limit moves
the window forward so that ``s`` becomes its last sequence number. The
``d - L + 1`` slots that are pushed out are handled one per operation without
waiting for the hold: a full slot is released (or aged out when its channel
has no room for longer than the age limit), an empty slot is declared lost.
Meanwhile ``s`` waits in the pseudowire's park register. The operation that
pushes out the last slot, which is exactly the slot of ``s``, writes the
parked descriptor into it.

Only one descriptor can be parked per pseudowire. A second packet ahead of the
window that arrives while the park is full is dropped and counted as
discarded, unless it is a copy of the parked packet (a duplicate). Its
sequence number, if the window later covers it, is declared lost in the usual
way.

Resynchronization
~~~~~~~~~~~~~~~~~

A packet beyond the jump limit, in either direction, is dropped and counted as
discarded, and the pseudowire notes its sequence number as a
resynchronization candidate. Any packet of that pseudowire within the limit
clears the note. The next packet of the pseudowire resynchronizes it when it
is also beyond the limit and lies 1 to ``L - 1`` numbers after the candidate.
A packet beyond the limit that does not (a copy of the candidate, or one far
from it) is dropped and becomes the new candidate. Two stragglers or a
straggler and its copy therefore never move the window. On a
resynchronization the counter is incremented, the gap flag is set, every
descriptor in the window and any parked one are discarded (counted), and the
second packet becomes the new head. Since the first packet of the new stream
was dropped as the candidate, the new head starts one number later.

The window is emptied by walking it from the head, one slot per operation,
until the count of stored descriptors reaches zero. The new head waits in the
park register meanwhile, and other packets of the pseudowire that arrive
during the walk are dropped and counted as discarded. The walk then writes the
parked descriptor into the slot it stopped at, which becomes the new head
slot. A window of ``L`` slots takes at most ``L`` operations to empty, which
is 437 us for the largest window of 8,192 slots at one operation every four
cycles of 75 MHz, and 7 us for the 128-slot windows of 64 equal pseudowires.

Disable and enable
~~~~~~~~~~~~~~~~~~

Disabling a pseudowire sets its gap flag and discards its window and parked
descriptor with the same walk. Packets of a disabled pseudowire are dropped
and counted as discarded. Enabling it again leaves it unsynchronized, so its
next packet becomes the head. While the walk runs, the pseudowire drops its
packets even if it is already enabled again.

Gap flag
~~~~~~~~

Each pseudowire has a gap flag that goes out with its next release and is
then cleared. It is set by a declared loss, an age-out, a walk, a
resynchronization, a disable and the first packet after synchronization. The
read DMA drops every pending fragment of every flow of the pseudowire when it
sees the flag, so a frame is never joined across missing data. Late and
duplicate packets do not set it, because the sequence number they carry has
already been released or declared lost.

Counters
--------

Each pseudowire has eight 32-bit counters that wrap. ``cnt_addr`` is
``{pw, index}``.

=====  ======================  =================================================
Index  Name                    Counts
=====  ======================  =================================================
0      received                every descriptor offered on the arrival port
1      released                every release
2      lost                    every sequence number declared lost
3      late                    packets behind the window
4      duplicate               packets whose slot or park already holds them
5      aged out                heads discarded by age-out
6      resynchronizations      resynchronizations
7      discarded               packets dropped by a walk, a disable, a full
                               park, a disabled or walking pseudowire, or as the
                               first packet beyond the jump limit
=====  ======================  =================================================

Every received packet ends up in exactly one of released, late, duplicate,
aged out and discarded, or is still held in the window or the park. The
models check that balance.

Counters 0 and 1 live in one RAM and counters 2 to 7 in another, because no
operation increments two counters of the same group. An increment is a
read-modify-write of three cycles after the operation's write-back, and
operations on one pseudowire are four cycles apart, so increments of one
counter never overlap. Each group has a second copy that receives the same
writes and serves ``cnt_addr``. A read returns the count as of the last
completed write, two cycles after ``cnt_addr``, so an increment still in its
three cycles is not yet included. A read never returns a torn value.

Pipeline
--------

Each operation passes four stages. Per-pseudowire state and configuration are
in LUT RAM, read without a clock, and the descriptor and park RAMs are block
RAMs with registered outputs. The parked sequence number is kept apart in LUT
RAM, read in A and registered beside the park word, so the duplicate compare
in M starts at a flip-flop and not at the block RAM's 5 ns clock-to-out.

=====  =========================================================================
Stage  Work
=====  =========================================================================
R      read state and configuration of the operation's pseudowire, choose
       between the sequence number's slot and the head slot
A      compute the slot address and latch it and the park address into the
       RAMs, compare the timers, the count and the head
M      descriptor and park words come out, read the floor, classify the
       arrival, pick the branch of the W decision, precompute the release
       conditions, book
W      decide, write state and release, register the slot, park and floor
       writes
=====  =========================================================================

The W decision is split by a branch code that M registers (configuration
write, dropped arrival, first arrival, in window, ahead, late, candidate,
resynchronization, walk, slide, probe, timing, plain head). W is left with the
slot word's valid bit and a few registered compares inside each branch. The
timers are compared in A with ``now_us`` one cycle older than before, which
can only see an expiry one cycle later.

An operation is issued in the cycle before R. It is one of:

* a configuration write from the register port (first priority, at most one
  pending),
* a booked head operation (see below),
* an arrival from the write DMA,
* a head operation picked for a pseudowire whose ``work`` flag is set, whose
  timer has expired (``due``), or whose head is waiting for room (``pending``)
  and whose channel now has room.

An operation whose pseudowire is in R, A or M is not issued, and there is no
bypass. For the waiting arrival, the waiting configuration write and the
checked pick (below), the checks against R, A and M and the arrival's yield
are worked out one cycle ahead, from this cycle's issue and the next values
of the stages and flags, so the issue itself reads only registers and makes
no compare. An arrival is therefore taken no earlier than its second cycle
on the port, which costs nothing because the write DMA needs two cycles per
handover anyway. A booked pseudowire is never
busy at its issue (it was in M when it was booked, so nothing of it was issued
then, and R and A held other pseudowires), so the booking is taken without a
compare. The pipeline model asserts this, and the RTL checks the precomputed
values against the direct ones in simulation.

An operation in W writes the state at the end of that cycle, so the next
operation on the same pseudowire reads the new state in R one cycle later. Operations on one pseudowire are therefore at least four cycles apart.
The slices never overlap, so operations on different pseudowires never touch
the same slot, park entry or counter.

The slot and park writes leave W in registers and land in the block RAMs one
cycle later (the write-back). The W decision then drives only registers
placed beside it, while the 28 slot RAMs can sit anywhere on the device. The
next operation of the same pseudowire is in R during the write-back and reads
its slot and park in A, one cycle after they have landed. The pipeline model
asserts that no read in A meets a write-back of the same entry.

The floor is handled the same way, so the start stamp's compare feeds only
registers. It has its own LUT RAM, written one cycle after W and read without
a clock in M. With operations of one pseudowire four cycles apart, the next
read is three cycles after W, two cycles after the write has landed. The
floor table is not in the pipeline model. The RTL checks in simulation that
no read in M meets a pending floor write of the same pseudowire. A copy of the
engine whose floor write lands three cycles after W must stop the smoke
testbench on that check (``make -C tb/reorder planted-floor``).

The pick of a head operation takes three cycles, because a round-robin search
over 64 pseudowires does not fit one cycle at 100 MHz together with the issue.
In the first cycle the candidates are latched, leaving out the pseudowires in
R and A. In the second a round-robin search over them latches the pick,
leaving out the pick it made before and the pick in the checked stage. In the
third the pick waits in the checked stage, where whether its pseudowire will
be in R, A or M in the next cycle is registered, and the issue skips it if so.
A pick that is not issued because a booking, a configuration write or an
arrival goes first stays in the checked stage, and its check is made again.
The third cycle was added for timing. Without it the pick register's
compares against R, A and M, the issue and the select of R's pseudowire made
one path of about nine LUTs.
The flags are written one cycle after W, so on its own this would space head
operations of one pseudowire nine cycles apart. An operation clears its
pseudowire's ``due`` flag and marks whether it was an arrival (for the rule
below) as it passes R. Nothing reads these flags for a pseudowire that is in
R, A or M, so this is as good as doing it at the issue. To keep the four-cycle
spacing, an operation in M that is likely to leave work behind books the next
head operation of its pseudowire for the cycle it spends in W. These are a
head operation that walks, forces a slide, probes, declares a loss, or finds
stored packets and room on its channel, and an arrival that lands at the head
or starts the window. The booking does not look at the slot word, so that
the block RAM output goes straight into a register.

Arrivals and head operations alternate when both are waiting. In addition an
arrival does not issue right after an arrival of the same pseudowire while
that pseudowire has head work or a booking. Without that rule a stream of
arrivals for one pseudowire took every slot in which that pseudowire was free
and starved its own releases (the pipeline model found this). The booking and
the pick are hints. A head operation recomputes everything from the state it
reads in R, and one that finds nothing to do changes nothing but its flags.
The flags are written in W by the pseudowire's own operations, so a stale flag
costs at most one idle operation, and ``due`` is set again by the timer scan
if it was cleared too early.

A head operation that declares a loss and leaves the next head empty behind
the same first packet books the next head operation at once, since the timer
has already run out for it. Without this, each loss of a run waited for the
next scan of its deadline, one scan round per lost packet.

Timer scan
~~~~~~~~~~

One cycle after W, each pseudowire's next deadline (``time + hold`` in mode
timing, ``time + hold + 2000`` in mode blocked) is written into a 64-entry
table, or the entry is disarmed. A scanner reads one entry a cycle and
registers the compare ``now - deadline >= 0`` (a signed 16-bit difference),
so ``due`` is set one cycle after the visit. A hit wins over a clear in R in
the same cycle. All 64 entries are
visited every 64 cycles (0.85 us at 75 MHz), shorter than the 1 us step of
``now_us``, so an expiry is seen within about one microsecond. Deadlines lie
at most 4 ms ahead and every armed deadline is served within a few cycles of
expiry, so the signed compare never sees a difference beyond its 32 ms range.

Throughput
~~~~~~~~~~

Four GbE links at the 64-byte minimum frame (84 bytes on the wire) carry
4 x 1.488 = 5.95 M packets/s. Each in-order packet costs two operations (store
and release), 11.9 M/s. With one uplink down, every fourth sequence number
missing and the other three links at line rate (4.46 M packets/s), each group
of three packets and one gap costs three stores, three releases and four head
operations on the gap (find it empty, probe, check the timer, declare it
lost), or 14.9 M/s. In the worst case all of this is on one pseudowire, which
can take one operation every four cycles, 18.75 M/s at 75 MHz. The margin is
57% in order and 26% with the uplink down. The pipeline as a whole takes
75 M/s, so with more than one busy pseudowire the spacing is not the limit.

Release port
------------

The release of the head is decided in W with ``rel_ready`` of its channel as
it was two cycles earlier (registered at the input and again in M), and
``rel_valid`` is registered at the end of W. A release presented in cycle s
was therefore decided on ``rel_ready`` of cycle s - 3. The read DMA counts a
release one cycle after it is presented, so ``rel_ready`` of cycle x has seen
every release presented before x. The releases presented in cycles x to x + 3
are not in that count, and all four can have been decided on ``rel_ready``
that was high, because releases of different pseudowires to one channel can
leave W in consecutive cycles.

The rule that the read DMA and the pipeline model both follow is this. Each
channel has a release queue of four entries, ``rel_ready[c]`` is asserted only
while the queue of channel ``c`` is empty, and every release that
``rel_valid`` presents is taken.

For example, with ``rel_ready[0]`` rising in cycle x and eight pseudowires of
channel 0 waiting for room, W releases four of them in cycles x + 2 to x + 5.
They are presented in cycles x + 3 to x + 6, and ``rel_ready`` falls in cycle
x + 4, after the first one is counted. The fifth pseudowire is decided on
``rel_ready`` of cycle x + 4 and waits.

A release towards a channel without room is not attempted. The head operation
sets mode blocked and the ``pending`` flag instead, and releases towards the
other channel go on. Page reservation for the frames a packet completes is the
read DMA's job, so an entry in the queue is not yet a committed read.

Configuration
-------------

==========  =====  =============================================================
Field       Bits   Meaning
==========  =====  =============================================================
enable      0      pseudowire enabled
channel     1      destination channel
base        14:2   first slot of the slice
length      28:15  slots in the slice, 1 to 8,192
hold        39:29  hold in us, 0 to 2,000
==========  =====  =============================================================

``cfg_wdata`` carries the fields above. ``cfg_rdata`` returns the same fields
of entry ``cfg_pw`` one cycle later, with bit 40 set while the pseudowire's
window is synchronized and bit 41 while a walk runs. The jump limit is a
separate 14-bit input (``jump_limit``).

A write passes the pipeline like any other operation. It waits until no
operation of its pseudowire is in R, A or M, and takes effect in its own W
cycle. Operations picked before it use the old entry and operations picked
after it use the new one. The write is held in a one-entry register, so the
host must leave at least eight cycles between writes, which the SPI port
always does.

``base`` and ``length`` are taken only while the pseudowire is disabled,
unsynchronized and not walking. In any other state a write keeps the old
slice and takes the other fields. This keeps every valid bit inside the
slice it was written for. To move a slice, the host disables the pseudowire,
waits for bit 41 and bit 40 to clear, and then writes the new slice.

Reset
-----

The unit has only the core reset. A core reset clears the configuration
(every pseudowire disabled), the state, the flags, the counters and every
valid bit. Block RAM cannot be cleared at once, so after reset the engine
walks all 8,192 slots and 512 counter addresses, one a cycle, with
``init_busy`` high (109 us at 75 MHz). During that time ``arr_ready`` and
``rel_valid`` stay low. A table write during the sweep is held and takes
effect after it, and counter reads return zero or stale values. An arrival
can be taken in the first cycle after ``init_busy`` falls. Operations in the
pipeline at the reset are dropped, and so are the release and counter
increments they would have made.

Ports
-----

==============  =====  ======  =================================================
Port            Dir    Width   Meaning
==============  =====  ======  =================================================
clk             in     1       ``core_clk``
rst             in     1       core reset, synchronous
now_us          in     16      free-running microseconds
arr_valid       in     1       descriptor offered
arr_ready       out    1       descriptor taken
arr_pw          in     6
arr_seq         in     16
arr_desc        in     62      ``desc_t``
rel_valid       out    1       one release, taken without a handshake
rel_ch          out    1
rel_ready       in     2       queue of that channel is empty (Release port)
rel_pw          out    6
rel_seq         out    16
rel_desc        out    62
rel_gap         out    1
cfg_we          in     1
cfg_pw          in     6
cfg_wdata       in     40
cfg_rdata       out    42
jump_limit      in     14
cnt_addr        in     9       ``{pw, index}``
cnt_rdata       out    32      two cycles after ``cnt_addr``
init_busy       out    1       clearing RAMs after reset
==============  =====  ======  =================================================

Memories
--------

The descriptor RAM is 8,192 x 63 bits. Its descriptor part is 62 bits and not
the 54 bits first estimated, because the 19-bit SRAM address, 11-bit length,
3-bit flow, 16-bit arrival time, two fragment flags and the 11-bit offset of
the last segment do not fit in 54. At 63 bits it maps onto 28 block RAMs in
2,048 x 9 mode (seven wide, four deep), which is what yosys picks, against 32
for the 62 bits in 1,024 x 18 mode.

No block RAM entry is ever read and written in the same cycle, because
different pseudowires own different entries, operations of one pseudowire
are four cycles apart, and a slot or park write lands one cycle after W while
the next read of it is two cycles after W. The pipeline model asserts this, and the
RAMs are therefore built without read-during-write collision logic. This is
the unit's only timing exception.

=================  ===================  =======================================
Memory             Size                 Kind
=================  ===================  =======================================
descriptor slots   8,192 x 63           block RAM
park               64 x 78              block RAM
counters           128 + 512 x 32,      block RAM
                   twice
state              64 x 129             LUT RAM
configuration      64 x 66              LUT RAM
deadlines          64 x 17              LUT RAM
floors             64 x 16              LUT RAM
=================  ===================  =======================================

Model checking
--------------

Two Murphi models check the rules above, and the RTL follows them. They are
run by ``make model`` (``make -C formal``), which fails if either model
reports an error or runs past five minutes, and which also checks that copies
of the models with one rule broken (one of the protocol model, three of the
pipeline model) do report an error.

The protocol model (``formal/reorder_protocol.m``) holds one pseudowire with a
window of three slots, a 16-number sequence space, a jump limit of two, a hold
of one time step and an age-out of two. A sender generates five sequence
numbers, may skip one, may restart eight numbers further on, and the network
holds two packets at a time, which it may reorder, lose or copy once. Time
steps, channel room and the host's disable and enable come in any order, and
a head operation may run at any time. Each release is a message to the
depacketizer, which checks it. An error is a release towards a channel
without room, a descriptor released under another sequence number, a packet
released twice or out of order within one stream, a first release without
the gap flag, and a release without the gap flag that does not follow the
previous release in the sender's own sequence. Invariants check the count of
stored descriptors, that every slot holds the sequence number that maps to it,
the meaning of each head mode, the park and walk states, and that every
received packet is released, dropped under one counter, or still held. When
time has run out, repeated head operations must empty the window. Model time
does not wrap, so the signed compare of 16-bit times is not covered.

The pipeline model (``formal/reorder_pipeline.m``) runs the issue logic, R, A,
M and W, the slot and park write-back, the delayed flag writes, the deadline
table and the registered scanner, the three counter stages and the release
port cycle by cycle for two pseudowires, one per channel, with one slot and a
park entry each. The environment offers three arrivals and one configuration
write, drains each release queue at will, lets armed timers expire, and books
a head operation from M at will, so every booking rule is covered. A second
run of the same model (``reorder_pipeline_burst``) has two arrivals and no
configuration write, and in any cycle in which no modelled operation is in W
it may also release a packet of some other pseudowire of channel 0, on the
same two-cycle-old ``rel_ready``. Without those releases a channel sees at
most one release every four cycles. With both in one run the model did not
finish within five minutes.

The window contents are reduced to a queue of tickets, since the protocol
model covers the rules. The pipeline model checks that no state, configuration,
park or slot entry read by an operation changes before its write, that no RAM
entry is read in the cycle a write of it lands, that the pipeline holds at
most one operation per pseudowire in R, A and M, that a booked pseudowire is
not busy at its issue, that no counter is read while an earlier increment of
it is still being written, that released tickets leave in order, that no
release meets a full queue (the rule under Release port), and that an
arrival, a configuration write and a releasable head each make progress
within 22 cycles. The bound was 20 cycles with the two-cycle pick. A head
that loses its pick to a configuration write or an arrival of its own
pseudowire is picked again from the start, and the checked stage adds a
cycle to each new pick, so two such losses took one head to 21 cycles. The
host read port of the counters is not modelled, and an arrival is offered
from its second cycle on the port.

Findings
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Counterexample
     - Decision
     - Test input
   * - After a disable and enable, an older straggler became the new head and was released after
       a newer packet
     - A disable or a resynchronization starts a new stream, order is kept within a stream only,
       and the first release of a stream carries the gap
     - ``reorder_reenable_straggler.txt``
   * - A stale packet and its copy, both beyond the jump limit behind the head, resynchronized the
       window backwards
     - The second packet must lie 1 to ``L - 1`` numbers after the first to resynchronize
     - ``reorder_stale_duplicate.txt``
   * - Two configuration writes back to back held an arrival past its bound
     - The host leaves eight cycles between writes
     - ``reorder_cfg_during_arrivals.txt``
   * - Arrivals of one pseudowire took every slot its pseudowire was free and starved its releases
     - An arrival yields to its own pseudowire's head work after each arrival
     - ``reorder_arrival_burst.txt``
   * - Four releases of other pseudowires on channel 0 in consecutive W cycles met a full
       three-entry queue
     - The release queue holds four entries and ``rel_ready`` is high only while it is empty
     - ``reorder_release_queue.txt``

The smoke testbench found two more, both about speed rather than order. A run
of missing packets behind one timer was declared lost at one scan round per
packet, and the two-cycle pick spaced head operations of one pseudowire seven
cycles apart. Both are fixed by the booking described under Pipeline
(``reorder_consecutive_losses.txt``, ``reorder_uplink_down.txt``).

Reading the RTL against the pipeline model found one fault in the RTL alone.
The park word was latched in R and used in M without being carried along, so
W saw the park entry of whichever operation followed. A slide then completed
with another pseudowire's descriptor. The park is now read in A like the
slot. The smoke testbench slides one pseudowire while the arrivals of eight
others follow it through the pipeline and checks the parked descriptor's
contents, and a copy of the pipeline model that hands W another
pseudowire's park word must fail.

Test inputs
~~~~~~~~~~~

The files ``tests/cases/reorder_*.txt`` hold one event per line, and ``#``
starts a comment. The unit's smoke testbench runs each of them on a freshly
reset engine under Verilator, at 75 cycles per microsecond. Times are in microseconds of ``now_us`` from the start of
the case.

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``cfg PW enable=E channel=C base=B length=L hold=H``
     - configuration write
   * - ``jump N``
     - jump limit
   * - ``at T``
     - wait until ``now_us`` is T
   * - ``arrive PW SEQ``
     - one arrival, stamped now
   * - ``burst PW SEQ SEQ ...``
     - arrivals back to back
   * - ``ready CH 0|1``
     - drive ``rel_ready`` of a channel
   * - ``queue CH depth=D room=R drain=N``
     - drive ``rel_ready`` of a channel from a queue of D entries that is ready while R are free
       and gives up one entry every N cycles
   * - ``expect release PW SEQ gap=G [at=T] [by=T]``
     - a release with that gap flag, not before ``at`` and not after ``by``
   * - ``expect count PW NAME VALUE``
     - a counter, by the names in the counter table

A case fails if a release meets a full queue. The planted bad input
``tests/cases/bad/reorder_release_queue_three.txt`` is the release queue case
with three entries, ready while all three are free, and must fail.
