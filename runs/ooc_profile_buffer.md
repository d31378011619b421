# Profile buffer area

The full image did not route, and a hierarchical synthesis of it showed each of the two profile buffers
at 9,347 LUT4, 1,203 CCU2C and 251 DPR16X4. Counting a carry cell as two logic cells and a distributed
RAM as about 6.6 (its slices and write port), that is about 13,400 cells per buffer, where the
customer's table allows about 3,000 LUTs. The buffer was reworked to about 5,600 such cells. It does the
same job: every queue, profile, page, counter and check keeps its full size and count.

## Cause

Most of the logic sat in state kept per profile in flip-flops. Each of the sixteen queue heads, tails,
frame counts, byte counts, page counts and reservations had its own next-state adder, and each was read
through 16:1 multiplexers on two to four ports. Without wide LUTs a 16:1 multiplexer costs about 13 LUT4
per bit, against about 1.7 logic cells per bit for a 16-deep distributed RAM that is written from one
port. The segment table (256 x 14, two read ports) and the free and link lists (256 x 8) were forced
into distributed RAM, which took 224 of the 251 DPR16X4 cells and their output multiplexers.

## Fix

The steps below were taken in order, and the unit bench passed after each one.

1. The segment table, the free list and the page links moved to block RAM. Every read is issued a cycle
   ahead from the index its user will have in the next cycle. The free list reads from its pointer's
   next value, and a page pushed into the word being read is taken from the push. The reader's copy of
   the links reads from the page it will stand on, which the simulation checks when the link is
   followed. The rollback walk of a discarded frame has its own copy and frees a page every other cycle.
2. The queue heads and tails have one write port each (the reader's write-back never meets a commit,
   which the simulation checks), so they moved to distributed RAM. The head arrival and start flag stay
   in registers as well, for the builder's outputs.
3. The reservation check reads the pages and quota of the profile on ``res_prof`` alone, and compares
   them a cycle later, instead of registering the room of all sixteen profiles.
4. Counts with two writers in one cycle were split into running counts by source, each with one write
   port in distributed RAM, and a count is the difference of its parts. Frames are counted as committed
   and read, bytes as committed and commanded, and pages as taken by the writer, freed by the reader and
   reserved by takes. Registers are kept only where the builder sees all sixteen profiles at once
   (``q_bytes`` and the non-empty flag), and they are loaded from the running counts for the one or two
   queues that change in a cycle.
5. The ten event counters collect events in 5-bit pending counts, and one counter a cycle adds its
   pending count into distributed RAM. A register read adds the pending count back, so it is exact.
   While the channel is down, the reader picks the queue to drain by its non-empty flag.

| Step | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | Cells |
|---|---|---|---|---|---|---|
| Before | 9,347 | 1,203 | 251 | 3,619 | 32 | 13,400 |
| 1, tables in block RAM | 8,667 | 1,207 | 27 | 3,622 | 37 | 11,260 |
| 2, heads and tails | 6,211 | 1,207 | 45 | 2,934 | 37 | 8,920 |
| 3, reservation check | 6,089 | 1,046 | 51 | 2,814 | 37 | 8,520 |
| 4, frame counts | 5,482 | 843 | 63 | 2,622 | 37 | 7,580 |
| 4, byte counts | 4,865 | 609 | 103 | 2,622 | 37 | 6,760 |
| 4, page counts | 3,934 | 479 | 133 | 2,326 | 37 | 5,770 |
| 5, event counters | 3,798 | 381 | 149 | 2,060 | 37 | 5,540 |
| Timing fixes below | 3,840 | 396 | 149 | 2,063 | 36 | 5,620 |

Counts are from ``synth_ecp5 -nowidelut`` of the unit alone.

## Timing

The unit was synthesized and placed alone, against a 100 MHz clock:

```
yosys -p "read_slang rtl/rphy_pkg.sv rtl/egress/egress_fifo.sv rtl/egress/profile_buffer.sv \
          --top profile_buffer; synth_ecp5 -nowidelut -top profile_buffer -json pb.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --threads 1 \
             --freq 100 --seed N --json pb.json
```

The version before the change reached 97.75, 94.51 and 91.79 MHz on seeds 1 to 3. After step 5 it
reached 93.20, 91.74 and 94.63 MHz. Seed 2 was limited by the drain choice through the byte-count lookup
and a 17-bit subtraction into the zero test of a new command, and seed 3 by the segment table's block
RAM (5.05 ns clock-to-out) through the entry select into the parser's state. The zero test now compares
the two running counts for equality. The segment table has one read port, which reads the next segment's
entry in the cycle its data step ends, and the first entry of a packet is also kept in a register. That
took the entry select off the block RAM output and saved a block RAM, and the three seeds reached
100.56, 104.45 and 101.47 MHz.

Making the register reads return reset values while the tables are cleared moved the placement, and seed
2 fell to 94.98 MHz on the reader's piece size, where three compares chose the amount taken before two
carry chains subtracted it. The reader now subtracts every limit side by side and picks the results
afterwards (the limit reached leaves its own count at zero), and the simulation checks each result
against the plain subtraction. From the seed 1 log of the final version:

```
Info: Max frequency for clock 'clk': 100.69 MHz (PASS at 100.00 MHz)
Info:               DP16KD:      36/    208    17%
Info:           TRELLIS_FF:    2063/  83640     2%
Info:         TRELLIS_COMB:    5844/  83640     6%
Info:         TRELLIS_RAMW:     149/  10455     1%
```

| Version | Seed 1 | Seed 2 | Seed 3 | TRELLIS_COMB |
|---|---|---|---|---|
| Before | 97.75 MHz | 94.51 MHz | 91.79 MHz | 13,993 |
| After step 5 | 93.20 MHz | 91.74 MHz | 94.63 MHz | |
| Entry and zero test | 100.56 MHz | 104.45 MHz | 101.47 MHz | 5,781 |
| Reset values on reads | 102.09 MHz | 94.98 MHz | 99.75 MHz | |
| Final, piece counts side by side | 100.69 MHz | 102.31 MHz | 101.77 MHz | 5,844 |

The paths that now limit run from the parser's beat registers through the piece size and byte mask into
the writer, with about 70% of the delay in routing.

## Behaviour at the ports

``res_ok`` now stays low for two cycles after ``res_prof`` changes instead of one, and still stays low
for four cycles after a take. The read DMA waits on ``res_ok`` only, so this costs a cycle when the
queue head changes profile. The tables in distributed RAM have no reset and are cleared in the first 16
of the 240 cycles in which the free list fills. Register reads in those cycles return the reset values.

## Checks

The unit bench (``tb/egress/run.sh``, 38 checks) passed after every step, and its planted bad packet
still fails it. The final version passed all fourteen scenarios of the top-level bench's CI list, the
four-state check after reset in Icarus, ``make lint`` (no unwaived warning, waiver list unchanged) and
``verilator --lint-only -Wall`` on the unit. The simulation now checks four things the RAM timing relies
on: a page link is read before the reader follows it, the reader's write-back never meets a commit, a
frame is finished only inside the reader's command, and the piece counts match a plain subtraction. Each
check was seen to stop the unit bench on a copy of the design with a fault planted for it.

## Not checked

Hold time is not reported by nextpnr-ecp5 in this flow. Paths through the ports, among them ``res_prof``
into the distributed RAM reads of the reservation check, were not timed out of context. The full image
was not synthesized or routed again in this run, so the effect on its congestion is not measured. Line
coverage of the new code was not measured. ``make ooc UNIT=profile_buffer`` does not time this unit,
because its clock port is ``clk`` and the constraint names ``core_clk``, so nextpnr ignores the
constraint and the report shows the clock as missing. The figures above come from nextpnr run directly
with ``--freq 100``. The unit stays above the target of about 5,000 cells. Most of what is left is in
the byte shifters of the parser, writer and reader, the registered byte counts the builder reads, and
the 16-entry output FIFO.

## Closure margin for the full image

Commit 509ca0d (on top of 7ac2a4e), run with `make ooc UNIT=profile_buffer SEED=n` (Yosys 0.69,
nextpnr-0.11.1, the unit's `clk` at 100 MHz standing for core_clk). The unit list now maps `clk` to
core_clk, so `make ooc` times this unit, which it did not when the runs above were made.

The full image misses core_clk (75 MHz) at 61 to 71 MHz. In run 14 of the full-device record its worst
routed paths were inside the profile buffers: the parser's table step into the segment-table entry
register (13 cells, 14.1 ns), the reader's page position `r_pos` into the enables of the head arrival
registers (9 cells, 15.0 ns), and the read DMA's beat stage waiting for a `pb_ready` that the parser
decided in the same cycle (11 cells, 14.5 ns). Placement in the full device spreads a unit and adds 30
to 50% of routing to its paths, so out of context we aimed at 110 MHz or better on seeds 1 to 3 rather
than the 100 MHz target. Out of context the same paths showed up at 9 to 11 levels of LUTs, most of the
delay in routing.

We cut the paths one by one, rerunning the unit bench after each step and one to three seeds after each
group:

1. Input stage. `pb_ready` is a register, and a beat that arrives while the parser keeps its own waits
   in a skid register. No cycle is added while the parser keeps up.
2. Reservation. `res_prof` and `res_take` are registered as they arrive and `res_ok` is a register, so
   every path between the units starts at a register and runs through the logic of one unit only. The
   read DMA takes from its second reserving cycle, once `res_prof` has settled. The deepest of these
   hops is now the header's profile field from the read DMA's beat stage into the profile enable
   lookup of item 7, five LUTs in the profile buffer.
3. The builder's copies of the head arrival and start flag load from a register stage behind the head
   table, so their 256 enables no longer hang on the commit decision.
4. Table step. The entry comes from a register that shifts by one entry a step, the bytes left in the
   beat are a register rather than end minus pointer, the prefix and segment counts are one count with
   a clipped copy, the table counters and zero tests are registers, and the match is a bit equality.
5. The segment table is read through a second register, addressed from the previous segment's set-up.
6. Reader. Its counts are kept clipped beside the full ones, and the test for a frame after the one a
   command ends on uses registered compares of the running frame counts (with a copy of frames read
   plus one) instead of a subtraction.
7. The byte counts are added up a cycle ahead, the writer's page events are registered before they are
   folded into one change, and the enable of a header's profile is looked up as its beat is loaded.

Every step that moves a value a cycle earlier or later has a simulation check that compares it with the
value it replaces: the table register with the entry at the lane pointer, the flat beat take with the
parser's consume, the segment entry with the table, the profile enable with `prof_on`, the clipped
reader counts with the full ones, the frame-count test with the subtraction, the byte sums with the
counts, and a take with `res_ok`, the profile it settled on and the take before. The unit bench passed
after every step.

| Run | Seed 1 | Seed 2 | Seed 3 | Limiting path |
|---|---|---|---|---|
| 7ac2a4e | 100.69 | 102.31 | 101.77 | parser table step into a parser register's enable (seed 1) |
| steps 1 to 3, table register and counters | 98.70 | | | beat take into the lane pointer |
| prefix and segment counts merged | 100.22 | | | segment-table block RAM (5.05 ns) into the set-up decision |
| step 5, first frame-count test | 106.53 | | | beat take into the table register |
| loads without the valid term, equality match, frame compares | 116.01 | 109.00 | | beat take into the table register |
| table register loaded unshifted, flat beat take | 107.65 | 109.87 | 107.92 | beat take; table step; writer allocation |
| writer events registered, table fit compare | 109.85 | 105.35 | 108.47 | byte-count adders; header profile enable; reader |
| clipped reader counts, byte sums ahead, header enable (final) | 119.69 | 115.92 | 115.74 | reader position; pool block RAM |

Figures are MHz against 100. The runs of one row share a netlist, and rows without a seed were not run.
The placement moves with every change, which is why the middle rows rise and fall by a few MHz.

From the final runs:

```
Info: Max frequency for clock 'clk': 119.69 MHz (PASS at 100.00 MHz)     seed 1
Info: Max frequency for clock 'clk': 115.92 MHz (PASS at 100.00 MHz)     seed 2
Info: Max frequency for clock 'clk': 115.74 MHz (PASS at 100.00 MHz)     seed 3
Info: 	        TRELLIS_COMB:    5954/  83640     7%
Info: 	          TRELLIS_FF:    2272/  83640     2%
Info: 	        TRELLIS_RAMW:     153/  10455     1%
```

The worst path on seed 1 is now the reader's page position into its own next value, 6 LUTs and
8.35 ns (1.92 ns logic, 6.44 ns routing). On seeds 2 and 3 it is the pool's block RAM output
(5.05 ns clock-to-out) through the two-level select of its 32 blocks into the read register, 8.63 ns.

| | 7ac2a4e | Working tree |
|---|---|---|
| TRELLIS_COMB | 5,844 | 5,954 |
| TRELLIS_FF | 2,063 | 2,272 |
| TRELLIS_RAMW | 149 | 153 |
| DP16KD | 36 | 36 |

Both buffers together gain 220 logic cells. With the read DMA's 27 (see the egress record) the full
image would grow by about 247 cells, from 58,566 (run 15) to about 58,813 of 83,640, or 70.3%. That is
an estimate from the unit runs. The full image was not synthesized or placed again here. The widest
net left in the unit, apart from the clock and reset, has 178 loads: the select that clears the
distributed RAM tables after reset, one gate behind registers and constant in operation.

The unit bench (`tb/egress/run.sh`, now 39 checks) passes and still fails on its bad input, and the
planted fault F5 in the read DMA is still caught. All 23 scenarios of the top-level bench's CI list
passed on the working tree with the read DMA's final version. The new simulation checks were tried on
copies of the design with one fault planted each:

| Planted fault | Stopped by |
|---|---|
| segment table read at the current segment | segment entry read too late |
| frame-count compare against frames read instead of frames read plus one | registered frame count disagrees |
| read DMA takes in the first reserving cycle | take on a profile that has just changed (with the new bench case only) |
| beat take without the skip state | beat take differs from the parser's consume |
| table register shifted by one byte a step | table register out of step with the lane pointer |
| header enable without `profile_active` | profile enable looked up wrongly |
| committed byte sum one too high | committed byte count added up too early |
| reader's clipped count one too low after a header | piece counts disagree with the piece size (an older check) |
| read DMA takes without `res_ok` | take without res_ok |
| builder's head arrival copy loaded from the reader's arrival | nothing: the unit bench does not look at `q_time` |

The planted copies are not kept as tests. The checks for a prefix ending inside a beat, two takes in a
row and the commanded byte sum were not tried on a fault.

Not checked: the full-device place and route, so whether the paths above stay short once the unit is
spread is not known. Paths through the unit's ports are not timed out of context, among them the new
single-gate hops between the units. Hold shows no violation in the timing report of any run. Nothing in
the unit bench checks `q_time` or `q_frame_start`, so their one-cycle delay is covered only by the
top-level scenarios, through the builder's choices.

## With the monitor's tag, and after the two corruption fixes

The rework above was merged with the latency monitor's 22-bit frame tag (commit a8bf32a) and timed
again with `make ooc UNIT=profile_buffer` on seeds 1 to 3: 118.05, 119.98 and 113.95 MHz against
100. Commit ba1deb0 then fixed two corruptions (no header read in the cycle after a commit, and the
segment entry register held while a set-up step waits). On the fixed RTL (a netlist made before a
comment-only edit), 6,113 LUT4, 2,342 flip-flops and 36 DP16KD:

| Seed | a8bf32a (MHz) | ba1deb0 (MHz) | Limiting path on ba1deb0 |
|---|---|---|---|
| 1 | 118.05 | 113.84 | `r_prof` into the `frames_out` RAM |
| 2 | 119.98 | 114.72 | pool block RAM output |
| 3 | 113.95 | 116.93 | `free_count` into `free_pop` |

None of the limiting paths goes through the changed logic.

## Registered page take and the fill table

Release 1.0 (040f026, the same profile buffer RTL as a536291 and as run 24 of the full device) gave
113.84, 114.72 and 116.93 MHz on seeds 1 to 3, none of them on the writer. On the full device, run 24
seed 2 missed core_clk on profile buffer 1's page allocation, the writer's decision into the enable of
the spare page logic 40 rows away (11.73 ns of routing). Out of context the decision reaches the
register behind `spare_valid` with 3.21 ns of slack at 100 MHz on seed 2 (read from the routed SDF),
so the path is short here and long only when the unit is spread.

Two changes:

1. The take is registered (`spare_taken`) and hides the held page for one cycle (`spare_valid` is
   `spare_held` and not `spare_taken`), so the spare page logic and the free list start from
   registers. The refill comes in the same cycle as before, and `spare_valid` has the same value in
   every cycle, because a take and a pop never meet. Yosys merges `spare_taken` with `a_grow`, which
   the decision already loaded, so the decision has no endpoint left in the spare page logic.
2. With the spare logic gone from the top, the worst path on all three seeds became the decision
   itself: the parser's command register through the 5-bit fill sum (a carry chain), the page test
   and the position select into the writer's position register, 8.52 to 9.07 ns. The page decision
   now tests fill + count >= 8 through a 256-bit constant table, and the next position is
   incremented beside the page test instead of after the select. The sum is still added for the new
   fill, and simulation stops if the table and the sum disagree.

| Version | Seed 1 | Seed 2 | Seed 3 | Limiting path |
|---|---|---|---|---|
| 040f026 | 113.84 MHz | 114.72 MHz | 116.93 MHz | `r_prof` into the `frames_out` RAM; pool block RAM; `free_count` into `free_pop` |
| 1, registered take | 111.97 MHz | 110.27 MHz | 117.37 MHz | command register through the fill sum into the writer's position (all three) |
| 2, fill table (final) | 118.62 MHz | 115.10 MHz | 113.83 MHz | pool block RAM into `pool_q2` (seeds 1, 3); the parser's beat take (seed 2) |

From the final runs:

```
Info:   clk-to-q  5.05  5.05 Source pool_mem.0.10.DOB5
Info:      setup  0.00  8.43 Source pool_q2_TRELLIS_FF_Q_23.DI
Info: 5.46 ns logic, 2.97 ns routing                                        (seed 1)

Info:   clk-to-q  0.46  0.46 Source pb_lo_LUT4_C_Z_LUT4_C_Z_TRELLIS_FF_DI_CE_TRELLIS_FF_CE_Q_TRELLIS_FF_Q.Q
Info:    routing  1.13  8.69 Net beat_take (47,41) -> (44,38)
Info:      setup  0.00  8.69 Source bdata_TRELLIS_FF_Q_38.CE
Info: 1.92 ns logic, 6.77 ns routing                                        (seed 2)

Info:   clk-to-q  5.05  5.05 Source pool_mem.0.21.DOB6
Info:      setup  0.00  8.78 Source pool_q2_TRELLIS_FF_Q_51.DI
Info: 5.46 ns logic, 3.32 ns routing                                        (seed 3)
```

On seed 2 of the final version the decision reaches the registered take with 3.27 ns of slack at
100 MHz, no better than the 3.21 ns it had into `spare_valid`. The gain is in where the path ends,
not in its length out of context. The unit uses 4,827 LUT4 (4,817 before), 2,342 flip-flops and 36
DP16KD, the same as before.

The unit bench (`tb/egress/run.sh`, 48 checks) passes, and its bad, stale, lowquota, unpaced,
early_header and late_entry variants fail as they must. All 29 scenarios of the top-level bench's CI
list pass with this version and the reorder engine's (see its record). The runs used `make ooc UNIT=profile_buffer
SEED=n` with Yosys 0.69 and nextpnr 0.11.1 on a working tree of 040f026 that was not committed. Not
checked: the full device was not placed and routed, so whether the registered take stays beside the
writer there is not known. The table check was seen to stop the unit bench on a copy whose table
tests >= 9 (not kept as a test).

## Release 1.2: the new byte counts registered once more

Commit 7c92b0e. On runs 38's seeds 2 and 4 core_clk's worst path ran from the byte count RAM's
read through the subtraction and a 6.57 ns route into the sixteen count registers beside the
builder. The new count and its profile are now registered once more before the count registers,
so `q_bytes` falls three cycles after a command is accepted instead of two (Egress section).
`make ooc UNIT=profile_buffer` on seeds 1 to 3: 119.69, 113.25 and 114.82 MHz against 100 MHz
(118.62, 115.10 and 113.83 MHz before). The worst paths start at the table entry, the read's
profile register and the pool RAM's output.

## The read-in limit

The reader checks each frame header within a command against the command's limit while
`fill_wanted` is asserted, refunds the bytes of a command it ends early, and counts the limit down
from the accept (`runs/defects.md`). Same flow, 100 MHz target:

| Commit | Change | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| d608d5e | a check state and a fixed 210-cycle limit | 120.66 | 112.65 | 119.70 |
| db5006f | the check in the header wait, limit per command | 116.28 | 112.94 | 107.01 |
| 35f140e | the limit counted down | 118.13 | 121.14 | 119.70 |
