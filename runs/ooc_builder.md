# Codeword builder, out of context

One channel's `codeword_builder` (scheduler, packer, placement walk and the sixteen maps) at full
size, synthesized with `synth_ecp5 -nowidelut` and placed and routed with `nextpnr-ecp5 --85k
--package CABGA554 --speed 7 --out-of-context --placer static --seed 1 --threads 1`, with
`core_clk` at 100 MHz (75 MHz plus a third). Yosys 0.69 and nextpnr 0.11.1. Runs 0 to 4 used
seed 1 only, and runs 5 to 7 used seeds 1, 2 and 3 side by side.

## Runs

| Run | Change | Max frequency, seed 1 | LUT4 + CCU2C | FF | DP16KD |
|---|---|---|---|---|---|
| 0 | first netlist | not routed | 36,167 + 1,114 | 4,302 | 2 |
| 1 | maps as one-read-port RAMs | 54.39 MHz | 5,011 + 1,114 | 3,139 | 18 |
| 2 | shortened-codeword flags registered, four-way tournament | 72.05 MHz | 4,892 + 1,114 | 3,141 | 18 |
| 3 | one comparison per tournament stage (six-stage scheduler) | 83.63 MHz | 4,789 + 1,114 | 4,329 | 18 |
| 4 | end lane kept out of the span adder | 96.47 MHz | 4,814 + 1,123 | 4,333 | 18 |
| 5 | pick, credit and walk end registered | 117.05 MHz | 4,778 + 995 | 3,611 | 18 |
| 6 | map read select removed, constant compares as logic | 117.80 MHz | 3,752 + 956 | 3,427 | 18 |
| 7 | map host address over two states | 124.58 MHz | 3,773 + 946 | 3,427 | 18 |

**Run 0.** The map RAMs came out as 9,267 `TRELLIS_DPR16X4` and the netlist as 36,167 LUTs. The
registers that took each map's read data were elements of an unpacked array, which Yosys turned
into a memory, so the RAMs had asynchronous read ports and could not go to block RAM. A 512 x 36
map with a walk read port and a host read-write port would also need two EBRs, because the true
dual-port DP16KD is at most 18 bits wide. We stopped the run before routing, made the read
registers a packed array and gave each map one write port (host) and one read port, which the
host borrows for two cycles of an access while the walk holds off on that profile. Each map then
maps to one `PDPW16KD`, 16 EBRs, plus 2 for the packer's two codeword slots.

**Runs 1 to 3.** The critical path was the scheduler's choice of the oldest eligible profile:

    Info: Max frequency for clock 'core_clk': 54.39 MHz (FAIL at 100.00 MHz)
    ...  builder_scheduler.sv:221  held < threshold -> eligible -> four chained age compares -> group_arrival

The fill and shortening flags were registered (they may be a cycle late, as the held span only
grows at a pick and the next pick is at least seven cycles away), and the selection was rebuilt
as a tournament with one 17-bit comparison per register stage. The pick settles for seven cycles
after a codeword instead of four. Run 3 moved the critical path into the walk's compare stage:

    Info: 4.51 ns logic, 7.45 ns routing
    Source  placement compare (builder_placement.sv:198) -> end lane -> span adder (line 207) -> span

Run 4 adds whole words to the span every cycle and takes the lanes after the end off in the next
cycle, so the end lane no longer feeds the adder. The walk and the packer then no longer hold the
worst path of seed 1, and the unit misses 100 MHz by 3.5%:

    ERROR: Max frequency for clock 'core_clk': 96.47 MHz (FAIL at 100.00 MHz)
    Info: 2.33 ns logic, 8.03 ns routing
    Source  qd_last / cmd_ready / flush_done -> channel state -> counter enables -> scheduler.spans write

We first read the remaining path as running from the channel state and the flush answer into the
write of the span table. The cell names on it come from Yosys's renaming and name neighbouring
nets, not the logic, and run 5 showed a different cause (below).

**Run 5.** Because nextpnr reports only the worst path, we wrote nextpnr's delays out with
`--sdf` and ranked every register endpoint by slack, with the source line of each flip-flop taken
from the netlist. On run 4 this reproduces nextpnr's worst path to the picosecond and gives three
groups of paths at 100 MHz:

| Slack, seed 1 | Levels | From | To |
|---|---|---|---|
| -0.37 ns | 9 | packer slot flags | scheduler `sent`, `known` and job enables |
| -0.21 ns | 9 | packer slot flags | scheduler stage 1, time-out flags cleared at a pick |
| +0.15 ns | 8 to 10 | walk compare stage | walk issue counters, next start, descriptor queue |

The first two are one cause. The pick was the AND of the packer's ready (a slot flag muxed by the
write slot), the walk's idle, the credit compare, the settling count, the winner's `active` bit
and a 16-way mux of `q_bytes` reduced to nonzero, and it enabled about a hundred registers and
cleared the winner's flags. The endpoint is `sent`, whose bits feed the span table's write
address, which is where the renamed cells pointed. The credit inputs (`consumed`, `flush_done`)
are ports out of context and were not on any timed path. The third group is the compare of the
walk: the nine prefix compares, the end lane and the symbol end fed the issue stage's stop, the
next start position and the descriptor queue in the same cycle. It limited seed 3 (106.17 MHz).

We fixed all three in one round. The scheduler gains a seventh stage that registers the winner's
queue by index (live, full, bytes, arrival), and the tournament now carries only the age and index.
The credit check and the fill choice are registers, the settling count is eight cycles, and it
restarts at every symbol tick, so every term of the pick is a register that already shows the
state it guards. The re-base and the consume are decided into registers (one cycle of credit
latency, a consume at most every other cycle) and the walk's span is registered before the held
total. The walk gains an end stage after the compare, and the issue stage no longer stops on the
compare (the extra word is dropped with the rest). A codeword costs two more cycles (one settling,
one walk end), which moves the default fill time from 1,013 to 1,015 cycles.

**Run 6.** The map block had 1,927 LUTs, most of them two copies (walk and host) of a 16-way,
36-bit select in two 4-way steps. Every map RAM now has its read register cleared unless it is
the one being read (the block RAM's synchronous output reset), so the select is an OR of sixteen
words. The walk and the host share the read address and the OR, and the walk pauses for the two
cycles of any host access instead of only an access to its own profile. The block came to 895
LUTs. The full-codeword test (`q_bytes` at least 1,777) was a 17-bit carry chain per profile and is
now plain logic (128 CCU2C fewer), and the packer's lane mask uses one word compare instead of
eight 12-bit compares.

**Run 7.** Runs 5 and 6 left the host address of a map access as the worst path on seeds 1 and 3
(three carry chains in one cycle, 109.91 MHz). The remainder of the division by nine is now
registered one state earlier, which keeps the access at 14 cycles. All three seeds then have the
packer's slot read as their worst path, which is the block RAM's clock-to-output time and two
LUTs:

    Info: Max frequency for clock 'core_clk': 121.21 MHz (PASS at 100.00 MHz)
    Info:   clk-to-q  5.05  5.05 Source packer.buffer.0.1.DOB9
    Info:      setup  0.00  8.25 Source packer.out_queue.0.15$DPRAM_COMB3.WD
    Info: 5.46 ns logic, 2.79 ns routing

| Seed | Run 4 | Run 5 | Run 6 | Run 7 | Run 7 limit |
|---|---|---|---|---|---|
| 1 | 96.47 MHz | 117.05 MHz | 117.80 MHz | 124.58 MHz | packer slot RAM to output queue |
| 2 | 94.48 MHz | 115.54 MHz | 114.85 MHz | 121.30 MHz | packer slot RAM to output queue |
| 3 | 106.17 MHz | 109.91 MHz | 110.78 MHz | 121.21 MHz | packer slot RAM to output queue |

The next paths are the walk's end stage (2.0 ns of slack at 100 MHz) and the map read, so the
unit now meets 100 MHz with 21% to spare on the worst of the three seeds. The flow's own
`make ooc UNIT=builder` on seed 1 gives the same netlist (5,665 LUT4 equivalents) and reports:

    builder-0348180b5778c21e: met
      core_clk  100.00      124.58        1.973           0                met

The testbench passes after every run (`make sim`, 107,145 checks), and `make bad` still fails as
it must.

## Resources

| Count | Run 4 | Run 7 |
|---|---|---|
| LUT4 + CCU2C (Yosys) | 4,814 + 1,123 | 3,773 + 946 |
| LUT4 equivalents, CCU2C counted as two | 7,060 | 5,665 |
| nextpnr LUT4s before packing (logic, carry, RAM) | 7,366 | 5,971 |
| nextpnr logic cells after packing (`TRELLIS_COMB`) | 7,996 | 6,501 |
| Flip-flops | 4,333 | 3,427 |
| DP16KD | 18 | 18 |
| Distributed RAM (`TRELLIS_DPR16X4`) | 51 | 51 |

With 5,665 LUT4 equivalents a channel, the two builders come to about 11,300 LUTs against the
requirements' 13,000 and the plan's 6,500 a channel. Counted as nextpnr's packed logic cells,
which add the carry feed-out cells of every compare, a channel has 6,501. Nothing was cut, and
the block RAMs are unchanged at 36 for both channels against 16 (the plan already records 32
for the maps alone).

## Not checked

Hold is not checked out of context. nextpnr printed no hold violation, but the clock is not
routed on the global network there. The builder has not been placed in the full design, where
`consumed`, `flush_done` and `q_bytes` come from other units and their paths are timed for the
first time. The endpoint ranking is our own reading of nextpnr's SDF (maximum delays, one clock)
and agrees with nextpnr's worst path on every run, but it is not a signed-off timer. The testbench
does not measure the fill loop, so the two extra cycles in the default fill time are derived, not
observed.

## After the stream stages

Commit 13baa18 registered the scheduler's view of the queues, decoded the walk's end from a thermometer
code of its hits, answered register reads in two cycles and put a two-entry stage on the queue data.
`make ooc UNIT=builder SEED=1` reached 116.62 MHz against 100 (119.80 before, flip-flops 3,428 to 4,456).
The worst path is now in the walk's issue stage, which did not change, so we take the drop for seed
spread; an intermediate version had reached 121.79 MHz. Other seeds were not run.

## After the fill change

Commit 759a411 (on top of 7ac2a4e) changes the scheduler in two steps. The first version made
every profile with queued bytes eligible while the ASIC needs fill, gave the winner one more flag
(may it shorten), and let the rise of the fill flag restart the settling as the rise of the
shortening flag did. The final version blocks the pick on such a rise only when no profile has
won, and FILL_TIME's reset value went from 1,016 to 1,080 cycles. `make ooc UNIT=builder SEED=n`
was run at 100 MHz, one seed at a time.

| Version | Seed | Result | Max frequency | Setup slack | Worst path |
|---|---|---|---|---|---|
| first | 1 | stopped in the static placer | - | - | - |
| first | 2 | met | 118.01 MHz | 1.526 ns | walk's issue stage (`placement.issue_symbol`) |
| first | 3 | met | 116.69 MHz | 1.430 ns | packer slot RAM into the emit queue (`packer.buffer` to `packer.out_queue`) |
| final | 2 | met | 117.00 MHz | 1.453 ns | packer slot RAM output (`packer.buffer`) |
| final | 3 | met | 123.43 MHz | 1.898 ns | walk's issue stage (`placement.issue_symbol`) |

Synthesis of the final version gives 5,835 LUT4 (CCU2C counted as two), 4,458 flip-flops and
18 EBRs, against 5,830, 4,458 and 18 for the first and 4,456 flip-flops in the last record above.
No worst path passes through the scheduler.

On seed 1 the static placer did not legalise the block RAMs. From iteration 500 on it printed
`overlap: COMB=..., FF=..., RAM=22.2%` on every iteration (10,158 times) while the density penalty
grew, and we stopped nextpnr after 20 minutes at iteration 10,664. This is the same symptom as the
full-device run 15. Seed 1 was not run on the final version or on the committed scheduler, so we
do not know whether the change brings the stall on. Hold was not checked, as before.

## Scheduler limits registered again

Commits 7cb59f5 (seeds 2 and 3) and 98b4d12 (seed 1). Run 20's seed 4 had a close-timeout register
beside the bus decode drive a compare in builder 0's scheduler 48 rows away (10.97 ns on one net).
The scheduler now registers the close timeout, age limit and watermark once more before its sixteen
compares.

| Seed | Result | Achieved |
|---|---|---|
| 1 | met | 119.62 MHz |
| 2 | met | 124.32 MHz |
| 3 | met | 122.65 MHz |

Seed 1, which stalled in the static placer's legalisation before, now finishes.

## Scheduler candidates reset to their own slot

Commit 839ace0. The tournament's candidates now reset to the lowest profile number of their slot,
so that synthesis no longer joins the fixed bits of both builders into shared registers (the review
finding F1). The builder was placed and routed alone again with `make ooc UNIT=builder`:

| Seed | Result | Achieved | Before |
|---|---|---|---|
| 1 | met | 126.84 MHz | 119.62 MHz |
| 2 | met | 119.57 MHz | 124.32 MHz |
| 3 | met | 113.90 MHz | 122.65 MHz |

## Short codewords counted by span, stale winners refused

Commit 05105f2. The scheduler counts a shortened codeword as short only while its span is below
half the fill threshold, recounts the short codewords from per-entry flags every cycle, and
refuses a partial winner that the pick cycle's flags no longer allow. `make ooc UNIT=builder` on
seeds 1 to 3:

| Seed | Result | Achieved | Before (839ace0) |
|---|---|---|---|
| 1 | met | 117.12 MHz | 126.84 MHz |
| 2 | met | 112.84 MHz | 119.57 MHz |
| 3 | met | 106.54 MHz | 113.90 MHz |

Every seed meets the 100 MHz target, with less room than before. Seed 3's worst path now runs from
`need_fill` through the pick (the refusal of a stale winner is one more term of it) to the clock
enables of the profiles' age flags, ten LUTs with 7.26 ns of routing:

```
Info: clk-to-q 0.46 0.46 Source scheduler.need_fill_TRELLIS_FF_Q.Q
Info: setup 0.00 9.39 Source scheduler.very_old_TRELLIS_FF_Q_12.CE
Info: 2.12 ns logic, 7.26 ns routing
```

The refusal could be registered beside the winner, one cycle earlier, which the flags' timing
allows (the pick comes at least five cycles after they settle). That was not done for this release.

## The cover window

Commit 791cfd3 (the builder of release 1.2). The scheduler judges each profile's shortened
codeword against the cover window, which a pipeline of eight registers turns into the fewest
data bytes that fit, and the settling lasts twelve cycles. `make ooc UNIT=builder` on seeds 1 to
3:

| Seed | Result | Achieved | Before (05105f2) |
|---|---|---|---|
| 1 | met | 113.46 MHz | 117.12 MHz |
| 2 | met | 115.21 MHz | 112.84 MHz |
| 3 | met | 114.08 MHz | 106.54 MHz |

Every seed meets the 100 MHz target. The pick no longer reaches the age flags' clock enables
through the short count, and the worst paths are spread over the packer's buffer read, the walk's
symbol issue and a profile's stage-one flags:

```
seed 1: Source packer.buffer.0.0.DOB7, 5.46 ns logic, 3.35 ns routing
seed 2: Source placement.issue_symbol_TRELLIS_FF_Q_4.Q, 2.93 ns logic, 5.75 ns routing
seed 3: Source scheduler.holds_full_..._TRELLIS_FF_DI.Q, 2.12 ns logic, 6.64 ns routing
```

The first version of the window (7490460, before the cap and the continuous short count) gave
113.13, 110.71 and 119.03 MHz on the same seeds.

## The read-in limit and the narrowed window

The builder now sends the read-in limit with each command and raises `fill_wanted` from the held span
less the newest codeword, and the cover window's terms and sums are narrowed to the cap's 11 bits
(`runs/defects.md`, `runs/growth.md`). Same flow, 100 MHz target:

| Commit | Change | Seed 1 | Seed 2 | Seed 3 | LUT4 (CCU2C twice) |
|---|---|---|---|---|---|
| d608d5e | the limit's first form | 116.90 | 114.29 | 102.15 | 7,174 |
| db5006f | limit per command, flag less the newest span | 109.82 | 121.09 | 104.94 | 7,348 |
| 35f140e | newest span from the walk, window narrowed | 113.78 | 105.14 | stalled | 7,063 |

Seed 3 of 35f140e stayed in the static placer's spreading for 80 minutes of CPU with 22% RAM overlap
and was stopped; it was not traced. Seed 2's 105.14 MHz is the lowest routed figure of the unit.

## Descriptors queued at the pick

Commit ee5a91b (release 1.4) queues a symbol's descriptor at the pick of its first codeword and
drops the placement's first-start registers (`runs/late_descriptors.md`). `make ooc UNIT=builder
SEED=n`, 100 MHz target, three seeds side by side:

| Commit | Change | Seed 1 | Seed 2 | Seed 3 | LUT4 (CCU2C twice) |
|---|---|---|---|---|---|
| ee5a91b | descriptor queued at the first codeword's pick | 115.81 | 116.78 | 118.43 | 7,097 |

All three seeds finished within eight minutes of their start, so the stall of 35f140e did not
recur on this netlist; its cause is still unknown.
