# Releases

## Release 1.6

Release 1.6 is commit 5f3bc85: release 1.5 with the core taking a link's RX events only once
`rx_stopped` has fallen after its reset, so a core reset drops the event of a frame that ended
before it even when RXC was stopped with that event waiting (design review row D9,
`runs/core_reset_event.md`), on release 1.0's pins, clock constraints and floorplan tables. No
engineering change order was made to an earlier layout; the image was placed and routed anew, so
no ECO or patch script belongs to it. `make full` ran in a fresh clone of 5f3bc85 with an empty
build folder, every stage in that clone, synthesis (646b8933e6734a66) and the four place-and-route
seeds (d334fb2b83427055, run 45) included. It ran from 15:19 to 16:05 (45 minutes, `make -k -j8`),
with the CI run and the latency table of the same commit sharing the machine. It ended with one
failed target, `full-margin`. All four seeds meet every clock, setup and hold, so the release bar
(the committed seed and at least one of three others) is met. Every other check of the release bar
passes. Tools as for release 1.0.

### Timing

The committed seed is 2, fixed before the run. Achieved MHz, bold where met:

| Clock | Target | Seed 2 | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 75.00 | **78.09** | **80.30** | **76.38** | **82.77** |
| sram_clk | 133.33 | **149.84** | **161.81** | **156.96** | **152.02** |
| gtx_clk | 125.00 | **159.64** | **139.18** | **163.72** | **151.58** |
| link_sclk[0] | 125.00 | **126.01** | **139.63** | **146.99** | **125.87** |
| link_sclk[1] | 125.00 | **148.02** | **140.53** | **156.52** | **141.82** |
| rgmii_rxc[0] | 125.00 | **154.04** | **150.29** | **167.93** | **134.48** |
| rgmii_rxc[1] | 125.00 | **158.38** | **162.34** | **161.79** | **158.40** |
| rgmii_rxc[2] | 125.00 | **128.40** | **132.66** | **134.41** | **159.03** |
| rgmii_rxc[3] | 125.00 | **168.52** | **155.42** | **173.49** | **155.28** |

```
committed seed met, 3 of 3 other seeds met
```

The margin judgement (`make full-margin`, setup slack in ns against 0.3 ns):

```
  clock             seed2   seed1   seed3   seed4   margin
  core_clk          0.528   0.879   0.241   1.251   MISSED
  gtx_clk           1.736   0.815   1.892   1.403   met
  sram_clk          0.826   1.320   1.129   0.922   met
  link_sclk[0]      0.064   0.838   1.197   0.055   MISSED
  link_sclk[1]      1.244   0.884   1.611   0.949   met
  rgmii_rxc[0]      1.508   1.346   2.045   0.564   met
  rgmii_rxc[1]      1.686   1.840   1.819   1.687   met
  rgmii_rxc[2]      0.212   0.462   0.560   1.712   MISSED
  rgmii_rxc[3]      2.066   1.566   2.236   1.560   met
margin of 0.300 ns: 1 of 4 runs met every clock with it
```

Seed 1 keeps the margin on every clock. Below it: link_sclk[0] on seeds 2 and 4 (framer 0's head
register and timing unit, 5.6 to 6.9 ns of routing), rgmii_rxc[2] on seed 2 (link 2's parser input
register into its `data_body` register) and core_clk on seed 3 (the latency monitor's bound compare
into `bus_rdata`, 11.2 ns of routing); run 45 names each path.

Utilization on seed 2, and the growth over release 1.0's seed 2:

```
  LUT4         65489   83640   78.3%
  FF           41422   83640   49.5%
  EBR            180     208   86.5%
```

| | Release 1.0 | Release 1.5 | Release 1.6 | Over 1.0 |
|---|---|---|---|---|
| Logic cells | 60,476 | 65,431 | 65,489 | 5,013 (cap 5,060) |
| Block RAMs | 177 | 180 | 180 | 3 (cap 13) |

### Checks

| Check | Result |
|---|---|
| frozen pins, clocks and floorplan tables | `16 passed, 0 failed` |
| logic in each region | `97 passed, 0 failed`, with the changes of `flow/region_changes.tsv` |
| pins | `pin check passed: 197 port bits, 7 banks` |
| out-of-context targets | every unit's target a third above its clock |
| crossings, routed on seed 2 | `crossings: pass`; Gray buses 23, worst skew 1.268 ns against 8.000 ns |
| full rate, four runs | every frame checked, 1.392 to 1.428 Gb/s a channel, every channel at least 1.38 |
| line coverage, 39 scenarios | `PASS line coverage of rtl/ 93.7% (5196 of 5543 lines), target 90%` |
| netlist smoke test | `PASS smoke_short (352 s): checker 342 passed, 0 failed` |
| Icarus four-state smoke run | `PASS smoke_short (2089 s): checker 343 passed, 0 failed` |
| Icarus planted unknown LED | fails as it must: `FAIL quiet_short (1057 s): 20 bench errors` |
| bitstream | `ecppack --compress` of seed 2, 1,719,875 bytes, not committed |
| structures, on the clone's netlist after the run | `1366 passed, 0 failed`, `structures: pass` |
| resets, on the clone's netlist after the run | `18 passed, 0 failed`, `resets: pass` |
| every clock on the committed seed and one other | met, all four seeds |
| margin of 0.3 ns on every clock and seed | not met, 1 of 4 seeds |

```
full_rate_2g8: checked.asic0.log 1.392 Gb/s over 1992 us, checked.asic1.log 1.392 Gb/s over 1991 us
full_rate_burst: checked.asic0.log 1.419 Gb/s over 1985 us, checked.asic1.log 1.428 Gb/s over 1973 us
full_rate_2g8_70: checked.asic0.log 1.393 Gb/s over 1989 us, checked.asic1.log 1.392 Gb/s over 1986 us
full_rate_burst_70: checked.asic0.log 1.411 Gb/s over 1997 us, checked.asic1.log 1.415 Gb/s over 1990 us
```

The full-rate figures equal release 1.5's, as the change touches only the counters. The
structure and reset checks are CI rows; they also ran by hand in the release clone after `make
full`, on its netlist, with the counts above. The CI of this commit gave `171 passed, 0 failed`.
The latency table ran on this commit beside the run, in a clone of its own (`runs/latency.md`,
Release 1.6), and every row is identical to releases 1.4 and 1.5.

## Release 1.5

Release 1.5 is commit 1154dcf: release 1.4 with a PAUSE frame counted once its last FCS byte is in
the output registers, so a gtx reset in the gap after it keeps its count (design review row D7),
and the RX parser's event that waits out the spacing kept through the RX domain's reset (row D8,
`runs/pause_count.md`), on release 1.0's pins, clock constraints and floorplan tables. No
engineering change order was made to an earlier layout; the image was placed and routed anew, so no
ECO or patch script belongs to it. `make full` ran in a fresh clone of 1154dcf with an empty build
folder, every stage in that clone, synthesis (fbf362b41443643d) and the four place-and-route seeds
(0e22055bb65ef7b3, run 44) included. It ran from 08:48 to 09:14 (26 minutes, `make -k -j8`), with
the latency table of the same commit sharing the machine. It ended with one
failed target, `full-margin`. The committed seed 2 and seeds 1 and 3 meet every clock, setup and
hold, and seed 4 misses core_clk by 0.110 ns, so the release bar (the committed seed and at least
one of three others) is met. Every other check of the release bar passes. Tools as for release 1.0.

### Timing

The committed seed is 2, fixed before the run. Achieved MHz, bold where met:

| Clock | Target | Seed 2 | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 75.00 | **77.77** | **79.52** | **79.91** | 74.39 |
| sram_clk | 133.33 | **134.39** | **158.38** | **173.01** | **162.34** |
| gtx_clk | 125.00 | **148.13** | **137.48** | **145.03** | **164.20** |
| link_sclk[0] | 125.00 | **138.41** | **141.08** | **130.99** | **144.97** |
| link_sclk[1] | 125.00 | **154.97** | **156.91** | **141.36** | **133.53** |
| rgmii_rxc[0] | 125.00 | **157.43** | **159.03** | **165.23** | **144.57** |
| rgmii_rxc[1] | 125.00 | **154.85** | **173.07** | **155.76** | **139.72** |
| rgmii_rxc[2] | 125.00 | **156.72** | **173.43** | **148.06** | **140.21** |
| rgmii_rxc[3] | 125.00 | **149.57** | **135.32** | **165.18** | **174.31** |

```
committed seed met, 2 of 3 other seeds met
```

The margin judgement (`make full-margin`, setup slack in ns against 0.3 ns):

```
  clock             seed2   seed1   seed3   seed4   margin
  core_clk          0.474   0.758   0.819   -0.110  MISSED
  gtx_clk           1.249   0.726   1.105   1.910   met
  sram_clk          0.059   1.186   1.720   1.340   MISSED
  link_sclk[0]      0.775   0.912   0.366   1.102   met
  link_sclk[1]      1.547   1.627   0.926   0.511   met
  rgmii_rxc[0]      1.648   1.712   1.948   1.083   met
  rgmii_rxc[1]      1.542   2.222   1.580   0.843   met
  rgmii_rxc[2]      1.619   2.234   1.246   0.868   met
  rgmii_rxc[3]      1.314   0.610   1.946   2.263   met
margin of 0.300 ns: 2 of 4 runs met every clock with it
```

Seeds 1 and 3 keep the margin on every clock. Seed 4's core_clk miss is profile buffer 1's output
FIFO input (11.1 ns of routing), and seed 2's sram_clk path runs from the SRAM side's hold register
into bank A's `issue_release`, 34 columns apart (run 44).

Utilization on seed 2, and the growth over release 1.0's seed 2:

```
  LUT4         65431   83640   78.2%
  FF           41418   83640   49.5%
  EBR            180     208   86.5%
```

| | Release 1.0 | Release 1.4 | Release 1.5 | Over 1.0 |
|---|---|---|---|---|
| Logic cells | 60,476 | 65,467 | 65,431 | 4,955 (cap 5,060) |
| Block RAMs | 177 | 180 | 180 | 3 (cap 13) |

### Checks

| Check | Result |
|---|---|
| frozen pins, clocks and floorplan tables | `16 passed, 0 failed` |
| logic in each region | `97 passed, 0 failed`, with the changes of `flow/region_changes.tsv` |
| pins | `pin check passed: 197 port bits, 7 banks` |
| out-of-context targets | every unit's target a third above its clock |
| crossings, routed on seed 2 | `crossings: pass`; Gray buses 23, worst skew 1.807 ns against 8.000 ns |
| full rate, four runs | every frame checked, 1.392 to 1.428 Gb/s a channel, every channel at least 1.38 |
| line coverage, 39 scenarios | `PASS line coverage of rtl/ 93.7% (5193 of 5540 lines), target 90%` |
| netlist smoke test | `PASS smoke_short (287 s): checker 342 passed, 0 failed` |
| Icarus four-state smoke run | `PASS smoke_short (853 s): checker 343 passed, 0 failed` |
| Icarus planted unknown LED | fails as it must: `FAIL quiet_short (225 s): 20 bench errors` |
| bitstream | `ecppack --compress` of seed 2, 1,713,950 bytes, not committed |
| every clock on the committed seed and one other | met, seeds 2, 1 and 3 |
| margin of 0.3 ns on every clock and seed | not met, 2 of 4 seeds |

```
full_rate_2g8: checked.asic0.log 1.392 Gb/s over 1992 us, checked.asic1.log 1.392 Gb/s over 1991 us
full_rate_burst: checked.asic0.log 1.419 Gb/s over 1985 us, checked.asic1.log 1.428 Gb/s over 1973 us
full_rate_2g8_70: checked.asic0.log 1.393 Gb/s over 1989 us, checked.asic1.log 1.392 Gb/s over 1986 us
full_rate_burst_70: checked.asic0.log 1.411 Gb/s over 1997 us, checked.asic1.log 1.415 Gb/s over 1990 us
```

The full-rate figures equal release 1.4's, as the change touches only the counters. The structure,
channel, reset and Gray proof checks are CI rows and ran in the CI of this commit (`169 passed, 0
failed`), not in `make full`. The latency table ran on this commit beside the run, in a worktree of
its own (`runs/latency.md`, Release 1.5), and every row is identical to release 1.4's.

## Release 1.4

Release 1.4 is commit ee5a91b: release 1.3 with the framer handshakes keeping each word four cycles
so that a far reset never loads a hold cleared under it (design review row D6, `runs/far_reset.md`),
and each symbol's descriptor queued at the pick of its first codeword (`runs/late_descriptors.md`),
on release 1.0's pins, clock constraints and floorplan tables. No engineering change order was made
to an earlier layout; the image was placed and routed anew. `make full` ran in a fresh clone of
ee5a91b with an empty build folder, every stage in that clone, synthesis (2602c51b97690ec3) and the
four place-and-route seeds (b23a6a3c344fde92, run 43) included. It ran for 38 minutes 13 seconds
(`make -k -j8`), with the latency table of the same RTL running beside it. It ended with one failed
target, `full-margin`. The committed seed 2 and seeds 1 and 4 meet every clock, setup and hold, and
seed 3 misses sram_clk by 0.250 ns, so the release bar (the committed seed and at least one of
three others) is met with one seed fewer than release 1.3. Every other check of the release bar
passes. Tools as for release 1.0.

### Timing

The committed seed is 2, fixed before the run. Achieved MHz, bold where met:

| Clock | Target | Seed 2 | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 75.00 | **76.07** | **78.90** | **80.52** | **76.97** |
| sram_clk | 133.33 | **161.42** | **169.12** | 129.03 | **162.55** |
| gtx_clk | 125.00 | **135.46** | **162.55** | **142.03** | **146.11** |
| link_sclk[0] | 125.00 | **146.67** | **128.04** | **131.77** | **137.48** |
| link_sclk[1] | 125.00 | **138.91** | **149.08** | **136.18** | **130.65** |
| rgmii_rxc[0] | 125.00 | **139.28** | **170.42** | **148.72** | **132.52** |
| rgmii_rxc[1] | 125.00 | **163.35** | **157.70** | **158.45** | **164.47** |
| rgmii_rxc[2] | 125.00 | **162.52** | **155.50** | **162.76** | **171.29** |
| rgmii_rxc[3] | 125.00 | **164.47** | **131.44** | **139.14** | **160.85** |

```
committed seed met, 2 of 3 other seeds met
```

The margin judgement (`make full-margin`, setup slack in ns against 0.3 ns):

```
  clock             seed2   seed1   seed3   seed4   margin
  core_clk          0.188   0.659   0.913   0.341   MISSED
  gtx_clk           0.618   1.848   0.959   1.156   met
  sram_clk          1.305   1.587   -0.250  1.348   MISSED
  link_sclk[0]      1.182   0.190   0.411   0.726   MISSED
  link_sclk[1]      0.801   1.292   0.657   0.346   met
  rgmii_rxc[0]      0.820   2.132   1.276   0.454   met
  rgmii_rxc[1]      1.878   1.659   1.689   1.920   met
  rgmii_rxc[2]      1.847   1.569   1.856   2.162   met
  rgmii_rxc[3]      1.920   0.392   0.813   1.783   met
margin of 0.300 ns: 1 of 4 runs met every clock with it
```

Seed 4 keeps the margin on every clock. Seed 3's sram_clk miss is bank A's half-cycle path from
the falling-edge read register into `rdata`, placed 51 columns apart (run 43); seed 2's core_clk
path runs through the monitor's pick and grant, and seed 1's link_sclk[0] path is the formatter's
`gen_word` into `gen_slot`.

Utilization on seed 2, and the growth over release 1.0's seed 2:

```
  LUT4         65467   83640   78.3%
  FF           41414   83640   49.5%
  EBR            180     208   86.5%
```

| | Release 1.0 | Release 1.3 | Release 1.4 | Over 1.0 |
|---|---|---|---|---|
| Logic cells | 60,476 | 65,410 | 65,467 | 4,991 (cap 5,060) |
| Block RAMs | 177 | 180 | 180 | 3 (cap 13) |

### Checks

| Check | Result |
|---|---|
| frozen pins, clocks and floorplan tables | `16 passed, 0 failed` |
| logic in each region | `97 passed, 0 failed`, with the changes of `flow/region_changes.tsv` |
| pins | `pin check passed: 197 port bits, 7 banks` |
| out-of-context targets | every unit's target a third above its clock |
| crossings, routed on seed 2 | `crossings: pass`; Gray buses 23, worst skew 1.218 ns against 8.000 ns |
| full rate, four runs | every frame checked, 1.392 to 1.428 Gb/s a channel, every channel at least 1.38 |
| line coverage, 39 scenarios | `PASS line coverage of rtl/ 93.7% (5196 of 5543 lines), target 90%` |
| netlist smoke test | `PASS smoke_short (297 s): checker 342 passed, 0 failed` |
| Icarus four-state smoke run | `PASS smoke_short (1537 s): checker 343 passed, 0 failed` |
| Icarus planted unknown LED | fails as it must: `FAIL quiet_short (377 s): 20 bench errors` |
| bitstream | `ecppack --compress` of seed 2, 1,712,331 bytes, not committed |
| every clock on the committed seed and one other | met, seeds 2, 1 and 4 |
| margin of 0.3 ns on every clock and seed | not met, 1 of 4 seeds |

```
full_rate_2g8: checked.asic0.log 1.392 Gb/s over 1992 us, checked.asic1.log 1.392 Gb/s over 1991 us
full_rate_burst: checked.asic0.log 1.419 Gb/s over 1985 us, checked.asic1.log 1.428 Gb/s over 1973 us
full_rate_2g8_70: checked.asic0.log 1.393 Gb/s over 1989 us, checked.asic1.log 1.392 Gb/s over 1986 us
full_rate_burst_70: checked.asic0.log 1.411 Gb/s over 1997 us, checked.asic1.log 1.415 Gb/s over 1990 us
```

The structure, channel, reset and Gray proof checks are CI rows and ran in the CI of this commit,
not in `make full`; `make resets`, `structures`, `crossings` and `channels` also ran on d48435f's
netlist (18, 1,366, pass and 20,857 passed). The latency table ran on this commit's RTL from the
working tree beside the run (`runs/latency.md`, Release 1.4), not in the clone.

## Release 1.3

Release 1.3 is commit 34c87a5: release 1.2 with its five defects mended (design review rows D1 to
D5, `runs/defects.md`), the read-in limit and its review (L1 to L5), the netlist check of
reset-domain crossings, and the growth over release 1.0 brought under the requirements' cap
(`runs/growth.md`), on release 1.0's pins, clock constraints and floorplan tables. No engineering
change order was made to an earlier layout; the image was placed and routed anew. `make full` ran
in a fresh clone of 34c87a5 with an empty build folder, so every stage ran in that clone,
synthesis (f354ce50db2dfa7f) and the four place-and-route seeds (b66b623bb97f5354) included. It ran
from 02:19 to 02:55 (35 minutes 45 seconds, `make -k -j8`), with a CI run of the same commit
sharing the machine for its first 14 minutes. It ended with one failed target, `full-margin`. Every
seed meets every clock, setup and hold, and every other check of the release bar passes. The
netlist and the place-and-route key are run 42's, and the clone reproduced its figures exactly.
Tools as for release 1.0.

### Timing

The committed seed is 2, fixed before the run. Every seed meets every clock, setup and hold (MHz):

| Clock | Target | Seed 2 | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 75.00 | **83.64** | **81.79** | **79.70** | **77.15** |
| sram_clk | 133.33 | **154.11** | **151.22** | **180.02** | **160.57** |
| gtx_clk | 125.00 | **140.17** | **146.33** | **143.99** | **160.62** |
| link_sclk[0] | 125.00 | **128.42** | **134.92** | **127.86** | **141.08** |
| link_sclk[1] | 125.00 | **143.49** | **139.35** | **159.11** | **134.54** |
| rgmii_rxc[0] | 125.00 | **162.50** | **149.37** | **154.08** | **156.45** |
| rgmii_rxc[1] | 125.00 | **164.72** | **144.24** | **161.89** | **149.93** |
| rgmii_rxc[2] | 125.00 | **149.16** | **147.02** | **159.11** | **149.54** |
| rgmii_rxc[3] | 125.00 | **174.70** | **132.63** | **158.50** | **162.92** |

```
committed seed met, 3 of 3 other seeds met
```

The margin judgement (`make full-margin`, setup slack in ns against 0.3 ns):

```
  clock             seed2   seed1   seed3   seed4   margin
  core_clk          1.377   1.106   0.786   0.371   met
  gtx_clk           0.866   1.166   1.055   1.774   met
  sram_clk          1.011   0.887   1.945   1.272   met
  link_sclk[0]      0.213   0.588   0.179   0.912   MISSED
  link_sclk[1]      1.031   0.824   1.715   0.567   met
  rgmii_rxc[0]      1.846   1.305   1.510   1.608   met
  rgmii_rxc[1]      1.929   1.067   1.823   1.330   met
  rgmii_rxc[2]      1.296   1.198   1.715   1.313   met
  rgmii_rxc[3]      2.276   0.460   1.691   1.862   met
margin of 0.300 ns: 2 of 4 runs met every clock with it
```

Seeds 1 and 4 keep the margin on every clock, and core_clk keeps it on all four. link_sclk[0]
misses it on seed 2 (framer 0's skid register into the formatter's `gen_slot`, 4.88 ns of routing)
and seed 3 (the framer FIFO's read side into its RAM's read enable, 2.94 ns in the last route).

Utilization on seed 2, and the growth over release 1.2's seed 2 and release 1.0's:

```
  LUT4         65410   83640   78.2%
  FF           41234   83640   49.3%
  EBR            180     208   86.5%
```

| | Release 1.0 | Release 1.2 | Release 1.3 | Over 1.0 |
|---|---|---|---|---|
| Logic cells | 60,476 | 65,923 | 65,410 | 4,934 (cap 5,060) |
| Block RAMs | 177 | 180 | 180 | 3 (cap 13) |

### Checks

| Check | Result |
|---|---|
| frozen pins, clocks and floorplan tables | `16 passed, 0 failed` |
| logic in each region | `97 passed, 0 failed`, with the changes of `flow/region_changes.tsv` |
| pins | `pin check passed: 197 port bits, 7 banks` |
| out-of-context targets | every unit's target a third above its clock |
| crossings, routed on seed 2 | `crossings: pass`; Gray buses 23, worst skew 0.929 ns against 7.500 ns |
| full rate, four runs | every frame checked, 1.392 to 1.428 Gb/s a channel, every channel at least 1.38 |
| line coverage, 39 scenarios | `PASS line coverage of rtl/ 93.7% (5193 of 5540 lines), target 90%` |
| netlist smoke test | `PASS smoke_short (266 s): checker 342 passed, 0 failed` |
| Icarus four-state smoke run | `PASS smoke_short (1511 s): checker 343 passed, 0 failed` |
| Icarus planted unknown LED | fails as it must: `FAIL quiet_short (901 s): 20 bench errors` |
| bitstream | `ecppack --compress` of seed 2, 1,716,451 bytes, not committed |
| margin of 0.3 ns on every clock and seed | not met, 2 of 4 seeds |

```
full_rate_2g8: checked.asic0.log 1.392 Gb/s over 1991 us, checked.asic1.log 1.392 Gb/s over 1991 us
full_rate_burst: checked.asic0.log 1.419 Gb/s over 1985 us, checked.asic1.log 1.428 Gb/s over 1973 us
full_rate_2g8_70: checked.asic0.log 1.394 Gb/s over 1987 us, checked.asic1.log 1.392 Gb/s over 1986 us
full_rate_burst_70: checked.asic0.log 1.411 Gb/s over 1997 us, checked.asic1.log 1.415 Gb/s over 1990 us
```

The structure, channel, reset and Gray proof checks are CI rows and ran in the CI of this commit,
not in `make full`. That CI printed `157 passed, 1 failed`: the planted row
`top/latency_monitor-bad` passed its +2 us plant, which the next commit raises to +3
(`runs/monitor_check.md`). The latency table ran on 4b93396, whose RTL is this commit's
(`runs/latency.md`, Release 1.3), not in the clone.

## Release 1.2

Release 1.2 is commit 6a6c1ac: release 1.1 with the builder's cover window (design review rows W1
to W8), the structure of every crossing checked in the netlist with Gray code proofs and the four
groups of crossings that check refused fixed (C1, C2), the channel check by connectivity (C3), the
histogram comparison across a core reset (C4), and the margin work below, on release 1.0's pins,
clock constraints and floorplan tables. `make full` ran in a fresh clone of 6a6c1ac with an empty
build folder, so every stage ran in that clone, synthesis (55105b4d8e2b0ea3) and the four
place-and-route seeds (65ae2409abc8c8d6) included. It ran from 06:55 to 07:36 (41 minutes 13
seconds, `make -k -j8`), with a CI run of the same commit sharing the machine for its first 14
minutes and, unknown to the run, the remains of an earlier attempt of the previous commit (c75ad4d,
stopped after its Icarus build failed on a construct of the window's reset) for about 35. That
attempt's processes wrote into the same log file, so every figure below is read from the clone's
own build folder. The run ended with one failed target, `full-margin`: every seed meets every
clock, setup and hold, but three of the four do not keep 0.3 ns of setup slack on every clock.
Every other check of the release bar passes. Tools as for release 1.0.

### Timing

The committed seed is 2, fixed before the run. Every seed meets every clock, setup and hold (MHz):

| Clock | Target | Seed 2 | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 75.00 | **76.70** | **75.43** | **75.31** | **77.36** |
| sram_clk | 133.33 | **167.28** | **174.70** | **167.08** | **153.35** |
| gtx_clk | 125.00 | **136.76** | **164.23** | **150.92** | **159.11** |
| link_sclk[0] | 125.00 | **128.82** | **137.49** | **125.34** | **151.17** |
| link_sclk[1] | 125.00 | **132.24** | **145.33** | **136.26** | **144.45** |
| rgmii_rxc[0] | 125.00 | **145.79** | **140.31** | **144.18** | **151.75** |
| rgmii_rxc[1] | 125.00 | **146.46** | **162.31** | **173.34** | **153.37** |
| rgmii_rxc[2] | 125.00 | **155.23** | **143.00** | **165.15** | **146.22** |
| rgmii_rxc[3] | 125.00 | **150.76** | **147.67** | **169.15** | **163.16** |

```
committed seed met, 3 of 3 other seeds met
```

The margin judgement (`make full-margin`, setup slack in ns against 0.3 ns):

```
  clock             seed2   seed1   seed3   seed4   margin
  core_clk          0.295   0.075   0.055   0.406   MISSED
  gtx_clk           0.688   1.911   1.374   1.715   met
  sram_clk          1.522   1.776   1.515   0.979   met
  link_sclk[0]      0.237   0.727   0.022   1.385   MISSED
  link_sclk[1]      0.438   1.119   0.661   1.077   met
  rgmii_rxc[0]      1.141   0.873   1.064   1.410   met
  rgmii_rxc[1]      1.172   1.839   2.231   1.480   met
  rgmii_rxc[2]      1.558   1.007   1.945   1.161   met
  rgmii_rxc[3]      1.367   1.228   2.088   1.871   met
margin of 0.300 ns: 1 of 4 runs met every clock with it
```

Seed 4 keeps the margin on every clock. The paths that break it on the others:

| Seed | Clock | Slack | Path |
|---|---|---|---|
| 3 | core_clk | 0.055 ns | the read DMA's commit grant through the record address multiplexer into its record block RAM at (105,70) |
| 1 | core_clk | 0.075 ns | the read DMA's queue pop through the same multiplexer, 4.04 ns from (63,38) to (63,16), into the record RAM at (62,22) |
| 2 | core_clk | 0.295 ns | the arrival register stage into the reorder engine's stop flag, 5.38 ns of routing from row 42 to row 86 |
| 3 | link_sclk[0] | 0.022 ns | framer 0's formatter, `gen_word` into `gen_slot`, 4.37 ns of routing from (21,12) to (5,12) |
| 2 | link_sclk[0] | 0.237 ns | the same path, 4.22 ns of routing |

The rgmii_rxc clocks, which release 1.1 left at 0.268 and 0.371 ns, have 0.873 ns or more on every
seed. The margin is the third well-founded attempt that missed, and release 1.2 does not meet it
(runs 36 to 39 of `runs/full_pnr.md` give the first two).

Utilization on seed 2, and the growth over release 1.1's seed 2:

```
  LUT4         65923   83640   78.8%
  FF           41326   83640   49.4%
  EBR            180     208   86.5%
  PLL              4       4  100.0%
  IO             197     259   76.1%
```

| | Release 1.1 | Release 1.2 | Growth |
|---|---|---|---|
| Logic cells | 63,025 | 65,923 | 2,898 |
| Flip-flops | 40,016 | 41,326 | 1,310 |
| Block RAMs | 180 | 180 | 0 |

The cover window takes about 1,350 logic cells a builder (run 37), and the parser's registered
flags, the staged scanner, the monitor's bin stage and kept entry copy, the kept time base copies
and the profile buffer's count stage most of the rest.

### Checks

| Check | Result |
|---|---|
| frozen pins, clocks and floorplan tables | `16 passed, 0 failed` |
| logic in each region | `95 passed, 0 failed`, with the changes of `flow/region_changes.tsv` |
| pins | `pin check passed: 197 port bits, 7 banks` |
| out-of-context targets | every unit's target a third above its clock |
| crossings, routed on seed 2 | `crossings: pass`; Gray buses 23, worst skew 1.452 ns against 8.000 ns |
| full rate, four runs | every frame checked, 1.392 to 1.428 Gb/s a channel, every channel at least 1.38 |
| line coverage, 37 scenarios | `PASS line coverage of rtl/ 93.6% (5137 of 5487 lines), target 90%` |
| netlist smoke test | `PASS smoke_short (317 s): checker 342 passed, 0 failed` |
| Icarus four-state smoke run | `PASS smoke_short (1905 s): checker 343 passed, 0 failed` |
| Icarus planted unknown LED | fails as it must: `FAIL quiet_short (926 s): 20 bench errors` |
| bitstream | `ecppack --compress` of seed 2, 1,727,745 bytes, not committed |
| margin of 0.3 ns on every clock and seed | not met, 1 of 4 seeds |

```
full_rate_2g8: checked.asic0.log 1.393 Gb/s over 1991 us, checked.asic1.log 1.393 Gb/s over 1990 us
full_rate_burst: checked.asic0.log 1.419 Gb/s over 1985 us, checked.asic1.log 1.428 Gb/s over 1973 us
full_rate_2g8_70: checked.asic0.log 1.394 Gb/s over 1987 us, checked.asic1.log 1.392 Gb/s over 1986 us
full_rate_burst_70: checked.asic0.log 1.411 Gb/s over 1997 us, checked.asic1.log 1.415 Gb/s over 1990 us
```

The four full-rate runs pass the model's check with the cover window. The structure, channel and
Gray proof checks are CI rows and ran in the CI of this commit, not in `make full`.

### Latency

The whole latency table ran in the clone after `make full` had built its bench, 78 runs, three
seeds each (`runs/latency.md`, Release 1.2). Every run passed the model's check and both monitor
comparisons. One to ten profiles at 1.4 Gb/s on the densest map stay below 50 us with both payloads
(46.4 us at worst), every row that met 50 us on release 1.1 still does, and twelve and sixteen
profiles with 256-byte payloads reach 54.8 and 66.7 us at worst.

## Release 1.1

Release 1.1 is commit ef2c4dd: release 1.0 with the latency histograms, the margin work and the
fixes of the review of release 1.0, on release 1.0's pins, clock constraints and floorplan tables,
with the full-rate fix of the builder's short codeword count (design review rows R1 to R5) and the
SRAM port's registered FIFO RAM outputs, which let the static placer legalise every seed (row R6,
runs 34 and 35 of `runs/full_pnr.md`). `make full` ran in a fresh clone of ef2c4dd with an empty
build folder, so every stage ran in that clone, synthesis and the four place-and-route seeds
included. It ran from 01:30 to 01:59 (29 minutes 19 seconds, `make -k -j8`), with a CI run of the
same commit sharing the machine for its first 11 minutes. It ended with no failed target. Tools as
for release 1.0.

Every check of the release bar passes. The netlist (5636e80478c3b440) and the place-and-route key
(55189fa8d41829bd) are run 35's, and the clone reproduced run 35's figures exactly, since nextpnr
runs single-threaded.

### Timing

The committed seed is 2, as at release 1.0, fixed before the run. Every seed meets every clock,
setup and hold:

| Clock | Target | Seed 2 | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 75.00 | **76.70** | **82.33** | **75.36** | **79.55** |
| sram_clk | 133.33 | **150.76** | **164.34** | **170.01** | **167.93** |
| gtx_clk | 125.00 | **156.89** | **146.33** | **152.11** | **150.88** |
| link_sclk[0] | 125.00 | **149.72** | **146.86** | **144.68** | **149.77** |
| link_sclk[1] | 125.00 | **154.75** | **152.49** | **144.70** | **162.05** |
| rgmii_rxc[0] | 125.00 | **149.66** | **151.79** | **131.08** | **142.94** |
| rgmii_rxc[1] | 125.00 | **150.97** | **139.72** | **150.40** | **164.39** |
| rgmii_rxc[2] | 125.00 | **139.00** | **152.18** | **129.33** | **148.21** |
| rgmii_rxc[3] | 125.00 | **147.10** | **144.55** | **155.33** | **145.56** |

```
committed seed met, 3 of 3 other seeds met
```

core_clk has 0.296 ns of slack on seed 2 and 1.187, 0.064 and 0.763 ns on seeds 1, 3 and 4.
Utilization on seed 2, and the growth over release 1.0's seed 2:

```
  LUT4         63025   83640   75.4%
  FF           40016   83640   47.8%
  EBR            180     208   86.5%
  PLL              4       4  100.0%
  IO             197     259   76.1%
```

| | Release 1.0 | Release 1.1 | Growth | Tenth of the estimate | Tenth of release 1.0 |
|---|---|---|---|---|---|
| Logic cells | 60,476 | 63,025 | 2,549 | 5,060 | 6,047 |
| Block RAMs | 177 | 180 | 3 | 13 | 17 |

### Checks

| Check | Result |
|---|---|
| frozen pins, clocks and floorplan tables | `16 passed, 0 failed` |
| logic in each region | `90 passed, 0 failed`, with the changes of `flow/region_changes.tsv` |
| floorplan script (every region RAM cell loads a register) | passed on all four seeds |
| pins | `pin check passed: 197 port bits, 7 banks` |
| out-of-context targets | every unit's target a third above its clock |
| crossings, routed on seed 2 | `crossings: pass`; Gray buses 23, worst skew 1.352 ns against 8.000 ns |
| full rate, four runs | `4 passed, 0 failed`, 1.392 to 1.428 Gb/s a channel, every channel at least 1.38 |
| line coverage, 37 scenarios | `PASS line coverage of rtl/ 93.5% (5039 of 5389 lines), target 90%` |
| netlist smoke test | `PASS smoke_short (265 s): checker 342 passed, 0 failed` |
| Icarus four-state smoke run | `PASS smoke_short (1183 s): checker 343 passed, 0 failed` |
| Icarus planted unknown LED | fails as it must: `FAIL quiet_short (651 s): 20 bench errors` |
| bitstream | `ecppack --compress` of seed 2, 1,686,572 bytes, not committed |

```
PASS full_rate_2g8 (181 s): checker 1631 passed, 0 failed; checked.asic0.log 1.392 Gb/s over 1992 us, checked.asic1.log 1.392 Gb/s over 1991 us
PASS full_rate_burst (183 s): checker 1622 passed, 0 failed; checked.asic0.log 1.419 Gb/s over 1985 us, checked.asic1.log 1.428 Gb/s over 1973 us
PASS full_rate_2g8_70 (184 s): checker 1632 passed, 0 failed; checked.asic0.log 1.394 Gb/s over 1987 us, checked.asic1.log 1.395 Gb/s over 1982 us
PASS full_rate_burst_70 (189 s): checker 1639 passed, 0 failed; checked.asic0.log 1.411 Gb/s over 1998 us, checked.asic1.log 1.415 Gb/s over 1990 us
```

The smoke runs count six checks fewer than on 839ace0 (342 and 343 against 348 and 349). The
checker counts one check for each symbol in the ASIC model's log, and with the span rule of the
short codeword count, channel 0 of `smoke_short` closes its tenth codeword at 538 data bytes and its
fourteenth at 237 (839ace0: 1,779 and 773), so ASIC 0 logs 103 symbols where it logged 109, read in
the two clones' `asic0.log` of the netlist run (b875dd9 and 839ace0).

CI (`.ci/run`) ran on ef2c4dd in a fresh clone with an empty HOME, beside this run: `132 passed, 0
failed` in 10 minutes 34 seconds.

The latency table ran after `make full` in the same clone, on the bench it had built: 63 runs, every
one passing, with the figures of commit 05105f2's table (`runs/latency.md`).

## First attempt at release 1.1, commit 839ace0

`make full` ran in a fresh clone of 839ace0 with an empty build folder, so every stage ran in that
clone, synthesis and the four place-and-route seeds included. It took 47 minutes (`make -k -j8`) on
a machine that also ran the latency table and a CI run. Every check passed except one full-rate
run, which was 0.0005 Gb/s short of its figure (below), so 839ace0 did not meet the release bar.

### Timing

The committed seed is 2, as at release 1.0, fixed before the run. Every seed meets every clock,
setup and hold. The netlist (412f164a1ff5cf61) and the results are exactly those of run 30
(`runs/full_pnr.md`), since the inputs had the same content keys and nextpnr runs single-threaded.

| Clock | Target | Seed 2 | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 75.00 | **77.99** | **75.56** | **76.26** | **78.10** |
| sram_clk | 133.33 | **156.67** | **154.99** | **158.96** | **165.56** |
| gtx_clk | 125.00 | **141.68** | **145.88** | **149.34** | **157.26** |
| link_sclk[0] | 125.00 | **132.05** | **125.82** | **125.34** | **152.84** |
| link_sclk[1] | 125.00 | **151.88** | **145.48** | **145.79** | **135.17** |
| rgmii_rxc[0] | 125.00 | **159.64** | **146.46** | **141.28** | **130.67** |
| rgmii_rxc[1] | 125.00 | **165.29** | **142.96** | **146.63** | **158.73** |
| rgmii_rxc[2] | 125.00 | **139.53** | **139.47** | **148.77** | **148.13** |
| rgmii_rxc[3] | 125.00 | **153.37** | **158.45** | **133.08** | **136.56** |

```
committed seed met, 3 of 3 other seeds met
```

Utilization on seed 2, and the growth over release 1.0's seed 2:

```
  LUT4         62762   83640   75.0%
  FF           39867   83640   47.7%
  EBR            180     208   86.5%
  PLL              4       4  100.0%
  IO             197     259   76.1%
```

| | Release 1.0 | Release 1.1 | Growth | Tenth of the estimate | Tenth of release 1.0 |
|---|---|---|---|---|---|
| Logic cells | 60,476 | 62,762 | 2,286 | 5,060 | 6,047 |
| Block RAMs | 177 | 180 | 3 | 13 | 17 |

The histograms alone add 1,952 logic cells and 4 block RAMs (run 28); the rest is the margin work,
the common structures and the channels' own registers, and the reorder engine's parked sequence
numbers moved from a block RAM to LUT RAM.

### Checks

| Check | Result |
|---|---|
| frozen pins, clocks and floorplan tables | `16 passed, 0 failed` |
| logic in each region | `89 passed, 0 failed`, with the changes of `flow/region_changes.tsv` |
| pins | `pin check passed: 197 port bits, 7 banks` |
| out-of-context targets | every unit's target a third above its clock |
| crossings, routed on seed 2 | `crossings: pass`; Gray buses 23, worst skew 1.925 ns against 8.000 ns |
| full rate, four runs | three pass; `full_rate_2g8_70` fails, channel 0 at 1.379 Gb/s |
| line coverage, 37 scenarios | 93.6% (5,024 of 5,370 lines), target 90% |
| netlist smoke test | `PASS smoke_short (279 s): checker 348 passed, 0 failed` |
| Icarus four-state smoke run | `PASS smoke_short (2393 s): checker 349 passed, 0 failed` |
| Icarus planted unknown LED | fails as it must: `FAIL quiet_short (543 s): 20 bench errors` |
| bitstream | `ecppack --compress` of seed 2, 1,679,133 bytes, not committed |

The full-rate runs, with every frame checked by the model:

```
PASS full_rate_2g8 (243 s): checker 1627 passed, 0 failed; checked.asic0.log 1.394 Gb/s over 1989 us, checked.asic1.log 1.391 Gb/s over 1993 us
PASS full_rate_burst (237 s): checker 1616 passed, 0 failed; checked.asic0.log 1.418 Gb/s over 1987 us, checked.asic1.log 1.427 Gb/s over 1974 us
PASS full_rate_2g8_70 (245 s): checker 1620 passed, 0 failed; checked.asic0.log 1.379 Gb/s over 2008 us, checked.asic1.log 1.387 Gb/s over 1993 us
PASS full_rate_burst_70 (242 s): checker 1627 passed, 0 failed; checked.asic0.log 1.412 Gb/s over 1996 us, checked.asic1.log 1.414 Gb/s over 1990 us
rate full_rate_2g8: checked.asic0.log 1.394 Gb/s over 1989 us, checked.asic1.log 1.391 Gb/s over 1993 us
rate full_rate_burst: checked.asic0.log 1.418 Gb/s over 1987 us, checked.asic1.log 1.427 Gb/s over 1974 us
FAIL full_rate_2g8_70: a channel below 1.38 Gb/s or without a rate
```

The rate is the frame bytes of the data codewords over the time from the first to the last of them.
On `full_rate_2g8_70` channel 0 carried all 346,189 bytes in 255 codewords, as on release 1.0's RTL,
and its first data codeword came at the same time (526.886 us). Its last came 7.6 us later than on
release 1.0's RTL (2,534.542 us against 2,526.950 us, a separate run of commit a536291's bench on the
same scenario), so the window is 2,007.7 us and the rate 1.3795 Gb/s against 1.385. The last
codeword follows the one before it by 23.7 us (14.8 us on release 1.0): the bytes of the last frame
missed the codeword before and waited for the close timeout of one more. The check's figure, 1.4
Gb/s less 1.5% rounded up to 1.38, stands, and no fix was tried.

### Not covered

The latency table was run on commit a50f1ad, whose RTL is this release's, and not in the release
clone (`runs/latency.md`). CI ran on commits 98e56b4 and b97b5c3, whose RTL is this release's (README).

## Second attempt at release 1.1, commit b875dd9

The full-rate miss was fixed in the builder's count of short codewords (`runs/full_rate.md`), and
two faults that a unit test and a review of that fix found were fixed with it, together with the
return receiver's check that run 31 showed near the limit (commits 51bd65e and 05105f2, rows R1 to
R5 of the design review). `make full` ran in a fresh clone of b875dd9, whose RTL is 05105f2's, with
an empty build folder, from 21:18 to 21:54 on an otherwise idle machine beside the latency table.
Every stage ran in the clone.

| Check | Result |
|---|---|
| place and route | seed 3 met every clock (core_clk 77.10 MHz, link_sclk[0] 143.95 MHz); seeds 1, 2 and 4 stalled in strict legalisation and were stopped after 32 minutes (run 32) |
| frozen pins, clocks and floorplan tables | pass |
| logic in each region | `89 passed, 0 failed` |
| pins | `pin check passed: 197 port bits, 7 banks` |
| out-of-context targets | every unit's target a third above its clock |
| crossings, routed on seed 2 | not run: seed 2 has no routed design (`crossings: FAIL`) |
| full rate, four runs | all pass, 1.392 to 1.428 Gb/s a channel; `full_rate_2g8_70` channel 0 at 1.394 |
| line coverage | 93.6% (5,040 of 5,386 lines), target 90% |
| netlist smoke test | `PASS smoke_short (331 s): checker 342 passed, 0 failed` |
| Icarus four-state smoke run | `PASS smoke_short (1044 s): checker 343 passed, 0 failed` |
| Icarus planted unknown LED | fails as it must |
| bitstream | not packed: seed 2 has no routed design |

```
PASS full_rate_2g8_70 (109 s): checker 1632 passed, 0 failed; checked.asic0.log 1.394 Gb/s over 1987 us, checked.asic1.log 1.395 Gb/s over 1982 us
```

The smoke runs count six checks fewer than on 839ace0 (343 and 342 against 349 and 348), and both
pass; the cause is the span rule's codeword boundaries (see the release's Checks above). Since the
committed seed did not legalise, this was not a release. Commit 4d9a1a2 registers the parser's link
check, which the heap placer named as the cell without a site, and its seeds 2 and 3 stalled as well
(run 32); run 34 then found the cause in the SRAM port's FIFO RAM cells.

## Release 1.0

Release 1.0 is commit a536291. `make full` ran in a fresh clone of it. The keyed stages, synthesis
(netlist 6a039133630e86fb) and the four place-and-route runs (key 567372deaa68c74e), were copied in
from the clones of runs 26 and 27, because their inputs have the same content keys, and `make` found
them up to date. Everything else ran in that clone: the timing report, utilization, pin check,
out-of-context targets, routed crossing check and placement picture, the full-rate runs, coverage,
the netlist smoke test, the Icarus runs and the bitstream. Tools: Yosys 0.69 (`synth_ecp5
-nowidelut`), nextpnr-ecp5 0.11.1 (static placer, router2 with `--tmg-ripup`), Verilator 5.046,
Icarus Verilog 13.0.

### Timing

The committed seed is 2, and the other three are run beside it. Seeds 2, 3 and 4 meet every clock,
setup and hold, so the bar (the committed seed and one of three others) is met; seed 1 misses
sram_clk by 0.023 ns. Achieved MHz against the specification's clock plan:

| Clock | Target | Seed 2 | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 75.00 | **75.76** | **77.67** | **78.41** | **75.56** |
| sram_clk | 133.33 | **155.62** | 132.93 | **162.44** | **166.33** |
| gtx_clk | 125.00 | **144.97** | **140.77** | **147.04** | **146.61** |
| link_sclk[0] | 125.00 | **139.51** | **145.31** | **128.24** | **137.67** |
| link_sclk[1] | 125.00 | **151.35** | **158.43** | **152.72** | **151.47** |
| rgmii_rxc[0] | 125.00 | **151.86** | **149.57** | **147.75** | **139.20** |
| rgmii_rxc[1] | 125.00 | **160.75** | **149.50** | **166.25** | **145.07** |
| rgmii_rxc[2] | 125.00 | **164.69** | **159.13** | **155.04** | **129.22** |
| rgmii_rxc[3] | 125.00 | **140.17** | **130.80** | **159.01** | **140.81** |

```
committed seed met, 2 of 3 other seeds met
```

No seed has a hold violation. The clocks with no interior path (gtx_clk90, sram_clk_capture and
the edge clocks) are reported as met by the timing report's own rules. Utilization on seed 2:

```
  LUT4         60476   83640   72.3%
  FF           38755   83640   46.3%
  EBR            177     208   85.1%
  PLL              4       4  100.0%
  IO             197     259   76.1%
```

### Checks

| Check | Result |
|---|---|
| pins | `pin check passed: 197 port bits, 7 banks` |
| out-of-context targets | every unit's target a third above its clock |
| crossings, routed on seed 2 | `crossings: pass`; Gray buses 23, worst skew 2.804 ns against 8.000 ns |
| full rate, four runs | 1.385 to 1.427 Gb/s a channel, every frame checked |
| line coverage, 29 scenarios | 93.2% (4,869 of 5,222 lines), target 90% |
| netlist smoke test | `PASS smoke_short (464 s): checker 348 passed, 0 failed` |
| Icarus four-state smoke run | `PASS smoke_short (1853 s): checker 349 passed, 0 failed` |
| Icarus planted unknown LED | fails as it must: `FAIL quiet_short (380 s): 20 bench errors`, each showing `led x` |
| bitstream | `ecppack --compress` of seed 2, 1,640,837 bytes, not committed |

`make full` ended with no failed target after 94 minutes 32 seconds. A second clone of a536291 ran
`make full-icarus` alone beside it and passed as well (smoke run 1,749 s, 349 checks; planted run
failed as it must).

### Before this run

A first `make full` of commit 1065dcd, the same RTL routed without the ripup and with seed 2
committed on run 26's results (seeds 2 and 3 met), was stopped after its crossing check passed, when
run 27 showed the ripup meeting seed 4 as well. The flow was then changed to the ripup and this run
was made.

### Not covered

The latency table was not run again on the release, except its two tightest mixes outside the
recorded conflict (`runs/latency.md`). The four place-and-route runs were not repeated in this clone,
but taken from run 27 under the same key.
