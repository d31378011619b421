# Egress out-of-context timing

The read DMA and one profile buffer were each synthesized and placed alone, at full size, against a
100 MHz clock (the core runs at 75 MHz). The commands, per module:

```
yosys -p "read_slang rtl/rphy_pkg.sv rtl/egress/egress_fifo.sv rtl/egress/profile_buffer.sv \
          rtl/egress/read_dma.sv --top TOP; synth_ecp5 -nowidelut -top TOP -json TOP.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --threads 1 \
             --freq 100 --seed N --json TOP.json --report TOP_N.json
```

Out of context, nextpnr times only register-to-register paths inside the module. Paths from and to
ports (``res_take``, ``pb_ready``, ``rd_ready`` and the like) are left to the top-level run.

## Read DMA

The first run reached 77 MHz. Each later run removed the path that the report named, as below.

| Step | Limiting path | Fmax (seed 1) |
|---|---|---|
| First version | 512:1 valid-bit lookup and record decision in one cycle | 77.07 MHz |
| Valid bit and tail chunk prepared a cycle earlier | header-FIFO room and credit, through the channel pick, into the credit counter | 86.30 MHz |
| Credit and header room registered with a margin of one issue | queue-head age compare into the pop | 90.11 MHz |
| Age flag kept per queue slot | run-FIFO head through a 12-bit length compare into the pops | 91.84 MHz |
| Word counts computed at issue, valid bits moved to a 64 x 8 distributed RAM | run selected by index, then word-count adders, long route to the run FIFO | 71.41 MHz |
| Runs precomputed when the job is made, kept as a shift list | closed | 111.97 MHz |

Seed 2 on that version gave 110.71 MHz. From its seed-1 log:

```
Info: Max frequency for clock 'clk': 111.97 MHz (PASS at 100.00 MHz)
Info:               DP16KD:       5/    208     2%
Info:           TRELLIS_FF:    2955/  83640     3%
```

The release queues then grew to four entries per channel, and the unit learned to finish the runs
of reads that an SRAM reset drops with abort beats. That put the run FIFO's head, the dead-run test and
the abort choice in front of the output FIFO's push and count. Keeping the dead-run test as a
registered flag, and letting no run leave in the cycle of the reset pulse, brought it back to the
target on seed 1 and within 0.5% of it on seed 2:

| Step | Limiting path | Seed 1 | Seed 2 |
|---|---|---|---|
| Four-entry queues, abort beats for dropped reads | run-FIFO head, dead-run count compare, into the output FIFO count | 97.84 MHz | 95.70 MHz |
| Dead-run test registered | run-FIFO head through the word and abort choice into the output FIFO count | 100.09 MHz | 99.53 MHz |

The read DMA misses 100 MHz on seed 2 by 0.05 ns and meets the 75 MHz core clock with 33% margin.

## Profile buffer

The profile buffer started at 54 MHz. Most of the work went into its three loops that close in one
cycle: the writer's page allocation, the reader's piece size, and the per-profile counts shared by both.
The fixes move a decision one cycle earlier or apply an event one cycle later, each with an interlock
that keeps the queue state consistent. The bench was rerun after every step.

| Step | Limiting path | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| First version | command profile, 16:1 tail lookup, allocation, reservation adders | 54.20 MHz | | |
| Page accounting one cycle late, queue tail carried with the command | reader piece size into the per-profile frame and byte counts | 62.40 MHz | | |
| Counts one cycle late, page crossing in its own cycle, reservation check for ``res_prof`` only | 16:1 queue-empty test into the free-list push | 66.19 MHz | | |
| Empty test and head page registered, commit held while they settle | take through four chained conditional adders | 64.16 MHz | | |
| Writer events folded into one delta, take applied a cycle late | reader piece size (old form) | 71.39 MHz | | |
| Table sum kept, pool write registered, counts clipped to 4 bits | reader piece size, 14 logic levels | 71.33 MHz | | |
| Piece limits compared side by side, spill beat in the aligner | entry shift, two adders and a compare into the table write enable | 74.53 MHz | 79.13 MHz | |
| Entry taken by a 4:1 mux, bytes left kept, link write registered | table read into the length checks at segment set-up | 84.32 MHz | 80.98 MHz | |
| Entries read into registers | yosys put the table in block RAM (5 ns clock-to-out) | 72.53 MHz | 71.36 MHz | |
| Table kept in distributed RAM | output credit into the reader issue; table read moved to the address side by yosys | 82.72 MHz | 81.91 MHz | |
| Credit registered with a margin of two beats, checked entries registered | next-index adder, 256-deep table read and the checks | 79.90 MHz | 77.70 MHz | |
| Checks stored in the table, next index kept, data step clipped to 4 bits | byte count of the commanded profile, min and zero test into the reader start | 86.05 MHz | 87.15 MHz | |
| Command sized in a second cycle | the same lookup, now within the start cycle | 82.52 MHz | 84.19 MHz | |
| Selected byte count and its zero test captured at accept | writer allocation decision into the free-list pop and count | 88.61 MHz | 94.65 MHz | |
| Channel-down drain, abort beats and builder enables added (functional, not for timing) | the same allocation path | 91.38 MHz | | |
| One free page popped ahead into a register | reservation check: 16:1 select of the profile's pages, two adders and the quota compare | 98.09 MHz | | |
| Room of the pool and of each profile registered a cycle ahead | parser: table entry into the checks and the beat enable, which the abort term had lengthened | 91.58 MHz | 89.74 MHz | |
| Abort term taken off the beat enable | parser: table entry select and checks into the parser state | 97.75 MHz | 94.51 MHz | 91.79 MHz |

The writer's allocation path is gone. The writer now takes a page that the free list popped a cycle
ahead, so the decision only clears a valid bit, and the list refills the register from its own
registered count. Allocations are at least two cycles apart, which the simulation checks with an
error whenever an allocation finds the spare empty while the list holds pages. That took seed 1 from
91.38 to 98.09 MHz, and the reservation check took over. Registering the room of the pool and of all
sixteen profiles a cycle ahead (the check errs towards fewer pages, and a take now holds ``res_ok`` low
for four cycles instead of three) removed that path, but the runs fell to 91.58 and 89.74 MHz, because
the abort term that the SRAM-reset handling had put on the beat enable (``pb_ready``) now limited. An
abort beat holds no bytes, so every parser state consumes it anyway, and the term was taken out.

The profile buffer still does not meet the 100 MHz target. It meets the 75 MHz core clock on all three
seeds, with 22% margin on the worst. The last report, seed 1:

```
ERROR: Max frequency for clock 'clk': 97.75 MHz (FAIL at 100.00 MHz)
Info: 	              DP16KD:      32/    208    15%
Info: 	          TRELLIS_FF:    3619/  83640     4%
Info: 	        TRELLIS_COMB:   13993/  83640    16%
```

On all three seeds the remaining path starts at the segment table's distributed RAM and the beat
registers, selects the entry from the beat (4:1 by ``bcur``), runs the end and fit checks against the
bytes left and ends in the parser's state and event registers. The next step is to decode the entry
and its checks while the beat is loaded, a cycle ahead of the table step.

## Resources

Yosys cell counts of the final versions (``synth_ecp5 -nowidelut``):

| Module | LUT4 | CCU2C | DPR16X4 | FF | DP16KD |
|---|---|---|---|---|---|
| read_dma | 3,739 | 501 | 136 | 2,905 | 5 |
| profile_buffer (one of two) | 9,347 | 1,203 | 251 | 3,619 | 32 |

The customer's table gives 6,000 LUTs and 64 block RAMs for both profile buffers. Ours take about
22,000 LUT4 and CCU2C cells for the two, over three times that, and their 64 block RAMs match. Most of
the logic sits in state kept per profile in flip-flops (queue heads, tails, frame and byte counts, page
counts, reservations), because interface 6 shows the byte count, head arrival and frame-start flag of
all sixteen profiles at once, and in the byte shifters of the parser, writer and reader. The read DMA
is part of the reorder scheduler's 6,000 LUTs in that table. Moving its 512 record valid bits from
flip-flops to a 64 x 8 distributed RAM cut it from 4,922 to 3,068 LUT4. Nothing was cut to fit the
estimate, and the overrun is listed as an open issue.

## Not checked

Hold time is not reported by nextpnr-ecp5 in this flow and was not checked. Paths through the ports
were not timed. The profile buffer's last version was run on seeds 1 to 3, its earlier steps on seeds
1 and 2 or on seed 1 alone.

## Read DMA after the stream stages

Commit 13baa18 registered the read DMA's streams (SRAM requests, read data and the beats to each profile
buffer go through a two-entry stage with registered valid and ready), took the age compare a cycle
after the slot's age, and gave the reservation a cycle of its own. `make ooc UNIT=read_dma SEED=1` then
reached 116.96 MHz against 100 (flip-flops 2,905 to 3,531). Commit 6b60dce, which paces the abort beats
after an SRAM reset, reached 115.07 MHz on the same seed. Other seeds were not run on either commit.

## Read DMA with the registered reservation

Commit 509ca0d (on top of 7ac2a4e), run with `make ooc UNIT=read_dma SEED=n` on seeds 1 to 3 (Yosys
0.69, nextpnr-0.11.1, 100 MHz). The aim, as for the profile buffer, was 110 MHz or better on every
seed, to leave room for the spread of the full device.

On 7ac2a4e the three seeds reached 115.07, 108.15 and 112.27 MHz, and all three were limited by the same
path: the record engine's test for a held frame grown too long, a 13-bit sum of the record's total and
the packet's tail and a compare, into the enables of the record write data. Two changes removed it. The
room a held frame has left (1,999 bytes less the tail) is worked out in the read cycle, so the decision
compares the total against a register. The job's header and run list and the record's write data and
address are loaded in every cycle, since they are used only in the write cycle after a decision, so
only the write enable and the event flags depend on the decision. That also removed the decision
cycle's enable, which on 7ac2a4e had 263 loads.

The handshakes with the profile buffers changed too, because run 14 of the full-device record had the
beat stage's enable waiting for a `pb_ready` that the parser decided in the same cycle (11 cells,
14.5 ns). `pb_ready` is now a register, so that enable is one gate on two registers. `res_ok` is a
register in the profile buffer that answers for the `res_prof` of the cycle before, so `res_take` waits
for the second reserving cycle, when `res_prof` has settled. The unit bench gained a case for the one
place where that matters, a head that reserves in the cycle after the head before it was discarded for
age, and with the wait taken out of `res_take` (a planted fault, on a copy) the profile buffer's check
of the take stopped it.

| Seed | 7ac2a4e | Working tree |
|---|---|---|
| 1 | 115.07 | 122.50 |
| 2 | 108.15 | 112.75 |
| 3 | 112.27 | 118.96 |

```
Info: Max frequency for clock 'clk': 112.75 MHz (PASS at 100.00 MHz)     seed 2
Info: 	        TRELLIS_COMB:    5892/  83640     7%
Info: 	          TRELLIS_FF:    3559/  83640     4%
```

| | 7ac2a4e | Working tree |
|---|---|---|
| TRELLIS_COMB | 5,865 | 5,892 |
| TRELLIS_FF | 3,545 | 3,559 |
| DP16KD | 5 | 5 |

The worst path after is the same on all three seeds: a held chunk of the record through the word-count
adders of its run into the job's run list, two carry chains and four LUTs, 8.87 ns on seed 2 (2.95 ns
logic, 5.91 ns routing). The read DMA gains 27 logic cells. Its widest enables are now the record engine's
grant (213 loads) and the job's run list (206 loads), both from 7ac2a4e and both a gate or two
behind registers.

The unit bench passes with its new case and fails on its bad input, and all 23 scenarios of the
top-level bench's CI list pass on the working tree.

Not checked: the full-device place and route, and the paths through the unit's ports, which out of
context are not timed.
