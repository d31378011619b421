# Four-state smoke run in Icarus

`make -C tb/top icarus` builds the top-level testbench with `iverilog -g2012 -DFOUR_STATE` and
plays `smoke_short` in `vvp`: one pseudowire, twelve packets over four links with split frames, on
256 subcarriers, configured over SPI. The reference model checks the logs as it does in
Verilator, and the bench fails on any unknown control output from the first ID read on. The tools
were Icarus Verilog 13.0 (stable), Verilator 5.046 and Yosys 0.69.

## Failed run

An earlier run of the target, on a commit before 4dc9254 with nearly the same RTL, took 2,021 s and
failed on both counts:

```
FAIL smoke_short (2021 s): checker 340 passed, 4 failed; 20 bench errors
FAIL pseudowire 0 release 1: logged [], model [(29672, 0)] (1 logged, 11 expected)
FAIL channel 0 profile 0: 12 of 12 frames never arrived, first is frame [0]
ERROR at 38401000: unknown control output: txc 1111 tx_ctl 0000 mdc 0 phy_reset_n 1 sram_a 11100 0000 ... led 00011
# SRAM A: 1186 writes, 0 reads, 0 protocol errors
```

A fault of the bench and two of the simulation lay behind it, and a third of the simulation showed
once they were fixed. None of them changes the device's behaviour, and the same scenario passes in
Verilator.

## Causes and fixes

**Unknown-output reports.** The printed outputs had no x or z because none was there. Icarus's
`$isunknown` tests whole 32-bit words of its argument's value, and for an expression such as a
concatenation `vvp` writes only the bits below the width into a shared result buffer, so the bits
above keep whatever an earlier call left there. In a four-line test, `$isunknown({a, b})` with
`a = 4'b1111` and `b = 1'b0` returns 1. The bench's 47-bit concatenation tripped it from the first
sample, 38.4 us, and the 20 reports allowed were used up at once. The check now takes the
reduction XOR of the same outputs and fails when it is x, which any x or z bit makes it, in
`tb/top/tb_top.sv` and likewise in `tb/top/tb_xcheck.sv`. `+plant_unknown` forces `led[4]` to x in
the top-level bench, as it does in the short one, and `make -C tb/top icarus-bad` plays the new
scenario `quiet_short` (the same configuration, no traffic, ending 20 us after it) with the plant
and must fail with reports that show that LED. `make full-icarus` runs both targets.

**No read after the first release.** The read DMA registers the head's profile from its queue slot
in every cycle, also while the queue is empty, and the slots have no reset, so in four-state
simulation `res_prof` was x until the first release. The profile buffer's reservation check runs
four cycles behind `res_prof` and gives `res_ok` only for the profile it matches, so `res_ok` was
still x when the read DMA started reserving. The take was then x, and so were the pool's
reservation count and the take guard, which keep their value, and `res_ok` never became 1.
In the device any start value is safe, because of that match. The slots now start at zero, the
value their 32 flip-flops load at configuration (`REGSET` is `RESET` in the netlist before and
after), through an `initial` block in `rtl/egress/read_dma.sv`.

**A split frame lost its held fragments.** With the first fix alone, a run of the same packets
400 us earlier, configured with `+bus_config` (1,281 s), got every release through, but frame 9,
carried in three packets, came out without its first 1,077 bytes, and the SRAM saw 1,055 reads
against 1,191 in Verilator on the same scenario:

```
FAIL .../checked.asic0.log:53: channel 0 codeword 6 profile 0: the frame starting at data byte 1006 is not frame 9, the next the model expects
```

The record of the middle packet was written with a count and total of zero. Icarus writes an
element of a packed array of structures that is itself a member of a packed structure
(`grown.chunk[1] = tail`) with the width of the whole array, so the write also cleared the
fields above the element. The new chunk is now placed in a local array, which is then assigned to
the record whole. The logic is the same, and Verilator and Yosys read both forms alike.

**MISO unknown after a burst read.** With both fixes and the new check, the run passed the
model's check (349 passed, 0 failed, 1,781 s) and failed with 20 reports of `miso x` from
2,044.9 us on. The SPI port reads the next address while it shifts out each word and puts that
word's first bit on MISO after the last bit of the frame, until CS_n is seen high. After the
diagnostic read of SESSION_ID 0 that was SESSION_ID 1, which nothing had written and which read as
x. A probe on `quiet_short` showed it as the only unknown answer of the run:

```
read of 0201 answered xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx
miso x state 4 bit 0 cs_n 0 read_word xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx addr 0202
```

The register map gives SESSION_ID and FLOW_PROFILE as zero after configuration, which their LUT
RAM loads. The host copies in `rtl/ingress/session_table.sv` now start at zero.

## Runs

| Run | Time | Checker | Bench errors |
|---|---|---|---|
| `make -C tb/top icarus`, earlier commit | 2,021 s | 340 passed, 4 failed | 20, none real |
| packets 400 us earlier, `+bus_config`, first fix only | 1,281 s | 283 passed, 1 failed | 20, none real |
| `make -C tb/top icarus`, three fixes and the new check | 1,781 s | 349 passed, 0 failed | 20, `miso x` |
| `quiet_short` with a probe, before the session table fix | 620 s | not reached | 20, `miso x` |
| `make -C tb/top icarus`, all fixes | 1,344 s | 349 passed, 0 failed | 0 |
| `make -C tb/top icarus-bad`, all fixes | 341 s | 76 passed, 0 failed | 20, all `led x0011` (fails as it must) |

The last two rows ran on commit 4dc9254 with these changes in the working tree, not yet committed.
The passing run's summary:

```
PASS smoke_short (1344 s): checker 349 passed, 0 failed
# SRAM A: 1186 writes, 1191 reads, 0 protocol errors
# SRAM port: 1191 reads compared with the words written, 0 differ
# ASIC 0: aligned 1, 128 bursts, 0 CRC errors, 17 codewords, 109 symbols, 2 flushes, 0 underruns, 0 overflows, 1840 messages
bench 0 errors
```

The 2,355 us of the scenario took 1,344 to 2,021 s in these runs, 1.2 to 1.8 us a second, as the
load of the machine varied.

On the same tree `make -C tb/top xcheck` passes (0 of 38,710 samples unknown) and `xcheck-bad`
fails as it must (38,710 of 38,710), and in Verilator `bench-top-build`, `in_order_four_links`
(807 checks), `reset_core` (594), `latency_monitor` (1,280) and `bench-top-planted` pass with no
bench error.

Yosys 0.69 with the flow's `synth_ecp5 -nowidelut`, on each changed unit alone:

| Unit | LUT4 | Flip-flops | LUT RAM | Carry | Block RAM | Deepest path |
|---|---|---|---|---|---|---|
| read DMA, before | 3,705 | 3,703 | 140 | 555 | 5 | 7.3 levels |
| read DMA, after | 3,696 | 3,703 | 140 | 555 | 5 | 7.3 levels |
| session table, before | 2,474 | 2,606 | 112 | 8 | 0 | 6.3 levels |
| session table, after | 2,470 | 2,606 | 112 | 8 | 0 | 6.3 levels |

The LUT counts differ by a few, which we did not trace further. No other cell changed in type or
count, and in the session table 96 LUT RAM cells now carry `INITVAL` zero where they had x.

## Not checked

- No place and route, out-of-context run or equivalence proof was made of the changed units, and
  the logic of the rewritten record update was compared with the old one by reading it.
- Icarus may have other faults of this kind that the bench would meet on paths that
  `smoke_short` does not take. The chunk array was the only member of a packed structure in the RTL
  that is itself a packed array of structures.
- Other registers that are kept over resets and were never written may still read as x in
  Icarus. Only those that `smoke_short` and `quiet_short` read, and the next address after each of
  their bursts, were seen.

## MISO released while CS_n is high

Release 1.0 drove `spi_miso` at all times, low outside a read frame, so no other slave could share
the host's MISO line. The pad is now a tristate output, `assign spi_miso = spi_cs_n ? 1'bz :
miso_data` in `rtl/rphy_top.sv`, with the enable taken from the CS_n pin rather than from the port's
synchronizers. Yosys leaves a `$_TBUF_` on the port, and `nextpnr-ecp5 --pack-only` folds it into the
pin's `TRELLIS_IO` (`DIR` OUTPUT on AB25, LVCMOS33, `DRIVE` 8, `SLEWRATE` SLOW, as the constraints
give) with its T input driven by an inverter LUT whose input is a second inverter on the CS_n pin.

The four-state unknown check no longer includes `spi_miso`, which is z between frames by design.
Both benches instead require MISO to be z while CS_n is high and 0 or 1 while it is low, compared
10 ps after either pin changes. `tb_xcheck` plays three read frames of ID with the SPI host, the
last two with CS_n high for only 40 ns between them, and fails when it sees fewer frames or host
samples than it played or a word other than ID. `+plant_miso_driven` forces MISO to the port's
data bit, as release 1.0 drove it.

| Run | Time | Result |
|---|---|---|
| `make -C tb/top xcheck` | 37 s | 2 passed, 0 failed: 0 of 38,710 samples unknown, 0 MISO faults in 66 changes, 3 frames, 192 bits, three ID words |
| `make -C tb/top xcheck-miso-bad` (under `tests/expect_failure.py`) | 37 s | 1 passed, 1 failed: `MISO 0 while CS_n is 1` at each of the three CS_n rises (fails as it must) |
| `make -C tb/top xcheck-bad` | 37 s | 1 passed, 1 failed: 38,710 of 38,710 samples unknown (fails as it must) |
| `make -C tb/top icarus` | 716 s | `PASS smoke_short (716 s): checker 349 passed, 0 failed`, bench 0 errors |
| `make -C tb/top icarus-bad` | 247 s | 20 bench errors, all `led x` (fails as it must) |

These ran on commit 040f026 with the change in the working tree, not yet committed. In Verilator
`out_of_order_four_links` (824 checks), `latency_monitor_reads` (1,406, and `tb/top/latency.py
--monitor --reads` 11 passed), `reset_core` (594) and `reset_board` (586) pass with no bench error.
