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

## Link receive side for the RX clock closure

Commit: 4e3b484 (on top of 7ac2a4e). `make ooc UNIT=link_rx SEED=<n>` on seeds 1 to 3, target
166 MHz on `rx_clk` (a third above `rgmii_rxc`) and 100 MHz on `core_clk`, Yosys 0.69+post and
nextpnr-0.11.1, static placer, one thread.

In the full image the RX clocks missed at 84 to 127 MHz (runs 14 and 15b in `runs/full_pnr.md`) on
parser paths of 5 to 6 cells, each mostly routing, from the parser's input byte into the enables of
the drop, candidate and end-check registers. The parser on its own looks fine out of context
(`depi_rx` as a unit reached 191.79 MHz on seed 1), because there its link status, MAC and FIFO ready
are ports. Flattened into the image, the in-band status compare, the MAC register and the FIFO's full
flag joined the same cones, and `flow/logic_depth.py` on the full netlist (db92de150f7ccb74, made from
7ac2a4e) found parser paths of up to 8 levels, with about 150 endpoints at 5 levels and 50 at 6 in
each link.

We first made the unit match the image. The configuration capture, the parser and the link FIFO moved
from `ingress_link` into a module of their own, `link_rx`, which is now the unit of `flow/units.tsv`.
Only the capture registers of `rgmii_rx`, which sit beside the I/O cells, stay outside it, since nextpnr
places DELAYG and IDDRX1F only beside a pad. `flow/ooc.py` needed one change for this, a clock source
name may now hold an index (`rx_clk(rgmii_rxc[0])=166`).

The fix then took the byte compares and the wide conditions off the parser's decisions:

- every compare on a byte (preamble, SFD, the fixed header values, the six MAC bytes and the two bytes
  of the expected UDP length) is made on the way into the input register and loaded with the byte as a
  flag, so no decision sees the byte itself, and the per-byte MAC shift register went away
- the checksum is judged a byte later from a registered compare, the head word is decided on the byte
  before it, and a head word that the FIFO refused marks the frame a cycle later
- the segment table keeps its first-entry, last-entry and in-table flags as registers instead of
  comparing counts, and its verdict is registered a cycle after the last entry
- the payload lane and data word restart whenever no payload is open, which takes the SFD off their
  enables, and each completed data word is captured whatever `data_request` says

None of these moves the capture latency or the first frame after an RX reset, so `RX_RELEASE_NS` in
the reference model was left as it was.

| Seed | rx_clk before (MHz) | rx_clk after (MHz) | core_clk after (MHz) |
|---|---|---|---|
| 1 | 178.32 | **211.64** | 159.03 |
| 2 | 167.67 | **197.75** | 158.50 |
| 3 | 175.84 | **199.60** | 156.54 |

"Before" is the same unit around the parser of 7ac2a4e. Worst path before (seed 2), four LUTs from
`rx_dv` through `in_frame` into a register's clock enable:

```
Info:   clk-to-q  0.46  0.46 Source parser.rx_dv_TRELLIS_FF_Q.Q
Info:      logic  0.21  1.61 Source parser.in_frame_LUT4_Z.F
Info:    routing  1.45  4.22 Net parser.cut_LUT4_C_D_LUT4_Z_C[1] (64,42) -> (68,51)
Info: 1.29 ns logic, 4.67 ns routing
Info: Max frequency for clock   'rx_clk': 167.67 MHz (PASS at 166.00 MHz)
```

Worst path after (seed 2), four LUTs from `rx_dv` into a payload data register, with 0.9 ns less
routing:

```
Info:   clk-to-q  0.46  0.46 Source parser.rx_dv_TRELLIS_FF_Q.Q
Info:      setup  0.00  5.06 Source parser.data_body_LUT4_Z_8_B_TRELLIS_FF_Q.DI
Info: 1.29 ns logic, 3.77 ns routing
Info: Max frequency for clock   'rx_clk': 197.75 MHz (PASS at 166.00 MHz)
```

The unit got smaller: 1,329 to 1,210 TRELLIS_COMB and 1,092 to 1,064 TRELLIS_FF a link, with the same
4 DP16KD. In the full image's netlist the parser paths are now at most 5 levels deep:

| Full netlist | LUT4 | FF | Parser endpoints at 5 levels, a link | at 6 to 8 levels |
|---|---|---|---|---|
| db92de150f7ccb74 (7ac2a4e) | 48,729 | 35,850 | 144 to 152 | 52 to 57, deepest 8 |
| 0de4069a90abb11f (this change) | 48,550 | 35,738 | 16 to 28 | none |

A further round was tried and dropped: a frame length counter that wraps instead of saturating, one
fail flag per drop reason in place of the reason's priority chain, and the payload closed by the end of
valid. In a synthesis of `ingress_link` alone, with every register output kept so that the paths could be
named, it left 16 parser endpoints at 5 levels against 13 without it, because ABC moved the depth into
the segment table's adders, so it brought nothing.

One edit came out of the crossing check. On an intermediate netlist Yosys kept the top bit of the
counter event code as a fifth bundled-data crossing a link, where the netlist of 7ac2a4e had four, and
`make crossings` failed on the count (`rgmii_rxc[0] -> core_clk, bundled data: 5 in the netlist, 4 in
doc/spec/crossings.rst`). Every receive code is below 16, so that bit is now tied off before it
crosses, and `make crossings` passes on 0de4069a90abb11f.

The head word that a full FIFO refuses had no test, so the unit bench gained a case for it (link FIFO
full). With the drop on a refused head word disabled by hand, that case fails (`link 1: overflow
counter 1, expected 2`), and it passes on the final RTL. `make -C tb/ingress check` on the final RTL
gives `12 passed, 0 failed`, and its planted bad runs fail as they must. All 23 top-level scenarios of
`tb/top/ci.list` pass on the final RTL against the model, in two sittings because the first was cut off
after 11 (11 and then 12 passed, 0 failed), and `make -C tb/top xcheck` passes. The RX reset scenarios
passed with the release times already in the model, which were not changed.

## Write DMA on three seeds

`make ooc UNIT=write_dma`, commit as above (the write DMA itself is unchanged since 77d27e9).

| Seed | core_clk (MHz), target 100 |
|---|---|
| 1 | 138.10 |
| 2 | 125.11 |
| 3 | 133.80 |

The write DMA closes with at least a quarter to spare on every seed, so it was left alone.

## Not checked here

The full image was not placed and routed with this change, so its effect on the RX clocks in the image
is still to be measured, and the floorplan region `rx_links`, which now names the parser under its new
hierarchy, was not placed with it either. The capture registers in `rgmii_rx` are outside the unit and
are timed only in the full image. The core side of the link FIFO decodes the write pointer from Gray
code in up to 7 levels, on `core_clk`, in the full netlists before and after this change alike. It was
not changed here.

## Write DMA with a pipelined scanner and a write ring

Commit 7cb59f5. Run 21's core_clk misses on seeds 1, 3 and 4 were the write DMA's scan register
through the descriptor queue's read multiplexer, 12.6 to 14.8 ns of routing. The scanner now
registers the read address in a stage of its own (three stages, one link a cycle, so a link's head
still never moves while it is in the pipeline), and the SRAM write queue is a four-entry LUT RAM ring
behind one more register, so the SRAM's ready only moves the read pointer.

| Seed | Achieved | Before |
|---|---|---|
| 1 | 143.27 MHz | 138.10 MHz |
| 2 | 142.61 MHz | 125.11 MHz |
| 3 | 150.24 MHz | 133.80 MHz |

## Link receive logic with the common structures

Commit 839ace0. The parser copies the time base through the common `sync_bit` and the receive side
captures its settings with the common `sync_word` (the review finding F2). `make ooc UNIT=link_rx`,
targets 166 MHz on rgmii_rxc and 100 MHz on core_clk:

| Seed | rgmii_rxc | core_clk | rgmii_rxc before |
|---|---|---|---|
| 1 | 203.42 MHz | 157.93 MHz | 211.64 MHz |
| 2 | 199.08 MHz | 158.50 MHz | 197.75 MHz |
| 3 | 209.07 MHz | 160.44 MHz | 199.60 MHz |

## Frame flags, CRC byte share and FCS compare registered

Release 1.1 met rgmii_rxc on every seed, but seed 3 left rgmii_rxc[2] and [0] only 0.268 and 0.371 ns
(129.33 and 131.08 MHz against 125). Both paths ran from the parser's input register across the
receive region:

```
Info:   clk-to-q  0.46  0.46 Source core.links.g_link[2].link.rx.parser.rx_dv_TRELLIS_FF_Q.Q
Info:      logic  0.21  2.73 Source core.links.g_link[2].link.rx.parser.in_frame_LUT4_Z.F
Info:    routing  3.00  5.73 Net core.links.g_link[2].link.rx.parser.byte_08_TRELLIS_FF_DI_Q_LUT4_B_1_Z[1] (24,53) -> (24,45)
Info:      setup  0.00  7.73 Source core.links.g_link[2].link.rx.parser.candidate_LUT4_Z_40_D_TRELLIS_FF_Q_CE_LUT4_C_Z_LUT4_Z_8_C_TRELLIS_FF_CE_Q_TRELLIS_FF_Q.CE
Info: 0.88 ns logic, 6.86 ns routing

Info:   clk-to-q  0.46  0.46 Source core.links.g_link[0].link.rx.parser.rx_byte_TRELLIS_FF_Q_3.Q
Info:      setup  0.00  7.63 Source core.links.g_link[0].link.rx.parser.fcs_ok_LUT4_Z_D_LUT4_Z_D_LUT4_Z_1_D_TRELLIS_FF_Q.DI
Info: 1.29 ns logic, 6.34 ns routing
```

The first is the `in_frame` decode (`state == FRAME && rx_dv`) driving the enables of a few hundred
parser registers. The second ends at a CRC register, not at the FCS compare that the name suggests:
the flip-flop feeds the compare, and its four LUTs are the CRC step from the input byte.

Commit c04d9dd gives the parser registered frame flags and takes the byte out of the CRC step:

- `in_frame`, `frame_start` and `frame_end` are flip-flops, loaded a cycle ahead from the state's
  next value and from `rx_dv_in` and `rx_byte_in` on their way into the input register. A simulation
  check compares them with the state decode every cycle from the first reset on (commit dfa73f3), and
  it stops the ingress bench when `in_frame` is planted without its `frame_start` term.
- The CRC step is linear in the register and the byte, so the byte's share (32 bits) is registered with
  the byte, and the CRC register is updated from itself and that register.
- The FCS is compared in four registered byte parts in the cycle after the frame end, which is the cycle
  that decides the end status. No byte enters the CRC before the next SFD, so the parts still hold the
  frame that ended, and the end word and counter event leave in the same cycles as before.

Frames, drops, counters and their order are unchanged, and no latency moved. A scratch SymbiYosys miter
of the old and the new parser on free inputs (yices, not committed) found no difference at the FIFO
and event outputs in the 15 cycles after reset that it reached before it was stopped, which covers
short frames through their end status and event. Each link gains 38 flip-flops, which `make regions`
needed listed (`flow/region_changes.tsv`).

`make ooc UNIT=link_rx SEED=n`, targets 166 MHz on rx_clk and 100 MHz on core_clk. "Before" is
b989cba, whose parser differs from 839ace0's figures in this record (203.42, 199.08 and 209.07 MHz) by
the link check that 4d9a1a2 moved into the RGMII receiver, outside the unit.

| Seed | rx_clk before | rx_clk after | core_clk before | core_clk after |
|---|---|---|---|---|
| 1 | 213.27 MHz | 205.68 MHz | 155.84 MHz | 152.91 MHz |
| 2 | 195.24 MHz | 203.21 MHz | 158.86 MHz | 157.06 MHz |
| 3 | 210.13 MHz | 199.64 MHz | 158.18 MHz | 155.79 MHz |

Out of context neither path was ever the limit. The worst rx_clk paths before and after are four LUTs
into the payload's data word and segment table, from `rx_dv` or a register that synthesis names
after `cut`, and the spread is placement, as between seeds:

```
Info:   clk-to-q  0.46  0.46 Source parser.rx_dv_TRELLIS_FF_Q.Q
Info:      setup  0.00  5.12 Source parser.data_body_LUT4_Z_51_B_TRELLIS_FF_Q.DI
Info: 1.29 ns logic, 3.83 ns routing                                        (before, seed 2)

Info:   clk-to-q  0.46  0.46 Source parser.cut_LUT4_C_D_LUT4_Z_1_D_LUT4_D_1_Z_TRELLIS_FF_DI.Q
Info:      setup  0.00  5.01 Source parser.last_off_TRELLIS_FF_Q_4.DI
Info: 1.29 ns logic, 3.72 ns routing                                        (after, seed 3)
```

On the full netlist (8653c08619aebf42) no parser path is deeper than five levels, as on release 1.1's.
In a scratch synthesis of the unit with the CRC register kept by name, its step is three to four levels
rather than the two it needs, because ABC spends the slack of every cone below the netlist's deepest
path on fewer LUTs, so the gain is in where the paths start rather than in their depth.

On the full device (run 36 of `runs/full_pnr.md`, seeds 1 to 4) the two receive clocks of release 1.1's
seed 3 have 1.729 ns (rgmii_rxc[2]) and 1.498 ns (rgmii_rxc[0]) of slack where they had 0.268 and 0.371,
and every rgmii_rxc meets on every seed. rgmii_rxc[3] is now the thin one, 0.157 ns on seed 2 through the
segment table's adders and 0.238 ns on seed 4 from the link's kept reset register into a parser
register's reset, and core_clk misses on seeds 3 and 4 in the write DMA. Neither was changed here.

## The links' register bus into the MDIO master

Run 32 missed core_clk by 0.077 ns on seed 4 on a path from the management address through a link
control's counter RAM and read path into the MDIO master's clock enable. The MDIO master and the four
link controls each registered the bus address on entry, with equal registers, and synthesis merged them
into one (`core.links.management.addr_q` in the netlists), so ABC shared the address decodes between the
units. `flow/logic_depth.py` on release 1.1's netlist (5636e80478c3b440) lists paths of seven levels from
that register into `mdio_drive` and `mdc` and five into each link's `config_toggle` enable.

Commit b89aa18 decodes the MDIO master's two addresses on the way into its bus register, so the master
starts from flags of its own, and reads and writes still take effect a cycle after the request. On
8653c08619aebf42 the deepest path into the master is four levels, from the register port's unit address
into `command_addr`, and none of its registers is fed from the links' address register any more. The
links' own read path keeps six levels from their merged address register into the read data register.
The ingress bench's MDIO write and read case and the top-level scenarios pass. The full device was
placed with this change in run 36, and no MDIO path is among the worst paths of any seed.

## Checks on commits c04d9dd to b3a78c1

| Check | Result |
|---|---|
| `make -C tb/ingress check` | 12 passed (ingress), 9 passed (afifo, Verilator and Icarus), break runs fail as they must, lint clean |
| `tests/run.py` rows bench-ingress, -ingress-bad, -afifo-bad, -reorder, -reorder-bad, -reorder-queue-bad, -reorder-floor-late | 7 passed, 0 failed |
| `make -C tb/top build`, `make -C tb/top run JOBS=4` | 37 passed, 0 failed (the first run, on c04d9dd, stopped every scenario on the flag check before the first reset, fixed in dfa73f3) |
| `make lint` | 0 errors, 0 unwaived warnings |
| `make regions` | 91 passed with the parsers' gained registers listed, and regions-rename-bad and regions-move-bad still fail |
| `make synth` | 52,879 LUT4 and 40,384 flip-flops, against 52,737 and 40,250 on release 1.1 |

The four-state check after reset (`make -C tb/top xcheck`) passes on dfa73f3 (2 passed, 0 failed).
The Icarus smoke scenario, the netlist smoke test and the full-rate runs were not run on these commits.

## Release 1.2: the write DMA's queue write and scanner stage

Commit 2cb646b. The write DMA writes its queue slot at every end word, so the SRAM flush and the
session checks leave the queue RAM's write enable, and its release scanner compares the tag with
the retired counts a stage before the handover. `make ooc UNIT=write_dma` on seeds 1 to 3:
169.81, 177.24 and 168.89 MHz against the 100 MHz target (143.27, 142.61 and 150.24 MHz before).
On the full device both paths had set core_clk's worst slack (run 36 seed 4, and run 37 seed 4,
where the flush reached the queue's write enable in 13.51 ns, `runs/full_pnr.md`).
