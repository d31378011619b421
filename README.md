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
`tests/faults.tsv`. It also compares the constraints and the floorplan tables with release 1.0's
(`make frozen`) and the logic in each floorplan region with release 1.0's netlist (`make regions`),
each with its planted faults (the floorplan's Frozen tables section). It ends with a line
`N passed, N failed`. A failure listed in `tests/known_misses.tsv`
still counts as failed but does not fail the run; any other failure does, and so does a listed miss that
starts to pass.

## Full-size targets

```
make full        # everything a release needs, from a clean checkout
make pnr SEED=2  # one place and route of the whole image
make ooc UNIT=reorder
make model       # the Murphi models (needs the rumur package)
```

`make full` places and routes four seeds side by side, checks timing on each, the frozen constraints and
floorplan tables, the logic in each region, the pins, the out-of-context targets and every clock crossing
against the routed delays, draws the placement, runs the full-rate scenarios, coverage, the netlist smoke
test and the Icarus four-state run, and packs the bitstream. It starts from an empty `build/` and runs
every stage in the checkout. Once synthesis is done, the seeds, full rate, coverage, the Icarus runs
and the netlist test run side by side on about 15 cores. We expect 45 to 70 minutes on this machine
when it runs alone, set by synthesis (4 to 10 minutes), the slowest seed (30 to 55 minutes in
`runs/full_pnr.md`) and the routed checks and bitstream (a few minutes). The other stages finish
earlier: in a fresh clone, full rate took 4 minutes, and the netlist test and both Icarus runs took
29 minutes side by side, while coverage took 21.5 minutes in `runs/coverage.md`. The whole target
has not been run this way yet.

`make pnr` places with the floorplan of `flow/floorplan.py`, and `make depth` lists the deepest logic of
the synthesized netlist, since nextpnr names no path before routing. `build/` holds every product. Each
stage is redone when the content of its inputs changes.

## Status

Release 1.0 is commit a536291. `make full` ran from a clean checkout of it (`runs/release.md`),
with the synthesis and the four place-and-route runs taken from runs 26 and 27, whose inputs have the
same content keys. Every check of the release passes there: every clock met, setup and hold, on the
committed seed 2 and on seeds 3 and 4, the routed crossing bounds, the pins, full rate, line
coverage, the netlist smoke test, the four-state Icarus run and the packed bitstream (never
committed). The commits after a536291 add documents and run records only. Figures name the run
record they come from, and each record names its commit.

CI on commit 8aa2ef6 (`.ci/run` from a fresh clone with an empty HOME) printed `92 passed, 0 failed`
in 15 minutes 28 seconds on this 15-core machine, beside the release's own runs.

### Met

- Every unit of the requirements is built at full size and count: four RGMII links with DEPI parsers
  and 8 KB link FIFOs, the 64-entry session table, both SRAM bank controllers in lockstep with the
  weighted arbiter and retired-write counts, the reorder engine with 8,192 descriptors for 64
  pseudowires, the read DMA with fragment records, both profile buffers with 64 KB pools and 16
  queues, both codeword builders with 16 maps each, both ASIC link framers, the SPI register port,
  and the latency monitor with 64 per-pseudowire entries (frames, minimum, maximum, sum and count
  over a threshold) readable and clearable at 0x9000 to 0x9805.
- Timing closure (`runs/full_pnr.md`, run 27, the release's flow with router2's timing-driven ripup):
  the committed seed 2 and seeds 3 and 4 meet every clock, setup and hold; seed 1 misses sram_clk by
  0.023 ns. On seed 2: core_clk 75.76 MHz, sram_clk 155.62, gtx_clk 144.97, link_sclk[0] and [1]
  139.51 and 151.35, rgmii_rxc[0] to [3] 151.86, 160.75, 164.69 and 140.17. Utilization on seed 2:
  60,476 logic cells with carry and RAM (72.3%), 38,755 flip-flops (46.3%), 177 of 208 block RAMs,
  all four PLLs and 197 I/O. Every pin clock has met on every seed since run 23.
- Out of context, a third above each clock on seeds 1, 2 and 3 (MHz):

  | Unit | Target | Seed 1 | Seed 2 | Seed 3 | Record |
  |---|---|---|---|---|---|
  | reorder engine (head pick in three stages) | 100 | 113.55 | 112.57 | 113.24 | `runs/ooc_reorder.md` |
  | read DMA | 100 | 122.50 | 112.75 | 118.96 | `runs/ooc_egress.md` |
  | profile buffer (registered page take, fill table) | 100 | 118.62 | 115.10 | 113.83 | `runs/ooc_profile_buffer.md` |
  | latency monitor (with the histograms) | 100 | 114.61 | 107.67 | 116.65 | `runs/ooc_monitor.md` |
  | write DMA (pipelined scanner, write ring) | 100 | 143.27 | 142.61 | 150.24 | `runs/ooc_ingress.md` |
  | link receive logic, rgmii_rxc (common structures) | 166 | 203.42 | 199.08 | 209.07 | `runs/ooc_ingress.md` |
  | framer, link_sclk (kept reset register) | 166 | 179.82 | 183.02 | 173.76 | `runs/ooc_framer.md` |
  | SRAM controller, sram_clk (four read pointer copies) | 177.78 | 221.34 | 216.17 | 192.90 | `runs/ooc_sram.md` |
  | codeword builder (candidates reset to their slot) | 100 | 126.84 | 119.57 | 113.90 | `runs/ooc_builder.md` |

- Every clock crossing of the netlist is a listed structure (`make crossings`), and every related
  clock crossing is bounded in the routed delays of the release's seed 2 (`runs/release.md`); the
  Crossings section gives each bound. The SRAM port builds its crossings from the common FIFO and
  synchronizer (`make structures`).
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
  channel at once stay below 50 us (44.9 us at worst, four profiles with 256-byte payloads). On the
  release those two mixes reach 42.9 and 39.6 us at worst.
- Full rate, from the release's clean checkout: all four links at 2.8 Gb/s for 2 ms, with and
  without a 100 us burst and with the SRAM at full and at 70% efficiency, deliver 1.385 to 1.427 Gb/s
  a channel with every frame checked, no PAUSE and no drop (`runs/full_rate.md`, `runs/release.md`).
- The 29 scenarios of the CI list cover 93.2% of the RTL's lines against the 90% target, on the
  release's clean checkout (`runs/release.md`).
- The smoke scenario passes on the synthesized netlist of the release (348 checks), and in Icarus
  with four-state values (349 checks, no unknown control output from the first ID read on), where a
  planted unknown LED fails as it must (`runs/icarus.md`, `runs/release.md`). The four-state check
  after reset (xcheck) passes in CI.
- The design review's rows each have their cover: the plan's findings, the review of the built
  design (V1 to V12) and the review of the architecture changes (A1 to A5), whose two serious faults
  (a read that cleared a monitor entry, a low quota that stopped a channel) are fixed and tested.

### Open

The known issues, each with its reason:

- **Thin timing margins, and one seed of four short.** The release closes with 0.133 ns of slack on
  core_clk (seed 2), and seed 1 misses sram_clk by 0.023 ns in run 27, on the SRAM write FIFO's read
  address to its LUT RAM in the far corner of the SRAM port's region and back (6.65 ns of routing).
  Without the router's timing-driven ripup (run 26) seed 1 also missed core_clk and rgmii_rxc[3],
  the latter because link 3's reset synchronizer was placed 57 rows from its domain, and seed 4
  missed link_sclk[0] by 0.018 ns. The reset synchronizers are not in the floorplan. On release 1.0
  the reorder engine's head pick (thirteen LUTs, 101 to 106 MHz out of context) and profile buffer 1's
  page allocation into its spare page logic were the deepest core_clk paths. The uncommitted working
  tree registers the pick's issue checks in a third pick cycle and the profile buffer's page take
  (112.6 to 113.6 and 113.8 to 118.6 MHz out of context), but the pick's search is still eight LUTs
  and the full device has not been placed and routed with these changes. The committed seed was
  moved from 1 to 2 after runs 26 and 27 had run all four; a later netlist may need it chosen again.
- **Latency above 50 us** in the specification's recorded conflict, which the map-rate model shows to
  be wider than the sixteen-profile case: on the map that carries exactly 1.4 Gb/s two or more loaded
  profiles miss (47.0 to 58.5 us with two, 78.6 to 94.3 us with four), sixteen profiles at 1.4 Gb/s
  with 256-byte payloads reach 99.1 us at best (the capacity's limit is 57.8 us in steady state), and
  a 100 us burst above a channel's capacity reached 52.0 us. Four profiles with 256-byte payloads
  meet 50 us but exceed the Codeword builder section's bound of 39.8 us (up to 44.9 us, 42.9 on the
  release), because a
  frame can wait behind several closing codewords of the other profiles, which the bound does not
  count.
- **Latency runs before the release's RTL.** The map-rate latency runs of commit 759a411 met a fault
  in the profile buffer (a header read racing its commit), which commit ba1deb0 fixed together with a
  second one found while reproducing it (`doc/design_review.rst`, V11 and V12). The seven spoiled
  runs were repeated on ba1deb0 and pass; the other rows of the table were not all repeated there, and
  `runs/latency.md` names the commit of each row. The pipeline stages added for timing since then
  (write DMA, monitor, session table, scheduler limits) add a few core cycles to a frame's path.
  On the release only the two tightest mixes outside the conflict were run again (three seeds each,
  42.9 and 39.6 us at worst, `runs/latency.md`); the other rows were not.
- **The structure check covers the SRAM port only.** The DEPI receivers keep their own time-base
  synchronizer (64 first stages over the four links), which `flow/check_structures.py` reports over
  the whole design.
- **Utilization above the requirements' estimates**, which we neither pad nor cut to: 60,476 logic
  cells on the release's seed 2 (about 58,000 LUT4 in run 20's count) against 50,600, and 177 block
  RAMs against 130; the latency monitor takes 6 against 4, and the session table's host copies 3 since
  their reads were registered. The field upgrade's tenth would bring the logic cells to about 80%.
- **Weaknesses found in the benches and runs:** the RX reset scenarios place their first-cycle frame
  from release times measured on this bench; the netlist smoke test checks only at the pins; the
  block RAM model's collision rules and narrow modes were not compared with a vendor model; the
  monitor bench cannot reach the counters' saturation; the fill threshold's margin (14.40 us against
  the 14.5 us that stuffing needs) rests on one measurement; the 63 FIFO RAM reads, 42 asynchronous
  resets and 10 gearing cells have no routed bound, by the Crossings section's own rules; Icarus may
  mis-simulate constructs that `smoke_short` does not reach (it miscompiled one in the read DMA), and
  registers never written may still read unknown there; the SPI port's read-ahead drives an
  unrequested word's bit on MISO after the last bit of each read frame, until CS_n rises.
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
