# Latency monitor, out of context

The `latency_monitor` was synthesized with `synth_ecp5 -nowidelut` and placed and routed with
`nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static`, with its clock
at 100 MHz, a third above `core_clk`. The commands were `make ooc UNIT=monitor SEED=1`, then seeds 2
and 3, one thread each. Tools: Yosys 0.69, nextpnr 0.11.1.

## Run 4: forwarding select after the adders

On the full device, core_clk missed on seed 3 of run 19 in Full place and route of the whole image
(14.14 ns against 13.33 ns). The path ran from `snapshot_load` over 4.61 ns of routing into
the three LUTs of the forwarding select, then over 1.82 ns into the 48-bit sum adder and on into
the entry write. The select chose between three forwarding registers, the RAM data and the reset
values for all 144 bits, and it sat in front of every carry chain of M2.

We now choose the two older forwarded results, the RAM output and the reset values in M1, where
none of them depends on the merge in progress, and register the choice (`older_m2`). The matches for that choice
are found one stage earlier, in R. M2 updates both `older_m2` and the result of the operation right
ahead (`ahead_entry[0]`) and takes one of the two new entries after the adders, so every carry chain
of M2 starts at a register and only the final 2:1 choice waits for `hit_m2`. The third forwarding
register is gone, because the result three ahead is now taken in M1, where it is still the second.
The design was commit ed93458 with this change in the working tree, not yet committed.

```
seed 1: Info: Max frequency for clock 'clk': 118.65 MHz (PASS at 100.00 MHz)
seed 2: Info: Max frequency for clock 'clk': 121.82 MHz (PASS at 100.00 MHz)
seed 3: Info: Max frequency for clock 'clk': 122.71 MHz (PASS at 100.00 MHz)
```

| Seed | Run 3 | Setup slack | Run 4 | Setup slack | Hold violations |
|---|---|---|---|---|---|
| 1 | 114.74 MHz | 1.285 ns | 118.65 MHz | 1.572 ns | 0 |
| 2 | 106.20 MHz | 0.584 ns | 121.82 MHz | 1.791 ns | 0 |
| 3 | 114.06 MHz | 1.233 ns | 122.71 MHz | 1.851 ns | 0 |

The worst path of every seed is now on the channel side. It starts at a departure queue's read
pointer and ends at `op_m1.over` (seed 1, 8.43 ns, 4.92 ns of it routing), at a record FIFO's read
pointer (seed 2, 8.21 ns) or at the pick register of stage R (seed 3, 8.15 ns). No path through the
M2 merge is the worst on any seed. The report lists only the worst path, so the M2 paths are
known to be shorter than it but their own delays were not read.

Size after synthesis: 2,273 LUT4, 290 CCU2C, 16 TRELLIS_DPR16X4, 1,545 flip-flops and 6 DP16KD.
The second set of M2 adders, comparators and incrementers adds 73 CCU2C and the LUT4 count grows
by 215, so the monitor now counts 2,853 LUTs against the requirements' estimate of about 2,500.
The flip-flops drop by 7. The entry table's block RAMs have no output register (REGMODE NOREG),
because their output feeds the M1 select, so the RAM's clock-to-output delay now lies on the path
into `older_m2`. That path is inside the Fmax above on every seed.

The testbenches show no change of behaviour. The monitor's unit testbench passes on seeds 1, 2
and 3 (36,442, 36,454 and 36,415 checks, slowest acknowledge 6 cycles), and the planted faults
threshold and forward fail as they must on seed 1 (1,072 and 1,204 new failures). A fault planted
by hand in the M1 choice, which tests the match three ahead before the match two ahead, fails with
1,163. The top-level scenarios `latency_monitor`, `latency_monitor_reads` and `reset_core_monitor`
pass (1,284, 1,406 and 576 checks), the monitor comparisons find 0 differences in 81 and 190
frames, and `make lint` reports no unwaived warning.

Not run: the full place and route with this change, so the 14.14 ns path of run 19 is not yet
shown closed on the full device, and the planted faults stamp, readclear, clearforward and hostlast.
The fault planted by hand is not in the testbench's list of faults.

## Run 3: no read clears an entry

The design was commit 895c804 with the change that moves the entry clear from a read of word 6 to
a write of CLEAR (word 7), committed as c07ea9b. The change adds a write flag to
the host request and moves one decode, and the size after synthesis is the same as in run 2 except
for 31 fewer LUT4 and one more flip-flop. The target is met on all three seeds.

```
seed 1: Info: Max frequency for clock 'clk': 114.74 MHz (PASS at 100.00 MHz)
seed 2: Info: Max frequency for clock 'clk': 106.20 MHz (PASS at 100.00 MHz)
seed 3: Info: Max frequency for clock 'clk': 114.06 MHz (PASS at 100.00 MHz)
```

| Seed | Run 2 | Setup slack | Run 3 | Setup slack | Hold violations |
|---|---|---|---|---|---|
| 1 | 114.40 MHz | 1.259 ns | 114.74 MHz | 1.285 ns | 0 |
| 2 | 114.57 MHz | 1.272 ns | 106.20 MHz | 0.584 ns | 0 |
| 3 | 113.28 MHz | 1.172 ns | 114.06 MHz | 1.233 ns | 0 |

Seed 2 loses 8 MHz on a path that the change does not touch. It starts at a departure queue's read
pointer, reads the queue's LUT RAM, compares the codeword numbers in a carry chain, passes the pick
and the FIFO's fetch decision and ends at the clock enable of a record FIFO's block RAM. Routing
takes 6.47 ns of its 9.42 ns:

```
Info:      setup  0.30  9.42 Source g_channel[1].records.0.0.CEB
Info: 2.94 ns logic, 6.47 ns routing
```

Size after synthesis in run 3: 2,058 LUT4, 217 CCU2C, 16 TRELLIS_DPR16X4 (the two 16-entry
departure queues), 1,552 flip-flops and 6 DP16KD, the same on every seed. Counting a CCU2C as two
LUTs this is 2,492 LUTs, against the requirements' estimate of about 2,500. The block RAMs are the
four 512 x 36 RAMs of the 144-bit entry table, of which 64 rows are used, and one 512 x 36 record
FIFO per channel, against the estimate of 4. About 430 of the flip-flops are the three forwarding
registers of 144 bits.

## Runs 1 and 2

The design was commit 7ac2a4e with the monitor and its wiring, committed as 38e9c8a. The target was met on all three seeds in the first run and again in the second, after
three constructs that Icarus does not take (named assignment patterns, a member of an array
element, an enum from a conditional) were written another way.

| Seed | Run 1 | Setup slack | Run 2 | Setup slack | Hold violations |
|---|---|---|---|---|---|
| 1 | 111.43 MHz | 1.026 ns | 114.40 MHz | 1.259 ns | 0 |
| 2 | 114.71 MHz | 1.282 ns | 114.57 MHz | 1.272 ns | 0 |
| 3 | 104.26 MHz | 0.409 ns | 113.28 MHz | 1.172 ns | 0 |

On seed 3 of run 1 the worst path starts at a departure queue's read pointer, reads the queue's LUT
RAM, subtracts the record's start stamp from the departure time in a carry chain and ends in the
pick register of stage R. The 48-bit add of stage M2 is not on the worst path of any seed, because
the entry RAM's output is registered once before it. Run 2 had 2,089 LUT4, 217 CCU2C, 16
TRELLIS_DPR16X4, 1,551 flip-flops and 6 DP16KD (2,048 LUT4 in run 1).

## Units that carry the stamps

The same flow was run on two of the units that carry the monitor's stamps, with the working tree
as above.

| Unit | Seed | Before (7ac2a4e) | With the stamps |
|---|---|---|---|
| reorder engine | 2 | 102.02 MHz (run 10 of its record) | 96.65 MHz, then 100.62 MHz |
| profile buffer | 1 | 100.69 MHz (run again here) | 97.39 MHz |
| profile buffer | 2 | 102.31 MHz (its record) | 97.91 MHz |
| profile buffer | 3 | 101.77 MHz (its record) | 95.17 MHz |

The reorder engine's first version took the differences for the start stamp from the slot word in
stage M, which comes straight from the block RAM (5.05 ns clock to output) through the
cascade's output multiplexer:

```
Info:   clk-to-q  5.05  5.05 Source slot_mem.0.17.DOB0
Info:      setup  0.00 10.35 Source floor_gap_w_TRELLIS_FF_Q_15.DI
```

They are now taken in stage W from the registered word, and seed 2 closes at 100.62 MHz. Seeds 1
and 3 were not run again.

The profile buffer misses on every seed. Its worst path is the same on all three and on the run
before the change: the parser's segment-table entry check into the clock enable of `tbl_entry`,
nine LUTs and a carry chain, 10.2 to 10.5 ns against 9.93 ns before. The tag adds no logic to that
path (it widens the queue heads, the read pipeline and the output FIFO), so the loss is in logic
mapping and placement. It was not fixed here, because the profile buffer is being restructured for
timing at the same time.

Not run: the monitor inside a full place and route, the reorder engine on seeds 1 and 3, and the
read DMA, builder and framer with their few added lines.

## Head departure in a register

Commit 98b4d12. Run 21's seed 2 had the monitor's worst full-device path from the departure FIFO's
read pointer through its LUT RAM, the match, the grant and the pop into the record fetch (14.67 ns).
The FIFO's head departure is now copied into a register, with the register and the FIFO holding 16
departures together, and the fetch looks at the head count before this cycle's pop. The unit bench
passes (36,442 checks).

| Seed | Result | Achieved | Before |
|---|---|---|---|
| 1 | met | 125.34 MHz | 118.65 MHz |
| 2 | met | 124.80 MHz | 121.82 MHz |
| 3 | met | 125.00 MHz | 122.71 MHz |

## Histograms

The monitor now holds the latency histograms of the Histograms section: the bin path beside the
entry path, four block RAMs of bins, 128 valid words in LUT RAM, the empty flags, the live bits and
the fifteen bounds. Synthesized out of context with `synth_ecp5 -nowidelut`, against the monitor of
the release:

| | Release 1.0 | With histograms | Growth |
|---|---|---|---|
| LUT4 | 2,285 | 3,605 | 1,320 |
| CCU2C | 290 | 466 | 176 |
| TRELLIS_DPR16X4 | 16 | 48 | 32 |
| Flip-flops | 1,641 | 2,374 | 733 |
| DP16KD | 6 | 10 | 4 |

The first version chose the older count in M2 straight from the address compares, and closed at
102.01, 103.22 and 101.28 MHz on seeds 1, 2 and 3, with the worst path from the M2 operation through
the pair compare, the valid word and the bit select into the count choice (9.87 ns):

```
Info:   clk-to-q  0.46  0.46 Source bin_m2_TRELLIS_FF_Q_4.Q
Info:      setup  0.00  9.87 Source count_older_w_TRELLIS_FF_Q_6.DI
```

The pair hits against the operations two and three ahead are now found in M1 and registered, with
the CLEAR_ALL conditions and the empty flag folded into one hidden bit, and the bin's valid bit is
selected from each source before the choice. The worst paths are then the channel side's head
registers and the entry path's merge, as before the upgrade:

| Seed | Result | Achieved | First version |
|---|---|---|---|
| 1 | met | 114.61 MHz | 102.01 MHz |
| 2 | met | 107.67 MHz | 103.22 MHz |
| 3 | met | 116.65 MHz | 101.28 MHz |

```
Info:   clk-to-q  0.46  0.46 Source g_channel[1].head[0]_TRELLIS_FF_Q_26.Q
Info:      setup  0.00  9.29 Source g_channel[1].head[0]_TRELLIS_FF_Q_24.CE
```

The entry bench passes unchanged (36,452 checks). The bin path's own bench and the full-device
figures are recorded with the upgrade's other runs.

## Histogram pipeline with a bin count stage

In the full place and route of commit b989cba, the monitor held `core_clk`'s worst path on seeds
2, 3 and 4. On seeds 3 and 2 it ran from `bin_m2` through the select of the bin's bit from the
forwarded valid words, then through the three-way count choice behind the bin RAM into
`count_older_w`: 13.27 ns (0.064 ns of slack, 3.03 ns of it one route between rows 88 and 47) and
13.04 ns. On seed 4 it ran from the host operation's pseudowire through the 64-way select of the
live bits into the empty flags (12.57 ns, 10.65 ns of it routing). Out of context these paths were
never the worst, but they arrived late all the same. The bin RAM's address came through the count
of the bounds below L (7.55 to 8.50 ns), and Yosys had put a collision bypass of 41 flip-flops and
one more select behind the RAM output.

The bin path now has a stage K of its own, which counts the bounds into k. The bin RAM's address and
every forwarding compare then start at a register. In M1 an operation compares its whole address
with the operations in W and W2 and registers the pair hits, the bin hits and their OR, and in M2 it
compares with the operation in W for W's choice. The RAM data reaches `count_older_w` through one
2:1 select, with the choice between the two forwarded counts kept in a LUT of its own ahead of it.
Whether the bin holds a count is registered beside it (`valid_older_w`) and applied in W. The bin
RAM carries `no_rw_check`, because a read that meets the write of its own address always takes the
forwarded count of the operation three ahead or is hidden by a CLEAR_ALL. The histogram testbench
asserts this on every such collision. A capture and a bin read take the bank that is not live from
the request's address, a cycle before the pick, and the capture writes that bank into the live bit,
so no 64-way select is left in front of the live bits or the empty flags. A bin write now lands six
cycles after its pick instead of five, and a bin read is acknowledged one cycle later, within the
nine cycles that the specification gives. Counts, captures, CLEAR and CLEAR_ALL are unchanged. The
design was commit bf04627, with the testbench of 169a2ba.

```
seed 1: Info: Max frequency for clock 'clk': 121.07 MHz (PASS at 100.00 MHz)
seed 2: Info: Max frequency for clock 'clk': 122.80 MHz (PASS at 100.00 MHz)
seed 3: Info: Max frequency for clock 'clk': 123.23 MHz (PASS at 100.00 MHz)
```

| Seed | Before | Setup slack | Worst path before | After | Setup slack | Worst path after |
|---|---|---|---|---|---|---|
| 1 | 114.61 MHz | 1.275 ns | departure to `head[0]` enable, 8.73 ns | 121.07 MHz | 1.740 ns | entry RAM to `older_m2`, 8.26 ns |
| 2 | 107.67 MHz | 0.712 ns | `head[0]` to `head[0]` enable, 9.29 ns | 122.80 MHz | 1.857 ns | entry RAM to `older_m2`, 8.14 ns |
| 3 | 116.65 MHz | 1.427 ns | entry RAM to `older_m2`, 8.57 ns | 123.23 MHz | 1.885 ns | entry RAM to `older_m2`, 8.11 ns |

No hold violation on any seed. The channel side's gain on seeds 1 and 2 is placement, since that
logic did not change. The latest arrival at the bin path's registers, taken from the detailed net
timings of the same runs (ns, seeds 1, 2 and 3):

| Registers | Before | After |
|---|---|---|
| bin RAM address | 7.55, 8.50, 7.87 | 2.65, 2.90, 2.30 |
| `count_older_w` | 7.60, 7.94, 8.01 | 6.61, 6.78, 6.40 |
| empty flags | 7.76, 7.68, 7.78 | 5.75, 6.05, 6.30 |
| live bits and bounds | 8.24, 8.13, 8.36 | 5.57, 5.99, 5.70 |
| bin operation, R to M2, without the pick register | 7.03, 7.42, 7.24 | 6.67, 6.25, 6.59 |
| `host_op_bank` (new) | | 6.53, 6.98, 6.62 |

```
Info:   clk-to-q  4.85  4.85 Source entries.0.1.DOA3
Info:      setup  0.00  8.26 Source older_m2_TRELLIS_FF_Q_72.DI
Info: 5.48 ns logic, 2.78 ns routing
```

`make depth` on the whole design, counted over the bin path's register inputs: the deepest was
10 levels before (the RAM's collision bypass behind the count of k), with 9 into `count_older_w` and
8 into the RAM address, the live bits and the empty flags. It is now 8, into `hidden_m2` (the
128-way select of the empty flags, unchanged) and `host_op_bank` (the 64-way select of the live
bits). `count_older_w` takes 2 levels, one of them after the RAM output, against 9 and 3 before,
the bin's valid bit beside it (`valid_older_w`) 6, and the RAM address none. The monitor's deepest
paths are now the channel side (10 levels from a record FIFO's read pointer) and the register
answer (`bus_rdata`, 10), both unchanged.

Size out of context: 3,575 LUT4, 466 CCU2C, 48 TRELLIS_DPR16X4, 2,374 flip-flops and 10 DP16KD,
against 3,605, 466, 48, 2,374 and 10 before. The whole design after `make synth` has 52,589 LUT4 and
40,250 flip-flops, against 52,737 and 40,250.

The unit testbench passes on seeds 1 and 2 (36,452 and 36,441 entry checks, 53,943 and 53,891
histogram checks), with 1,122 and 1,153 bin reads meeting the write of their own address. The
slowest bin read is acknowledged after 8 cycles. The forwarding case now also updates one bin and
one pair four picks apart, the first distance that the RAM read must see. Every planted fault of
the monitor in the checks fails as it must on seed 1, with the number of failures that the
unchanged RTL does not show: threshold 1,044, bank 62, clearall 159,
bound 33, binforward 323, saturate 377, and the new binvalid (the forwarded bin hit two ahead left
out of `valid_older_w`) 164. The faults bank and binforward follow their lines, which moved. The
entry path's faults, which no check runs, were run by hand and fail too: forward 1,166, stamp 883,
readclear 88, clearforward 72, hostlast 323 and priority 1,162. The
top-level checks `latency_monitor`, `latency_monitor_reads`, `histogram_captures`,
`histogram_clear_all`, `histogram_bounds`, `histogram_sweep`, `reset_core_histogram` and
`reset_core_monitor` pass with their planted counterparts and the clearing-read build (16 checks).
`make regions` (90 checks) and `make frozen` (16) pass, and no register of the monitor lies in a
floorplan region.

Not run: the full place and route on the four seeds, so the 0.3 ns of margin on the whole device is
not yet shown. The entry table's RAM still has Yosys's collision bypass (150 flip-flops) in front
of the M1 select, and that path is now the unit's worst on every seed.

## The forwarded entry kept apart from the RAM's write data

Commit 7c92b0e. Synthesis had joined the register of the entry RAM's write data with the entry
forwarded to the next update, since both load the same value, and on run 38's seed 1 the joined
register sat 7.46 ns of routing from the update's adders. A kept register of its own now holds the
forwarded entry. `make ooc UNIT=monitor` on seeds 1 to 3: 120.61, 123.23 and 117.84 MHz against
100 MHz (121.07, 122.80 and 123.23 MHz with the bin path staged alone, 4d676e6). Every seed's
worst path now starts at the entry RAM's output (`entries.0.2.DOB17`, `entries.0.0.DOB16`).

## One entry update

M2 computes one entry update. The match with the operation right ahead is found in R, and when it
matches M1 takes M2's new entry from the adders into the register that feeds the adders; the host
request's snapshot match is registered with the request. The whole design packs 360 logic cells
smaller (`runs/growth.md`). Same flow, 100 MHz target, before and after run side by side:

| Commit | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| 7e1a0e9, before | 107.76 | 105.60 | 114.21 |
| 49c08f4 | 107.56 | 114.35 | 109.21 |

The worst paths after are the register answer (`request_offset` into `bus_rdata`, seeds 1 and 3)
and a channel's head register (seed 2). A first version without the registered snapshot match
reached 96.13 MHz on seed 2 on the unchanged register answer path. The path from the entry RAM into
the update register is now four LUT levels instead of three.
