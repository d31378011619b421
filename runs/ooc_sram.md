# Out-of-context run: SRAM controller

`sram_ooc` (`sram_port` and both `sram_bank` instances) is synthesized with
`synth_ecp5 -nowidelut` and placed and routed with
`nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static`,
`core_clk` at 100 MHz and both SRAM clocks at 177.78 MHz, a third above their
clock rates, one thread per seed (`SEEDS="1 2 3" tb/sram/ooc.sh`). Out of
context there are no pads, so the script drops the `syn_useioff` attribute and
the ODDRX1F cells after synthesis, and the I/O registers are placed as fabric
flip-flops. A pre-place script holds each of them in a small region where its
pin would be: bank A's pins spread over the top edge (columns 4 to 121), bank
B's over the right edge (rows 11 to 92). Every `core_clk` flip-flop is held in
the middle of the die (columns 48 to 78, rows 36 to 60), where the write and
read DMAs sit in the full image.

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

## Not checked

The pin regions only approximate the pinout, and the bank pipelines are not
held in their floorplan regions (above). The paths between `sram_clk` and
`sram_clk_capture` and from the capture registers to the falling edge are
reported here as cross-domain delays, but out of context they end in fabric
registers and not in the I/O cells, so their bounds in the interface timing of
the specification must be checked again in the routed top level. nextpnr-ecp5
reported no hold analysis for these runs.
