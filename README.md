# ladispoli-rphy

The production FPGA image of a remote-PHY node's downstream codeword builder, for the Lattice ECP5
LFE5U-85F, speed grade 7, in the CABGA554 package. The image takes DEPI pseudowires from four RGMII links,
reorders them through two banks of ZBT SRAM, sorts DOCSIS frames into per-profile buffers, builds codewords
for two OFDM channels and sends them to the modulator ASIC over two LVDS links. A host configures it over
SPI.

The documents:

- the design specification, `doc/specification.rst`
- what is seen at the pins and registers, `doc/interface.rst`
- the review findings with their covers, `doc/design_review.rst`
- the pin and bank plan for the board, `doc/pin_plan.rst`
- the clock and reset plan, `doc/clock_reset_plan.rst`
- the floorplan with the routed placement, `doc/floorplan.rst`

| Folder | Holds |
|---|---|
| `rtl/` | SystemVerilog, listed in build order in `rtl/files.f` |
| `constraints/` | pins, I/O standards and clock frequencies |
| `formal/` | the two Murphi models of the reorder engine |
| `model/` | the bit-exact reference model, scenario generator and checker (Python, standard library) |
| `tb/` | unit benches, the top-level bench and the primitive models |
| `tests/` | the CI runner, its check list, known misses, planted faults and test inputs |
| `flow/` | synthesis, place-and-route, report and check scripts |
| `runs/` | a record of every run that decided something |

## Test command

```
make test
```

This is what CI runs (`.ci/run`). It lints, runs the unit tests of the flow scripts and the reference
model, the unit benches with their planted bad inputs, the short top-level scenarios, the crossing check,
synthesizes the whole design with `synth_ecp5`, packs it for the device, and plants the faults of
`tests/faults.tsv`. It ends with a line `N passed, N failed`. A failure listed in `tests/known_misses.tsv`
still counts as failed but does not fail the run; any other failure does, and so does a listed miss that
starts to pass.

## Full-size targets

```
make full        # everything a release needs, from a clean checkout
make pnr SEED=1  # one place and route of the whole image
make ooc UNIT=reorder
make model       # the Murphi models (needs the rumur package)
```

`make full` places and routes four seeds side by side, checks timing on each, the pins, the out-of-context
targets and every clock crossing against the routed delays, draws the placement, runs the full-rate
scenarios, coverage, the netlist smoke test and the Icarus four-state run, and packs the bitstream.
`make pnr` places with the floorplan of `flow/floorplan.py`, and `make depth` lists the deepest logic of
the synthesized netlist, since nextpnr names no path before routing. `build/` holds every product. Each
stage is redone when the content of its inputs changes.

## Status

Figures name the run record they come from; each record names its commit. CI on commit 18ca511
(`.ci/run` from a fresh clone with an empty HOME) printed `61 passed, 0 failed` in 9 minutes 35
seconds on this 15-core machine.

### Met

- Every unit of the requirements is built at full size and count: four RGMII
  links with DEPI parsers and 8 KB link FIFOs, the 64-entry session table, both SRAM bank controllers in
  lockstep with the weighted arbiter and retired-write counts, the reorder engine with 8,192 descriptors
  for 64 pseudowires, the read DMA with fragment records, both profile buffers with 64 KB pools and 16
  queues, both codeword builders with 16 maps each, both ASIC link framers, the SPI register port, and
  the latency monitor with its 64 per-pseudowire entries (added after the runs and figures below, which
  do not include it unless they say so).
- The full image places and routes on the LFE5U-85F-7 in CABGA554 on every seed of runs 10 to 14 and
  15b, since the profile buffers were rebuilt, with no hold violation (`runs/full_pnr.md`). Utilization of run 14 (commit 70a37d8):
  58,530 of 83,640 logic cells (70.0%), 35,602 flip-flops (42.6%), 168 of 208 block RAMs (80.8%), all four PLLs and 197 I/O.
- Both Murphi models pass in under five minutes each, with the reorder engine's pipeline as built, and a
  broken copy of each fails (`runs/model.md`).
- The top-level bench passes all 25 short scenarios against the reference model (the last run was on
  the uncommitted monitor work over 7ac2a4e, before a few monitor lines were rewritten for Icarus,
  after which the two monitor scenarios passed again): out-of-order arrival
  over four links, loss, duplicates and late packets, split frames, two flows around split frames, the
  R1 case at 70% SRAM throttle, the R8 case, the gap that must drop every flow's fragments, a link down
  and up, an ASIC stall, a timing loss, and a reset of each of the nine clock domains alone in
  mid-traffic with an access in the first cycle after it ends, the latency monitor against the bench's
  own figures, and a monitor read in the first cycle after a core reset. It fails on a doctored expectation. The
  six unit benches pass and each fails on its planted bad input.
- The model's 106 unit tests, written from the specification, pass.
- Full rate: all four links at 2.8 Gb/s for 2 ms, with and without a 100 us burst at line rate and with
  the SRAM at 100% and 70% efficiency, deliver 1.387 to 1.424 Gb/s a channel with no PAUSE and no drop
  (`runs/full_rate.md`).
- The smoke scenario passes on the synthesized netlist of commit 1fe3faa (`runs/netlist_smoke.md`).
- The 23 scenarios of commit 6b60dce cover 93.3% of the RTL's lines against the 90% target (`runs/coverage.md`).
  Coverage was not measured again with the latency monitor.
- Nine planted faults (three in constraints and flow settings, six in the RTL) are all caught.
- No control output is unknown from 30 to 150 us after reset in a four-state Icarus run of the whole
  top, and the check fails when one is.
- Every clock crossing of the netlist is a listed structure (`make crossings`, the Crossings section).
- Every port has its pin and I/O standard, checked against the pin table (`flow/pin_check.py`).
- The latency monitor's figures agree with the bench's own measurement of the same frames on the CI
  scenario `latency_monitor` (81 frames, with reordering and a loss behind a 100 us hold) and on three
  of the long latency runs (332, 322 and 796 frames, the last with 532 over 50 us), by
  `tb/top/latency.py --monitor` on uncommitted work over 7ac2a4e (`runs/monitor_check.md`). A
  monitor read in the first cycle after a core reset returns the reset value (`reset_core_monitor`).
  Both CI checks fail on their planted bad inputs.
- Out of context: the latency monitor on all three seeds (114.40, 114.57 and 113.28 MHz against 100,
  `runs/ooc_monitor.md`), the framer on all three seeds (190.0, 174.9 and 173.1 MHz against 166 on link_sclk,
  `runs/ooc_framer.md`), the profile buffer on all three before the monitor's tag was added (100.69,
  102.31 and 101.77 MHz against 100, `runs/ooc_profile_buffer.md`), the ingress link, write DMA and builder on all three before their last
  changes and on seed 1 after (`runs/ooc_ingress.md`, `runs/ooc_builder.md`), the read DMA on seed 1
  (115.07 MHz, `runs/ooc_egress.md`), the SRAM controller (`runs/ooc_sram.md`) and the reorder engine on
  two seeds of three (`runs/ooc_reorder.md`).
- Latency below 50 us with one or two loaded profiles at 1.4 Gb/s (37.0 us at worst with two) and with up to sixteen at 0.5 Gb/s of 1,460-byte payloads (24.5 us), on commit 6b60dce (`runs/latency.md`).

### Open

The known issues, each with its reason:

- **Timing is not closed on the full device.** Run 14 (commit 70a37d8, three seeds, `runs/full_pnr.md`) routes with no hold violation; gtx_clk
  closes on every seed, and sram_clk and both link clocks close on seed 3, but core_clk and the RX clocks
  close on none. Best and worst seed, in MHz:

  | Clock | Target | Best | Worst | Limited by |
  |---|---|---|---|---|
  | core_clk | 75.00 | 70.96 | 66.81 | paths of 9 to 13 cells inside the profile buffers, 11 to 13 ns of routing each |
  | sram_clk | 133.33 | 138.50 | 126.69 | the write FIFO's read pointer into the issue register's data, feeding both banks |
  | rgmii_rxc[0] to [3] | 125.00 | 127.16 | 103.86 | parser paths of 5 to 6 cells from the byte capture into the header checks |
  | link_sclk[0], [1] | 125.00 | 158.98 | 106.04 | the framer's skid register enable and the FIFO's read-side reset flag, on some seeds |
  | gtx_clk | 125.00 | 149.16 | 135.57 | met |

  Three attempts of different kinds moved core_clk from 57.5 to 71.0 MHz (area, runs 10 to 11; logic
  depth and register stages, run 12; reset, time-base and floorplan, run 14), and its misses are now
  placement spread inside the profile buffers, which close at 100 MHz alone. The release bar (every
  clock on the committed seed and on one of three others) is not met, so there is no bitstream, and the
  routed crossing bounds of `make full-checks` were not run. The final RTL (6b60dce on, 58,566 logic
  cells) stalled in the static placer's legalisation with the floorplan (run 15, stopped after 21
  minutes on all three seeds, cause not found). Without the floorplan (run 15b) it routes on every
  seed and closes sram_clk, gtx_clk and both link clocks on seeds 1 and 3, with core_clk at 61.2 to
  66.7 MHz and the RX clocks at 84.6 to 126.8 MHz. Until the stall is understood, `make pnr` uses a
  floorplan that this RTL has not been placed with.
- **Latency above 50 us** with four loaded profiles at 1.4 Gb/s (59.1 us at worst, 5 of 322 frames
  over) and sixteen (120.5 us, and 133.0 us with 256-byte payloads), and sixteen at 0.5 Gb/s with
  256-byte payloads (105.5 us, 259 of 370 frames over, where the specification expects 48.2 us), on
  commit 6b60dce (`runs/latency.md`). The sixteen-profile case at 1.4 Gb/s is the specification's
  recorded conflict; the others are not. Part of it is the bench's ASIC model, which uses every
  codeword, shortened or not, in one codeword period; a model that follows coded bits stopped
  Verilator's scheduler and was dropped.
- **Latency monitor, not yet covered in full.** Its unit testbench is still to be written from the
  specification. The full CI list, coverage, the netlist smoke test and a full place and route were
  not run with it. The monitor comparison runs on one short CI scenario in CI, and on three of the ten
  long latency runs by hand. Its record FIFO (512 frame ends a channel) overflows, counted in DROPPED, when the
  codewords in flight carry frames averaging under 15 bytes. It takes 6 block RAMs against the
  requirements' estimate of 4.
- **Out-of-context targets missed on some seeds:** the reorder engine's seed 1 (91.4 MHz against 100).
  The read DMA and builder were timed on seed 1 only after their last changes. With the latency
  monitor's tag the profile buffer misses on all three seeds (97.39, 97.91 and 95.17 MHz, against
  100.69 on seed 1 for the same flow on commit 7ac2a4e), on the parser's segment-table path into
  `tbl_entry`, which the tag does not touch, so the loss is in placement and logic mapping
  (`runs/ooc_monitor.md`). The reorder engine with the start stamp reaches 100.62 MHz on seed 2;
  seeds 1 and 3 were not run again. The read DMA, builder and framer were not timed again.
- **The reorder engine's release timing differs from its pipeline model by one release.** The model
  (three-entry queue, `rel_ready` high only while all three are free) passes, but the top-level bench
  saw a fourth release arrive after `rel_ready` fell, so the RTL decides one release more on a stale
  `rel_ready` than the model does. The read DMA keeps four entries and raises `rel_ready` only when
  empty, which covers the RTL as it is; the cycle the RTL adds has not been found and put into the model.
- **Utilization above the requirements' estimates** (which we neither pad nor cut to): 58,530 packed logic cells against about 50,600 LUTs, and
  168 block RAMs against 130. The descriptor RAM takes 28 block RAMs (63-bit slots), the maps 16 per
  channel, and each profile buffer 36. The field upgrade's tenth would bring the logic to about 77%.
- **Other weaknesses found in the benches and runs:** the egress unit bench did not catch the abort-pacing
  bug that the top-level reset_sram scenario found (its SRAM reset cuts one channel only); the RX
  reset scenarios place their first-cycle frame from release times measured on this bench, so a change
  that moves a reset release needs them measured again; the board reset is not played in mid-traffic;
  the netlist smoke test checks only at the pins; the block RAM model's collision rules and narrow
  modes were not compared with a vendor model; the SRAM reset may abort a packet whose reads had all
  returned; a read-data word requested before an SRAM flush and delivered after it would stall both
  channels, which nothing in the SRAM port can produce but no check watches.
- **Repeated code:** three unit benches carry their own simulation models of ECP5 I/O primitives
  beside `tb/prims`, and the SRAM and framer units keep their own FIFO and synchronizer copies beside
  `rtl/common/afifo.sv` and `rtl/sync_bit.sv`.
- **Architecture changes without a second independent review:** the latency monitor's start stamp (a
  per-pseudowire floor in the reorder engine, which replaces the arrival in the packet header beat, so
  the builder's queue times now count from it), its frame records from the builder and the codeword
  departures in the framer's status word, the descriptor's fragment fields, the
  fragment records in the read DMA, page reservation before a read, the credit re-base on a confirmed
  ASIC flush, the per-unit register stages on the register bus, and the global lines for the core and
  SRAM bank resets were decided in the design and checked by its benches only.
- **Assumed figures** in the interface budgets (SRAM data sheet and board, PHY delay mode and the
  RGMII capture at `DATA_DELAY` 0, ASIC receive window and buffer depth, the ASIC's return jitter,
  the SPI host's timing, routing and pad delays of the SPI and MDIO pins) are marked as assumed in
  their sections and unmeasured. No run record keeps nextpnr's routed I/O delays.
- **Drive strength of the 2.5 V outputs is unknown.** nextpnr sets no drive on 2.5 V pins, and the
  bitstream holds none of the drive values that the Trellis database names (pin and bank plan).
