# Crossing structures in the netlist

We ran `make structures` with the netlist rules of commit 017be2f on the netlist of the RTL at
b989cba (`5636e80478c3b440`, Yosys 0.69+post), and `make gray` with SBY 0.68 and Yices 2.7.0. The
crossing list of the Crossings section matched in every count and bound, and `make crossings`
passed as before.

## Result

| Check | Cells passed | Cells failed |
|---|---|---|
| file rule alone (b989cba) | 1,381 | 0 |
| netlist rules and file rule (017be2f) | 1,285 | 96 |

Every FIFO pointer (153 first stages), both retired counts (32) and the request phases (24) pass
as proven Gray registers, and all 63 FIFO RAM reads pass behind their own write pointer. The 75
two-stage synchronizers all have a register straight at the first stage and one load on it. The
96 refusals fall into four groups, one line of each:

```
ERROR: core.links.g_link[0].link.rx.parser.now_sync.meta_TRELLIS_FF_Q: Gray code synchronizer core_clk -> rgmii_rxc[0] from core.now_monitor_TRELLIS_FF_Q_3 (net core.now_monitor[15]), which is not one of the registers proved to be Gray coded (...)
ERROR: core.links.g_link[0].link.rx.link_fifo.wr_side.far_echo_sync1_TRELLIS_FF_Q: bus synchronizer core_clk -> rgmii_rxc[0] from core.links.g_link[0].link.rx.link_fifo.rd_side.echo_count_TRELLIS_FF_Q (net core.links.g_link[0].link.rx.link_fifo.rd_echo[1]), which is not one of the registers proved to be Gray coded (...)
ERROR: core.sram.throttle_sync.meta_TRELLIS_FF_Q: bus synchronizer core_clk -> sram_clk from core.global_registers.sram_throttle_TRELLIS_FF_Q (net core.sram_throttle[0]), which is not one of the registers proved to be Gray coded (...)
ERROR: core.links.g_link[0].link.rx.link_fifo.rd_side.far_stop_sync_TRELLIS_FF_Q: gated synchronizer rgmii_rxc[0] -> core_clk from core.links.g_link[0].link.rx.link_fifo.wr_side.req_TRELLIS_FF_Q: logic between ... and the first stage: core.links.g_link[0].link.rx.link_fifo.rd_side.far_stopped_ack_LUT4_Z (LUT4)
```

The top bit of each link's `now_gray` equals `now_us[15]`, so synthesis merged it with the core's
copy `now_monitor[15]`, and that bit is named after the monitor's register. The Crossings section
gives the change that would pass each group. The RTL is unchanged, and `structures` is listed as a
known miss.

## Gray proofs

All four tasks of `formal/gray.sby` closed by k-induction at depth 24 in 14 s together. On the copy
of `afifo` with binary pointers each FIFO task failed in its base case, at step 17 for the two block
RAM FIFOs and step 5 for the SRAM one, on `wr_pointer_step` or `rd_pointer_step`. A first try at
depth 8 left the two block RAM tasks undecided on that copy, since a clear behind the reset
handshake and two writes take more steps than that, so the depth was raised.

We also asserted that each reset-handshake echo changes one bit per clock, on a 16-word FIFO with
every register at zero after configuration and both resets asserted until their first edge, and
assumed that neither clock has more than two edges between two edges of the other. With domain
resets free to last one cycle, a bounded run found a counterexample at step 29 with both stopped
inputs low and at step 17 with them free. In the first, the phase steps in the cycle that its
request is accepted, the far echo stops loading when the request drops, and the next request
leaves it two phases behind. With `reset_sync` between the free requests and the FIFO's resets, a 60-step run
with the stopped inputs low did not finish within its 20-minute limit. Neither task is in
`formal/gray.sby`, so the echo buses stay unproven.

## Not checked

The echo under realistic resets, `now_gray` (no proof written, since a core reset alone breaks the
property), and the change of each failing group, which was described and not built.

## The four groups fixed

We changed the RTL in commits 09c4786 (reset echo and stop acknowledge of `afifo`), 70f2d6d (time
base) and 8e9c69e (SRAM throttle), and ran `make synth`, `make structures` and `make gray` on 8e9c69e
(netlist `52826520f118cef3`, Yosys 0.69+post, SBY 0.68, Yices 2.7.0). No rule of the check changed.
The proven registers grew by `wr_echo` and `rd_echo` of `afifo` and `now_gray` of
`rtl/regs/timebase.sv`, each covered by a task of `formal/gray.sby`.

| Check | Cells passed | Cells failed |
|---|---|---|
| netlist rules at b989cba (`5636e80478c3b440`) | 1,285 | 96 |
| netlist rules at 8e9c69e (`52826520f118cef3`) | 1,378 | 0 |

```
Gray code synchronizer                   153  rtl/common/afifo.sv
Gray code synchronizer                    96  rtl/sync_bit.sv
bus synchronizer                          48  rtl/common/afifo.sv
bundled data                             472  rtl/common/sync_word.sv
1378 passed, 0 failed
structures: pass
```

The cell count fell by three: the four gated first stages and the four throttle bits went, and
the throttle's toggle (one first stage) and its word (four bundled-data registers) came. The first
run on the new netlist failed only on the crossing list, with these rows, which the Crossings
section now holds:

```
ERROR: core_clk -> sram_clk, two-stage synchronizer: 3 in the netlist, 2 in doc/spec/crossings.rst
ERROR: core_clk -> sram_clk, bus synchronizer: 0 in the netlist, 4 in doc/spec/crossings.rst
ERROR: core_clk -> sram_clk, bundled data: 4 in the netlist, 0 in doc/spec/crossings.rst
ERROR: rgmii_rxc[0] -> core_clk, gated synchronizer: 0 in the netlist, 1 in doc/spec/crossings.rst
```

Each group and its fix:

- `now_gray`. The time base now takes the board reset alone (`board_reset_n` of `reset_ctrl`), and
  each link registers its Gray copy in a kept `timebase_gray`. Unkept, synthesis had joined the four
  links' copies into one and the top bit with `now_monitor[15]`. The copies add 49 flip-flops
  (40,250 to 40,296 in all with the other changes). Note that the old core reset was not a failure
  in operation either: it sets `rx_stopped` at once, which holds every RX domain until 100 us after
  the core, so no running parser used a sample of the step. The change moves that argument from the
  loss detector to the reset plan, and a core reset no longer clears TIME.
- `wr_echo` and `rd_echo`. The echo steps one phase a clock toward the synchronized far phase. The
  afifo bench passed unchanged (every case, Verilator and Icarus), and so did its planted break.
- `throttle`. A copy in `core_clk` with no reset steps a toggle on every change, and a `sync_word`
  with `LOAD_AFTER_RESET`, reset by the SRAM side's hold, takes the word into `sram_clk`.
- The stop acknowledge. The reading side answers its own request from `wr_stopped`, a `core_clk`
  level, and `far_req_sync`, so `far_stop_sync` and its LUT are gone.

## Gray proofs after the fix

All five tasks closed by k-induction at depth 24 in 13 s together. Planted copies failed as
follows (`make gray-planted` printed `0 passed, 4 failed`, `make gray-planted-echo` `0 passed, 2
failed`):

```
[gray-planted/runs/fifo_link] summary:   failed assertion afifo_gray.rd_pointer_step at afifo_gray.sv:85.7-85.111 step 17
[gray-planted/runs/fifo_sram] summary:   failed assertion afifo_gray.wr_pointer_step at afifo_gray.sv:83.7-83.111 step 5
[gray-planted/runs/time_base] summary:   failed assertion time_gray.now_gray_step at time_gray.sv:41.7-41.93
[gray-planted-echo/runs/fifo_link] summary:   failed assertion afifo_gray.wr_echo_step at afifo_gray.sv:101.7-101.89 step 1
```

The binary time base copy fails only in the induction step: from the reset the count takes 75
clocks to step, beyond the 24 steps of the base case. The echo that loads the far phase fails at
step 1, because the far phase's synchronizer starts two phases from the echo. That shows the
assertion is live but is not the mechanism of the earlier bounded run, which needed resets of one
cycle.

## Other checks on the changed RTL

| Check | Result |
|---|---|
| afifo, ingress, SRAM and framer benches with their planted rows (10 rows) | 10 passed |
| top-level `ci.list` (`make -C tb/top run JOBS=4`), bench with the time base probe | 37 passed, 0 failed, 14 minutes |
| `bench-top-planted-time` and `bench-top-planted-stale` | pass (the plant reported `time base stepped from 1409 to 0 outside a board reset`) |
| structures, structures-bad, structures-lut-bad, structures-load-bad, crossings, gray, gray-bad, gray-echo-bad, regions and its two plants, channels and its two plants, xcheck and its two plants, lint, units | all pass |
| planted faults of `tests/faults.tsv` (F7 in `afifo`, F10 in `sram_port` among them) | pass |
| unit tests of `tests/` | 348 pass |
| four-state smoke run in Icarus (`make -C tb/top icarus`, `smoke_short`), SRAM bench in Icarus | pass, no unknown control output (781 s), 16 passed |

`make regions` first failed on the SRAM region, which lost `throttle_sync` and gained
`throttle_capture` with two registers named in `sync_word.sv`. Three rows in
`flow/region_changes.tsv` list that change, and the check then passed 94 items. The links' new
`now_copy` instances lie in no region.

## Not checked

No place and route was run on the new netlist, so the routed bounds of the changed rows, the Gray
spread of the per-link `now_gray` copies and the `core_clk` routes from the time base to each copy
are not measured, and nothing shows that every clock still meets. The handshake of `afifo` as a
whole (echo matching, hold timing) is still checked only by the benches, and the hold of every RX
domain across the board reset, which the time base proof relies on, only by the reset scenarios.
