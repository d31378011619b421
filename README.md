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
| `formal/` | the two Murphi models of the reorder engine and the Gray code proofs of the crossings |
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
`tests/faults.tsv`. On the netlist it checks the structure of every crossing (`make structures`), with
the Gray code proofs of `make gray`, and that no chain of cells joins the two channels (`make channels`),
and that no asynchronous clear asserted from another clock leaves a register of its domain that
samples the cleared ones running (`make resets`), each with planted faults that must fail. It also
compares the constraints and the floorplan tables with release 1.0's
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

`make full` places and routes four seeds side by side, checks timing on each and the 0.3 ns setup margin
of every clock on every seed (`make full-margin`, with a table of each clock's slack by seed), the
frozen constraints and
floorplan tables, the logic in each region, the pins, the out-of-context targets and every clock crossing
against the routed delays, draws the placement, runs the full-rate scenarios, coverage, the netlist smoke
test and the Icarus four-state run, and packs the bitstream. It starts from an empty `build/` and runs
every stage in the checkout. Once synthesis is done, the seeds, full rate, coverage, the Icarus runs
and the netlist test run side by side on about 15 cores. Release 1.6's run took 45 minutes on this
machine with the CI run and the latency table sharing it (`runs/release.md`), set by synthesis, the
slowest seed and the Icarus smoke run beside them. The latency table of `runs/latency.md` is
not part of it.

`make pnr` places with the floorplan of `flow/floorplan.py`, and `make depth` lists the deepest logic of
the synthesized netlist, since nextpnr names no path before routing. `build/` holds every product. Each
stage is redone when the content of its inputs changes.

## Status

Release 1.6 is commit 5f3bc85. It mends a fault of release 1.5 (design review row D9,
`runs/core_reset_event.md`): the parser's counter event, which release 1.5 keeps through a reset of
the RX domain, also survived a core reset when RXC stopped in the cycle between the event's raise
and its crossing, and was counted after the reset when RXC returned. The core now takes a link's
RX events only once `rx_stopped` has fallen after its reset; the parser is held until then. A new
ingress bench case stops RXC at each of the 25 cycles after a frame's end across a core reset; it
fails on release 1.5's RTL and passes now, and release 1.5's RX reset case still passes. The pins,
clock constraints and floorplan tables are release 1.0's, unchanged and checked in CI, and the
image was placed and routed anew, so no engineering change order or patch script belongs to this
release. `make full` ran in a fresh clone of 5f3bc85 with an empty build folder, every stage in
that clone (`runs/release.md`): all four seeds meet every clock, setup and hold, which is the
requirements' release bar, and every other check of the release bar passes. The 0.3 ns margin is
met on one seed of four (Open, below).

Release 1.5 is commit 1154dcf, with a PAUSE frame counted once its last FCS byte is in the output
registers (row D7) and the parser's waiting event kept through the RX reset (row D8). Release 1.4
is commit ee5a91b, with the framer handshakes keeping each word four cycles (row D6) and each
symbol's descriptor queued at the pick of its first codeword, and the review of those changes (rows
E1 to E9). Release 1.3 is commit 34c87a5, release 1.2 commit 6a6c1ac, release 1.1 commit ef2c4dd
and release 1.0 commit a536291 (`runs/release.md`). Figures name the run record they come from, and
each record names its commit.

CI on commit 5f3bc85 (`.ci/run` from a fresh clone with an empty HOME) printed `171 passed, 0
failed` in 16 minutes 50 seconds, beside the release run, and on 1e8fe4d, which records the
release, `171 passed, 0 failed` in 13 minutes 19 seconds. Later commits change the README only.
The figures in this README come from release 1.6's records named beside them, except where an item
names another release. The known misses list is empty.

### Met

- Every unit of the requirements is built at full size and count: four RGMII links with DEPI parsers
  and 8 KB link FIFOs, the 64-entry session table, both SRAM bank controllers in lockstep with the
  weighted arbiter and retired-write counts, the reorder engine with 8,192 descriptors for 64
  pseudowires, the read DMA with fragment records, both profile buffers with 64 KB pools and 16
  queues, both codeword builders with 16 maps each, both ASIC link framers, the SPI register port,
  and the latency monitor with 64 per-pseudowire entries (frames, minimum, maximum, sum and count
  over a threshold) readable and clearable at 0x9000 to 0x9805.
- The field upgrade: a latency histogram for each pseudowire, 16 bins of 32-bit saturating counts
  in two banks of block RAM, one live and one holding the last capture, which the entry's CLEAR
  takes in its own pick cycle; 15 host bounds (BOUND0 to BOUND14 at 0x9808 to 0x9816, clamped to
  32,766 us) and the captured bins at 0x9400 to 0x97FF (Histograms section of the monitor's
  specification, register map and request-ordering rows). The unit bench written from the
  specification (`tb/monitor/tb_histogram.sv`) passes with five planted faults caught (H1, H2, H4,
  a forwarding miss, a wrapping count), and the top-level scenarios compare the bins read over SPI
  with the bench's own latencies (`runs/histograms_top.md`).
- The upgrade's growth over release 1.0, on seed 2 of each (`runs/growth.md`, `runs/release.md`):
  release 1.6 has 65,489 logic cells and 180 block RAMs against release 1.0's 60,476 and 177, so
  it grows by 5,013 logic cells and 3 block RAMs, inside the requirements' tenth of 5,060 LUTs and
  13 block RAMs. Release 1.2 had grown by 5,447 and release 1.3 by 4,934; the monitor's host and
  count logic was trimmed and its two entry updates made one, and the cover window's terms and sums
  were narrowed to the cap's 11 bits, which more than paid for the about 640 cells of release 1.3's
  mends.
- Timing closure on release 1.6 (`runs/release.md`, run 45 of `runs/full_pnr.md`): all four seeds
  meet every clock, setup and hold, above the requirements' bar of the committed seed and one
  other. On the committed seed 2: core_clk 78.09 MHz (0.528 ns of slack), sram_clk 149.84 (0.826
  ns), gtx_clk 159.64, link_sclk[0] and [1] 126.01 (0.064 ns) and 148.02, rgmii_rxc[0] to [3]
  154.04, 158.38, 128.40 (0.212 ns) and 168.52. Utilization on seed 2: 65,489 logic cells with
  carry and RAM (78.3%), 41,422 flip-flops (49.5%), 180 of 208 block RAMs, all four PLLs and 197
  I/O. Seed 1 keeps the 0.3 ns margin on every clock. Release 1.5 met every clock on seeds 1, 2
  and 3 (run 44), and earlier releases' figures are in `runs/release.md`.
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
  | framer at release 1.1, link_sclk (return check in two stages, 05105f2) | 166 | 181.19 | 198.26 | 188.89 | `runs/ooc_framer.md` |
  | SRAM controller, sram_clk (four read pointer copies) | 177.78 | 221.34 | 216.17 | 192.90 | `runs/ooc_sram.md` |
  | SRAM controller at release 1.1, sram_clk (both heads' addresses registered) | 177.78 | 193.50 | 181.59 | 204.54 | `runs/ooc_sram.md` |
  | codeword builder (candidates reset to their slot) | 100 | 126.84 | 119.57 | 113.90 | `runs/ooc_builder.md` |
  | codeword builder at release 1.1 (short count by span, 05105f2) | 100 | 117.12 | 112.84 | 106.54 | `runs/ooc_builder.md` |
  | codeword builder at release 1.2 (cover window, 791cfd3) | 100 | 113.46 | 115.21 | 114.08 | `runs/ooc_builder.md` |
  | write DMA at release 1.2 (queue slot written at every end word, scanner compare staged) | 100 | 169.81 | 177.24 | 168.89 | `runs/ooc_ingress.md` |
  | SRAM controller at release 1.2, sram_clk (throttle in a sync_word) | 177.78 | 218.10 | 206.53 | 178.19 | `runs/ooc_sram.md` |
  | latency monitor at release 1.2 (bin path staged, forwarded entry kept apart) | 100 | 120.61 | 123.23 | 117.84 | `runs/ooc_monitor.md` |
  | profile buffer at release 1.2 (new counts registered once more) | 100 | 119.69 | 113.25 | 114.82 | `runs/ooc_profile_buffer.md` |
  | link receive logic at release 1.2, rgmii_rxc (registered frame flags, dfa73f3) | 166 | 205.68 | 203.21 | 199.64 | `runs/ooc_ingress.md` |
  | codeword builder at release 1.3 (read-in limit, window narrowed, 35f140e) | 100 | 113.78 | 105.14 | stopped in placement | `runs/ooc_builder.md` |
  | profile buffer at release 1.3 (read-in limit, 35f140e) | 100 | 118.13 | 121.14 | 119.70 | `runs/ooc_profile_buffer.md` |
  | latency monitor at release 1.3 (one entry update, 49c08f4) | 100 | 107.56 | 114.35 | 109.21 | `runs/ooc_monitor.md` |
  | codeword builder at release 1.4 (descriptor queued at the pick, ee5a91b) | 100 | 115.81 | 116.78 | 118.43 | `runs/ooc_builder.md` |
  | framer, link_sclk (handshake words kept four cycles, d48435f) | 166 | 184.40 | 185.63 | 188.08 | `runs/ooc_framer.md` |

- Every clock crossing of the netlist is a listed structure (`make crossings`), and every related
  clock crossing is bounded in the routed delays of the release's seed 2 (`runs/release.md`); the
  Crossings section gives each bound. `make structures` checks each crossing's structure in the
  netlist itself: a first stage fed straight from one source register and loading only its second
  stage, buses only from registers that `make gray` proves by k-induction change one bit per clock
  (FIFO pointers, request phases and reset echoes, retired counts and each link's Gray copy of the
  time base), and FIFO RAM reads only behind their own proven write pointer. All 1,366 crossing
  cells of release 1.6 pass, and planted faults fail: a LUT ahead of a first stage inside the
  synchronizer's own file (structures-lut-bad), a second load on a first stage
  (structures-load-bad), an in-place synchronizer (structures-bad), binary FIFO pointers
  (gray-bad) and an echo that loads the far phase whole (gray-echo-bad). The check refused 96
  first stages of release 1.1, now fixed: the time base is reset by the board reset alone, the
  FIFO reset echo steps one phase a clock, the SRAM throttle crosses in a `sync_word` and the link
  FIFOs' stop acknowledge is formed on the reading side (design review rows C1 and C2).
- The pins, clock constraints and floorplan tables are release 1.0's: `make frozen` compares their
  digests with the release's and fails on a planted edit of either file, and `make regions` checks
  that each region holds the same logic, with the changes inside a region listed with their reasons
  in `flow/region_changes.tsv` (the floorplan's Frozen tables section).
- No chain of cells in the netlist leads from one channel's builder, framer or profile buffer into
  the other's, apart from the register bus's answer registers, the shared read DMA, clocks and
  reset synchronizer outputs (`make channels`, which follows every net, with a planted register
  wire between the channels and a planted wire between two LUTs named after no channel, both of
  which must fail and name the planted cells; design review row C3). A loss of ASIC 1's symbol timing and a reset of link domain 1 in mid-traffic
  leave channel 0's codewords and descriptors identical to the same runs without them, as a link 0
  reset does for channel 1.
- No asynchronous clear asserted from another clock leaves a register of its domain that samples
  the cleared registers running (`make resets`, 18 clears on release 1.6, with a planted event clear
  that must fail and 17 unit tests; design review row D3). The framer's crossing resets are
  registers of their own side, set at once by their own reset and at an edge by the framer FIFO's
  hold, so a link reset drops `timing_locked` in the core from the fourth or fifth core edge. Each
  framer handshake keeps a taken word four cycles and drops it if that hold rises, so a far reset
  that clears a word's hold under its load changes nothing on the other side:
  `bench-framer-far-reset` sweeps each domain's reset alone 450 times across both handshakes, a
  return message and a codeword burst, failed 16 checks on release 1.3's RTL and passes 111 now, and
  a copy whose next word comes before a kept one leaves must fail (design review row D6,
  `runs/far_reset.md`).
- MISO is released while CS_n is high, on the same pin and I/O standard, shown in the four-state
  Icarus check with a planted always-driven MISO that fails, and in the pin and bank plan.
- The clock constraints are checked against the specification's clock plan, and the timing report
  judges each routed clock against the plan, so a lowered FREQUENCY line cannot pass a slow image
  (`make clock-table`, planted fault F11).
- Every port has its pin, bank and I/O standard, checked against the pin and bank plan
  (`flow/pin_check.py`). The hand-off documents are the pin and bank plan, the clock and reset plan
  and the floorplan.
- Both Murphi models pass, the pipeline model now also with the three-cycle head pick and with
  releases of other pseudowires into a channel's queue in back-to-back cycles, and a broken copy of
  each fails (`runs/model.md`). The
  release queue rule (four entries a channel, `rel_ready` only while empty) is one statement in the
  reorder engine's Release port section.
- The top-level bench passes its 39 short scenarios of the coverage list against the reference
  model, among them a reset of each of the nine clock domains and of the whole board in mid-traffic
  with an access in the first cycle after it, link resets and a timing loss that leave the other
  channel unchanged, the latency monitor against the bench's own figures, monitor reads that must not
  disturb the entries, reads in the first cycle after a core reset, the histogram captures, CLEAR_ALL,
  bound changes and a sweep of all 64 histograms, the histograms across a core reset (every bin
  empty after it, the frames after it in exactly the later captures, with three planted rows that
  must fail; design review row C4), the ASIC model's map rate, the LEDs while the board reset is
  held (`board_reset_held`) and a backlog of 6-byte frames on 3.2 us symbols with every descriptor
  on time (`short_frames_6`), which `in_order_four_links` and `asic_map_rate` now require too, with
  planted rows of the LED and descriptor checks that must fail. Each unit bench, the monitor's written from its specification, fails
  on its planted inputs. The tests of the five defects each failed on release 1.2's RTL
  (`runs/defects.md`).
- A PAUSE frame counts in TX_PAUSE once its last FCS byte is in the output registers, and an RX
  counter event that waits out the parser's spacing is kept through the RX reset (design review
  rows D7 and D8, `runs/pause_count.md`). The ingress bench sweeps 120 gtx resets across the last
  bytes of a PAUSE frame and its gap and 113 RX resets across the ends of two close frames
  (`bench-ingress-pause-gtx-reset-gap`, `bench-ingress-rx-reset-event-gap`). On release 1.4's RTL
  they missed 54 and 20 trials, and planted copies of the old count and the old clear must fail.
- After a core reset a link's RX counters read zero until a frame arrives after it, whether or not
  its RXC ran, and a reset of the RX domain alone still keeps a frame's waiting event (design
  review row D9, `runs/core_reset_event.md`). The ingress bench stops RXC at each of the 25 cycles
  after a frame's end, one of them with the event waiting, across a core reset
  (`bench-ingress-core-reset-stopped-rxc`). On release 1.5's RTL RX_MAC read 1 at that stop, and a
  planted copy without the core's gate must fail.
- Latency on the map-rate ASIC model, every row of the table with three seeds, 78 runs on release
  1.6's commit 5f3bc85, every figure identical to releases 1.4 and 1.5 (`runs/latency.md`, Releases
  1.4 and 1.6): every mix of one to ten profiles at 1.4
  Gb/s on the densest map meets 50 us with both payloads (ten profiles 46.9 us at worst, eight with
  256-byte payloads 40.8 us), and every row that met 50 us on release 1.3 still does (44.2 us at
  worst, one profile on the exact map). Twelve profiles reach 52.8 us and sixteen 69.9 us, inside
  the Codeword builder section's estimates of 63.1 and 75.8 us. Every run passed the model's check,
  so no ASIC model ran dry, and in every run the monitor's entries and the histograms read over SPI
  match the bench's own latencies. Earlier releases' tables are in the same record.
- Full rate on release 1.6's clean checkout (`runs/release.md`): all four links at 2.8 Gb/s for 2
  ms, with and without a 100 us burst and with the SRAM at full and at 70% efficiency, deliver every
  frame checked, with no PAUSE and no drop, at 1.392 to 1.428 Gb/s a channel, as on releases 1.2 to
  1.5 (`runs/full_rate.md`). The first attempt of release 1.1 (839ace0) missed on channel 0 of the 70%
  run without a burst, at 1.3795 Gb/s against 1.38 (design review row R1).
- The 39 scenarios of the coverage list cover 93.7% of the RTL's lines (5,196 of 5,543) against the
  90% target, on release 1.6's clean checkout (`runs/release.md`).
- The smoke scenario passes on the synthesized netlist of release 1.6 (342 checks), and in Icarus
  with four-state values (343 checks, no unknown control output from the first ID read on), where a
  planted unknown LED fails as it must (`runs/icarus.md`, `runs/release.md`). The four-state check
  after reset (xcheck) passes in CI, with MISO's release.
- The design review's rows each have their cover: the plan's findings, the review of the built
  design (V1 to V12), the review of the architecture changes (A1 to A5), whose two serious faults
  (a read that cleared a monitor entry, a low quota that stopped a channel) are fixed and tested, the
  review of release 1.0 (F1 to F4), the review of the field upgrade (H1 to H4, each with a unit
  and a top-level cover), release 1.1's full-rate miss with the review of its fix (R1 to R5), and
  the placer stall (R6), whose floorplan check names the nine RAM cells on 4d9a1a2's netlist and
  whose unit test refuses a region RAM cell behind a multiplexer.
  The review of the cover window (W1 to W8) and release 1.2's rewritten checks (C1 to C4) have
  theirs too. The builder bench, written from the revised section apart from the RTL, checks the window at every shortened pick and the held span with six outstanding,
  stuffing only where the shortened codeword does not fit, the worked example, a full codeword on
  a 12-bit band where half the threshold exceeds 1,350 subcarriers, a threshold rise made the
  host's way and one in mid-traffic, and STATUS's short count. It fails on RTL copies that ignore
  the window (bench-builder-bad-window), leave its terms uncapped (bench-builder-bad-cap), cap at
  half the threshold alone (bench-builder-bad-half), take a stale winner
  (bench-builder-bad-stale), let a fill codeword leave ahead of its descriptor
  (bench-builder-bad-order), keep the descriptor queue through a loss of timing
  (bench-builder-bad-queue) or lose the descriptor of a symbol whose last subcarrier ends a codeword
  (bench-builder-bad-ending).
  Release 1.2's defects (D1 to D5) each have a test that failed on release 1.2's RTL, the far-reset
  window (D6) one that failed on release 1.3's, release 1.4's counts cut by a reset (D7 and D8) each
  one that failed on release 1.4's, release 1.5's event counted after a core reset (D9) one that
  failed on release 1.5's, the review of release 1.4's changes (E1 to E9, one
  medium and eight minor findings) has its document fixes and the covers its rows name, with E4
  left open, and the
  review of the read-in limit (L1 to L5) has its covers in the egress bench's read-in test (the
  bound at the ports for every frame length, the refund, the head left for the next command, with
  planted copies of a late limit and a missing refund) and the builder bench's checks of
  `fill_wanted` and `cmd_limit` (with planted copies of the flag on the whole held span and a
  limit at + 29).

### Open

The known issues, each with its reason:

- **The placer's legalisation order remains a trap.** nextpnr's static placer legalises a
  distributed RAM cell with no register of its own after every LUT and flip-flop pair, and it never
  moves a placed cluster, so a region whose RAM cells lack a register can stall it without a limit
  (run 34). The floorplan script now refuses such a netlist, but it checks only that rule; another
  kind of cluster that comes late into a full region would still stall until the flow's 110-minute
  limit. The heap placer legalises every seed of the stalled netlists, but its designs did not
  finish routing in 50 minutes (run 33), so the flow keeps the static placer. Run 39's seed 2
  stopped in another place: the annealing refinement after the static placer logged nothing for 17
  minutes after its tenth iteration, where other seeds finish about 33 in a few minutes, and the
  stall was not traced.
- **The cover window leaves some stuffing and is conservative on sparse maps.** At full load with
  sixteen profiles about one data codeword in eleven still goes stuffed to full length, when the
  oldest profile's shortened codeword would not fit while the held span is below the threshold.
  Sixteen profiles with 256-byte payloads reach 66.2/65.3/69.9 us on release 1.6's RTL, seed 3
  above the 68.0 us that the Codeword builder section gave before the window and below its
  corrected steady-state estimate of 75.8 us. Those figures are estimates, not bounds (design review row W4). A codeword stuffed
  only as far as the window needs cut the worst case to 55 us in a scratch model of the scheduler
  and was not built. The window counts a codeword's least span at 12 bits a subcarrier, so on a
  sparser map it asks for more bytes than the ASIC needs, and no latency run uses one (W7). The
  host must raise FILL_TIME, SUBCARRIERS or SYMBOL_PERIOD only while the channel is stopped, which
  the builder does not enforce (W2). The builder bench catches its stale-pick copy with one
  stuffed codeword of 74. The window takes about 1,350 logic cells a builder (run 37).
- **The 0.3 ns setup margin is not met.** On release 1.6 seed 1 alone keeps it on every clock
  (run 45 of `runs/full_pnr.md`). link_sclk[0] has 0.064 ns on seed 2 and 0.055 ns on seed 4, on
  framer 0's head register and timing unit (5.6 to 6.9 ns of routing); rgmii_rxc[2] has 0.212 ns on
  seed 2, from link 2's parser input register into its `data_body` register (6.5 ns of routing);
  core_clk has 0.241 ns on seed 3, through the latency monitor's bound compare into `bus_rdata`
  (11.2 ns of routing). None of these registers changed in this release; the placement moved with
  the netlist. On release 1.5 seeds 1 and 3 kept it, seed 2's sram_clk had 0.059 ns and seed 4
  missed core_clk by 0.110 ns on profile buffer 1's output FIFO input (run 44), which meets by
  1.251 ns now. On release 1.4 seed 4 alone kept it (run 43), and on release 1.3 seeds 1 and 4
  (runs 42 and 36 to 41), where link_sclk[0] missed on framer 0's skid register into the
  formatter's `gen_slot`. Release 1.2's three attempts each fixed the paths that the run before
  named (the parser and the MDIO decode; the monitor's bin path, the write DMA and the crossings;
  the profile buffer's counts, the monitor's entry copy and the parser's reset), and each time
  paths elsewhere took their place, so the margin moves by tenths of a nanosecond with placement.
  Releases 1.3 to 1.6 made no attempt of their own, and their figures moved with the netlist. A
  kept copy of the skid register near the formatter was not tried. The reorder engine's pick search
  is still eight LUTs deep (113 MHz out of context), because ABC maps its cone to the netlist's
  deepest path; only a register inside the search, which the pipeline model would have to follow,
  would bound it.
- **The reorder pipeline model's progress bound moved from 20 to 22 cycles** with the third pick
  cycle, since a head that loses its pick twice reaches W after 21 cycles; the model grew to 2.9
  million states and ran in 183 s, near the five-minute limit (`runs/model.md`).
- **The model's drop counter ranges near a channel outage are loose.** A release that a down
  channel discards is counted only in DOWN_DISCARDS, which the model did not know, so its
  first-dropped lower bounds are now lowered by the releases within 300 us of an outage. On
  `reset_core_counters` that makes every lower bound 0. ORPHANED, OVERFLOW, GAP_RECORDS,
  AGED_RECORDS and FLOW_DISABLED can lose a count the same way, and their ranges still only widen
  upward; no scenario has shown it (`runs/reset_core_counters.md`).
- **Latency above 50 us** in the specification's recorded conflict, on release 1.6's RTL with the
  same figures as release 1.4's (`runs/latency.md`, Releases 1.4 and 1.6): on the map that carries exactly 1.4 Gb/s two loaded profiles
  reach 54.3/53.2/60.7 us and four 85.7/83.1/85.9 us, twelve profiles with 256-byte payloads on the
  densest map reach 52.5/52.8/52.7 us and sixteen 66.2/65.3/69.9 us, where the Codeword builder
  section's estimate puts ten or more past 50 us, and a 100 us burst above a channel's capacity
  reaches 56.0 us on seed 1 (55.9 us on release 1.3, 51.9 us on release 1.2). Eight profiles meet
  50 us (40.8 us at worst) although the estimate gives 50.5 us, and 50 us stays their requirement.
- **Utilization above the requirements' estimates**, which we neither pad nor cut to: 65,489 logic
  cells on release 1.6's seed 2 against 50,600, and 180 block RAMs against 130; the latency monitor
  takes 10 with its histograms against the plan's 4 + 4.
- **The growth cap holds by 47 cells.** Release 1.6 grows 5,013 logic cells over release 1.0
  against the cap of 5,060 (`runs/growth.md`), 58 more than release 1.5, of which the change itself
  is about eight. Yosys's ABC moves the count by 100 to 200 cells between netlists with the same
  logic, so a small later change can cross it.
- **The counts kept through a reset have corners.** A frame whose end reached the pins in the last
  seven RXC cycles before an RX reset can still be lost uncounted, as the interface states. The
  core's gate on RX events after its reset rests on the parser staying held while `rx_stopped` is
  set, which the reset controller's request gives and no assertion checks, and the core reset case
  runs on link 0 of the ingress bench only and finds its waiting stop through the parser's internal
  name (`runs/core_reset_event.md`). The PAUSE count and TX_CTL read
  the `tx_en` register over different routes, so a gtx reset that clears it within their skew of
  the last byte's edge could split them, and the asynchronous reset nets are not bounded. The gtx
  sweep shows its reach through the transmitter's internal byte index, and neither sweep runs at
  the top level (`runs/pause_count.md`).
- **Weaknesses of the mends:** the gtx part of the ingress bench's case of one side of a counter
  crossing reset alone did not fail on release 1.2, since it depends on the parity of earlier PAUSE
  frames; the read-in limit is exercised at the top level only by `short_frames_6` and whatever the
  other scenarios cut, and nothing counts the cut codewords; the first form of the limit gave one
  underrun in `histogram_clear_all` that was not traced, and it did not recur with the second; the
  planted rows of the LED and descriptor checks (`top/board_reset_held-bad`,
  `top/short_frames_6-bad`) force the LED and move the ASIC models' symbol starts in the bench, so
  real late descriptors in `short_frames_6` were seen only on release 1.2's RTL; the far-reset
  bench runs on the framer alone, and the counts that a link reset drops with a word in flight are
  not bounded by the specification (32 codeword bursts, 10 descriptor bursts and 45 messages over
  its 450 link resets); the builder bench's directed cases of design review rows E1 and E9 hold the
  framer full rather than slowing it, drop timing only after a pick and not in its cycle, find the
  pick through three internal signal names, and use uniform maps on one profile.
- **The four kept cycles of a framer handshake have no cycle to spare** when the FIFO's reset
  request reaches the far side's first stage about one period after the cleared hold reaches the
  load register: the FIFO's hold then rises a cycle late, and a word loaded while its hold was
  being cleared is passed on one cycle before the side reset clears it (design review row E4).
  Nothing bounds those two routes against each other, the asynchronous reset nets are not bounded
  at all, and the far-reset bench cannot show it, since its resets reach every register at once.
  Keeping a fifth cycle would need the echo delayed too.
- **Descriptors can still reach the ASIC after their symbol began.** A symbol's descriptor is now
  queued at the pick of the symbol's first codeword (`runs/late_descriptors.md`), which took the
  ASIC models' late descriptors over the 39 CI scenarios from 4,638 in 30 runs to 141 in 9, and
  `in_order_four_links` and `asic_map_rate` now run with `+descriptors_on_time`. Of the 141, 129
  follow the stall of `asic_stall`, as meant. The other 12, up to 2.56 us late, name a codeword
  picked at a held span of zero that starts 13.7 us or more into a 20 us symbol of 1,024
  subcarriers, which the fill rule picks only about the fill time before its first subcarrier. A
  pick rule that measures to the start of that codeword's symbol would keep them in time and was
  not built. LATE_SYMBOLS compares a descriptor with the last tick when it is queued, so it shows a
  walk that fell behind and not a descriptor that turns late afterwards; it counted 4 of the 12.
- **The builder's out-of-context seed 3 stopped in placement** on 35f140e, after 80 minutes of CPU in
  the static placer's spreading with 22% RAM overlap, and was not traced. On release 1.4's builder
  all three seeds finished (115.81, 116.78 and 118.43 MHz), so the stall did not recur, and its
  cause is unknown.
- **Weaknesses found in the benches and runs:** the RX reset scenarios place their first-cycle frame
  from release times measured on this bench; the netlist smoke test checks only at the pins; the
  block RAM model's collision rules and narrow modes were not compared with a vendor model; the
  monitor bench cannot reach the counters' saturation; the fill threshold's margin (14.40 us against
  the 14.5 us that stuffing needs) rests on one measurement; the 63 FIFO RAM reads, 42 asynchronous
  resets and 10 gearing cells have no routed bound, by the Crossings section's own rules; Icarus may
  mis-simulate constructs that `smoke_short` does not reach (it miscompiled one in the read DMA), and
  registers never written may still read unknown there; the SPI port's read-ahead drives an
  unrequested word's bit on MISO after the last bit of each read frame, until CS_n rises, and MISO's
  release after CS_n rises (at most 15 ns) rests on assumed I/O buffer delays.
- **Weaknesses of the checks:** the structure check recognizes a bus by its first-stage names, a
  proven register by name and file, and bundled data, reset stages and hard cells by classification
  and file only, so a LUT ahead of a bundled-data capture register passes; the Gray proofs cover
  the current FIFO parameter sets and do not model metastability, and a request four phases apart
  through the stop path is not proven; the channel check does not judge paths through the shared
  read DMA (11,614 findings there without that exemption), finds a LUT shared between the channels
  only where it drives both channels' cells directly, and leaves 50 cells that only the register
  bus reaches without a channel; the region check's fabric counts allow half, because Yosys names
  cells after neighbouring units, and it now also takes registers that a file gained in a region
  when they are listed; the histogram unit bench cannot see the pick order, a bin read within 67
  cycles of a capture is never exercised, and the monitor bench reads internal signal names; the
  histogram comparison's rule for frames in flight across a core reset is exercised by unit tests
  only, the monitor's entries are not compared on a run with a core reset, and no top-level run
  saturates a bin; the reset check compares a clear's origins as sets, so a LUT that needs two
  requests together is taken as asserting from either, ignores polarity, and takes a register of
  the domain with an asynchronous clear to assert whenever that clear does.
- **The independent review of the architecture changes stopped at two serious faults**, both fixed,
  and four minor findings; it did not reach five.
- **Assumed figures** in the interface budgets (SRAM data sheet and board, PHY delay mode and the
  RGMII capture at `DATA_DELAY` 0, ASIC receive window and buffer depth, the ASIC's return jitter,
  the SPI host's timing, routing and pad delays of the SPI and MDIO pins) are marked as assumed and
  unmeasured. nextpnr reports no I/O figure for these pins.
- **Drive strength of the 2.5 V outputs is unknown.** nextpnr sets no drive on 2.5 V pins, and the
  bitstream holds none of the drive values that the Trellis database names (pin and bank plan).
