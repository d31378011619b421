# ASIC link framer, out of context

One `asic_framer` was synthesized with `synth_ecp5 -nowidelut` and placed and routed with
`nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static`, with
`core_clk` at 100 MHz and `link_sclk` at 166 MHz (a third above 75 and 125 MHz). The command is
`make -C tb/framer ooc SEEDS="1 2 3"`, three seeds side by side on one thread each. Out of context
there are no I/O cells, so the ODDRX2F and DELAYG wrapper `framer_phy` is replaced by
`tb/framer/ooc_phy_stub.sv`, which folds each lane's bits into an output port. The path from the
formatter's output register into the gearing is therefore not timed here. It is one flop to an
IOLOGIC input in the full design.

The target is met on all three seeds since run 14 (last section). Up to run 12 it was met on one
seed of three, with `link_sclk` at 160.5, 166.4 and 162.2 MHz on seeds 1 to 3, held by the block
RAM's own output delay.

```
pnr1.log: Max frequency for clock  'core_clk': 197.71 MHz (PASS at 100.00 MHz)
pnr1.log: Max frequency for clock 'link_sclk': 160.54 MHz (FAIL at 166.00 MHz)
pnr2.log: Max frequency for clock  'core_clk': 198.89 MHz (PASS at 100.00 MHz)
pnr2.log: Max frequency for clock 'link_sclk': 166.36 MHz (PASS at 166.00 MHz)
pnr3.log: Max frequency for clock  'core_clk': 182.22 MHz (PASS at 100.00 MHz)
pnr3.log: Max frequency for clock 'link_sclk': 162.23 MHz (FAIL at 166.00 MHz)
```

Size after synthesis in run 8: 1,452 LUT4, 235 CCU2C, 1,401 flip-flops and 2 DP16KD (the 512 x 72 framer
FIFO). Counting a CCU2C as two LUTs this is about 1,900 LUTs, above the 1,500 a channel that the
requirements' table allows. The eight 32-bit counters and the two bundled-data crossings (a
63-bit status word and a 38-bit settings word, each held in a source and a destination register)
take about 600 of the flip-flops.

## What moved the figure

The first run reached 98.6 and 104.4 MHz. The critical path started at the FIFO's read data, went
through the word count of the codeword at the head, a compare with the FIFO level, the start
decision and the read strobe, and ended inside the FIFO's read pointer. We judge the head over
two cycles ahead of the start and keep each verdict only if nothing left the FIFO meanwhile, so
the read strobe no longer waits on arithmetic. The credit check and the timing-loss timer came
next: the credit flag is now registered, the loss timer counts down to zero instead of comparing
20 bits, and each return message is held two cycles while its count step and symbol step are
compared. The CRC-8 check of the receiver is registered too, since the shifter holds still for
four cycles after each bit.

The FIFO's read strobe still fanned out into its 72-bit output register through the formatter's
decisions. A two-word register stage (`framer_skid`) now sits between the FIFO and the formatter,
so the FIFO is read from a flop. Its level is added to the FIFO count in a register.

| Run | Change | link_sclk seed 1 | link_sclk seed 2 |
|---|---|---|---|
| 1 | first version | 98.6 MHz | 104.4 MHz |
| 2 | head verdict registered | 125.7 MHz | 118.2 MHz |
| 3 | head verdict over two cycles, credit flag registered | 126.5 MHz | 135.7 MHz |
| 4 | message stage in the timing logic | 137.9 MHz | 124.9 MHz |
| 5 | loss timer counts down | 136.5 MHz | 140.1 MHz |
| 6 | two-stage message check, receiver check registered | 131.3 MHz | 140.6 MHz |
| 7 | skid stage on the FIFO read side | 139.3 MHz | 140.0 MHz |
| 8 | FIFO count plus skid level registered | 151.9 MHz | 144.9 MHz |

## Second round: read strobe, FIFO pointers and the block RAM

The same flow was run on three seeds side by side (`make -C tb/framer ooc SEEDS="1 2 3"`), first
on the unchanged design and then after each round of fixes.

| Run | Change | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| 8 | unchanged (the last row above) | 151.9 MHz | 144.9 MHz | 137.3 MHz |
| 9 | next Gray pointer registered, skid enables simplified, data reads set a cycle ahead | 154.3 MHz | 160.9 MHz | 159.2 MHz |
| 10 | head word read in the first header slot, `locked` a flop, silence timer sign bit, CRC term a stage ahead | 162.5 MHz | 160.1 MHz | 155.6 MHz |
| 11 | start compare registered, FIFO level from a count of words handed out | 158.6 MHz | 156.5 MHz | 155.0 MHz |
| 12 | Gray decode as parallel XORs, `body_last` a flop, empty compare as an XOR reduction | 160.5 MHz | 166.4 MHz | 162.2 MHz |

`core_clk` passes 100 MHz on every run (182 to 199 MHz in run 12).

The skid stage's data enable came through five LUT levels from the sync state, the head's kind
bits and the start decision. The skid now loads its output register whenever it is empty or read,
so its enable is one gate from the formatter's read strobe, and that strobe is made of flops: a
burst reads its head word in the first header slot and its data words in fixed slots, each set a
cycle ahead, and nothing is discarded while a burst owns the head. In `afifo.sv` the path from
`rd_bin` to `mem_ready` went through the pointer's increment carry chain. The next pointer's Gray
code is now a register of its own on both sides, so the compare starts at a flop. Later rounds
took out the silence timer's 20-bit zero test (the timer is loaded with one less than the period
and expires on its sign bit), the 16-bit CRC fold (the word's own CRC term is formed a stage
ahead, which adds one `link_sclk` cycle to the formatter), the FIFO count compare in front of the
start verdict (registered, judged over three cycles), the Gray-to-binary chain, which Yosys had
mapped as eight LUTs in series, and the `body_left` compare in front of the pad mask.

Every seed of run 12 now ends on the same path, the block RAM's read data into the FIFO's
`rd_data` register:

```
seed 1: clk-to-q 5.05 framer_fifo.g_block.mem.0.0 DOB17, routing 1.18, total 6.23 ns
seed 2: clk-to-q 5.05 framer_fifo.g_block.mem.0.1 DOB3,  routing 0.96, total 6.01 ns
seed 3: clk-to-q 5.05 framer_fifo.g_block.mem.0.1 DOB17, routing 1.11, total 6.16 ns
```

Yosys maps every inferred ECP5 block RAM with `REGMODE NOREG`, and the speed 7 timing data gives
5.02 to 5.05 ns from CLKB to DOB in that mode against 0.78 to 0.84 ns with the output register
(`OUTREG`). At 166 MHz that leaves 0.97 ns for the route to the first flop, which the placer found
on one seed of three. No RTL in front of the memory changes this. To see what lies behind it, the
FIFO was built once outside the repository with two DP16KD instantiated by hand in 36-bit
pseudo dual-port mode with `OUTREG` and a third prefetch stage. With the fixes of run 12 that
reached 179.2, 172.7 and 178.8 MHz on seeds 1 to 3, so the output register is the one change
left. It needs a DP16KD declaration where the flows read the design (the `cells_bb.v` that the
flows read has none) and a model in the benches, so it was not taken into the repository.

Size after synthesis in run 12: 1,517 LUT4, 262 CCU2C, 1,490 flip-flops and 2 DP16KD (65 LUT4,
27 CCU2C and 89 flip-flops more than run 8), about 2,040 LUTs with a CCU2C counted as two.

Not checked: hold (nextpnr reports none, but out of context the clock trees are ideal), the
gearing path, and the netlist smoke test of the changed FIFO.

## Third round: block RAM output register

The framer FIFO now instantiates its two DP16KD itself, in 512 x 36 pseudo dual-port mode with
`REGMODE_A` and `REGMODE_B` set to `OUTREG` (`afifo` with `OUTPUT_REGISTER` set). The RAM's read
latch and its output register take the place of the inferred RAM's output and the fabric
`rd_data` register, so the read side keeps its two prefetch words and its enables. `CEB` is the
old read strobe and `OCEB` the old `rd_data` load. The framer's bench log is identical to the one
before the change, word for word and picosecond for picosecond. The declaration of DP16KD is in
`flow/ecp5_cells.v`, because the installed `cells_bb.v` has none, and `tb/prims/DP16KD.sv` models
it for the benches. The ingress FIFOs keep the inferred RAM.

Run 13 took the RAM off the critical path and showed the next two, each six LUTs in series as
ABC maps them: the formatter's CRC register (seed 1, 6.03 ns) and the FIFO's `mem_ready`, which
compares both read pointers with the synchronized write pointer and picks one with the read
strobe (seed 2, 6.09 ns). Both are now split with `keep` wires. The CRC shift of each bit is XORed
in groups of at most four old bits, and each pair of pointer bits is compared in a LUT of its
own. After run 14 the worst paths are the Gray decode of the write pointer (seed 2) and the
formatter's word generation (seeds 1 and 3), at 1.3 to 1.7 ns of logic and 4.0 ns of routing.

```
pnr1.log: Info: Max frequency for clock  'core_clk': 180.44 MHz (PASS at 100.00 MHz)
pnr1.log: Info: Max frequency for clock 'link_sclk': 190.04 MHz (PASS at 166.00 MHz)
pnr2.log: Info: Max frequency for clock  'core_clk': 185.22 MHz (PASS at 100.00 MHz)
pnr2.log: Info: Max frequency for clock 'link_sclk': 174.92 MHz (PASS at 166.00 MHz)
pnr3.log: Info: Max frequency for clock  'core_clk': 170.77 MHz (PASS at 100.00 MHz)
pnr3.log: Info: Max frequency for clock 'link_sclk': 173.10 MHz (PASS at 166.00 MHz)
```

| Run | Change | link_sclk seeds 1, 2, 3 | core_clk seeds 1, 2, 3 |
|---|---|---|---|
| 12 | inferred RAM, no output register | 160.5, 166.4, 162.2 MHz | 197.7, 198.9, 182.2 MHz |
| 13 | DP16KD with `OUTREG` | 165.9, 164.3, 184.9 MHz | 164.6, 167.8, 157.3 MHz |
| 14 | CRC and pointer compares split | 190.0, 174.9, 173.1 MHz | 180.4, 185.2, 170.8 MHz |

Size after synthesis in run 14: 1,518 LUT4, 262 CCU2C, 1,424 flip-flops and 2 DP16KD. The 72
`rd_data` flip-flops went into the RAM.

Checked after run 14: `make sim`, `make icarus` (40 checks pass in both) and `make sim-break`
(fails as it must) in `tb/framer`, its Verilator lint, and the FIFO's own bench from `tb/ingress`
with depth 512, width 72 and 40 and the output register on, in Verilator and Icarus (all nine
tests pass, the corrupted run fails). `make synth` and `make crossings` of the whole design pass
with the committed crossing table, the framer FIFO still counted as two FIFO RAM reads a channel. That last run used a copy of the bench with a longer fill
wait, because the committed bench waits 100 cycles for a 16-word FIFO. The model's behaviour of
the pseudo dual port (both halves read on `CLKB`, `DOA` carrying bits 17 to 0) follows nextpnr's
timing and packing of the cell and was not checked on a device. Hold, the gearing path and the
netlist smoke test are still not checked.

## Fourth round: the skid enable and a register shared between channels

Run 14 of the full device (`runs/full_pnr.md`, seed 1) missed `link_sclk[0]` on the framer's skid
register into its own enable, 5 cells and 9.43 ns with 8.14 ns of routing. The enable of the skid's
output register is `!out_valid || out_ready`, and `out_ready` held the formatter's decision to drop
the head word, which looked at the head's kind bits, `head_owned` and `locked`. In the out-of-context
netlist of commit 7ac2a4e that enable sits four LUT levels behind its flops and fans out to 67 pins.
We took it apart in two steps. First the drop is decided a cycle ahead in a register, and only
after a cycle without a read, so the head it judged is still in place. Words are then dropped at
most every second cycle (62.5 M words/s, 8.2 us for a full FIFO), which only matters in hunt and
flush. That left two LUTs in front of the enable (run 15). Then the enable itself became a flop
(`out_free`), loaded with `!out_valid || out_ready` of the next cycle from the skid's next valid
bit and the formatter's next read strobe and drop (run 16). The framer's testbench compares
`out_free` with the expression it replaces on every link cycle (112,306 cycles, no difference),
and `make sim-break-enable`, which holds it high, fails as it must.

Run 15b of the full device showed a 15.5 ns route from channel 0's framer FIFO (`wr_side.armed`)
to channel 1's. In the synthesized netlist of 7ac2a4e there is one `armed` register for the write
halves of both framer FIFOs, the core halves of the four link FIFOs and two registers of each
builder's scheduler, because Yosys merges registers with the same clock, reset and input, and
`armed` is 0 in reset and 1 after it everywhere. The framer FIFO's write half now takes the core
reset through a kept register of its own channel. Our first version of that register loaded a
constant 1, and Yosys merged the link FIFOs' and the builders' registers into channel 0's copy, so
channel 0's framer then drove channel 1's builder. The register now loads `core_reset_n`, which
has the same value and no twin. In the final netlist no cell of either framer drives a cell of the
other channel.

Every run placed and routed the framer with `make -C tb/framer ooc SEEDS="1 2 3"`. Run 14 was
repeated on a `git archive` of 7ac2a4e with today's tools and reproduced the recorded figures to
the hundredth of a MHz. Runs 15 and 16 are commit 9dead1f (on top of 7ac2a4e).

```
pnr1.log: Info: Max frequency for clock  'core_clk': 183.65 MHz (PASS at 100.00 MHz)
pnr1.log: Info: Max frequency for clock 'link_sclk': 169.15 MHz (PASS at 166.00 MHz)
pnr2.log: Info: Max frequency for clock  'core_clk': 182.48 MHz (PASS at 100.00 MHz)
pnr2.log: Info: Max frequency for clock 'link_sclk': 177.30 MHz (PASS at 166.00 MHz)
pnr3.log: Info: Max frequency for clock  'core_clk': 181.03 MHz (PASS at 100.00 MHz)
pnr3.log: Info: Max frequency for clock 'link_sclk': 179.08 MHz (PASS at 166.00 MHz)
```

| Run | Change | link_sclk seeds 1, 2, 3 | core_clk seeds 1, 2, 3 | LUTs before the skid enable |
|---|---|---|---|---|
| 14 | 7ac2a4e as committed | 190.04, 174.92, 173.10 MHz | 180.44, 185.22, 170.77 MHz | 4 |
| 15 | drop registered, FIFO write reset per channel | 173.16, 174.06, 182.58 MHz | 192.79, 182.35, 194.82 MHz | 2 |
| 16 | enable from its own flop, reset register loads `core_reset_n` | 169.15, 177.30, 179.08 MHz | 183.65, 182.48, 181.03 MHz | 0 |

The target is met on every seed of every run. The skid enable is on no seed's worst path in any
of them. In run 16 the worst paths are six LUTs in series with 3.9 to 4.2 ns of routing: the
return receiver's registered sync and CRC-8 check (seed 1, 5.91 ns) and the timing logic's state
register (seeds 2 and 3, 5.64 and 5.58 ns). The receiver's check is timed as one cycle here,
although its shifter holds still for four. The spread between seeds (169 to 190 MHz over the three
runs) is placement variation of the same few paths, not a change in their depth.

Size after synthesis in run 16: 1,502 LUT4, 262 CCU2C, 1,427 flip-flops and 2 DP16KD (16 LUT4
fewer and 3 flip-flops more than run 14: the drop register, the enable flop and the reset
register). In the whole design, `make synth` gives 48,695 LUTs and 35,858 flip-flops against
48,729 and 35,850 on 7ac2a4e. The 8 flip-flops are those 3 per channel and each framer's own
`armed` register, no longer merged.

Checked on the final RTL: `make sim` and `make icarus` in `tb/framer` (41 checks pass in both),
`make sim-break` and `make sim-break-enable` fail as they must, the Verilator lint is clean, and
`make crossings` passes with the committed table. The top-level scenarios `reset_link0`,
`reset_link0_quiet`, `reset_link1`, `asic_stall`, `timing_loss_regain` and
`profiles_both_channels` pass, and channel 1's log in `reset_link0` equals the one in
`reset_link0_quiet` item for item and to the picosecond. Not checked: the full device, so the
9.43 ns path itself has not been measured again. nextpnr's report names only the worst path of
each clock out of context, so the skid enable's routed delay is not in it either. Hold and the
gearing path remain unchecked out of context, as before.

The merged register showed that synthesis can join units that the RTL keeps apart. In the whole
netlist of 7ac2a4e, 151 cells of one channel drive cells of the other. Besides `armed`, they are
in the builders' schedulers: channel 1's `chan_down` register and 149 of its scheduler's LUTs
drive registers of channel 0's scheduler. In the final netlist 150 remain, all in the builders,
and the merged register that loads a 1 after the core reset (now named after a link FIFO's
`armed`) still drives both builders' schedulers. Those belong to the builder and are not changed
here.

## Link domain reset through a kept register

Commit 839ace0. The link domain's reset now reaches each framer through one kept register of its own
(clock and reset plan). `make -C tb/framer ooc SEEDS="1 2 3"`, routed figures:

| Seed | link_sclk | core_clk |
|---|---|---|
| 1 | 179.82 MHz | 186.50 MHz |
| 2 | 183.02 MHz | 197.90 MHz |
| 3 | 173.76 MHz | 195.01 MHz |

## Return message check in two stages

Commit 05105f2. The return receiver computes the sync compare and the CRC-8 on a copy of the shifter
in one stage and compares the CRC in the next (full-device run 31 missed link_sclk[0] on this path
on seed 4). `make -C tb/framer ooc SEEDS="1 2 3"`, routed figures:

| Seed | link_sclk | core_clk | link_sclk before (839ace0) |
|---|---|---|---|
| 1 | 181.19 MHz | 188.32 MHz | 179.82 MHz |
| 2 | 198.26 MHz | 191.64 MHz | 183.02 MHz |
| 3 | 188.89 MHz | 196.85 MHz | 173.76 MHz |

`make -C tb/framer sim icarus` passes on the same commit.

## Handshake words kept four cycles

Commit d48435f. Each handshake's destination keeps a taken word four cycles before passing it on
(ASIC link, Resets), which adds 111 flip-flops a channel. `make -C tb/framer ooc SEEDS="1 2 3"`,
routed figures:

| Seed | link_sclk | core_clk | link_sclk before (05105f2) |
|---|---|---|---|
| 1 | 184.40 MHz | 202.80 MHz | 181.19 MHz |
| 2 | 185.63 MHz | 194.78 MHz | 198.26 MHz |
| 3 | 188.08 MHz | 204.29 MHz | 188.89 MHz |

Every seed keeps the 166 MHz and 100 MHz targets.
