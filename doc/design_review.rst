=============
Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan, and a
second time later. The built design's benches and documents were reviewed again once it had landed. Each
row is a fault shown with a concrete case, the fix that the design carries, and the test or run that covers
it. All findings were rated high unless the row says otherwise. A cover marked *open* does not exist yet or
has not passed, and the README lists it.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - Three 1,500-byte packets from other links wait in the write FIFO when a small in-order packet
       commits; its read overtakes its own write and returns stale data, possibly half from each bank.
     - high
     - A descriptor is handed over only when both banks have retired the packet's last word (retired-write
       count per bank, crossed as Gray code).
     - Ingress bench: the SRAM stub shows a word only after both banks retire it, and every descriptor's
       payload is compared. Top-level scenario small_behind_large at 70% SRAM efficiency.
   * - R2
     - Four profiles at 350 Mb/s each fill a codeword every 40.6 us, so a byte waits about 56 us; sixteen
       wait over 100 us.
     - high
     - Timed-out codewords are shortened, latency is derived per number of loaded profiles, and the
       16-profile case at 1.4 Gb/s is recorded as a conflict between customer figures.
     - Latency runs of the top-level bench on the map-rate ASIC model (commit 759a411, three seeds),
       for 1, 2, 4 and 16 loaded profiles at 1.4 and 0.5 Gb/s with 1,460- and 256-byte payloads, both
       channels loaded, a burst and the map that carries exactly 1.4 Gb/s (``runs/latency.md``). Every
       mix outside the conflict of C2 meets 50 us (35.7 us at worst at 1.4 Gb/s with 1,460-byte
       payloads).
   * - R3
     - Four links ending 1,518-byte frames together need 14.8 us before the last is written, and a read
       behind another packet takes 4.9 us, 52.9 us in all.
     - high
     - Cut-through writes into per-link logs, the read row budgeted at two packets, close timeout 10 us.
     - Full-rate runs on commit e1fee57: 2.8 Gb/s of 1,460-byte packets rotated over four links, with
       and without 100 us at line rate on all four, at 100% and 70% SRAM efficiency. Latency is
       measured per frame, at most 39.4 us without the burst, and a packet is released at most 0.5 us
       after its last bit (31.1 us in the burst at 70%). Four maximum frames ending together on all
       four links are not a scenario of their own.
   * - R4
     - Reads first: a 2 ms hold expiring on a 700 Mb/s pseudowire starves writes, and each link FIFO needs
       9.3 KB against 8 KB.
     - high
     - Weighted, work-conserving arbiter (reads 44 M, writes 49 M words/s at 70%), pool refill below a
       watermark.
     - SRAM bench: arbiter shares under contention at throttle 3 (44.2 M reads, 49.1 M writes per second).
       Full-rate runs at 70% with the 100 us burst send no PAUSE and overflow no FIFO. The hold expiry at
       2.8 Gb/s is open.
   * - R5
     - An ASIC reset restarts its consumed count at 0 while the framer's sent count is 181, so the channel
       never sends again.
     - high
     - Framer FIFO flushed on timing loss, credit re-based after regain or a link-domain reset, counts that
       move by more than the codewords outstanding rejected.
     - Framer bench: ASIC reset from CONTROL, link reset alone, a wrong consumed count with a good CRC-8.
   * - R6
     - With a fill threshold of two the ASIC runs dry for 2.3 us every codeword on the densest map.
     - high
     - Fill below three held codewords (ASIC depth of six assumed), refined by row S5 below.
     - Builder bench: tiny frames on the densest fill map, with the ASIC model flagging any run-dry.
   * - R7
     - A reset of one domain misaligns FIFO pointers (1,448 words seen in a 1,024-word FIFO) and strands
       reads in flight.
     - high
     - Two-sided reset handshake on every crossing, a defined end for work in flight.
     - FIFO bench (resets of each side in mid-traffic), SRAM bench (each domain reset alone with an access as
       soon as the ports are ready), framer bench (core reset alone with a register read in the first
       cycle after). Top-level scenarios reset_core, reset_gtx, reset_rx0 to reset_rx3, reset_sram,
       reset_link0 and reset_link1, each a reset of one domain alone in mid-traffic with an access in
       the first cycle after it ends, and reset_board (row V1).
   * - R8
     - A frame split over packets n, n+1 and n+2 with n+1 lost is rebuilt from the two ends and sent as
       good.
     - high
     - Gap flag on every release after a loss, discard, resynchronization or disable; fragments dropped.
     - Top-level scenario middle_of_three_lost; egress bench; model tests.
   * - R9
     - 64-slot windows fill in 1.5 ms with 128-byte packets; a backward jump dropped up to 32,767 packets;
       power-of-two windows left two of five pseudowires 1.83 ms.
     - high
     - 8,192 descriptors, windows of any length, sliding window, resynchronization after two packets beyond
       the jump limit in either direction.
     - Protocol model (window slide, resynchronization in both directions); reorder bench cases from the
       models' counterexamples; model tests of the slide and resynchronization. No top-level scenario
       yet.
   * - R10
     - A disabled profile fills the pool and halts its channel; 64 open frame chains need 384 pages of 256;
       two flows of one pseudowire corrupt each other's reassembly.
     - high
     - Leading fragments stay in SRAM, reassembly keyed by pseudowire and flow, page quota per profile,
       frames for a disabled profile discarded and counted.
     - Egress bench: alternating split flows on one pseudowire, quota per profile, a disabled profile. Top-
       level scenario two_flows_split. The uplink loss with 64 pseudowires and the map change under
       traffic are open.

Recorded conflicts
==================

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - C1
     - The customer's note places the SRAM banks on the top and bottom edges, but the bottom edge of
       CABGA554 has too few user pins for a 60-pin bank.
     - high
     - Bank B on the right edge, with the pin counts in the pin plan.
     - Pin check and the pin table's bank counts.
   * - C2
     - Sixteen equally loaded profiles at 1.4 Gb/s cannot meet 50 us (R2). On the map-rate model the
       conflict is wider: on the map that carries exactly 1.4 Gb/s two or more loaded profiles miss,
       and a burst above a channel's capacity misses, as the Latency section derives.
     - high
     - Kept as a known miss with its figures and arithmetic.
     - Latency runs on commit 759a411: sixteen profiles with 256-byte payloads at 99.1 us at best
       (the capacity allows 57.8 us in steady state), two and four profiles on the exact map at 47.0 to
       58.5 us and 78.6 to 94.3 us, the burst at 52.0 us, listed in the README.
   * - C3
     - The plan's window claim of 2 ms down to 44-byte payloads: four links deliver 8,197 such packets in
       2 ms against 8,192 descriptors.
     - medium
     - The limit is 45 bytes.
     - Specification, reorder window arithmetic
   * - C4
     - The plan's 54-bit descriptor has no room for the last segment's offset.
     - medium
     - 62-bit descriptor, 32 block RAMs.
     - Synthesis report

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - S1
     - A gap flag clears only one flow, so flow B's frame head is joined to a later frame's tail across a
       lost packet.
     - high
     - A gap flag drops the held fragments of every flow of the pseudowire.
     - Top-level scenario gap_drops_every_flow; egress bench; model test of the packet-11 case.
   * - S2
     - The core never leaves reset while a stopped RXC keeps one FIFO side from acknowledging.
     - high
     - A side whose clock has stopped acknowledges from its asynchronous reset.
     - Ingress bench: a core reset while one link's RXC is stopped; the other links deliver and the stopped
       one after RXC returns.
   * - S3
     - With only partial codewords queued above the watermark, no profile may send and the channel sends
       fill for ever.
     - high
     - When no profile has a full codeword, the oldest timed-out profile may shorten at any pool level, and
       an age limit always allows it.
     - Builder bench: partial codewords above the watermark, and the age limit.
   * - S4
     - Re-basing credit on the first count after a link-domain reset leaves the framer six credits high.
     - high
     - The framer asks the ASIC to flush and takes the base only from a message that confirms the flush.
     - Framer bench: a link reset alone with the ASIC buffer full, no overflow after.
   * - S5
     - Three held shortened codewords last 3.5 us, shorter than the credit loop, so the ASIC runs dry.
     - high
     - Outstanding coded bits are tracked as well as codewords; short codewords are stuffed where six
       slots would hold too little.
     - Builder bench: shortened codewords on the densest fill map with underrun flagging.
   * - S6
     - A stalled channel's read stops in mid-frame because the room check left out leading fragments, and
       the shared read DMA blocks the other channel.
     - high
     - Pages for the whole packet and its leading fragments are reserved before the read starts.
     - Egress bench: channel 1 keeps running while channel 0's pool is full and its head waits.

Review of the built design
==========================

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - V1
     - The board reset is applied only at start-up, never in mid-traffic, so nothing shows that every
       domain restarts together and that the register port answers in the first core cycle after it.
     - medium
     - The bench plays a board reset from the scenario (``BOARD`` line) and the model treats it as a
       core reset that also resets the gtx, SRAM and link domains.
     - Top-level scenario reset_board: 300 ns of board reset at 1.2 ms under traffic on both channels,
       ID read with CS_n falling in the first core cycle after the core's release, every domain's
       reset checked, the RX domains 100 us after the core.
   * - V2
     - The egress bench's SRAM reset cut one channel only, so it passed while the read DMA sent its
       abort beats at once. With both channels cut, the beats outran the credit charges, the 6-bit
       credit wrapped and both channels stopped for good, which only the top-level reset_sram
       scenario found.
     - high
     - Abort beats leave only for words already issued, counted per channel.
     - Egress bench case with reads of both channels in flight at one SRAM reset, both packets aborted
       and both channels carrying the next packets. A copy of the read DMA without the pacing must
       fail it (check bench-egress-unpaced).
   * - V3
     - A read-data word requested before an SRAM flush and delivered after it would be taken as the
       next word of a run or block the shared data stage, and both channels would stall. The SRAM
       port cannot produce one, but no check watched for it, and what the flush does to a packet
       whose reads have all returned was not specified.
     - medium
     - The SRAM controller's Resets section states that no such word is delivered and that a packet
       whose words the read DMA has all taken completes. The model no longer lets a packet released
       after the SRAM domain's release be cut.
     - The check in the SRAM, egress and top-level benches. The egress bench's SRAM model keeps one
       stale word across a flush with ``+stale_read``, and the SRAM and top-level benches force one
       after a flush with ``+plant_stale_read``. Each of these runs must fail on the check (checks
       bench-egress-stale, bench-sram-stale and bench-top-planted-stale).
   * - V4
     - The framer, SRAM and ingress benches kept their own models of ECP5 I/O primitives beside the
       shared ones, and they differed (no delay in the ingress DELAYG, a synchronous reset in one
       ODDRX1F and none in the other), so a unit could pass on a model that the top level does not
       use.
     - low
     - One model per primitive, shared by the unit benches and the top level.
     - The framer, SRAM and ingress benches with their planted cases, on the shared models.
   * - V5
     - Rows R1 to R3, R7, R10 and C2 called covers open or listed misses after their runs had passed,
       while the known-miss list was empty.
     - low
     - The rows name the runs that now cover them.
     - This table.
   * - V6
     - The latency monitor uses six block RAMs against the four of the requirements' estimate.
     - low
     - None in the design. The Latency monitor section of the specification gives the reason, the
       144-bit entry width over 36-bit RAMs and one record FIFO per channel.
     - Out-of-context runs of the monitor (six DP16KD after synthesis).
   * - V7
     - A table in the codeword builder's section did not parse, and inline literals in the reorder
       engine's findings and test input tables were left open, so those tables were lost or garbled
       in the rendered specification.
     - low
     - The three tables are list tables.
     - The specification and the interface document parse with docutils without a warning.
   * - V8
     - Synthesis merged equal registers of different units into one flip-flop: every register that
       leaves the core reset a cycle late became one, in channel 0's framer FIFO, which drove channel
       1's FIFO, the link FIFOs and both schedulers across the die (a 15.5 ns route in run 15b), and
       both SRAM banks' release logic became one LUT, which stalled the placer (run 15).
     - high
     - Each framer FIFO and each asynchronous FIFO takes its reset through a kept register of its
       own that loads the reset rather than a constant. The floorplan leaves free both cells of a
       LUT and flip-flop pair that falls in two regions.
     - The synthesized netlist has no cell of one framer driving the other. reset_link0 against
       reset_link0_quiet: channel 1's codewords are identical with and without link 0's reset, and
       comparing channel 0 fails (checks top/reset_link0_spares_channel1 and its -bad). Unit tests
       of the floorplan script with pairs across regions. Runs 16 to 19 pass legalisation.
   * - V9
     - The latency monitor's unit testbench, written from its specification, found the departure
       stamp taken from the time base a cycle earlier than the Ports table said, and the record
       FIFO holding 518 records where the stated sizes gave 516.
     - low
     - The specification states both as built, with the 6 ns by which D can lead the last bit.
     - bench-monitor, with a planted threshold fault that must fail (bench-monitor-bad).
   * - V10
     - The reorder engine's pipeline model passed with a three-entry release queue while the top
       level saw a fourth release arrive. The model's two pseudowires sat on different channels, so
       it never saw releases of one channel in back-to-back cycles.
     - medium
     - The model takes releases of outside pseudowires to channel 0 in any free W cycle. The rule
       (four entries a channel, ``rel_ready`` only while empty) is stated once, in the reorder
       engine's Release port section.
     - ``make model`` with the burst copy; a copy with three entries must fail. Unit bench case
       reorder_release_queue.txt, and its three-entry copy must fail (bench-reorder-queue-bad).
   * - V11
     - A command that ended exactly at the end of a frame, in the cycle in which the next frame of its
       queue committed, read that frame's header word in the cycle its write landed and got the
       word's old contents. The head then carried a wrong length, and from there on the queue's
       frame marks were wrong and header words went to the builder as data. A codeword that its
       queue cannot fill takes every byte queued, so its command ends on a frame, but only the
       top-level latency runs with an ASIC model that takes codewords at the map's coded-bit rate
       met the cycle. On commit 8565821 with that model, latency_1p_14_exact_s3 (run.py seed 1)
       failed 87 of its checker's 1,148 checks.
     - high
     - No header is read in the cycle after a commit, and the reader waits one cycle instead.
     - Egress bench case "commands ending where the next frame commits": channel 0's builder asks for
       every byte queued while 40 packets of 50 frames of 6 to 16 bytes and a split frame arrive. A
       simulation check in the profile buffer stops on a pool read that meets the pending write of
       its word. A copy of the profile buffer that reads the header in that cycle must fail the case
       (check bench-egress-early-header). With the rate-paced ASIC model, latency_1p_14_exact_s3
       passes with the fix, and a copy without it stops on the pool check at 977.1 us.
   * - V12
     - The parser's set-up step of segment s took its entry from a second register behind the
       segment table, whose address moved on to s + 1 as segment s - 1 ended. A set-up step that
       waited two cycles or more for the writer therefore took the next segment's entry, and the
       frame was cut at the wrong length. Short frames make the writer that busy. The fault came in
       with the table read's second register, and its simulation check fired only once a bench sent
       short frames.
     - high
     - The second register holds while a set-up step waits.
     - The egress bench case of V11. A copy of the profile buffer without the hold must fail it (check
       bench-egress-late-entry).

Review of the architecture changes
==================================

The changes decided during design and checked only by their own benches were given, with the
requirements and the specification, to a reader who wrote none of them: the descriptor's fragment
fields, the fragment records in the read DMA, page reservation before a read, the credit re-base on
a confirmed ASIC flush, the register stages on the register bus, the global lines for the core and
SRAM bank resets, and the latency monitor. The reader worked cases step by step and stopped at two
serious faults, both confirmed in the RTL, and four minor findings. It also worked cases that held,
among them the fragment fields' layout, the fragment records under an age-out and an SRAM flush, the
reservation rate at 45-byte payloads, the credit re-base after a timing loss, the 19-cycle bus answer
and the reset lines' release paths.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - A1
     - Reading a latency monitor entry in the documented way cleared it. The SPI port reads the word
       after the last one of every read frame, so reading words 0 to 5 also read word 6, which was
       FRAMES_CLEAR. Every read reset the entry, the frames measured between the read of word 0 and
       that of word 6 (about 17 us at 10 MHz) were lost, and reading OVER alone cleared the entry.
     - high
     - No read changes an entry. Word 6 (SNAP_FRAMES) returns the snapshot's frames, and a write
       of 1 to CLEAR (word 7) loads the snapshot and clears the entry in one pipeline operation.
       The host reads words 1 to 6 after the write.
     - Top-level scenario latency_monitor_reads: two reads of words 0 to 5 100 us apart and two
       clears with their reads under 0.7 Gb/s on one pseudowire, checked by ``tb/top/latency.py
       --reads``. A bench built with a monitor that clears on a read of word 6 must fail it (check
       top/latency_monitor_reads-clearing-read).
   * - A2
     - Page reservation: the host splits a channel's 240 pages evenly, so every quota is 15. A
       packet needs ``RESERVE_PAGES`` (24) above the pages held, at least the tail page, so 15 can
       never admit one. The packet at the head of the channel's release queue waits until it ages
       out after 4 ms, and every profile of the channel waits behind it. Below about 37 pages a
       codeword cannot fill either.
     - high
     - A quota written below 40 pages (``RESERVE_PAGES`` plus 16) is stored and read back as 40,
       with the arithmetic in the egress section.
     - Egress bench case with profile 3 at a quota of 15 and profile 5 alternating: every frame
       arrives, the quota reads 40 and no packet ages. A copy of the profile buffer without the
       floor fails it with all twelve packets aged (bench-egress-lowquota).
   * - A3
     - The reserve-page arithmetic took 6-byte frames as the worst case (2 words for 8 bytes),
       where 9-byte frames take 3 words for 11 bytes, so a packet can take 21 pages, not 20.
     - low
     - The egress section gives 648 words and 21 pages. The constant of 24 still covers it.
     - None needed beyond the arithmetic.
   * - A4
     - The codeword builder's section said the read DMA refills only below the watermark, while the
       egress section says the read DMA does not use it.
     - low
     - The builder's reason for its second shortening rule now rests on the pool or quotas filling
       before any profile reaches a full codeword.
     - None needed.
   * - A5
     - The latency monitor records are dropped when the codewords in flight carry frames averaging
       under 15 bytes, and a codeword lost to an underrun stays in the builder's credit until the
       next flush.
     - low
     - Both are stated in the specification, with DROPPED counting the first.
     - None; no scenario has frames this short.

Review of release 1.0
=====================

A review of release 1.0 reported four findings. Each has its fix in release 1.1 and the check or
run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - F1
     - The synthesized netlist names channel 1's ``chan_down`` register as a driver of five cells
       of channel 0's scheduler. The RTL wires nothing across the channels (the flattened design
       before ``opt_merge`` passes the check below), but Yosys joined equal logic. Each tournament
       stage reset its candidates' profile numbers to zero, so the bits that a slot fixes were
       registers with the same clock, reset and input in both builders, and one register fed both
       pipelines. The two profile buffers decoded one shared copy of the register bus, and their
       address and write-data decoders were joined as well. The check below finds 475 cell inputs
       fed by the other channel and 21 nets named in both on the release netlist.
     - medium
     - The candidates reset to the lowest profile number of their slot, so the fixed bits are
       constants and no register is left to share. Each profile buffer takes the bus through a
       kept register stage of its own, which adds a cycle to its acknowledge.
     - ``make channels`` (``flow/check_channels.py``) fails if a cell of one channel's builder,
       framer or profile buffer is fed by the other channel's units or drives a net named in both,
       and the same netlist with one planted connection must fail (check channels-bad).
       Top-level scenarios ``timing_loss_asic1`` and ``reset_link1`` leave channel 0's codewords
       and descriptors equal to those of their quiet twins, and channel 1's differ (checks
       top/timing_loss_asic1_spares_channel0 and top/reset_link1_spares_channel0, each with a
       ``-bad`` check).
   * - F2
     - The structure check covered only the SRAM port. Over the whole netlist of the release 532
       destination cells of crossings were built outside any verified structure: the DEPI parser's
       own two-flop Gray synchronizer of ``now_us`` (64 first stages over the four links), and the
       link settings and counter events captured in place in ``rgmii_tx`` (256), ``link_rx`` (196)
       and ``link_control`` (16). An edit to one of these copies would have passed every check.
     - medium
     - The parser copies ``now_us`` through a 16-bit ``sync_bit``, and the links capture their
       settings and counter events with a common ``sync_word``. The check runs over every crossing
       and fails unless the destination cell is built in a file listed for its structure, as the
       Crossings section gives them.
     - ``make structures`` on the whole netlist: 1,381 cells pass and none fails. A copy of the
       parser's former synchronizer beside a ``sync_bit`` must fail it with 16 first stages refused
       (check structures-bad). The ingress bench, ``make crossings`` with an unchanged crossing list,
       and the top-level scenarios in_order_four_links, out_of_order_four_links, reset_rx0 and
       reset_rx3 pass.
   * - F3
     - A host puts a second slave on its MISO line and selects it while this image's CS_n is high.
       The image drove MISO at all times, low outside a read frame, so the two outputs fight and
       the host reads the image's low level. The line could not be shared.
     - high
     - MISO is a tristate output, driven while CS_n is low and released while it is high, on the
       same pin (AB25) with the same LVCMOS33, 8 mA and slow slew. The enable comes from the CS_n
       pin through two LUTs rather than the synchronizers, so the release takes at most 15 ns
       (10 ns of it assumed for the I/O buffers) instead of 27 to 40 ns.
     - ``make -C tb/top xcheck`` in Icarus: MISO must be z while CS_n is high and 0 or 1 while it
       is low, over three read frames of ID. The same bench with MISO driven whatever CS_n does
       must fail (check xcheck-miso-bad). The rule also runs in ``make -C tb/top icarus``. The
       pin check reads the port as tristate and fails on a top that always drives it.
   * - F4
     - Release 1.0's ``make full`` took synthesis and the four place-and-route runs from other
       clones under the same content keys, so the release clone never ran those stages itself.
     - medium
     - Release 1.1's ``make full`` starts from an empty build folder in a fresh clone of the release
       commit and runs every stage there, with independent stages side by side (``make -k -j8``), and
       a seed that stalls is stopped after 110 minutes and counts as failed.
     - ``runs/release.md``, release 1.1: the clone of commit ef2c4dd with an empty ``build/``, every
       stage's product made in it (and so for the attempts on 839ace0 and b875dd9).

Review of the field upgrade
===========================

The latency histograms of the field upgrade were given, with the requirements, the plan's field
upgrade section and the built monitor's specification, to a reader who had no part in the plan. It
stopped at four serious faults, each confirmed by working the case again, and the plan and the
monitor's specification carry every fix. The unit cover is the histogram bench beside the monitor's
own (``tb/monitor/tb_histogram.sv``, run by bench-monitor with ``BIN_WIDTH`` set to 4), which was
written from the specification and not from the RTL. Each planted fault named below changes one line
of the monitor and is kept in CI as a row that must fail.

.. list-table::
   :header-rows: 1
   :widths: 4 24 6 22 22 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Unit cover
     - Top-level cover
   * - H1
     - A frame of pseudowire 7 picked one cycle after its capture still reads the old live bank,
       because the bank flips in the capture's write stage. The captured bins add up to
       SNAP_FRAMES + 1 and the next capture's to one less.
     - high
     - The flip and the emptying of the new live bank act in the capture's pick cycle, and every
       operation takes its bank at its own pick.
     - 48 captures of pseudowire 7 under records at full rate on both channels, each capture picked
       within three cycles of records of pseudowire 7. Every capture's bins add up to its
       SNAP_FRAMES and fit the snapshot's frames, and all captures add up to every frame sent.
       Planted fault: the bank taken one cycle late (bench-monitor-bad-bank).
     - ``histogram_captures``: four captures of pseudowire 3 under 1 Gb/s of short frames, each
       timed by the bench against a departure (``+capture_sync=0``) and picked one cycle after a
       frame update of pseudowire 3, two of them also one cycle before the next. Every capture's
       bins add up to its SNAP_FRAMES and fit the bench's own latencies of its frames, and the
       captures with the final dump hold all 470 frames (``tb/top/histogram.py --near-cycles 3``,
       check top/histogram_captures, planted count top/histogram_captures-bad).
   * - H2
     - With CLEAR_ALL at the entry's M2 only, a bin write of a frame picked before it lands after the
       clear and revives the old counts, so the bins hold frames that the entry no longer has.
     - high
     - CLEAR_ALL empties both banks of every pseudowire at the bin path's write stage and hides
       every older bin result from the bin forwarding.
     - 24 rounds of CLEAR_ALL during a backlog (900 records over 8 pseudowires, or 200 over 2),
       with counts in both banks before it. Both banks read as zero after it, one split of each
       channel fits the bins of every pseudowire, and every capture adds up to SNAP_FRAMES. Planted
       fault: the empty flags set at the entry's M2 (bench-monitor-bad-clearall).
     - ``histogram_clear_all``: CLEAR_ALL picked next to a frame update under traffic, the
       earlier capture of pseudowire 1 read as zero after it, and three later captures whose bins
       add up to their SNAP_FRAMES and fit the frames that left after it (check
       top/histogram_clear_all, planted count top/histogram_clear_all-bad).
   * - H3
     - With BOUND3 and BOUND4 both 20 us, a frame of 20.4 us can read 20 (bin 3) or 21 (bin 5), and
       after a bound write records picked up to 14 us later still use the old bounds, so the
       top-level comparison by neighbouring bins was wrong.
     - high
     - The top-level comparison accepts the bin of every whole L in the accuracy window, and either
       bound set for frames that leave within 20 us of a bound write, with the bin sum exact.
     - Unit cases behind the rule: BOUND3 and BOUND4 both 20 (20 us in bin 3, 21 us in bin 5, bin 4
       empty), random unsorted and equal bounds, and 12 rounds of a bound written during a
       backlog, where one split of each channel must fit the bins of every pseudowire.
     - ``histogram_bounds``: unsorted bounds with BOUND2 and BOUND3 both 20 and BOUND7 and BOUND12
       both 22, five bounds changed under traffic, and captures before and after the change.
       ``tb/top/histogram.py`` accepts every whole L of the window and either bound set within 20
       us of a write, and finds by a maximum flow whether the frames can meet every count read
       exactly. Its unit tests include the equal bounds case and compare the flow with every
       placement of small cases (check top/histogram_bounds, planted counts
       top/histogram_bounds-bad).
   * - H4
     - With BOUND14 at 40,000 us, a frame of a channel stalled for 50 ms is stored as 32,767 and
       lands in bin 14.
     - high
     - Bounds are held to 32,766, and a larger write is clamped.
     - BOUND14 written as 40,000 reads 32,766, and latencies of 32,767 (three, one from a wrapped
       65,535) land in bin 15 while 32,766 lands in bin 14. Every bound written above the limit
       reads 32,766. Planted fault: the bound stored unclamped (bench-monitor-bad-bound).
     - ``histogram_bounds`` writes BOUND14 as 40,000, and the bounds read at the end must hold
       32,766. No top-level run reaches a saturated latency.


The bench also checks what the review did not name: every bin read against the reference model,
``bus_ack`` at most nine cycles after a bin read, the port's read of the word after a bin frame,
back-to-back updates of one bin or one bank and pseudowire one to four picks apart (planted
fault: the forwarding from three ahead disabled, bench-monitor-bad-binforward), every read and
write of one bin RAM address in one cycle, which release 1.2's pipeline leaves without a bypass
(planted fault: a count kept from a colliding read, bench-monitor-bad-binvalid),
saturation at the narrowed width (planted fault: a count that wraps, bench-monitor-bad-saturate),
and a core reset in mid-traffic with a capture in flight and a bin read, a bound read or a capture
in the first cycle after it.

Release 1.1 full rate and the short codeword count
==================================================

Release 1.1's first ``make full`` missed one full-rate run. The fix changed the builder's credit
rule, so the change went to a reader who wrote none of it, with the requirements, the builder's
specification and the diff. The reader worked the cases step by step and reported the faults below,
and a unit test written from the specification by another non-author found one more. Rows R2 and R3
were in the RTL before the change.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - ``full_rate_2g8_70``, channel 0: the last frame waited behind three outstanding shortened
       codewords (1,183, 972 and 1,570 data bytes) until the ASIC had used one, and reached the
       pins 23.7 us after the codeword before it. The channel measured 1.3795 Gb/s against 1.38.
       The 1,570-byte codeword spans 1,818 subcarriers, more than half the 2,949-subcarrier
       threshold, so holding the fourth protected nothing.
     - medium
     - A shortened codeword is short only until its walk ends with a span of at least half the
       fill threshold. Two such codewords among the five newest cover the threshold, which is what
       the limit needs.
     - ``make -C tb/top full-rate``: ``full_rate_2g8_70`` channel 0 at 1.394 Gb/s. Builder bench:
       eight shortened codewords of at least half the threshold all go shortened with more than
       three held, STATUS never above one short. Planted fault: every shortened codeword stays
       short (bench-builder-bad-short). Release 1.2 replaced the count by the cover window (rows
       W1 to W8), whose bench case of eight shortened codewords that cover the threshold together
       takes this place, with the planted copies bench-builder-bad-window and
       bench-builder-bad-cap.
   * - R2
     - A walk that ends just before the pick's settling is over reaches the held span four cycles
       later and the tournament ten cycles later, so the pick took a partial winner chosen on the
       old flags. With three short codewords outstanding and the held span now above the
       threshold, the builder bench saw 35 of 88 stuffed codewords sent with no fill needed (44 of
       102 before R1's change).
     - medium
     - A partial winner that the pick cycle's flags no longer allow is not taken, and the settling
       starts again.
     - Builder bench: every stuffed codeword must reach the ASIC model with the held span below the
       threshold, which failed on the RTL before the fix (35 of 88) and passes after it. A planted
       copy whose pick never refuses a stale winner fails that check alone, 33 of 99 stuffed
       codewords above the threshold (bench-builder-bad-stale), and 1 of 74 on release 1.2's
       window bench.
   * - R3
     - The full-rate map's threshold is 2,949 subcarriers, so three shortened codewords of 1,227
       data bytes (1,475 subcarriers) leave the count. A host then writes FILL_TIME 1,400 and the
       threshold becomes 3,822. Three 1-byte frames go shortened (249 subcarriers each), and with
       six outstanding the held span is 3,697, below the threshold, while the builder waits for
       credit.
     - low
     - A rise of the threshold makes every outstanding shortened codeword short again. Release
       1.2's window caps every term again at a change of the threshold, and the host raises it only
       while the channel is stopped (row W2).
     - Builder bench: FILL_TIME raised with long shortened codewords outstanding, STATUS then
       counts them as short (see the Testbench paragraph of the builder's specification).
   * - R4
     - The builder's register table still called STATUS bits 14:12 "shortened outstanding", and
       the text said any codeword was short until its walk ended, while only shortened codewords
       are counted.
     - low
     - Both texts say "short", defined once in the Fill, credit and stuffing section.
     - Builder bench reads STATUS 14:12 in the short and long cases.
   * - R5
     - Run 31, seed 4: link_sclk[0] missed by 0.078 ns on the return receiver, whose sync and CRC-8
       check and compare were one stage of seven LUTs with 6.37 ns of routing.
     - medium
     - The check takes two stages on a copy of the shifter, which adds one ``link_sclk`` cycle to
       a return message.
     - Framer bench (Verilator and Icarus), framer out of context 181 to 198 MHz on link_sclk.
       On the full device link_sclk[0] has 1.053 ns of slack on seed 3 of commit b875dd9 and 0.413
       and 0.328 ns on seeds 1 and 4 of 4d9a1a2 (``runs/release.md``, run 32).
   * - R6
     - Release 1.1's later netlists stalled in nextpnr's static legaliser on the committed seed
       (51bd65e seeds 1 and 3, b875dd9 seeds 1, 2 and 4, 4d9a1a2 seeds 2 and 3). Run 34 found nine
       distributed RAM cells of the SRAM port without a site: the write and read request FIFOs'
       address bits, which reached the pick register through the address multiplexer, so no
       register was packed beside them. Such a RAM cell is legalised after every LUT and register
       pair, and the pairs had taken slice A of all 945 tiles of the ``sram`` region.
     - high
     - The pick register loads both heads' addresses into registers of their own and the common
       stage chooses between them, so every RAM output bit of the port loads a register directly;
       the read latency is unchanged. The floorplan script stops on a region's RAM cell that loads
       no register directly.
     - Run 35: all four seeds legalise and meet every clock (``runs/full_pnr.md``). The floorplan
       script names the nine cells on 4d9a1a2's netlist (run 34), and its unit test refuses a
       region RAM cell behind a multiplexer. SRAM bench; SRAM out of context 181.59 to 204.54 MHz
       on sram_clk.

Review of the cover window
==========================

The builder's short codeword count kept eight profiles with 256-byte payloads at 1.4 Gb/s from
meeting 50 us on release 1.1 (``runs/latency.md``, six to sixteen profiles). The Codeword builder
section replaced it by the cover window, and one reader who had not written the section took it
and the requirements and looked for concrete failing cases, with a scratch testbench of the
scheduler alone. The review stopped at five serious faults (W1 to W5) and two minor ones (W6, W7).
Each is fixed in the section, and W1 also in the RTL. W8 was found by the builder bench written
from the revised section.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - W1
     - With N_sc 4,096 and 1,500 cycles a symbol the threshold is 2,949, and half of it (1,474) is
       more than the 1,350 subcarriers that a full codeword spans on a run of 12-bit subcarriers.
       A fill, three shortened codewords of 299 subcarriers, one of 578 that fit exactly, and a
       full codeword on a profile's 12-bit band leave six outstanding with a held span of 2,825.
     - high
     - Every term and every free credit is capped at the smaller of half the threshold and 1,350
       subcarriers, the least span of any full codeword.
     - Builder bench: the window and the guarantee against the section's cap, and a case at 4,096
       subcarriers and 1,500 cycles (threshold 2,949) with a full codeword of span 1,350 on a
       12-bit band. A 619-byte codeword goes stuffed there (window 2,825) and six outstanding hold
       3,597, and an 805-byte one fits exactly with 2,949 held. ``bench-builder-bad-half`` caps at
       half the threshold alone and leaves six outstanding with 2,825 held.
   * - W2
     - With six outstanding and a held span of 2,439, FILL_TIME is raised from 900 to 1,080
       cycles and the threshold from 2,178 to 2,614. No pick can restore the cover before the next
       consume.
     - high
     - The guarantee is stated for a fixed threshold, and the host raises FILL_TIME, SUBCARRIERS
       or SYMBOL_PERIOD only while the channel is down or every profile is disabled. A fall keeps
       the window.
     - Builder bench: the host's sequence (disable, drain, FILL_TIME doubled to a threshold of
       5,228, enable), with every pick judged from the first: 17 states of six outstanding with at
       least 8,717 held, 24 shortened picks. The rise in mid-traffic stays as a robustness case,
       with four states left out, none below the threshold in that run. The builder does not
       enforce the host's rule.
   * - W3
     - The latency figure 23.1 us + T left out the read-in of a full-length codeword ahead on the
       link (3.23 us), so eight profiles came to 50.5 us, not 48.5 us.
     - high
     - The figure is 25.1 us + T, and eight profiles are listed at the limit.
     - Latency runs of 4, 6, 8, 10, 12 and 16 profiles with 256-byte payloads on the window's
       RTL (``runs/latency.md``).
   * - W4
     - The window's term gives the least average size of a codeword and so the shortest close
       interval, not the longest, and the arithmetic bounds neither the wait for credit (up to a
       full codeword's 7.26 us and the 2.57 us report) nor the share of stuffed codewords.
     - high
     - The Limits section gives the figures as estimates of the steady state, not bounds, and
       the latency runs measure them.
     - The same latency runs, with the scheduler trace's credit wait and stuffed counts.
   * - W5
     - The Testbench paragraph and the builder bench still checked the removed limit of three
       short codewords, and the planted copies changed logic that fed only STATUS.
     - high
     - The bench checks the window at every shortened pick and the held span with six
       outstanding, with planted copies that ignore the window and that leave the terms uncapped.
     - ``bench-builder``, ``bench-builder-bad-window``, ``bench-builder-bad-cap``,
       ``bench-builder-bad-half``, ``bench-builder-bad-stale`` in CI. The stale copy is caught by
       one stuffed codeword of 74, so a change of the bench's timing can hide it.
   * - W6
     - "The window never falls below the threshold" was false between a pick and the end of its
       walk, and "five newest credits" did not say that the oldest counts while five or fewer are
       outstanding.
     - low
     - The section states the rule at every pick and defines the five terms by the count
       outstanding.
     - Text only.
   * - W7
     - On a sparser map the least span (coded bits over 12) is below the real span, so the window
       asks for more bytes than the ASIC needs and stuffs more than on the densest map.
     - low
     - The section says so. The latency runs use the densest map.
     - Open: no latency run on a sparse map.
   * - W8
     - The window bench found the STATUS short count wrong after a threshold change: a rise
       counted every shortened codeword as short and a fall judged none of them again.
     - low
     - The count is judged against the threshold in force at every cycle.
     - Builder bench: STATUS against the bench's count at every steady reading, through a
       FILL_TIME rise and restore.

Release 1.2 checks
==================

Three checks of release 1.1 took names or source files as proof, and the top-level histogram
comparison skipped runs with a core reset. Each was rewritten to follow the netlist or the run,
with planted faults that the old check passed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - C1
     - An inverter ahead of a synchronizer's first stage written inside the listed synchronizer
       file, a second register on a first stage, or a plain bus built inside a listed file passed
       the structure check, which took the destination cell's source file as proof (release 1.1's
       check gives 1 passed, 0 failed on both planted netlists).
     - medium
     - The check reads the netlist: a source register straight into the first stage, one load on
       it, buses only from registers that ``make gray`` proves change one bit per clock, and FIFO
       RAM reads only behind their own proven write pointer.
     - ``structures-lut-bad``, ``structures-load-bad``, ``structures-bad``, ``gray``,
       ``gray-bad``, ``gray-echo-bad`` and 34 unit tests in CI. On the release's RTL every one of
       1,378 crossing cells passes.
   * - C2
     - The new check refused 96 first stages of release 1.1's RTL: the links' Gray copies of the
       time base, which a core reset zeroed in one step, the FIFO reset echoes, which could step
       two phases under one-cycle resets, the SRAM throttle carried as a plain bus, and the link
       FIFOs' stop acknowledges with a LUT ahead of their first stage. None was shown to fail in
       operation (the RX domains are held through a core reset, and ``reset_sync`` never makes a
       one-cycle reset).
     - low
     - The time base is reset by the board reset alone, with a kept Gray copy per link, the echo
       steps one phase a clock, the throttle crosses in a ``sync_word``, and the acknowledge is
       formed on the reading side.
     - ``structures`` (1,378 passed), the ``time_base`` proof, ``bench-top-planted-time`` (the
       bench reports a time base step outside a board reset), the afifo, SRAM and framer benches,
       and the 37 top-level scenarios.
   * - C3
     - The channel check placed cells by name and compared only direct drivers. A wire from a
       latency monitor LUT reached only from channel 0 into the LUT behind profile buffer 1's bus
       stage passed with 39,477 passed, 0 failed.
     - medium
     - The check follows every net from each channel's builder, framer and profile buffer cells
       through any chain of cells, placing cells by source file and original wire names or by
       connectivity, and ends chains only at the register bus's answer registers and the shared
       read DMA. Only clocks and reset synchronizer outputs may drive both channels.
     - ``channels``, ``channels-bad``, ``channels-anonymous-bad`` and 18 unit tests in CI. Paths
       through the read DMA are not judged.
   * - C4
     - ``reset_core_histogram`` compared no bins, because the comparison stopped at the flush that
       ends the channels' outage after a core reset.
     - low
     - The comparison treats the reset as a boundary: every bin read after it is empty until its
       pseudowire's next capture, the bounds return to their defaults, and the frames that leave
       after it fill exactly the later captures. A frame within 2 us of the reset may be in or out.
     - ``top/reset_core_histogram`` with ``-bad-capture``, ``-bad-empty`` and ``-no-bins`` in CI.
       No frame crossed the reset in that run, so the in-flight rule is covered by unit tests only.

Release 1.2 defects
===================

Five faults of release 1.2's RTL were reported with their inputs, each against a rule of the
interface or the requirements. Each is mended where its pattern occurs and has a test that failed
on release 1.2's RTL and passes on the mend.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - D1
     - ``reset_n`` held low for 100 us after the PLLs lock shows ``led`` = 00001, because the four
       lock synchronizers behind ``led[1]`` took the core reset.
     - medium
     - The lock synchronizers take no reset.
     - ``top/board_reset_held``: the LEDs read 00011 while the board reset is held and every PLL
       has been locked for 1 us (2,393 wrong samples on release 1.2).
   * - D2
     - A toggle crossing whose two sides are reset apart counts a level difference as an event:
       a gtx reset after one PAUSE gives TX_PAUSE 3 for 2 frames, a core reset after an odd
       number of PAUSE frames gives 1, and RX_GOOD reads 1 after a core reset on links that had
       taken an odd number of frames.
     - high
     - The destination takes the synchronized level as its reference in its first cycle out of
       reset (``sync_word``, the PAUSE-sent toggle, the RXC beat detector), and the PAUSE-sent
       toggle and the settings toggle stay out of their source's reset.
     - ``bench-ingress-pause-gtx-reset``, ``bench-ingress-pause-core-reset``,
       ``bench-ingress-counters-core-reset`` (all 20 counters of every link) and the ingress
       bench's case of one side of a counter crossing reset alone. The gtx case did not fail on
       release 1.2 in the bench's own stimulus, which depends on the parity of earlier PAUSE
       frames.
   * - D3
     - A reset of link c cleared ``core_clk`` registers (the framer's event registers,
       ``cw_done``) asynchronously through a ``reset_sync`` fed from ``link_sclk``, while
       ``timing_last``, the IRQ capture, the builder and the monitor's departure FIFO ran on the
       core reset and sampled them. A core reset did the same to the link side.
     - high
     - Each side's crossing reset is a register of its own clock, set at once by its own reset and
       at an edge by the framer FIFO's hold. ``timing_locked`` falls from the fourth or fifth core
       edge after a link reset.
     - ``make resets``, a netlist check of every asynchronous clear asserted from another clock,
       which refused both framers on release 1.2 (399 and 181 unreset loads) and passes all 18
       clears now, with ``resets-bad`` and 17 unit tests. The window of the far reset's four
       cycles is row D6.
   * - D4
     - A DEPI packet with IPv4 total length 40 wrapped the payload count, wrote padding and FCS
       to the ring and counted RX_LENGTH.
     - medium
     - An empty payload never starts, and the frame counts RX_TABLE.
     - ``bench-ingress-empty-payload`` (lengths 40 and 41).
   * - D5
     - A backlog of 6-byte DOCSIS frames on a map of 2,002 coded bits a microsecond took about
       1,200 cycles a codeword to read in, and no pick, fill included, is taken meanwhile. The
       ASIC ran dry for up to 8 us and descriptors were up to 2.5 us late.
     - high
     - The read-in limit (Codeword builder, Fill, credit and stuffing, and Egress, queues and the
       read side). While the held span less the codeword being read in is below the threshold,
       the profile buffer ends a command at the first frame that would pass the command's limit,
       and the packer stuffs the rest of the codeword.
     - ``top/short_frames_6`` with ``+descriptors_on_time`` (an underrun and 21 late descriptors
       on release 1.2), the egress bench's read-in test with ``bench-egress-late-limit`` and
       ``bench-egress-no-refund``.

Release 1.3 defects
===================

A bench written from the ASIC link section's Resets paragraphs found one more fault in the window
that D3 left without a test.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - D6
     - A reset of one framer domain while a status or settings word is on its way clears the
       handshake's hold register under the far side's load. A link reset 37 ns after a status take
       cleared the hold 0.13 ns before the core's load edge, so the core took the link side's reset
       word and ``timing_locked`` fell at the second or third edge instead of the fourth or fifth
       (294 of 450 phases). After a core reset the link side took the default settings one to three
       edges before its clear (272 of 450). In silicon such a load can mix live and reset bits.
     - medium
     - The destination keeps each word four cycles and drops it if the FIFO's hold has risen
       meanwhile (ASIC link, Resets). The status word reaches the core four cycles later, which the
       fill loop's margin row absorbs (row E3).
     - ``bench-framer-far-reset``: 900 resets swept over both handshakes, a return message and a
       codeword burst (16 failures on release 1.3, 111 checks pass now), and
       ``bench-framer-far-reset-plant``, which must fail on a kept word replaced before it was
       passed on.

Review of release 1.4's changes
===============================

The kept handshake words and the descriptors queued at the pick were given, as sections of the
specification with the requirements, to a reader who had not written them and did not read the RTL.
The reader found no serious fault, one medium and eight minor ones.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - E1
     - Nothing said what becomes of a queued descriptor at a loss of timing. A descriptor queued at
       a pick can wait about 7 us behind a codeword; had it survived the loss it would be the first
       descriptor after the flush and name a symbol long past.
     - medium
     - The builder section states that the queue is emptied with ``chan_down``, which the
       placement's queue does (its clear is ``chan_down``).
     - The builder bench drops timing one to six cycles after the pick of a codeword that starts
       a symbol, with its descriptor waiting behind a held codeword, and checks the first
       descriptor after the flush; ``bench-builder-bad-queue`` (the queue left full) must fail.
   * - E2
     - The Assumptions offered a walk a symbol further ahead for an ASIC that loads each symbol
       during the one before, which the fill time's 14.5 us cap rules out, and the first
       descriptor after a restart is in time for such an ASIC only with a restart lead of two.
     - low
     - The Assumptions state both: this design does not serve such an ASIC, and the lead must be
       two or more for the first descriptor.
     - Document only.
   * - E3
     - The fill loop's consumption row left out the receiver's cycles, the wait for the next status
       word and its crossing (about 0.14 us), and its sum rounded down; the margin row hid the wait
       for START_WORDS (0.43 us) and a descriptor burst (0.06 us).
     - low
     - Consumption row 2.76 us, last row 1.06 us, of which about 0.57 us is left after those two;
       the total stays 14.40 us.
     - The latency table of release 1.4: 78 runs, no ASIC model ran dry.
   * - E4
     - The four kept cycles have no cycle to spare when the FIFO's reset request reaches the far
       first stage about one destination period after the cleared hold reaches the load register.
       The hold then rises one cycle late and a mixed word is passed on a cycle before the side
       reset clears it. The Crossings section bounds neither route against the other, and the
       asynchronous reset nets are not bounded at all.
     - low
     - None in this release. Keeping the words a fifth cycle would need the echo delayed too (E5).
     - Listed in the README's known issues. The far-reset bench cannot show it, because its
       resets reach every register in the same instant.
   * - E5
     - The four-cycle spacing between takes holds only if the destination echoes the toggle it
       loads at the take, and in the status direction it leaves 2.67 ns.
     - low
     - The ASIC link section's Crossings says where the echo comes from.
     - ``bench-framer-far-reset``'s kept-word check and its plant.
   * - E6
     - The interface and monitor sections still gave a status word every ten link cycles and a lag
       of 0.1 us, and the 53 ns of the kept cycles leaves out the request's own route.
     - low
     - About every seven link cycles, a lag of up to about 0.2 us, and the monitor's departure
       delay terms include the kept cycles.
     - Document only.
   * - E7
     - The counts lost at a link reset were not bounded for the host.
     - low
     - The interface states the window, about the last 0.15 us of events, at most two bursts and
       one return message.
     - ``bench-framer-far-reset`` prints the lost counts of each sweep.
   * - E8
     - The order of descriptors and codewords on the lanes was not stated, and a descriptor can go
       ahead of a codeword that starts in an earlier symbol.
     - low
     - The interface's ASIC lanes row and the builder's Placement state the order and that the
       ASIC matches by seq.
     - The builder bench's descriptor order check with ``bench-builder-bad-order``.
   * - E9
     - "When the walk passes its last subcarrier" left open a codeword that ends exactly on the
       last subcarrier of a symbol without a start.
     - low
     - The end is passed in the walk of the codeword that covers the last subcarrier, one that
       ends on it included, which is how the placement's end stage raises it.
     - The builder bench runs full codewords that end on the last subcarrier of symbols without a
       start (1,350 subcarriers at 6 bits, 150 at 12 bits) and checks one descriptor a symbol
       against its reference walk; ``bench-builder-bad-ending`` must fail.

Review of the read-in limit
===========================

The read-in limit changes the fill loop, so its sections and the requirements were given to a
reader who had not written them and had not read the RTL. The reader worked cases through them by
hand and reported two serious and three minor faults of the first version, which used one limit
of 210 cycles for every command and raised the flag on the held span alone. Each is fixed in the
sections and the RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - L1
     - Three full codewords outstanding on the 534-subcarrier map and a fourth of 6-byte frames
       in a 16 us read-in. The held span counts that codeword once its walk ends, so the flag
       rose only when the others fell below the threshold, and the ASIC ran dry for 1.8 us.
     - high
     - The flag compares the held span less the span of the codeword being read in.
     - Builder bench check of ``fill_wanted`` against the bench's own held span (see the run
       record of the read-in limit).
   * - L2
     - Shortened codewords of 6-byte frames read in longer than they last in the ASIC (200 data
       bytes in 2.92 us against 1.79 us), so a run of them starves the ASIC with the flag up.
     - high
     - Each command carries a limit of its own, the smaller of 210 cycles and floor(L / 4) + 23
       for L information bytes, which keeps settling and read-in within the codeword's least time
       in the ASIC on any map the link carries.
     - Egress bench: a limit of 60 cycles gives read-ins within 80. Builder bench check of
       ``cmd_limit`` at every command.
   * - L3
     - The stated 230-cycle bound left out the closing header read, the refund and the output
       stages. The egress bench measured 235 and 236 cycles at the ports.
     - low
     - The bound is counted at the ports: the limit plus 20 cycles, and 238 for a first frame
       of 222 words followed by a cut. The pick row is 256 cycles (3.41 us) and the margin row
       1.25 us (1.06 us since row D6 and the review of release 1.4's changes), so the loop stays 14.40 us.
     - Egress bench: every read-in with the flag up within its bound (longest 236 at limit 210).
   * - L4
     - The section said a cut command closes with an empty beat, which would break the rule that
       only a command's last beat is short.
     - low
     - The last beat carries the bytes still held, and is empty only when the data ended on a
       beat boundary. The RTL already did so.
     - Egress bench: every beat before the last carries 8 bytes.
   * - L5
     - A check cycle per frame while the flag was up cut 14-byte frames below 1.4 Gb/s.
     - low
     - The check is made in the header wait, at no cost in cycles.
     - Text. The egress bench's read-in times of 6- and 10-byte frames.

Release 1.4 defect
==================

One fault of release 1.4's RTL was reported with its input, against the interface's ``gtx_clk``
reset row and the ingress bench case ``pause_gtx_reset``. Row D8 has the same cause in the RX
parser. Each has a test that failed on release 1.4's RTL and passes on the mend.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - D7
     - Link 0 sends PAUSE frames with quanta 3 above high water, and a gtx reset asserts in the 12
       idle bytes after one of them, at transmitter byte index 80 of 84, about 70 ns after the
       frame's last FCS byte left TXD. 33 whole PAUSE frames were on the wire and ``TX_PAUSE`` read
       32, because the frames-sent toggle stepped only at the end of the gap and the reset cleared
       ``sending`` first.
     - medium
     - The toggle steps on the edge at which the TXD and TX_CTL output registers take the last FCS
       byte, read from the ``tx_en`` register that drives TX_CTL, so a reset that cuts the frame
       also skips its count and one that comes later cannot (PAUSE transmitter section).
     - Ingress bench ``pause_gtx_reset_gap`` (``bench-ingress-pause-gtx-reset-gap``): 120 gtx
       resets from the 60th byte of a PAUSE frame to the end of its gap, every byte index from 64
       to 83 and the idle transmitter reached, ``TX_PAUSE`` against the whole frames on the pins in
       each trial and at the end. 54 trials missed on release 1.4 (indices 74 to 83), none now.
       ``bench-ingress-plant-pause-count`` must fail on the count stepped at the gap's end.
   * - D8
     - A frame to a wrong MAC and, one idle byte later, a preamble byte with its SFD alone give
       two events three RXC cycles apart, so the second waits out the eight-cycle spacing. An RX
       reset of the link 70 to 103 ns after the second frame's end cleared the waiting event, and
       the RX counters grew by one instead of two.
     - low
     - The spacing registers are left out of the RX domain's reset with the toggle and its code
       (Link FIFO section of the ingress unit). A frame whose end was on the pins eight RXC cycles
       before the reset is counted once (interface, ``rgmii_rxc[i]`` reset row).
     - Ingress bench ``rx_reset_event_gap`` (``bench-ingress-rx-reset-event-gap``): 113 RX resets
       from 64 ns before the second frame's end to 128 ns after it, every 8 ns step reached. 20
       trials missed on release 1.4, none now. ``bench-ingress-plant-event-spacing`` must fail on
       the waiting event cleared by the reset.

Release 1.5 defect
==================

One fault of release 1.5's RTL was reported with its input, against the interface's core reset
row. It came with the mend of row D8. Its test failed on release 1.5's RTL, passes on release 1.4's
and passes on the mend.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - D9
     - One frame to a wrong MAC on link 0, then RXC stopped low in the one cycle between the raise
       of the frame's event and its crossing, the RXC-stop hold, a core reset 5 us after the stop,
       and RXC back 20 us after the reset with no frame. The event, kept through the RX domain's
       reset since row D8, fired when RXC returned and the core counted it: RX_MAC read 1 after the
       reset instead of 0.
     - low
     - The core takes a link's RX events only once ``rx_stopped`` has fallen after the core reset,
       which sets it and holds the RX domain until RXC has run for ``STABLE_US``. The parser raises
       no event of its own meanwhile (Link FIFO section of the ingress unit). A reset of the RX
       domain alone still keeps the waiting event (interface, ``rgmii_rxc[i]`` reset row).
     - Ingress bench ``core_reset_stopped_rxc`` (``bench-ingress-core-reset-stopped-rxc``): RXC
       stopped 0 to 24 cycles after RX_CTL falls, one stop with the event waiting and 18 after it
       had crossed, all 20 counters of link 0 read after each core reset. On release 1.5's RTL the
       stop with the waiting event left RX_MAC at 1; none misses on release 1.4's RTL or now.
       ``bench-ingress-plant-core-reset-event`` must fail on the core taking RX events from its
       reset on. ``rx_reset_event_gap`` (row D8) still passes.
