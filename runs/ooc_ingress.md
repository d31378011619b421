# Out-of-context timing: ingress_link and write_dma

Both units were synthesized alone with `synth_ecp5 -nowidelut` and placed and routed with
`nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static`, clocks
entered through a pre-pack script (`ctx.addClock`). Targets are a third above the clocks the
units run on: `rx_clk` and `gtx_clk` (125 MHz) at 166 MHz, `core_clk` (75 MHz) at 100 MHz.
Yosys 0.69+post, nextpnr-ecp5 of the installed build. Seed 1 unless stated.

The commands, per unit:

    yosys -p "read_slang tb/ingress/ooc_io_cells.sv <ingress files> --top <unit>; synth_ecp5 -nowidelut -json <unit>.json"
    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --seed <n> \
      --json <unit>.json --pre-pack clocks.py

## I/O cells

The first run of `ingress_link` stopped in packing: `DELAYG 'receiver.g_bit[4].delay' must be
connected directly to top level input or output`. Out of context no port is a pad, and nextpnr
places DELAYG, IDDRX1F and ODDRX1F only beside one. For these runs the three cells are replaced by
fabric flip-flops and a wire (`tb/ingress/ooc_io_cells.sv`). The paths into and out of the I/O
cells are therefore not timed here. They are covered by the RGMII budget in the specification
and must be checked in the full-chip run.

## ingress_link

| Step | rx_clk | gtx_clk | core_clk |
|---|---|---|---|
| first run | 123.1 | 121.6 | 96.4 |
| end status decided a cycle after the frame end, TX byte lookup pipelined, counter add split from the event choice | 137.0 | 156.1 | 133.1 |
| PAUSE header from a shift register, drop reason registered | 132.0 | 183.2 | 142.8 |
| one-hot header positions, last payload byte flag | 141.6 | 195.7 | 135.0 |
| header checks registered one byte ahead of the drop flag | 154.2 | 193.8 | 128.2 |
| one-hot byte lane, no compare on the lane | 159.2 | 208.9 | 137.3 |
| IPv4 length range checked a byte later | 154.2 | 190.3 | 135.0 |
| FIFO words registered before the write stage | 161.0 | 205.9 | 132.3 |
| input byte registered in the parser | 171.6 | 208.9 | 135.7 |
| pause request registered, payload set-up over the last header bytes, FIFO candidate word chosen without the ready | 162.6 | 203.8 | 125.3 |
| drop reason from the byte position alone, no compare result on its enable | **173.5** | **203.4** | **135.4** |

Figures are the final "Max frequency" lines of nextpnr, in MHz. The receive clock was the hard
one. Its paths were all in the parser, and about two thirds of each was routing: a compare on a
byte counter, a priority chain of drop reasons, and the mux that picks the word for the FIFO, each
fed straight from the input byte. Each fix moved a decision one byte earlier into a register,
which the parser can afford because every check has bytes to spare before the head word goes out.

The final design on three seeds:

| Seed | rx_clk | gtx_clk | core_clk |
|---|---|---|---|
| 1 | 173.5 | 203.4 | 135.4 |
| 2 | 178.2 | 196.0 | 139.6 |
| 3 | 170.5 | 193.4 | 131.3 |

The two steps before the last were tried on seeds 2 and 3 as well and missed on `rx_clk` there
(157.9 and 162.7 MHz, then 172.7 and 165.6 MHz), so they were not enough on every seed. The
seed-to-seed spread is about 10 MHz at this clock. Utilization of the final `ingress_link`, seed 1: 2,048
TRELLIS_COMB, 1,569 TRELLIS_FF, 16 TRELLIS_RAMW (the counter RAM), 4 DP16KD (the link FIFO).

## write_dma

| Step | core_clk (seed 1) |
|---|---|
| first run | 76.6 |
| release scanner split in two stages (read, then compare) | 83.9 |
| done queue forced into LUT RAM (Yosys had put it in block RAM, 4.9 ns clock-to-out) | 80.8 |
| queue room flag registered | 99.1 (seeds 2 and 3: 102.7, 106.8) |
| granted word read out of its skid a cycle after the grant | **107.8** (seeds 2 and 3: 116.4, 110.8) |

Utilization, seed 1: 2,697 TRELLIS_COMB, 1,506 TRELLIS_FF, 100 TRELLIS_RAMW (the done queues),
no block RAM.

The last fix took the 72-bit word mux and its clock enable off the arbiter's path. Its cost is
that one link moves at most one word every two cycles, 2.4 Gb/s at 75 MHz, which is still well
above a link's 1 Gb/s, and any two links fill every cycle.

## Not checked here

Cross-domain paths appear in the reports but are synchronizer inputs of 1.1 to 1.6 ns, and their
bound belongs to the full-chip crossing check. nextpnr checks setup only, so hold was not
checked. The session table, the MDIO master and the `ingress` wrapper were not timed alone, and
the full unit was only synthesized.

## Write DMA after the depth cuts

Commit 77d27e9 took the write DMA's stage-B link select one-hot, gave each link's bookkeeping its own
block and took a descriptor only into an empty output register. `make ooc UNIT=write_dma SEED=1`
reached 138.10 MHz against 100 (107.79 before, measured by hand with the clock port named `clk`,
since the flow then constrained a net that the unit does not have). Other seeds were not run.
