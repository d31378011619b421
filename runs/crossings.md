# Routed crossing bounds

We ran `flow/check_crossings.py` with `--run` on both seeds of run 17 (commit 895c804, netlist
`b4738eda117c3512`, place and route key `cc817dfc6a3bd491`, Yosys 0.69 and nextpnr-0.11.1, the
static placer, router2 and the floorplan). This is the step of `make full-checks` that bounds every
crossing by its routed delay. The script was that of commit 309f84a (on top of 9763a7a), which this
record describes, and the crossing table was that of the Crossings section. Each seed took 22
seconds and 1.1 GB of memory.

## The DQ registers had no routed delay

The first run failed on both seeds with 128 errors of one kind, one for the write data register and
one for the release register of each DQ pin of both banks:

```
ERROR: core.bank_a.dq_pin[0].out_io_TRELLIS_FF_Q: no routed delay in the report for the related clocks from sram_clk to sram_clk_capture
ERROR: core.bank_a.dq_pin[0].release_io_TRELLIS_FF_Q: no routed delay in the report for the related clocks from sram_clk to sram_clk_capture
```

nextpnr had packed both registers into the pin's I/O logic, as the design intends, and the report
did hold their arrivals, but under the I/O logic cell. The script looked for that cell under the
port's name with `$tr_io$IOL`, which is what nextpnr uses where it adds the buffer itself. The DQ
pins have their own `BB` in the RTL, so the cell is named after the buffer instance:

```
core.bank_a.write_data_2[3] (posedge sram_clk) -> core.g_dq[3].dq_a_buffer$IOL.TXDATA0  1.502 to 1.583 ns
core.bank_a.dq_pin[3].release_2 (posedge sram_clk) -> core.g_dq[3].dq_a_buffer$IOL.TSDATA0  1.604 to 1.685 ns
```

The script now follows the register's output to its buffer cell and takes that cell's name, so these
crossings are bounded by their routed delay like every other related-clock crossing, against the
5.34 ns from a `sram_clk` edge to the next `sram_clk_capture` edge less the 0.6 ns margin.

The bound and the SRAM section's interface budget both assume that the registers really are in the
I/O logic. A register left in the fabric would still show a passing figure at its own input, and
its route to the pad would go unseen. The script therefore also reads the routed netlist and fails
unless every I/O register at either end of a crossing is gone from the fabric, its I/O logic cell
sits at its buffer's site with the register of that kind set to `FF` and taken by the buffer, and
the logic pin has the same driver or loads as the register in the synthesized netlist. All 192 DQ
registers (64 write data, 64 release and 64 capture) pass on both seeds. With the
`OUTREG.OUTREGMODE` of one pin's I/O logic set to `NONE` in a copy of seed 1's routed netlist, the
check failed on that pin alone:

```
ERROR: core.bank_a.dq_pin[3].out_io_TRELLIS_FF_Q: output register of a crossing is not in the I/O logic of core.g_dq[3].dq_a_buffer, core.g_dq[3].dq_a_buffer$IOL has OUTREG.OUTREGMODE NONE
```

The unit tests keep the same faults on a small netlist of one pin: the output register placed in the
fabric, the I/O logic at another pin's site, the release register unused, the logic fed by another
register, the capture register not reaching its load, the logic missing from the report and no
routed netlist at all. Each must fail.

The crossing table now also gives each row's bound and the routed figure of seed 1, and the check
fails when a stated bound differs from its own.

## Results

| Run | Before | After |
|---|---|---|
| 17, seed 1 | FAIL, 128 errors | pass |
| 17, seed 2 | FAIL, 128 errors | pass |
| 19, seed 1 | not run | pass |
| 19, seed 3 | not run | pass |

Run 19 placed the netlist of commit 9763a7a's RTL (`6ec441c83b2cfba2`, place and route key
`6d739d9c82204434`) with the same flow. Its crossing counts equal those of run 17, so the table of
the Crossings section holds for both. Worst routed delay into each destination, in ns, over every
bounded structure:

| Crossings | Bound | Run 17, seed 1 | Run 17, seed 2 | Run 19, seed 1 | Run 19, seed 3 |
|---|---|---|---|---|---|
| into `core_clk` | 13.33 | 4.000 (`ref_clk` synchronizer) | 2.899 (`ref_clk` synchronizer) | 3.673 (gated synchronizer) | 5.731 (`ref_clk` synchronizer) |
| into `gtx_clk` | 8.00 | 3.073 (bundled data) | 2.599 (bundled data) | 3.697 (bundled data) | 3.371 (bundled data) |
| into `link_sclk[c]` | 8.00 | 2.090 (Gray code) | 1.998 (bundled data) | 2.021 (Gray code) | 2.258 (bundled data) |
| into `rgmii_rxc[i]` | 8.00 | 3.458 (Gray code) | 3.331 (Gray code) | 3.255 (Gray code) | 2.801 (bundled data) |
| into `sram_clk` | 7.50 | 1.652 (bus) | 1.613 (bus) | 2.196 (bus) | 2.498 (bus) |
| `sram_clk` to `sram_clk_capture`, DQ I/O registers | 5.34 | 2.469 | 2.564 | 2.366 | 2.765 |
| `sram_clk_capture` to falling `sram_clk` | 4.71 | 3.757 | 2.302 | 2.092 | 2.684 |

The Gray spread of the 23 buses stays under 2.3 ns against 8.00 ns, and under 1.1 ns against
7.50 ns between `core_clk` and `sram_clk`, on all four. The least margin of any bounded crossing is
the 0.96 ns of the read capture into `sram_clk` on seed 1 of run 17.

## Not checked

- 63 FIFO RAM reads, 42 asynchronous resets, 10 gearing cells and 4 clock controls have no routed
  bound, by the rules of the Crossings section. The FIFO RAM reads rest on the argument that a word
  is written a clock before its pointer can reach the reader, which no routed figure confirms.
- The skew between global clocks is not in nextpnr's arrivals, so the related-clock margin holds
  the assumed PLL skew and nothing measures it.
- The SRAM address and control registers and the ODDRX1F and ODDRX2F cells are on no crossing, so
  the check does not look at whether they sit in their pins' I/O logic.
- The check was not run through `make full-checks`, which first places and routes four seeds. Run 17
  routed seeds 1 and 2 only, and its core_clk, sram_clk (seed 2) and RX clocks miss timing. Run 19
  seed 1 misses core_clk (71.84 MHz) and `link_sclk[1]` (123.06 MHz), seed 3 misses core_clk
  (70.71 MHz), and seed 2 was still routing, with 3,354 wires overused at iteration 104, when this
  record was written.
