SRAM controller
===============

The SRAM controller stores every payload word in two 512K x 36 pipelined ZBT
SRAMs, each used 32 bits wide. Bank A holds the low half of each 64-bit word and
bank B the high half, so one core word is one SRAM cycle on both banks. The
controller is two modules. ``sram_port`` holds every clock crossing, the
arbiter and the rejoining of read data, and ``sram_bank`` is the I/O pipeline of
one bank. ``sram_bank`` is instantiated twice, and each instance is placed beside
its own pins, bank A on the top edge and bank B on the right edge. The crossings
are built from the design's common asynchronous FIFO (``afifo``) and
synchronizer (``sync_bit``).

The core writes and reads through separate FIFOs. In the SRAM domain a single
arbiter takes one operation per ``sram_clk`` cycle from the head of the write
FIFO or the read-request FIFO into the pick register, which sits beside the
FIFOs. From there the operation moves into a stage common to both banks and
then into each bank's own issue register beside its pins. Each bank registers
it once more in the I/O cells, drives the write data two cycles after the
address, and returns the read data a fixed number of cycles later. The two
halves of a read word meet again in ``sram_port`` and go to the core through the
read-data FIFO.

The pick register and the common stage split the way from the FIFOs in the
middle of the die to the two bank edges. The distributed RAM read of a FIFO head
ends in the pick register, which has no reason to leave the FIFOs, and the paths
on from there to the common stage and to each bank's issue register hold at most
one LUT (the reset or the write gate). Before the pick register was added, the
RAM read ended in the register that fed both banks, which the banks pull towards
two edges, and that path missed ``sram_clk`` on two of the three seeds of run 14
of the full image.

The pick register loads every RAM output bit with no logic in front of it: the
write data, the write address and the read address each have their own
register, and the common stage chooses between the two addresses by the pick
register's write flag. The packer then places each distributed RAM cell of the
FIFOs in one cluster with the registers it loads, and nextpnr's static placer
legalises such a cluster together with the other LUT and register pairs, while
the SRAM port's floorplan region still has free slices. In run 34 of the full
image, a FIFO RAM cell whose output went through the address multiplexer had
no register in its cluster. It came up for legalisation only after the LUT and
register pairs had filled the tiles of the region, and the placer searched for
it without end. The floorplan script refuses a netlist in which a distributed
RAM cell of a region loads no register directly.

Clocks
------

==================== ============ ===============================================
Clock                Frequency    Use
==================== ============ ===============================================
``core_clk``         75 MHz       core-side ports
``sram_clk``         133.33 MHz   arbiter, bank pipelines, address and control
                                  I/O registers, forwarded SRAM clock
``sram_clk_capture`` 133.33 MHz   DQ I/O registers (read capture, write data and
                                  output enable), 285 degrees after ``sram_clk``
==================== ============ ===============================================

Both SRAM clocks come from the SRAM PLL (VCO 800 MHz, divide by 6). The capture
phase is 5.94 ns, which the PLL reaches as four VCO cycles and six eighths of
one (``CAPTURE_PHASE`` of the clock generator is 285 degrees). The derivation is
under Interface timing.

Ports
-----

``sram_port``, core side (``core_clk``). Every transfer is a valid and ready
handshake.

========================= ====== ==================================================
Port                      Dir    Meaning
========================= ====== ==================================================
``core_rst``              in     core domain reset, the request of the handshake
``core_rst_ack``          out    the SRAM side holds its half of every crossing
``wr_valid/ready``        in/out write of one 64-bit word, all bytes
``wr_addr[18:0]``         in     word address over the 4 MB
``wr_data[63:0]``         in     write data, bank A takes bits 31:0
``rd_valid/ready``        in/out read request
``rd_addr[18:0]``         in     word address
``rd_tag[3:0]``           in     returned unchanged with the data
``rdata_valid/ready``     out/in read data, in request order
``rdata[63:0]``           out    read data
``rdata_tag[3:0]``        out    tag of the request
``retired_count_a[15:0]`` out    words written into bank A's array, modulo 2^16
``retired_count_b[15:0]`` out    the same for bank B
``sram_flush``            out    one-cycle pulse, outstanding work was dropped
``dropped_writes[15:0]``  out    accepted writes that never retired, modulo 2^16
``throttle[3:0]``         in     idle cycles in every ten SRAM cycles (0 to 9)
========================= ====== ==================================================

``sram_port``, SRAM side (``sram_clk``).

====================== === ==================================================
Port                   Dir Meaning
====================== === ==================================================
``sram_rst``           in  SRAM domain reset, the request of the handshake
``sram_rst_ack``       out the core side holds its half of every crossing
``op_valid``           out common stage: an operation for both banks
``op_write``           out the operation is a write
``op_addr[18:0]``      out word address
``op_data[63:0]``      out write data, bank B takes bits 63:32
``bank_a_rdata[31:0]`` in  bank A read data, six cycles after the operation
``bank_b_rdata[31:0]`` in  bank B read data
``bank_a_retired``     in  bank A retired one write this cycle
``bank_b_retired``     in  bank B retired one write this cycle
====================== === ==================================================

``sram_bank`` (``clk`` is ``sram_clk``, ``clk_capture`` is
``sram_clk_capture``, ``rst`` is ``sram_rst``). The DQ pins are split into
output, release and input, and the top level joins them in the bidirectional
buffer with ``assign pin = dq_t ? 1'bz : dq_o``. Every output below comes
straight from an I/O register, and ``dq_i`` goes straight into one, so the
synthesis tool packs them into the pin's I/O logic.

================ === ==================================================
Port             Dir Meaning
================ === ==================================================
``op_*``         in  the port's common stage, 32 bits of data
``rdata[31:0]``  out read data
``retired``      out one write passed its data cycle
``sram_clk_pin`` out forwarded SRAM clock, inverted, from an ODDRX1F
``ce_n``         out chip enable, low for every operation
``we_n``         out low for a write
``adv_ld_n``     out low (every operation loads a new address)
``oe_n``         out low outside reset
``addr[18:0]``   out word address
``bw_n[3:0]``    out low (whole words)
``dq_o[31:0]``   out write data
``dq_t[31:0]``   out 1 releases the pin
``dq_i[31:0]``   in  pin value
================ === ==================================================

Pipeline
--------

The table follows one operation through the pipeline, counting ``sram_clk``
edges from the pick register. ZBT edge *n* is the SRAM's clock edge that takes
the address.

====== ====================================================================
Edge   Event
====== ====================================================================
E0     pick register in ``sram_port``, beside the FIFOs
E1     common stage in ``sram_port``
E2     issue register in ``sram_bank``, beside the bank's pins
E3     address and control I/O registers, ZBT edge *n* half a cycle later
E4     write data and per-pin release registers, DQ I/O registers at E4 + 5.94 ns
E5     ZBT edge *n* + 2 takes write data, read data captured at E5 + 5.94 ns
E6     read data taken on the falling edge in the fabric
E7     bank read data register, and the write is retired
E8     rejoined word in ``sram_port``, written to the read-data FIFO at E9
====== ====================================================================

``READ_LATENCY`` of ``sram_port`` is the count from E0 to E8, which is 8. The
pick register added one cycle to it and to the retiring of a write. The write
and read DMAs do not count SRAM cycles, since the write DMA waits on the
retired counts and the read DMA on the read-data handshake, so neither needs a
change for it.

A write is retired two ``sram_clk`` edges after the ZBT took its data, which
covers the worst-case output and board delays. Because the retired count only
moves after the array holds the word, a descriptor handed over on the count can
never be read ahead of its data.

Arbiter
-------

The arbiter is weighted and work-conserving. It issues nothing in the first
``throttle`` cycles of every ten (values above 9 count as 9). Every other cycle
is an open slot, and open slots follow a fixed pattern of nineteen: even slots
belong to writes and odd slots to reads, which gives writes ten slots and reads
nine. An owner with nothing to do leaves its slot to the other side, so either
side can use the whole SRAM when the other is idle.

At 70% efficiency (``throttle`` = 3) there are 0.7 x 133.33 = 93.33 M open slots
per second. Under contention reads get 9/19 of them, or 44.21 M words/s, and
writes 10/19, or 49.12 M words/s. That meets the required 44 M and 49 M words/s,
with 0.5% and 0.2% to spare. A plain alternation would give each side
46.67 M words/s and leave writes short, and the pattern of nineteen is the
shortest one that meets both figures. The ZBT needs no idle cycle between a read
and a write, so the pattern costs no bandwidth.

Lockstep
--------

The banks cannot leave lockstep because no decision is taken per bank. The
single arbiter issues every operation through the pick register into the common
stage, and both banks load it into their issue registers in the same cycle. A
bank pipeline has no stall, no handshake and no state that depends on data, so
each bank applies every operation at the same edge and returns its read data at
the same fixed latency. The testbench compares both banks' address and control
pins and DQ releases on every ``sram_clk`` edge. The synchronizers all sit in
``sram_port`` ahead of the arbiter, so they can move the cycle in which an
operation is issued, but never split it between the banks. The two retired
counts are carried by separate Gray synchronizers and may differ for a core
cycle or two, which is why the write DMA checks both.

In the core each count is decoded from Gray code in two steps of one LUT each.
The first step, registered, takes the XOR of every bit with the bits above it
in its nibble, and the second adds the parity of the higher nibbles. A count
therefore reaches ``retired_count_a`` or ``retired_count_b`` one core cycle
later than a single decode would. A late count only holds a descriptor back,
and at an SRAM reset it can count a write that retired in that cycle as
dropped, never the reverse.

Flow control and sizes
----------------------

================= ======= ======= ================================================
FIFO              Entries Bits    Storage
================= ======= ======= ================================================
write             16      83      distributed RAM
read request      16      23      distributed RAM
read data         16      68      distributed RAM
================= ======= ======= ================================================

The three FIFOs are ``afifo`` instances in distributed RAM with the
``SHARED_RESET`` option, described under Resets, and the ``DIRECT_READ`` option.
The full flag of the write and read-request FIFOs is registered. It is worked
out for both outcomes of the cycle's write against the far pointer of that
cycle, which can only have moved on since, so the flag errs towards full and
never lets a write through into a full FIFO. ``wr_ready`` and ``rd_ready`` are
therefore only two LUT levels from registers. With ``DIRECT_READ`` the head word
comes straight from the distributed RAM at the read pointer, and a pop moves
only the pointer. The FIFO's usual two-word prefetch was tried first. Its pop
drives the enables of two 83-bit registers, which the banks pull apart, and the
SRAM clock fell to 142 to 151 MHz out of context on that path (run record
"Out-of-context run: SRAM controller", section "Pick register and common FIFO").
The write FIFO reads its 83-bit word in four groups (``READ_COPIES``), each at
its own copy of the read pointer, so that no single pointer drives all 21 RAM
cells and each copy can be placed beside its own (same run record, section
"Write FIFO read pointer copies").

A read request is accepted only while the core holds a free entry of the
read-data FIFO, and the entry is returned when the word is delivered. The FIFO
therefore cannot overflow, and ``rdata_ready`` may stay low for as long as the
consumer likes. The read-data FIFO also has the ``RESERVED`` option, so the SRAM
side writes it without looking at its full flag and the write strobe comes
straight from a register beside the RAM. The testbench flags any write that
meets a full FIFO. In the testbench a request takes 10 core cycles from
acceptance to delivery when nothing else is waiting, so sixteen entries keep one
read in flight per core cycle.

The controller uses no block RAM. In the out-of-context runs with the pick
register (same run record), the three FIFOs take 44 distributed-RAM cells and
the whole unit 760 LUT sites (LUT4, carry and RAM) and 1,393 flip-flops, against
the plan's 3,200 LUTs and 4 block RAMs for the two controllers.

Resets
------

``core_rst`` and ``sram_rst`` are each a request to the far side of every
crossing. The far side synchronizes the request, holds its half of the
crossings and echoes the request back, which the near side sees as
``core_rst_ack`` or ``sram_rst_ack``. A side clears its FIFO pointers only while
it knows the far side is held, and leaves its hold only after the echo of its
own request has dropped again, so no synchronizer ever sees a pointer jump by
more than one step. One handshake serves all three FIFOs and both retired
counts, so the FIFOs run with ``SHARED_RESET``, which takes each side's hold and
clear from the port instead of from the FIFO's own handshake. In that mode a
clear also zeroes the side's copy of the far pointer, because a side can resume
within a few cycles of the far side's clear. The reset controller must hold a
domain's reset until that domain's acknowledge is high. The domain's half of the crossings resumes a few
cycles after the reset is withdrawn, once the echo has dropped.

While a side is in reset its ports show not-ready. The core ports drop
``wr_ready``, ``rd_ready`` and ``rdata_valid`` from the first cycle of
``core_rst`` and from the cycle the SRAM side's request arrives, which is two or
three core cycles after ``sram_rst`` rises.

A reset of the SRAM domain alone drops all work in flight:

* Every write accepted by the core but not yet retired is dropped. The count of
  such words is added to ``dropped_writes``.
* Every read request accepted but not yet delivered is dropped, and the
  read-data FIFO is emptied.
* ``sram_flush`` pulses once, in the cycle after the core side is held. The write
  DMA then drops every descriptor still waiting for its writes to retire, and the
  read DMA aborts its packet and declares it lost, so neither waits for ever.
* From the next cycle both retired counts read as the number of writes accepted
  so far, and they count on from there once the SRAM side is back. The SRAM side
  restarts its own counts from zero and the core side adds the new base, so
  both sides agree.
* Words already in the SRAM array stay there. A write whose data cycle is cut by
  the reset may leave its address undefined, and that word is one of the dropped.
* No word of a read request accepted before the flush is delivered after it. The
  read DMA takes every word it receives as the next word of its channel's oldest
  run, so a stale word would be taken for the wrong run or block the data stage
  that both channels share, and both channels would stall. The testbenches that
  reset the SRAM domain (this unit's, the egress unit's and the top level)
  report any word delivered with no request outstanding since the last flush.

The read DMA ends each packet by what its return side has taken from the SRAM
port when ``sram_flush`` pulses.

=============================================== =====================================
Packet at the pulse                             Outcome
=============================================== =====================================
every word requested and taken                  completes normally
a data run set up, a word not yet taken         aborted, last beat with ``pb_abort``
header beat issued, no data run set up          read normally after the reset
released, job not started                       read normally after the reset
=============================================== =====================================

A packet whose reads have all returned therefore completes. The flush empties
the read DMA's two-entry data stage, but no word that the port delivered is lost
there. The pulse comes in the third cycle in which the port shows not-ready, and
a word waits in the stage for at most one cycle behind a header beat of its
channel, so the return side has taken the last delivered word by the cycle of
the pulse. The beats of a completed packet may still wait in the read DMA's
output FIFO, which the flush leaves alone.

A reset of the core domain alone clears the core side, so the write and read
DMAs restart with it. The SRAM side sees the request, holds and clears its half
of the crossings, and drops every read in flight. Operations already in the bank
pipelines complete on the SRAM but are not counted. Both retired counts and
``dropped_writes`` restart at zero with the core's own write count.

Interface timing
----------------

All outputs to the SRAM leave from I/O registers, the forwarded clock from an
ODDRX1F, and read data is captured in the DQ pins' input registers. The figures
marked (a) are assumed, typical of a 166 MHz pipelined ZBT part run at 133 MHz,
of the ECP5 speed 7 I/O registers with LVCMOS25 at 8 mA, and of a board with
matched traces. They must be replaced by the chosen part's data sheet, the
vendor's timing report and the board's extraction. Note that the image sets no
drive on its 2.5 V pins, so the 8 mA is not what the bitstream holds (Pin and
bank plan). The same figures apply to both banks, and nextpnr reports none of
them, because every SRAM pin leaves or enters through its I/O register.

======================================= ============= =====
Figure                                  Value         Note
======================================= ============= =====
ZBT clock to data valid, tCD            3.5 ns max    (a)
ZBT data hold after clock, tDOH         1.5 ns min    (a)
ZBT clock to output driven, tCLZ        1.5 ns min    (a)
ZBT clock to output released, tCHZ      3.0 ns max    (a)
ZBT setup of address, control, data, tS 1.5 ns        (a)
ZBT hold of address, control, data, tH  0.5 ns        (a)
ECP5 I/O register clock to pad, t_o     2.0 to 3.5 ns (a)
ECP5 skew between output pins of a bank 0.3 ns        (a)
ECP5 input register setup, hold at pad  0.5, 1.0 ns   (a)
Skew between two PLL outputs            0.2 ns        (a)
Board flight time, each way             0.4 to 0.6 ns (a)
Flight mismatch, clock to any signal    0.1 ns        (a)
======================================= ============= =====

**Address and control.** The SRAM clock leaves inverted (ODDRX1F with D0 = 0 and
D1 = 1), so it rises at the SRAM half a cycle after the address and control
change. Both leave through the same kind of I/O register, so only the pin skew
and flight mismatch (0.4 ns) move them apart. Setup is 3.75 - 0.4 - 1.5 =
1.85 ns to spare and hold is 3.75 - 0.4 - 0.5 = 2.85 ns to spare.

**Write data and output enable.** A DQ pin's input, output and enable registers
share one clock in the ECP5 I/O logic, so the write data and the release flag are
launched by the capture clock. They change 5.94 - 3.75 = 2.19 ns after an SRAM
edge, within 0.6 ns (pin skew, flight mismatch and PLL skew). The ZBT takes them
at the next edge, with 7.5 - 2.79 - 1.5 = 3.21 ns of setup and 1.59 - 0.5 =
1.09 ns of hold to spare.

No launch time avoids bus contention at both turnarounds, because the ZBT may
release the bus as late as tCHZ = 3.0 ns after an edge and may drive it as early
as tCLZ = 1.5 ns. Launched at 2.19 ns, the FPGA overlaps the ZBT by at most
1.29 ns when a read follows a write and by at most 1.41 ns when a write follows a
read, and only at those worst-case corners.

**Read capture.** Counting from the ``sram_clk`` edge one cycle before the ZBT's
output register loads, read data is valid at the FPGA pins from
3.75 + 3.5 + 0.6 + 3.5 + 0.6 = 11.95 ns (latest) until
3.75 + 2.0 + 0.4 + 7.5 + 1.5 + 0.4 = 15.55 ns (earliest). With the input
register's setup and hold and the PLL skew, the capture edge must fall between
12.65 and 14.35 ns, which is 5.15 to 6.85 ns after a ``sram_clk`` edge. We take
the PLL step nearest the centre, 5.94 ns (285 degrees), which leaves 0.79 ns of
setup and 0.91 ns of hold.

**Back into sram_clk.** The captured word goes to a register on the falling edge
of ``sram_clk``, 5.31 ns after the capture edge, and from there to the rising
edge half a cycle later, which the place and route tool times as a half-cycle
path. The write data and release flags are launched by ``sram_clk`` and taken by
the DQ registers 5.94 ns later.

Clock crossings
---------------

Every crossing of the port is one of the common structures, and
``flow/check_structures.py`` (``make structures``, over the whole design) fails on
a crossing of the port that is built anywhere else or breaks the netlist rule of its
structure. The FIFO pointers and the retired counts are proved to change one bit
per clock (``make gray``). A copy of ``throttle`` in ``core_clk`` steps a toggle
whenever the setting changes, and the SRAM side loads the word when the toggle
arrives and again after each of its holds, so the arbiter never works from a mix
of two settings. The copy has no reset, so it follows the register through a
core reset as well.

=============================== ==================== ====================== ============= =====================================
Signal                          From                 To                     Built by      Structure and bound
=============================== ==================== ====================== ============= =====================================
write and request FIFO pointers ``core_clk``         ``sram_clk``           ``afifo``     5-bit Gray, two stages, bit skew under 7.5 ns
their read pointers             ``sram_clk``         ``core_clk``           ``afifo``     5-bit Gray, two stages, bit skew under 7.5 ns
read-data FIFO pointers         both ways            both ways              ``afifo``     as above
FIFO storage read               writer's clock       reader's clock         ``afifo``     read two synchronizer cycles after the write
retired counts A and B          ``sram_clk``         ``core_clk``           ``sync_bit``  16-bit Gray, two stages, bit skew under 7.5 ns
``throttle``                    ``core_clk``         ``sram_clk``           ``sync_word`` word loaded two cycles after its toggle
reset requests and echoes       both ways            both ways              ``sync_bit``  one bit each, two stages
write data, release             ``sram_clk``         ``sram_clk_capture``   ``sram_bank`` fixed phase, 5.94 ns, route under 5.34 ns
captured read data              ``sram_clk_capture`` falling ``sram_clk``   ``sram_bank`` fixed phase, 5.31 ns, route under 4.71 ns
=============================== ==================== ====================== ============= =====================================

Placement
---------

The DQ pins of a bank spread along most of one edge of the device (about 117
columns on the top edge, 80 rows on the right). Every data bit has its own chain
of registers from the issue register to its pin, so the placer can spread them.
The release flag fans out through four group registers, one per eight DQ bits,
and then one register per pin. The reset stops at the first release register
for the same reason, so a reset releases the pins two cycles later, after any
write data already on its way. This assumes that DQ bits are assigned to pins in
order along the edge. Every register in ``sram_bank`` is kept by synthesis,
because the two banks and the per-pin copies hold identical values that must not
be merged.

Verification
------------

The unit testbench drives ``sram_port`` and both banks against two copies of a
behavioural pipelined ZBT model, with the board delays of the timing budget
(3.25 ns out, 0.5 ns back). The model takes the address and control at edge *n*,
drives read data for sampling at edge *n* + 2 and takes write data at edge
*n* + 2. It reports an undriven bus at a write and any burst command. The test
writes random words to distinct addresses and reads back only words whose writes
both banks have retired, with the read-data consumer stalling 30% of the time.

============================================ ===================================
Check                                        Result
============================================ ===================================
data, order and tags, throttle 0 and 3       pass, about 3,900 reads
retired counts equal writes accepted at idle pass
shares under contention at throttle 3        44.21 M reads/s, 49.12 M writes/s
SRAM reset in mid-traffic, first access      pass, dropped writes counted
core reset in mid-traffic, first access      pass
read credit with the read data held back     16 reads accepted, all delivered
unloaded read round trip                     10 core cycles, at most 16
ports not ready during either reset          pass
no read data from before an SRAM flush       pass
lockstep at the pins, no model error         pass, no cycle differs
============================================ ===================================

The same test run with a flow-through model (read data one cycle early) fails
seven of its sixteen checks, and with bank B's pins compared one cycle late it
fails the lockstep check. With ``+plant_stale_read`` the bench forces one word
onto the read-data port after the SRAM reset's flush, and the run must fail the
check on read data from before a flush (``make -C tb/sram stale``). The test runs
in Verilator and in Icarus.
