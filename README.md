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
make pnr SEED=2  # one place and route of the whole image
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

Figures name the run record they come from, and each record names its commit. CI on commit
038b92f (`.ci/run` from a fresh clone with an empty HOME) printed `92 passed, 0 failed` in 13 minutes
29 seconds on this 15-core machine. The commits after it change the Icarus form of one bench task
(checked with the top-level monitor checks) and documents. The RTL has not changed since commit
87058df, from whose clean checkout the full-size runs below were made.

The release bar is not met: every clock closes on some seed of run 20, but no seed closes them all,
so there is no bitstream and no release tag.

### Met

- Every unit of the requirements is built at full size and count: four RGMII links with DEPI parsers
  and 8 KB link FIFOs, the 64-entry session table, both SRAM bank controllers in lockstep with the
  weighted arbiter and retired-write counts, the reorder engine with 8,192 descriptors for 64
  pseudowires, the read DMA with fragment records, both profile buffers with 64 KB pools and 16
  queues, both codeword builders with 16 maps each, both ASIC link framers, the SPI register port,
  and the latency monitor with 64 per-pseudowire entries (frames, minimum, maximum, sum and count
  over a threshold) readable and clearable at 0x9000 to 0x9805.
- The full image places and routes with no hold violation on every seed that finished in runs 10 to
  20 (`runs/full_pnr.md`). Run 20 (`make full-pnr` from a clean checkout of commit 87058df, seeds 1
  to 4): 58,341 LUT4 (69%), 61,608 logic cells with carry and RAM (73%), 38,893 flip-flops (46%), 174
  of 208 block RAMs, all four PLLs and 197 I/O. Every clock closes on at least one seed: core_clk on
  seeds 1 and 3 (75.17 and 78.00 MHz), sram_clk on 2, 3 and 4, gtx_clk, link_sclk[1] and rgmii_rxc[0]
  to [2] on all four, link_sclk[0] on 1 and 2, rgmii_rxc[3] on 2 and 3. Seed 3 misses only
  link_sclk[0], by 0.30 ns.
- Out of context, a third above each clock on seeds 1, 2 and 3 (MHz):

  | Unit | Target | Seed 1 | Seed 2 | Seed 3 | Record |
  |---|---|---|---|---|---|
  | reorder engine (floor table) | 100 | 101.38 | 103.93 | 105.98 | `runs/ooc_reorder.md` |
  | read DMA | 100 | 122.50 | 112.75 | 118.96 | `runs/ooc_egress.md` |
  | profile buffer (tag and corruption fixes) | 100 | 113.84 | 114.72 | 116.93 | `runs/ooc_profile_buffer.md` |
  | latency monitor (head departure register) | 100 | 125.34 | 124.80 | 125.00 | `runs/ooc_monitor.md` |
  | write DMA (pipelined scanner, write ring) | 100 | 143.27 | 142.61 | 150.24 | `runs/ooc_ingress.md` |
  | link receive logic, rgmii_rxc | 166 | 211.64 | 197.75 | 199.60 | `runs/ooc_ingress.md` |
  | framer, link_sclk | 166 | 169.15 | 177.30 | 179.08 | `runs/ooc_framer.md` |
  | SRAM controller, sram_clk | 177.78 | 218.20 | 215.80 | 209.25 | `runs/ooc_sram.md` |
  | codeword builder (scheduler limits registered) | 100 | 119.62 | 124.32 | 122.65 | `runs/ooc_builder.md` |

- Every clock crossing of the netlist is a listed structure (`make crossings`), and every related
  clock crossing is bounded in the routed delays of runs 17, 19 and 20 (`runs/crossings.md`, and
  run 20's seeds 1 and 3 in `runs/full_pnr.md`); the
  Crossings section gives each bound and its routed figure. The SRAM port builds its crossings from
  the common FIFO and synchronizer (`make structures`).
- The clock constraints are checked against the specification's clock plan, and the timing report
  judges each routed clock against the plan, so a lowered FREQUENCY line cannot pass a slow image
  (`make clock-table`, planted fault F11).
- Every port has its pin, bank and I/O standard, checked against the pin and bank plan
  (`flow/pin_check.py`). The hand-off documents are the pin and bank plan, the clock and reset plan
  and the floorplan.
- Both Murphi models pass, the pipeline model now also with releases of other pseudowires into a
  channel's queue in back-to-back cycles, and a broken copy of each fails (`runs/model.md`). The
  release queue rule (four entries a channel, `rel_ready` only while empty) is one statement in the
  reorder engine's Release port section.
- The top-level bench passes its 29 short scenarios against the reference model, among them a
  reset of each of the nine clock domains and of the whole board in mid-traffic with an access in the
  first cycle after it, a link 0 reset that leaves channel 1's codewords unchanged, the latency
  monitor against the bench's own figures, monitor reads that must not disturb the entries, a monitor
  read in the first cycle after a core reset, and the ASIC model's map rate. Each unit bench, the
  monitor's written from its specification, fails on its planted inputs.
- Latency on the map-rate ASIC model, three seeds a mix (`runs/latency.md`, commits 759a411 and
  ba1deb0): every mix at 0.5 Gb/s, every mix of 1 to 16 profiles at 1.4 Gb/s with 1,460-byte payloads
  and of 1, 2 and 4 profiles with 256-byte payloads on the densest map, and four profiles on each
  channel at once stay below 50 us (44.9 us at worst, four profiles with 256-byte payloads).
- Full rate, from a clean checkout of commit 87058df: all four links at 2.8 Gb/s for 2 ms, with and
  without a 100 us burst and with the SRAM at full and at 70% efficiency, deliver 1.384 to 1.427 Gb/s
  a channel with every frame checked, no PAUSE and no drop (`runs/full_rate.md`).
- The 29 scenarios of the CI list cover 93.5% of the RTL's lines against the 90% target, on a clean
  checkout of commit 87058df (`runs/coverage.md`).
- The smoke scenario passes on the synthesized netlist of commit 87058df (348 checks,
  `runs/netlist_smoke.md`), and the four-state Icarus run shows no unknown control output after reset
  (CI's xcheck).
- The design review's rows each have their cover: the plan's findings, the review of the built
  design (V1 to V12) and the review of the architecture changes (A1 to A5), whose two serious faults
  (a read that cleared a monitor entry, a low quota that stopped a channel) are fixed and tested.

### Open

The known issues, each with its reason:

- **No seed closes every clock** (run 20, commit 87058df). Seed 3 misses only link_sclk[0]
  (120.53 MHz), seed 1 misses sram_clk (128.06) and rgmii_rxc[3] (117.95), and seeds 2 and 4 miss
  core_clk (68.56, 70.62) and, on seed 4, link_sclk[0] and rgmii_rxc[3]. The fast-clock misses are
  FIFO memories that the placer left far from their pin-side logic (the framer and link FIFOs' block
  RAMs, the SRAM write FIFO's LUT RAM), because the floorplan constrained only slices; the core_clk
  misses are 13 ns routes in the write DMA and builder 0's scheduler. core_clk moved from 57.5 MHz
  (run 10) to 78.00 MHz by area, logic depth, register stages, reset and time-base lines, the
  floorplan, and pipelining the profile buffers, read DMA, reorder engine and monitor. Run 21 placed
  the same RTL with those block RAMs constrained to their regions (commit 76fb716): link_sclk[0] then
  closes on all four seeds and seed 3 closes every pin clock, but core_clk falls to 61.4 to 70.7 MHz,
  limited by the write DMA's scan path (12.6 to 14.8 ns of routing) once the link FIFOs' RAMs are held
  at the left edge. `make pnr` uses run 21's floorplan.
- **Latency above 50 us** in the specification's recorded conflict, which the map-rate model shows to
  be wider than the sixteen-profile case: on the map that carries exactly 1.4 Gb/s two or more loaded
  profiles miss (47.0 to 58.5 us with two, 78.6 to 94.3 us with four), sixteen profiles at 1.4 Gb/s
  with 256-byte payloads reach 99.1 us at best (the capacity's limit is 57.8 us in steady state), and
  a 100 us burst above a channel's capacity reached 52.0 us. Four profiles with 256-byte payloads
  meet 50 us but exceed the Codeword builder section's bound of 39.8 us (41.6 and 44.9 us), because a
  frame can wait behind several closing codewords of the other profiles, which the bound does not
  count.
- **Latency runs before the profile buffer's corruption fixes.** The map-rate latency runs of commit
  759a411 met a fault in the profile buffer (a header read racing its commit), which commit ba1deb0
  fixed together with a second one found while reproducing it (`doc/design_review.rst`, V11 and V12).
  The seven spoiled runs were repeated on ba1deb0 and pass; the other rows of the table were not all
  repeated there, and `runs/latency.md` names the commit of each row.
- **The Icarus smoke run of the whole top (`make full-icarus`) has no result from a clean checkout.**
  It passes on commit 4dc9254 with the bench and RTL changes of `runs/icarus.md` in the working tree
  (349 checks, no unknown control output, 1,344 s), and the planted unknown fails as it must. Those
  changes replace `$isunknown`, which reported known outputs in Icarus, give three arrays that had no
  start value their configuration zeros, and work around an Icarus fault in the read DMA's fragment
  record. The four-state check after reset (xcheck) passes in CI.
- **The structure check covers the SRAM port only.** The DEPI receivers keep their own time-base
  synchronizer (64 first stages over the four links), which `flow/check_structures.py` reports over
  the whole design.
- **Utilization above the requirements' estimates**, which we neither pad nor cut to: about 58,000
  LUT4 against 50,600, and 174 block RAMs against 130; the latency monitor takes 6 against 4. The
  field upgrade's tenth would bring the logic cells to about 80%.
- **Weaknesses found in the benches and runs:** the RX reset scenarios place their first-cycle frame
  from release times measured on this bench; the netlist smoke test checks only at the pins; the
  block RAM model's collision rules and narrow modes were not compared with a vendor model; the
  monitor bench cannot reach the counters' saturation; the fill threshold's margin (14.40 us against
  the 14.5 us that stuffing needs) rests on one measurement; the 63 FIFO RAM reads, 42 asynchronous
  resets and 10 gearing cells have no routed bound, by the Crossings section's own rules; the
  builder's out-of-context seed 1 stalled in the static placer's legalisation.
- **Logic that synthesis may share between the two builders.** After the framers were taken apart,
  the synthesized netlist still names a register of channel 1's builder (`chan_down`) as a driver of
  five cells named in channel 0's scheduler. Yosys's names after merging do not show which unit a
  cell serves, and this was not followed further.
- **The independent review of the architecture changes stopped at two serious faults**, both fixed,
  and four minor findings; it did not reach five.
- **Assumed figures** in the interface budgets (SRAM data sheet and board, PHY delay mode and the
  RGMII capture at `DATA_DELAY` 0, ASIC receive window and buffer depth, the ASIC's return jitter,
  the SPI host's timing, routing and pad delays of the SPI and MDIO pins) are marked as assumed and
  unmeasured. nextpnr reports no I/O figure for these pins.
- **Drive strength of the 2.5 V outputs is unknown.** nextpnr sets no drive on 2.5 V pins, and the
  bitstream holds none of the drive values that the Trellis database names (pin and bank plan).
