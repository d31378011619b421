# Reorder engine, out-of-context timing

The engine was synthesized alone with `synth_ecp5 -nowidelut` (yosys with
read_slang) and placed and routed with `nextpnr-ecp5 --85k --package CABGA554
--speed 7 --out-of-context --placer static --freq 100 --seed 1`, which is the
`ooc` target of `tb/reorder/Makefile`. The goal is 100 MHz, a third above the
75 MHz of `core_clk`.

| Run | Change | Fmax (routed) | Critical path |
|---|---|---|---|
| 1 | first full-size RTL | 46.1 MHz | 64-bit round-robin pick, linear chain, into the state RAM address |
| 2 | pick split over two cycles, state and configuration forced into LUT RAM | 47.5 MHz | pick still a 64-deep priority chain |
| 3 | pick as a tree of fours, round-robin mask one cycle late | 86.1 MHz | `rel_ready` through the W decision into the 64-way flag write |
| 4 | flags written one cycle after W | 87.5 MHz | `rel_ready` through the W decision into the state RAM write data |
| 5 | `rel_ready` registered once more before W, booking from M added | 88.8 MHz | block RAM read (5.05 ns clock to out) into the booking |
| 6 | booking no longer looks at the slot word | 90.2 MHz | slot address into yosys's read-during-write bypass of the slot RAM |
| 7 | `no_rw_check` on the block RAMs | 86.0 MHz | W decision into the slot RAM write data, 3.68 ns of route to a far block RAM |

Run 6 used 35 DP16KD (28 for the 8,192 x 63 slot RAM in 2,048 x 9 mode, the
rest for the park and the counters), 6,351 LUT4 and 3,013 flip-flops, and 264
LUT RAM write slices for the state, configuration and deadline tables.

Run 1 showed that yosys had pulled the state register of R into a block RAM
and fed its address straight from the pick, because the state was read and
then registered. The tables the pipeline reads without a clock now carry
`ram_style = "distributed"`. The paths from run 3 on are about three quarters
routing (for example 2.54 ns logic and 8.55 ns routing in run 6).

The booking in run 5 was added for throughput and not for timing. With the
two-cycle pick and the flag write after W alone, head operations of one
pseudowire were seven to eight cycles apart, below the 12.5 M/s needed at the
minimum frame size.

The `no_rw_check` in run 7 relies on the pipeline model's assertions that no
slot, park entry or counter is read and written in the same cycle.

## Write-back, flags after W, one-hot pick (runs 8 to 10)

From here on every round ran seeds 1, 2 and 3 side by side (`make -j3 -k
ooc-seeds`). The endpoint lists below come from the routed SDF (`--sdf`),
walked for every endpoint by a script kept outside the repository, rather
than only the one critical path that nextpnr prints. Its slacks match
nextpnr's critical path to 0.01 ns, except at LUT RAM write data, where it
takes the 0.26 ns hold figure as setup and reads low.

Run 7 on seed 1 had 242 failing endpoints in four groups: the slot RAM write
data (41, worst -1.62 ns, from the registered slot word through eight LUTs
to DP16KD `DIA` 45 columns away), the state LUT RAM write data (66, -1.22 ns,
ten LUTs), `rel_ready` through the issue logic into the 64 `due` and 64
`arr_last` flags (90, -1.17 ns), and the timer scan into `due` (18,
-0.47 ns). On seeds 2 and 3 the static placer never converged. The RAM
overlap stayed at 20% for 7,500 iterations and both runs were stopped after
nine minutes.

Run 8 made these changes:

* The slot and park writes are registered at the end of W and land one cycle
  later. The park is read in A like the slot. This went into the pipeline
  model in the same round and was kept after the model passed (see the
  model record), and it fixed an RTL fault as well. The park
  word had been latched in R and used in M without being carried, so W saw
  the park entry of the operation behind.
* `due` is cleared and `arr_last` is set or cleared as an operation passes R
  instead of at the issue, and the scan compare is registered (modelled).
* `head_req` is a register loaded from the next values of the flags and from
  `rel_ready`, which gives exactly the value the combinational version had.
* `work`, `pend` and the deadline entry are computed from registered fields
  of the new state one cycle after W, which is when they were written anyway.
* The flush end compares `count == 1` in M instead of the new count in W.

Run 9 precomputed in M whether a full head may leave (room, or blocked and
expired) and whether a slide is running, and kept a one-hot copy of the pick
so that the next search does not start with a decoder. The decoder moved to
the end of the search and became the worst path, so run 10 builds the
one-hot in parallel with the index.

| Run | Seed 1 | Seed 2 | Seed 3 | Worst path |
|---|---|---|---|---|
| 7 | 86.02 MHz | placer stuck | placer stuck | slot word through W into slot RAM `DIA` |
| 8 | 101.47 MHz | 98.22 MHz | 96.45 MHz | W into state LUT RAM `WD` (seeds 1, 2), pick search (seed 3) |
| 9 | placer stuck | 96.85 MHz | 97.41 MHz | decoder after the pick search into `pick_hot` |
| 10 | 91.40 MHz | 102.02 MHz | 109.10 MHz | issue into the `pick_hot` enables (seeds 1, 2), W into state `WD` (seed 3) |

The run 9 seed 1 placement stopped with RAM overlap stuck at 40% and was
ended. Run 10 used 35 DP16KD, 6,392 LUT4 (4,214 logic), 3,032 flip-flops and
264 LUT RAM write slices, against 6,170 LUT4 and 2,712 flip-flops in run 7.

Run 10, seed 1, which is the miss:

```
Info:   clk-to-q  0.46  0.46 Source op_r_TRELLIS_FF_Q_1.Q
Info:    routing  1.49  9.14 Net arr_ready (80,27) -> (67,20)
Info:      logic  0.21  9.35 Source keep_pick_LUT4_Z.F
Info:    routing  1.59  10.94 Net keep_pick (67,20) -> (77,24)
Info:      setup  0.00  10.94 Source pick_hot_TRELLIS_FF_Q_7.CE
Info: 2.12 ns logic, 8.82 ns routing
```

## Where it stands

Run 10 closes 100 MHz on seeds 2 and 3 (102.0 and 109.1 MHz) and misses on
seed 1 (91.4 MHz), so the unit meets the out-of-context goal on two of three
seeds and closes `core_clk` at 75 MHz with margin on all three. The slot
RAMs are off the critical paths on every seed. What is left is two paths of
eight to ten LUTs whose delay is three quarters routing, so they pass or
fail with the placement:

* the issue decision, from the `busy` compares of the pick and the booked
  pseudowire through `issue_arr` (`arr_ready`) and `keep_pick` into the
  enables of the 71 pick registers, and
* the W decision into the write data of the state LUT RAM (129 bits, spread
  over 33 slices), which must stay in W because the next operation of the
  pseudowire reads the state in R one cycle later and there is no bypass.

Moving either of them by a register changes the spacing of one
pseudowire's operations (five cycles would leave 0.7% margin against the
14.9 M operations/s needed with one uplink down) or needs a bypass that the
plan does not have, so the next steps are logic depth and not stages: branch
selects for W computed in M, so that W is left with the slot word's valid bit
and the field muxes, and the enables of the pick registers driven from a
copy of `keep_pick`. Neither was tried. The static placer also failed to
converge on one seed in two of the four rounds, which the `ooc` target now
stops after 30 minutes and counts as a failure.

## Issue checks a cycle ahead, W decision split in M (runs 11 to 19)

From run 11 on the unit is timed with `make ooc UNIT=reorder SEED=n`, whose
synthesis script and placer settings are those of the other units. Run 11
repeated run 10 on seed 1 (commit 7ac2a4e) and gave the same 91.40 MHz and the
same path. It starts at the pseudowire in R, goes through the arrival's busy
compare, its yield to its own head work (`arr_last[arr_pw]`,
`head_req[arr_pw]` and the booked pseudowire) and `issue_arr`, and ends at the
enables of the 71 pick registers through `keep_pick`. That is nine LUTs, with
2.12 ns of logic and 8.82 ns of routing.

The fixes are all logic depth, so the spacing of one pseudowire's operations
stays at four cycles:

* The booking is issued without comparing its pseudowire against R, A and M.
  It was in M when it was booked, so nothing of it was issued in that cycle,
  and R and A held other pseudowires. The pipeline model now asserts this.
* `keep_pick` is written as the pick plus a booking, a configuration write or
  an arrival that goes ahead, so it no longer waits for `issue_arr`.
* The waiting arrival's checks against A and M and its yield, and the waiting
  configuration write's checks against A and M, are registered one cycle
  ahead (`arr_stop_q`, `cfg_stop_q`) from the next values of the stages and
  flags. The issue compares only against R. An arrival is taken from its
  second cycle on the port, which the write DMA's two-cycle handover hides.
  Simulation stops if a precomputed value differs from the direct one.
* The timer compares, the count and force tests and the head equality moved
  from M to A, and `force_left - 1`, `hold + 2000` and `base + length` moved
  out of W.
* M registers a one-hot branch code for the W decision (configuration write,
  dropped arrival, first arrival, in window, ahead, late, candidate,
  resynchronization, walk, slide, probe, timing, plain head). The case on it
  carries `parallel_case`, so yosys builds no priority chain, and simulation
  stops if two flags are set.

| Run | Change | Seed 1 | Seed 2 | Seed 3 | Worst path |
|---|---|---|---|---|---|
| 11 | none (commit 7ac2a4e) | 91.40 MHz | not rerun | not rerun | issue into the pick enables, 9 LUTs |
| 12 | booking without compare, `keep_pick`, compares moved to A | 98.20 MHz | not run | not run | booked pseudowire against `arr_pw` into the pick enables, 9 LUTs |
| 13 | arrival and configuration checks a cycle ahead | 99.67 MHz | not run | not run | W decision into the state LUT RAM write data, 9 LUTs |
| 14 | branch code from M, as a `unique case` | 111.20 MHz | 107.22 MHz | 114.01 MHz | pick search (seed 1), slot address in A into the slot RAM (seeds 2, 3) |
| 15 | plain `case` instead of `unique case` | 102.62 MHz | 107.14 MHz | stopped | W decision into the state write data, 8 LUTs through a priority chain |
| 16 | `parallel_case`, arrival flag outside the code | placer stuck | not run | not run | |
| 17 | `parallel_case`, arrival flag back in the code, one-hot check | 96.08 MHz | stopped | placer stuck | slot address in A into the slot RAM, 8.51 ns of routing |
| 18 | address select of A registered in R | 106.13 MHz | 114.23 MHz | 109.05 MHz | W decision into the state write data (seed 1), pick into the issue (seed 2), park RAM output into `park_eq_w` (seed 3) |
| 19 | branch code written as the W decision's if chain | 112.15 MHz | 107.08 MHz | 107.33 MHz | pick search into `pick_hot`, 8 LUTs, on all three |

Run 14 met on all three seeds but could not be kept. With `--x-initial
unique`, the top-level bench starts the branch flags at random values, and
Verilator's check of the `unique case` stops the run at time 0. A plain case
(run 15) builds a priority chain over the flags and cost 8.6 MHz on seed 1.
`parallel_case` on the plain case gives yosys the same freedom as `unique`
without a simulation check. Runs 16 and 17 show how much the result moves
with small netlist changes. Runs 14, 16 and 17 have the same logic, with
4,109, 4,125 and 4,135 LUTs after synthesis, yet on seed 1 they gave 111.20
MHz, a placer that did not converge, and 96.08 MHz. The static placer stopped
converging twice in this round, on seed 1 of run 16 (RAM overlap at 40% after
2,331 iterations) and on seed 3 of run 17 (40% after 886 iterations, where
converging runs end near 505). Both were stopped by hand, because `make ooc`
has no time-out.

Run 17's seed 1 path went from the state of A through the probe test
(`force_left == 0`, the mode, synced, not walking) and the address mux into
the slot RAM address, 8.51 ns of it routing to a block RAM far away. Run 18
registers that select in R (`by_seq_a`), so A is left with the two address
adds, the compare and the mux.

Run 19 writes the branch code in M as the same if chain that W had, so
that the planted fault on the unsynchronized head (F9 in the fault table)
follows its line into M. It is the logic of run 18 in another form.

Run 19, seed 2, the worst of the three:

```
Info:   clk-to-q  0.46  0.46 Source avail_q_TRELLIS_FF_Q_44.Q
Info:      setup  0.00  9.34 Source pick_hot_TRELLIS_FF_Q_33.DI
Info: 2.12 ns logic, 7.22 ns routing
```

| | Run 10 (record above) | Run 11 | Run 19 |
|---|---|---|---|
| Seed 1 | 91.40 MHz | 91.40 MHz | 112.15 MHz |
| Seed 2 | 102.02 MHz | not rerun | 107.08 MHz |
| Seed 3 | 109.10 MHz | not rerun | 107.33 MHz |

By `flow/utilization.py`, which counts a CCU2C as two LUT4, run 11 used
4,808 LUT4 and 3,032 flip-flops and run 19 uses 4,721 and 3,130, both with 35
DP16KD.

Run 19 closes 100 MHz on all three seeds, with 7.1% room on the worst. The
runs were made on this round's changes on top of commit 7ac2a4e, committed as 0111b54,
using Yosys 0.69 and nextpnr 0.11.1.
Run 11 is the only figure on 7ac2a4e itself, and seeds 2 and 3 of run 10
were not repeated with `make ooc`.

What is left is placement spread. The worst paths of run 19 are all the pick
search, eight LUTs with 6.8 to 7.2 ns of routing. The static placer's failure
to converge is not understood, and it can come back with any change of the
netlist. Seeds other than 1, 2 and 3 were not run.

## Floor table for the start stamp (runs 20 and 21)

The start stamp added after run 19 put its compare in W, between the
registered slot word and the state LUT RAM's write data. The full device's run
19 missed `core_clk` on that path (13.92 ns, 10.88 ns of it routing). Out of
context it is the worst path on all three seeds of run 20, which is commit
ed93458 as it stands. Seed 1:

```
Info:   clk-to-q  0.46  0.46 Source word_w_TRELLIS_FF_Q_25.Q
Info:      setup  0.00  9.60 Source state_mem.0.0$DPRAM_COMB1.WD
Info: 2.87 ns logic, 6.72 ns routing
```

Run 21 takes the floor out of the state into a LUT RAM of its own (64 x 16). W
reads it from a register loaded in M and writes it one cycle later from
registers, so the two subtracts, the compare and the select now end at
`floor_wb_data` and `rel_start`, two registers that can sit next to W. The
next operation of the same pseudowire reads the floor in M, three cycles after
W and two after the write has landed. Simulation stops if a read in M meets a
pending floor write of its pseudowire, and a copy of the engine whose write
lands three cycles after W trips that check (`make -C tb/reorder
planted-floor`).

| Run | Seed 1 | Seed 2 | Seed 3 | Worst path |
|---|---|---|---|---|
| 19 (before the stamp) | 112.15 MHz | 107.08 MHz | 107.33 MHz | pick search into `pick_hot` |
| 20 (ed93458, with the stamp) | 104.22 MHz | 109.22 MHz | 104.90 MHz | slot word or its valid bit through the stamp compare into the state `WD` |
| 21 (floor table) | 101.38 MHz | 103.93 MHz | 105.98 MHz | issue into `op_r` (seed 1), park RAM output into `park_eq_w` (seeds 2 and 3) |

Run 21, seed 1, the worst of the three:

```
Info:   clk-to-q  0.46  0.46 Source op_r_TRELLIS_FF_Q_121.Q
Info:      setup  0.00  9.86 Source op_r_TRELLIS_FF_Q_122.DI
Info: 1.92 ns logic, 7.95 ns routing
```

The stamp path is off the worst path on every seed of run 21, and all three
close 100 MHz. Seeds 1 and 2 lost 2.8 and 5.3 MHz against run 20 on the issue
path and on the park RAM's output (4.85 ns clock to out), which the floor
table does not touch. We read that as placement spread like that of runs 14 to
17, but it also means the worst seed has 1.4% room where run 20 had 4.2%. Run
21 uses 4,866 LUT4 and 3,179 flip-flops against 4,923 and 3,194 in run 20,
both with 35 DP16KD and 280 LUT RAM write slices.

Both runs used `make ooc UNIT=reorder SEED=n` with Yosys 0.69 and nextpnr
0.11.1. Run 20 was an export of ed93458, and run 21 a working tree on ed93458
with this change, before it was committed. Only the worst path of each seed
was read, so the slack left on the stamp path in run 21 is not known. The full
device was not placed and routed again with this change.

## Checked pick stage, park sequence in LUT RAM, stamp compares (runs 22 to 25)

Release 1.0 left 101.38, 103.93 and 105.98 MHz on seeds 1 to 3, and run 27 of
the full device listed the head pick among the deepest core_clk paths. For
margin on the full device we aimed at 110 MHz or better out of context. Run 22
repeated run 21 on the release RTL (040f026, unchanged since a536291) and gave
the same figures and paths. Walking the routed SDF of seeds 1 and 2 against
9.09 ns (110 MHz) left few failing endpoints, all on three paths:

* the issue, from `op_r.pw` or `pick_q` through the busy compares of the
  pick, the arrival and the configuration write, `issue_arr` (`arr_ready`,
  2.54 ns of route) and the select of R's pseudowire into `op_r` (seed 1,
  -0.77 ns at 110 MHz, and seed 2),
* the same compares into the enables of the pick registers (seed 2),
* the park block RAM (4.85 to 5.05 ns clock to out) through the 16-bit
  duplicate compare into `park_eq_w` (seeds 2 and 3).

```
Info:   clk-to-q  0.46  0.46 Source op_r_TRELLIS_FF_Q_121.Q
Info:    routing  2.78  3.24 Net cfg_stop_q_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_Z_3_D[0] (65,65) -> (75,38)
Info:    routing  2.54  9.53 Net arr_ready (76,40) -> (65,63)
Info:      setup  0.00  9.86 Source op_r_TRELLIS_FF_Q_122.DI
Info: 1.92 ns logic, 7.95 ns routing                                        (run 22, seed 1)

Info:   clk-to-q  5.05  5.05 Source park_mem.0.1.DOB9
Info:      setup  0.00  9.44 Source park_eq_w_TRELLIS_FF_Q.DI
Info: 5.88 ns logic, 3.56 ns routing                                        (run 22, seed 3)
```

Run 23 made two changes:

* A checked stage sits between the search and the issue. The pick moves into
  it when the one before leaves, and whether its pseudowire will be in R, A
  or M in the next cycle is registered there (`checked_free`), from this
  cycle's issue and the pseudowires in R and A. The arrival's and the
  configuration write's R compares are folded into `arr_stop_q` and
  `cfg_stop_q` the same way, so the issue reads registers only. The search
  leaves out the checked pick as well as its own last pick. The head pick
  now takes three cycles, one more than before.
* The parked sequence number has a 64 x 16 LUT RAM of its own, read in A
  and registered beside the park word. The park block RAM keeps the 62-bit
  descriptor only.

Simulation stops if `checked_free` differs from the direct compare or the
search returns the checked pick.

Run 23 gave 113.95, 107.70 and 109.37 MHz. Seed 2 was now limited by the
start stamp (`word_w` through two 16-bit subtractions and their compare into
`floor_wb_data`, 9.28 ns), seeds 1 and 3 by the search (8.78 and 9.14 ns).
Run 25 writes the stamp test as three compares side by side. The floor wins
when it differs from the arrival and floor - arrival <= now - arrival, which
on the 16-bit circle means the arrival lies after now and before the floor.
The rewrite was compared with the subtraction on every 6-bit triple and on
200,000 random 16-bit ones, and the simulation checks it on every W.

Run 24 tried to shorten the search by building only the one-hot and taking
the index and the round-robin mask from its register. Yosys then built the
one-hot alone 12 to 13 LUTs deep on the routed paths, and seeds 1 and 3 fell
to 92.20 and 94.81 MHz. Written as an AND of three one-hots (first of four at each level) it
still synthesized to 14 levels, and that netlist was not routed. With the
index search kept beside the one-hot, both forms come out at 8 levels
(`flow/logic_depth.py`), so run 25 keeps the original search.

| Run | Change | Seed 1 | Seed 2 | Seed 3 | Worst path |
|---|---|---|---|---|---|
| 22 | none (release RTL) | 101.38 MHz | 103.93 MHz | 105.98 MHz | issue into `op_r` (seed 1), park block RAM into `park_eq_w` (seeds 2 and 3) |
| 23 | checked stage, registered issue checks, park sequence in LUT RAM | 113.95 MHz | 107.70 MHz | 109.37 MHz | pick search (seeds 1, 3), stamp subtractions into `floor_wb_data` (seed 2) |
| 24 | one-hot search alone, index from its register | 92.20 MHz | not run | 94.81 MHz | pick search, 12 to 13 LUTs |
| 25 | run 23 with the stamp as three compares | 113.55 MHz | 112.57 MHz | 113.24 MHz | W decision into the state LUT RAM `WD` (seeds 1, 2), pick search (seed 3) |

Run 25, the worst path of each seed:

```
Info:   clk-to-q  0.46  0.46 Source count_zero_w_TRELLIS_FF_Q.Q
Info:      setup  0.00  8.81 Source state_mem.0.41$DPRAM_COMB1.WD
Info: 1.92 ns logic, 6.89 ns routing                                        (seed 1)

Info:   clk-to-q  0.46  0.46 Source word_valid_TRELLIS_FF_Q.Q
Info:      setup  0.00  8.88 Source state_mem.0.48$DPRAM_COMB3.WD
Info: 2.12 ns logic, 6.76 ns routing                                        (seed 2)

Info:   clk-to-q  0.46  0.46 Source rr_mask_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  8.83 Source pick_hot_TRELLIS_FF_Q_46.DI
Info: 2.12 ns logic, 6.71 ns routing                                        (seed 3)
```

Run 25 uses 4,996 LUT4 and 3,267 flip-flops against 4,866 and 3,179 in run
22, 34 DP16KD instead of 35, and 296 LUT RAM write slices instead of 280.

The added pick cycle changes the engine's timing at the issue, so it went
into the pipeline model (`chk_q`, `chk_v`). With the progress bound at 20
cycles the model found a head of pseudowire 1 that lost its pick to a
configuration write and then to an arrival of its own pseudowire and reached
W after 21 cycles. Each lost pick costs one cycle more than before, because a
new pick passes the checked stage. The bound is now 22 cycles, which the
model meets, and the specification says so (see the model record). The
reorder smoke testbench (97 cases in Verilator, 32 in Icarus), its two bad
inputs and the planted late floor write behave as before. Each new check was
seen to stop the smoke testbench on a copy with a fault planted for it:

| Planted fault | Stopped by |
|---|---|
| `busy_next` without the A term | precomputed arrival check differs |
| the checked stage's test made on the checked pseudowire instead of the arriving pick | precomputed check of the pick differs |
| `word_time >= now_q` instead of `>` in the stamp test | stamp compare differs from the subtraction |

The planted copies are not kept as tests. The search's check that it never
returns the checked pick was not tried on a fault.

With both units changed, the top-level bench (`make -C tb/top build`)
passed all 29 scenarios of its CI list (`tb/top/run.py --list ci.list`,
`29 passed, 0 failed`), among them latency_monitor and reset_core_monitor,
which check the start stamps. `make lint` reports no
unwaived warning, and the planted fault F9 still fails the smoke testbench
(22 of 29 cases).

The search is still eight LUTs, so the head pick itself has gained no depth,
only the compares and the issue behind it. Its 13 levels on the full device
were not seen out of context, where it synthesizes to 8, and the full device
was not placed and routed again with this change. All runs used `make ooc
UNIT=reorder SEED=n` with Yosys 0.69 and nextpnr 0.11.1, on a working tree of
040f026 that was not committed.

## Two rewrites of the pick search, neither kept (runs 26 to 28)

The head pick's search was the deepest logic left in the engine, eight LUTs out of context and
ten on the full device (`flow/logic_depth.py` on release 1.1's netlist 5636e80478c3b440, whose
deepest path is eleven). We tried to make it shallower without touching the pick order or the
three pick cycles, so that the pipeline model would still describe it.

Run 26 is the release RTL (b989cba, the engine unchanged since release 1.1) and gives run 25's
figures again. Runs 27 and 28 are working trees on b989cba:

* Run 27 applies every exclusion a cycle early. The candidate register leaves out the checked
  stage as it will be, the current pick and the new pick when it is taken, and a second register
  holds the part above the round-robin mask, so the search starts at flip-flops and its result
  feeds back through one AND into the candidate registers.
* Run 28 moves only the checked stage and the current pick into the candidate registers, still
  split at the mask, and keeps the new pick in the search's first LUT. The search is written as an index and a one-hot from the
  same OR flags of groups of 4, 8, 16 and 32, with two-way selects under an OR of half the groups
  instead of chains of priority muxes.

Both were checked to pick exactly as the release does, cycle for cycle. A scratch SymbiYosys model
put the release pick and each rewrite side by side on free candidates, R and A occupancy and
`keep_pick`, and proved by k-induction (depth 3, yices) that the picks, both stages and the masks
stay equal. A copy of run 27's rewrite whose candidates kept the checked pick failed in the
basecase at step 5. In simulation a new check compared the candidate registers with the release's
expression every cycle, and the smoke testbench passed its 97 cases with it. Synthesized alone with
the flow's options, the release pick is eight levels deep and both rewrites seven (six for the
search alone, from flip-flops).

| Run | Seed 1 | Seed 2 | Seed 3 | Worst arrival at the search's registers (seeds 1, 2, 3) |
|---|---|---|---|---|
| 26 (release RTL) | 113.55 MHz | 112.57 MHz | 113.24 MHz | 8.36, 8.46, 8.83 ns |
| 27 (all exclusions a cycle early) | 111.09 MHz | 107.94 MHz | 112.11 MHz | 8.85, 9.26, 8.92 ns |
| 28 (stage exclusions early, tree search) | 109.79 MHz | 115.06 MHz | 117.97 MHz | 9.11, 8.68, 8.39 ns |

The worst paths of runs 26 and 28:

```
Info:   clk-to-q  0.46  0.46 Source rr_mask_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  8.83 Source pick_hot_TRELLIS_FF_Q_46.DI
Info: 2.12 ns logic, 6.71 ns routing                                        (run 26, seed 3)

Info:   clk-to-q  0.46  0.46 Source cand_q_TRELLIS_FF_Q_18.Q
Info:      setup  0.00  9.11 Source pick_q_TRELLIS_FF_Q_1.DI
Info: 2.12 ns logic, 6.98 ns routing                                        (run 28, seed 1)

Info:   clk-to-q  0.46  0.46 Source branch_w_TRELLIS_FF_Q_2.Q
Info:      setup  0.00  8.69 Source state_mem.0.83$DPRAM_COMB0.WD
Info: 2.12 ns logic, 6.57 ns routing                                        (run 28, seed 2)
```

Run 28's seed 1 path is eight LUTs from the candidate register to `pick_q`, so in the unit the
rewritten search came out as deep as before. The cause is in ABC rather than in the RTL. ABC maps
for the delay of the netlist's deepest path and then spends the slack of every other cone on fewer
LUTs, which deepens them up to that delay. The engine keeps other paths of eight levels (the
arrival check into `arr_stop_q` and the W decision into the state LUT RAM), so in run 28's unit
netlist the search is eight levels again, and on the full device, with run 28's search, it is ten as
on the release. A shallower search only lasts if every other path of the netlist is shallower too,
or if a register bounds it.

The search is a one-cycle recurrence, since each search leaves out the pick that the one before
made, so a register inside it means either a fourth pick cycle or a search that no longer leaves out
its own last pick. Both change the pick that the pipeline model describes (its `pick_q` and `chk_q`
exclusions and the progress bound of 22 cycles), so neither was made. Runs 27 and 28 cost 65 more
flip-flops each (3,332 against 3,267) and 138 and 115 more LUT4 for no gain, so both were dropped
and the engine's RTL is unchanged. The full device was
not placed with either rewrite. All runs used `make ooc UNIT=reorder SEED=n` with Yosys 0.69 and
nextpnr 0.11.1.
