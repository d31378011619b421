# Out-of-context run: SRAM controller

`sram_ooc` (`sram_port` and both `sram_bank` instances) is synthesized with
`synth_ecp5 -nowidelut` and placed and routed with
`nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static`,
`core_clk` at 100 MHz and both SRAM clocks at 177.78 MHz, a third above their
clock rates, one thread per seed. The unit is `sram` in `flow/units.tsv`, run
with `make ooc UNIT=sram SEED=n` (or `make -C tb/sram ooc` for seeds 1 to 3),
and on the RTL of 040f026 that target gives exactly the figures of the unit's
earlier script, which it replaces. Out of context there are no pads, so the
flow drops the `syn_useioff` attribute before synthesis and the ODDRX1F cells
after it, and the I/O registers are placed as fabric flip-flops. The unit's
pre-place script (`tb/sram/ooc_floorplan.py`) holds each of them in a small
region where its pin would be: bank A's pins spread over the top edge (columns
4 to 121), bank B's over the right edge (rows 11 to 92). Every `core_clk` flip-flop is held in
the middle of the die (columns 48 to 78, rows 36 to 60), where the write and
read DMAs sit in the full image.

## Write FIFO read pointer copies

On the full device, release seed 1 missed `sram_clk` by 0.023 ns on the write
FIFO's read: the read pointer drives the read address of all 21 LUT RAM cells
of the 83-bit word, one cell sat in the far corner of the port's region, and
the pick register loads the word straight from the RAM (6.65 ns of routing).
The write FIFO now has `READ_COPIES` set to 4. Its word is read in four groups
of whole RAM cells (bits 0 to 23, 24 to 47, 48 to 71 and 72 to 82), and each
group has its own kept copy of the read pointer, so a copy drives 3 to 6 cells
instead of 21 and can be placed with them. The ports and the read latency are
unchanged, and the copies add 16 flip-flops and 16 LUTs to the port.

Out of context the path does not limit either RTL, so the table also gives the
worst routed read of the FIFO, from a pointer through a RAM cell to the first
register, summed from nextpnr's routed net delays. They were read in a second
run of each seed with a post-route script, which reproduced the placement and
the figures of the first. "Before" is the RTL of 040f026.

| Seed | RTL | core_clk | sram_clk | Flip-flops | LUT sites (TRELLIS_COMB) | Write FIFO read routing (address + data) |
|---|---|---|---|---|---|---|
| 1 | before | 126.47 MHz | 197.28 MHz | 1,393 | 763 | 3.24 ns (3.12 + 0.12) |
| 2 | before | 143.95 MHz | 187.69 MHz | 1,393 | 763 | 3.35 ns (3.22 + 0.12) |
| 3 | before | 130.89 MHz | 198.14 MHz | 1,393 | 763 | 3.25 ns (3.13 + 0.12) |
| 1 | after | 134.07 MHz | 221.34 MHz | 1,409 | 779 | 2.98 ns (2.85 + 0.12) |
| 2 | after | 133.05 MHz | 216.17 MHz | 1,409 | 779 | 3.48 ns (2.29 + 1.19) |
| 3 | after | 138.79 MHz | 192.90 MHz | 1,409 | 779 | 2.84 ns (2.72 + 0.12) |

Every seed still closes with room. The address hop shrank by 0.3 to 0.9 ns,
but a copy is still placed up to 22 rows from the farthest of its cells, and on
seed 2 the worst read now runs through the address multiplexer in front of
`pick_addr` (group 2 holds address bits 0 to 7). Seeds 1 and 3 are limited, as
before, by bank A's issue register far from its chip-enable pin. On seed 2 the
pop's fan-out to the four copies is now the worst path, where before it was
the common stage's valid bit into bank A's release logic (5.33 ns):

```
Info:   clk-to-q  0.46  0.46 Source port.sram_hold_TRELLIS_FF_Q.Q
Info:    routing  0.95  1.41 Net port.sram_hold (71,36) -> (72,32)
Info:      logic  0.21  1.61 Source port.write_fifo.mem_re_LUT4_Z_D_LUT4_Z.F
Info:    routing  0.58  2.20 Net port.write_fifo.mem_re_LUT4_Z_D[3] (72,32) -> (74,32)
Info:      logic  0.21  2.40 Source port.write_fifo.mem_re_LUT4_Z.F
Info:    routing  2.22  4.63 Net port.write_take (74,32) -> (103,37)
Info:      setup  0.00  4.63 Source port.write_fifo.g_direct_split.g_group[2].read_pointer_TRELLIS_FF_Q_1.CE
Info: 0.88 ns logic, 3.75 ns routing
```

One copy for each of the 21 RAM cells was tried as well. It brought the worst
read down to 1.98 to 2.29 ns (address hop 0.86 to 1.24 ns), but the pop then
enables 84 pointer flip-flops spread over the RAM, and `sram_clk` missed on
every seed (152.58, 151.72 and 174.95 MHz, seed 1 on `write_take` into a
copy's enable, 6.55 ns with 5.68 of routing). Four copies are the compromise
kept.

The copies sit inside `core.sram.`, so the SRAM port's region holds them with
the rest of the FIFO.

On the full device, the netlist with this change and the unit reset registers
of the clock and reset plan (caaf2776df492198) was placed and routed on seeds 1
to 4 with the command of `make pnr SEED=n`, on seed 1 with a post-route script
added to read the routed net delays. Every seed met every clock, hold included:

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Release seed 1 |
|---|---|---|---|---|---|---|
| sram_clk | 133.33 | 159.57 | 161.71 | 163.37 | 156.23 | 132.93 |
| core_clk | 75.00 | 78.78 | 80.98 | 76.28 | 76.47 | 77.67 |
| link_sclk[0] | 125.00 | 125.85 | 133.83 | 136.07 | 133.14 | 145.31 |
| rgmii_rxc[3] | 125.00 | 143.10 | 137.14 | 143.35 | 145.79 | 130.80 |

On seed 1 the worst read of the write FIFO is 4.46 ns of routing (2.42 to the
RAM cell, 2.03 back through the address multiplexer into `pick_addr`), against
6.65 ns on the release, and `sram_clk` is limited by the common stage's valid
bit into bank A's release logic instead:

```
Info:   clk-to-q  0.46  0.46 Source core.sram.op_valid_TRELLIS_FF_Q.Q
Info:    routing  2.29  2.75 Net core.op_valid (86,11) -> (116,14)
Info:    routing  0.61  3.57 Net core.sram.op_valid_LUT4_D_Z[1] (116,14) -> (116,15)
Info:    routing  1.13  4.90 Net core.sram.op_write_LUT4_C_Z (116,15) -> (112,19)
Info:    routing  1.15  6.27 Net core.bank_b.issue_release_TRELLIS_FF_Q_DI (112,19) -> (112,9)
Info:      setup  0.00  6.27 Source core.bank_a.issue_release_TRELLIS_FF_Q.M
Info: 1.08 ns logic, 5.18 ns routing
```

The read was not measured on seeds 2 to 4, whose `sram_clk` paths start at
`sram_side_hold`, `op_valid` and bank B's `issue_write`. Seed 1's
`link_sclk[0]` has 0.054 ns of slack on framer 0's formatter, the path that
seed 4 missed in run 26.

## Pick register and common FIFO

On the full device `sram_clk` missed on two of three seeds of runs 14 and 15b
on one hop, from the write FIFO's read pointer through the distributed RAM into
the issue register's data (`op_data`), 2 cells with 7.2 ns of routing. The
issue register fed both banks, so the placer pulled it towards two edges while
the RAM sat between the DMAs. In the same change the port's own FIFO and
synchronizer modules were replaced by `afifo` and `sync_bit`.

The first version used `afifo` as it was, whose read side keeps two words in
registers ahead of the RAM, so that the RAM read would end beside the FIFO. Out
of context `sram_clk` fell to 148.2 MHz on seed 1. Registering the open-slot
flag with the hold folded in, so that a pop is one LUT behind registers, moved
it only to 151.1, 146.2 and 141.8 MHz on seeds 1 to 3. The arbiter's grant now
drove the enables of the two 83-bit head registers, and the placer spread those
registers towards the banks (seed 2):

```
Info:      logic  0.21  4.07 Source port.write_fifo.q_move_LUT4_Z.F
Info:    routing  2.77  6.84 Net port.write_fifo.q_move (90,26) -> (105,53)
Info:      setup  0.00  6.84 Source port.write_fifo.rd_data_TRELLIS_FF_Q_54.CE
Info: 1.08 ns logic, 5.76 ns routing
```

`afifo` got a `DIRECT_READ` option, which reads the distributed RAM at the
pointer as the old port FIFO did, and `sram_port` a pick register between the
arbiter and the common stage, which adds one `sram_clk` cycle. Seeds 1 to 3
then reached 187.0, 155.6 and 170.1 MHz, limited by
the read-data FIFO's write strobe, which `afifo` gated with its full flag and
hold in a LUT before a RAM near the top edge (5.4 to 6.4 ns, 4.4 to 5.4 of it
routing). The `RESERVED` option, which the old port FIFO also had, takes the
strobe straight from the port's register, and the last runs close every seed.

| Seed | RTL | core_clk | sram_clk | Flip-flops | LUT sites (TRELLIS_COMB) | Distributed RAM |
|---|---|---|---|---|---|---|
| 1 | before (7ac2a4e) | 129.37 MHz | 215.56 MHz | 1,321 | 750 | 44 |
| 2 | before (7ac2a4e) | 136.26 MHz | 208.77 MHz | 1,321 | 750 | 44 |
| 3 | before (7ac2a4e) | 136.11 MHz | 208.99 MHz | 1,321 | 750 | 44 |
| 1 | after | 147.06 MHz | 218.20 MHz | 1,393 | 760 | 44 |
| 2 | after | 135.85 MHz | 215.80 MHz | 1,393 | 760 | 44 |
| 3 | after | 146.67 MHz | 209.25 MHz | 1,393 | 760 | 44 |

"Before" is the RTL of 7ac2a4e with this run's scripts and constraints, and
"after" is this change on top of it. The worst `sram_clk` paths after the
change are the common stage's valid bit into bank A's issue register (seed 1,
4.58 ns, 3.91 of it routing), the same bit through the release logic (seed 2,
4.63 ns) and the read-data FIFO's write strobe (seed 3):

```
Info:   clk-to-q  0.46  0.46 Source port.joined_valid_TRELLIS_FF_Q.Q
Info:    routing  3.99  4.45 Net port.joined_valid (80,41) -> (113,5)
Info:      setup  0.33  4.78 Source port.rdata_fifo.g_direct.mem.0.7$DPRAM_COMB3.WRE
Info: 0.79 ns logic, 3.99 ns routing
```

Out of context the path that failed on the device does not fail before the
change either (215.6 MHz on seed 1), because the bank pipelines are not held in
their edge regions here. When the full image's bank regions were added to the
pre-place script, the static placer did not leave strict legalisation within
15 minutes on either RTL, so they were left out. The change is therefore shown
to keep its margin out of context, and whether it closes `sram_clk` on the
device needs the next full place and route.

## Earlier runs

The runs before this change were made at 177 MHz, slightly below a third above
133.33 MHz, and without the core-side region, on seeds 1 and 2.

| Seed | core_clk | sram_clk | Flip-flops | LUT sites (LUT4, carry, RAM) | Distributed RAM |
|---|---|---|---|---|---|
| 1 | 122.41 MHz | 199.00 MHz | 1,270 | 737 | 44 |
| 2 | 121.83 MHz | 208.72 MHz | 1,270 | 737 | 44 |

| Step | sram_clk (seed 1) | Limited by |
|---|---|---|
| first build, no pin regions | 160.6 MHz | throttle compare, grant, FIFO pop, 83-bit output register enable |
| throttle flag registered, pin regions | 115.7 MHz | reset hold, read-data FIFO write strobe to RAM near the top edge |
| hold and clear registered | 163.2 MHz | grant to FIFO output register enable; core side 97.5 MHz on the credit adder |
| FIFOs read straight from distributed RAM, credit flag registered | no result | static placer stuck in strict legalisation for 30 min on two seeds |
| pin regions widened from 3 x 2 to 5 x 4 tiles | 140.8 MHz | read-data FIFO write strobe through the hold gate |
| write strobe straight from a register | 170.2 MHz | pointer increment and Gray compare before the occupancy flag |
| next read pointer kept in registers | 128.1 MHz | one release register driving all 32 DQ pins along the edge |
| release fanned out by group and by pin | 129.3 MHz | a shared inverter placed at one end of the edge |
| release polarity registered near the bank | 174.3 MHz on seed 2 | 32-entry read-data FIFO address decode to far RAM |
| read-data FIFO 16 entries | 199.0 MHz | grant to occupancy flag |

Two synthesis effects mattered. Yosys merged identical registers across the two
banks and across the 32 per-pin release registers, which undid the floorplan.
Every register in `sram_bank` now carries `keep` on its `always_ff` block, and
each per-pin register has its own block, because `keep` on a vector register
did not stop its bits being merged. The static placer hung in strict
legalisation with the 3 x 2 tile pin regions, and the heap placer reported that
a release register could not be placed in one of them. With 5 x 4 tile regions
both seeds complete.

## Address registers of both FIFO heads (commit ef2c4dd)

The pick register now loads the write and the read address into registers of their own, and the
common stage chooses between them, so every FIFO RAM output bit loads a register directly (run 34 of
the full image, `runs/full_pnr.md`). Out of context, `make ooc UNIT=sram SEED=n`:

| Seed | core_clk | sram_clk | Worst sram_clk path |
|---|---|---|---|
| 1 | 147.25 MHz | 193.50 MHz | common stage's valid bit through two LUTs into bank A's release register, 5.17 ns (4.08 routing) |
| 2 | 157.63 MHz | 181.59 MHz | bank A's issue valid, 4.72 ns of routing from (107,4) to its chip-enable register at (7,4) |
| 3 | 138.85 MHz | 204.54 MHz | bank A's issue write flag, 4.10 ns of routing to its write-enable register at (9,4) |

Every seed closes with room above the 177.78 MHz target, read in each seed's critical path report.
The address multiplexer in front of the pick register, which
limited seed 2 before, is no longer on a RAM read.

## Not checked

The pin regions only approximate the pinout, and the bank pipelines are not
held in their floorplan regions (above). The paths between `sram_clk` and
`sram_clk_capture` and from the capture registers to the falling edge are
reported here as cross-domain delays, but out of context they end in fabric
registers and not in the I/O cells, so their bounds in the interface timing of
the specification must be checked again in the routed top level. nextpnr-ecp5
reported no hold analysis for these runs.

## Release 1.2: the throttle in a sync_word

Commit 2cb646b. The throttle setting crosses into `sram_clk` in a `sync_word` behind a toggle,
in place of a four-bit synchronizer, and the FIFOs' reset echoes step one phase a clock.
`make ooc UNIT=sram` on seeds 1 to 3:

| Seed | core_clk (target 100) | sram_clk (target 177.78) | Before (ef2c4dd), sram_clk |
|---|---|---|---|
| 1 | 130.63 MHz | 218.10 MHz | 193.50 MHz |
| 2 | 144.53 MHz | 206.53 MHz | 181.59 MHz |
| 3 | 135.67 MHz | 178.19 MHz | 204.54 MHz |

Every seed meets both targets, seed 3 with 0.013 ns to spare on `sram_clk`. Its worst path runs
from the port's operation register into a bank with 4.53 ns of routing and 1.08 ns of logic, the
same register and depth as before, so the seed's placement rather than the change sets it.
