# Smoke test on the synthesized netlist

The smoke scenario passes on the netlist that `synth_ecp5` makes of the whole image. `make -C tb/top
netlist-smoke NETLIST=path` builds the top-level testbench around that netlist in Verilator and plays
`smoke_short`: one pseudowire, 11 packets over four links with split frames, on 256 subcarriers,
configured over SPI. The reference model checks the ASIC logs and the register reads as it does for
the RTL.

## Cause and fix

The target had never built. Verilator stopped on all 64 TRELLIS_IO cells of the SRAM DQ pins:

```
%Error-UNSUPPORTED: .../netlist.v:678468:6: Unsupported: tristate in top-level IO: 'T'
```

The installed Yosys model of TRELLIS_IO compares T with `1'bz` to pull a floating T low, and that
comparison makes Verilator take T for a tristate net. A second fault was hidden behind the first.
The installed `cells_sim.v` declares DP16KD only as a black box, so all 160 block RAMs would have
been empty modules with undriven outputs, and the link FIFOs, page pools, maps and descriptor RAM
would have read nothing.

The bench now has its own models of both cells, written from their documented behaviour.
`tb/top/netlist_io.sv` drives the pad from I while T is low and returns the pad on O.
`tb/top/netlist_ebr.sv` models the modes that `synth_ecp5` uses (9, 18 and 36 bits a port, no
output register, byte enables, read-before-write and normal write modes, synchronous and
asynchronous output reset, chip select decode and INITVAL), and stops at time 0 on any other mode.
`tb/top/netlist.py` renames the two cell types in the netlist to these models and takes the LUT,
flip-flop, carry and LUT RAM models from the installed Yosys (`common_sim.vh`, `ccu2c_sim.vh`,
`simcells.v`). It fails when a cell of the netlist has no model or only a black box. It also
converts the JSON that `make synth` writes with `read_json; write_verilog`, so `make full-netlist`
can pass `synth.json` as it does.

The netlist has these cells:

```
cells: 48296 LUT4, 35713 TRELLIS_FF, 6505 CCU2C, 1323 TRELLIS_DPR16X4, 160 DP16KD, 64 TRELLIS_IO, 38 ODDRX1F, 30 DELAYG, 20 IDDRX1F, 10 ODDRX2F, 4 EHXPLLL, 2 ECLKSYNCB, 2 CLKDIVF, 1 DCCA, 1 $_TBUF_
```

## Run

The netlist is `make synth` of commit a7a06a7 (Yosys 0.69, 7 minutes on one core). The bench came
from a clean export of commit e1fee57, which changes no RTL, with the changes above, and the target
was run as `make -C tb/top netlist-smoke NETLIST=.../synth.json`. Verilator 5.046 built it on two
cores and ran it on one.

```
- Verilator: Built from 1501.589 MB sources in 217 modules, into 250.656 MB in 206 C++ files needing 0.043 MB
- Verilator: Walltime 1542.220 s (elab=27.190, cvt=393.982, bld=1078.551); cpu 484.406 s on 2 threads; allocated 4291.391 MB
PASS smoke_short (439 s): checker 347 passed, 0 failed
- Verilator: $finish at 2ms; walltime 438.602 s; speed 5.372 us/s
# SRAM A: 1186 writes, 1191 reads, 0 protocol errors
# ASIC 0: aligned 1, 120 bursts, 0 CRC errors, 16 codewords, 102 symbols, 2 flushes, 0 underruns, 0 overflows, 1840 messages
bench 0 errors
```

An earlier build of the same netlist from the working tree gave the same result (347 passed,
616 s on a busier machine). A second `make netlist-smoke` on an unchanged netlist skips the
conversion and the Verilator build (7 s), because `netlist.py` rewrites its netlist copy only when
it changes.

| Step | Before | After |
|---|---|---|
| Verilator build | fails, 64 tristate errors | passes in 26 min (convert 6.6 min, C++ 18 min, 4.3 GB) |
| Block RAMs | black boxes | modelled, 160 cells |
| `smoke_short` | not run | passes, 347 checks, 439 s for 2 ms simulated |
| Same logs against a doctored scenario | | fails as it must (346 passed, 1 failed) |

For the last row, the logs of the passing run were checked against a copy of the scenario in which
the seed of frame 0 was changed, as `make planted` does for the RTL.

## Not checked

- The netlist is flat, so the bench's probes by hierarchical name are left out: there is no
  release log, no SRAM port check and no `+bus_config`. `smoke_short` is in order and lossless,
  so the checker needs no release log, and the SRAM protocol check at the pins still runs.
- The block RAM model follows the behaviour that the Yosys RAM mapping assumes. A synchronous
  output reset blocks its own port's write, and a read that meets a write of the other port in the
  same clock step returns the old word. Neither was compared with a vendor model or hardware, and
  the 1, 2 and 4-bit modes and the output register are not modelled. Every INITVAL of this netlist
  is zero, so the initial contents are not exercised.
- A planted fault in the two cell models was not run, because each build of the netlist bench takes
  half an hour. The doctored check shows that the run can fail, not that the models would.
- The netlist is synthesized, not placed and routed, and the simulation has no delays, so it shows
  that synthesis kept the function, not that the routed design meets timing.
- Only `smoke_short` was run. At 4 to 5 us of simulated time a second, a CI scenario of 3 to 6 ms
  would take 10 to 25 minutes.

## One block RAM model

Commit 2baa4b7 instantiates DP16KD with the output register (`REGMODE OUTREG`) in the framer FIFO.
`netlist_ebr.sv` did not model that register, so on every netlist from that commit on the target
stopped at time 0. The RTL benches had their own DP16KD model in `tb/prims`, which knew the output
register but not the output reset, INITVAL, mixed port widths or the narrower reads of the pseudo
dual port that `synth_ecp5` uses.

The two are now one model, `tb/prims/DP16KD.sv`, and `netlist.py` takes it for the netlist's
DP16KD cells as it does for the other primitives, so only TRELLIS_IO is still renamed. It covers
the union of the two old models: 1, 2 and 4-bit ports of equal width, 9 and 18-bit ports in any
mix, the 36-bit pseudo dual port with 9, 18 or 36-bit reads, byte enables, the three write modes,
the output register, synchronous and asynchronous output reset, chip select decode, inverted clocks
and INITVAL. It stops on any other mode, for example an output reset together with the output
register, INITVAL with 1, 2 or 4-bit ports, or a write on port B of the pseudo dual port.

Three behaviours of the old netlist model changed. A read that meets a write of the other port to
the same bits at the same instant now returns unknown data (a random value in Verilator) instead
of the old word. The reason is that the Yosys memory library for ECP5 declares no transparency
between the ports, so Yosys treats that read as undefined and adds its own bypass wherever the
design needs a defined value. Bits that both ports write at the same instant become unknown, and a
port whose chip select does not match reads unknown data instead of holding its output.

The netlist is `make synth` of a clean export of commit 1fe3faa, key `d5650eeb96d92add` (Yosys
0.69, 418 s on one core). The bench came from the same export with the changed model, `netlist.py`
and the netlist-smoke comment of `tb/top/Makefile`, and the target was run as before. It passes.
The model has since changed only in comments and lint directives.

```
cells: 38576 LUT4, 33074 TRELLIS_FF, 4929 CCU2C, 1119 TRELLIS_DPR16X4, 168 DP16KD, 64 TRELLIS_IO, 38 ODDRX1F, 30 DELAYG, 20 IDDRX1F, 10 ODDRX2F, 4 EHXPLLL, 2 ECLKSYNCB, 2 CLKDIVF, 2 DCCA, 1 $_TBUF_
- Verilator: Built from 1137.147 MB sources in 217 modules, into 221.275 MB in 204 C++ files needing 0.143 MB
- Verilator: Walltime 1434.418 s (elab=22.711, cvt=347.582, bld=1035.224); cpu 414.344 s on 2 threads; allocated 3636.051 MB
PASS smoke_short (556 s): checker 347 passed, 0 failed
- Verilator: $finish at 2ms; walltime 555.379 s; speed 4.248 us/s
# SRAM A: 1186 writes, 1191 reads, 0 protocol errors
# ASIC 0: aligned 1, 120 bursts, 0 CRC errors, 16 codewords, 102 symbols, 2 flushes, 0 underruns, 0 overflows, 1840 messages
bench 0 errors
```

The whole target took 2,009 s of wall time: 13 s to write the netlist as Verilog, 24 minutes to
build and 9 minutes to run, on a machine shared with other jobs.

To see that the benches notice a wrong model, we ran them on a copy of the model whose port B output
register loads the read data one cycle late. The framer bench fails on it in Verilator and in
Icarus: the ASIC model reports codewords whose CRC differs from the one sent (9 in Verilator, 5 in
Icarus), the FIFO falls behind, and the run ends on the bench's time-out with 4 passed and 1 failed.
The netlist bench, built again around the same netlist with that copy, fails too:

```
FAIL smoke_short (535 s): checker 226 passed, 61 failed
FAIL .../checked.asic0.log:5: channel 0 codeword 0 profile 0: fill codeword is not a zero header and 1,777 stuff bytes
FAIL channel 0 profile 0: 12 of 12 frames never arrived, first is frame [0]
# ASIC 0: aligned 1, 105 bursts, 6 CRC errors, 8 codewords, 88 symbols, 3 flushes, 6 underruns, 0 overflows, 1840 messages
```

| Step | Before | After |
|---|---|---|
| Block RAM models | one for the RTL benches, one for the netlist bench | one for both |
| Netlists from 2baa4b7 on | stop at time 0 | `smoke_short` passes, 347 checks, 556 s |
| Read meeting a write of the other port | old word on the netlist, unknown in the RTL benches | unknown in both |
| Model with a late output register | not run | framer bench fails (4 passed, 1 failed), `smoke_short` on the netlist fails (226 passed, 61 failed) |

The framer bench still passes 40 of 40 checks in Verilator and Icarus on the merged model, and
`sim-break` still fails (4 passed, 1 failed). The top-level bench passed `in_order_four_links`
(783 checks) and `asic_stall` with `+bus_config` (796 checks) on the RTL of commit 1fe3faa.

The new collision behaviour and the layout of the 1, 2 and 4-bit modes were not compared with a
vendor model or hardware. No bench uses the 1, 2 and 4-bit modes, an inverted clock, a chip select
other than 0b000 or a nonzero INITVAL, because every INITVAL of this netlist is zero. Two notes
under "Not checked" above are out of date, since the output register is now modelled and a planted
fault has been run.

## On commit 87058df

`make full-netlist` from a clean checkout of commit 87058df, on its `make synth` netlist
(1746a57c7650f381: 40,551 LUT4, 38,893 flip-flops, 5,358 CCU2C, 1,179 DPR16X4, 174 DP16KD). The
bench was built from the netlist in 33 minutes (written at 23:22, built by 23:55 on a machine running
four place and route seeds and CI beside it) and ran the smoke scenario once:

```
PASS smoke_short (353 s): checker 348 passed, 0 failed
```

The checks are at the pins only, as before.
