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
