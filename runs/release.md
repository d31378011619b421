# Release 1.0

Release 1.0 is commit a536291. `make full` ran in a fresh clone of it. The keyed stages, synthesis
(netlist 6a039133630e86fb) and the four place-and-route runs (key 567372deaa68c74e), were copied in
from the clones of runs 26 and 27, because their inputs have the same content keys, and `make` found
them up to date. Everything else ran in that clone: the timing report, utilization, pin check,
out-of-context targets, routed crossing check and placement picture, the full-rate runs, coverage,
the netlist smoke test, the Icarus runs and the bitstream. Tools: Yosys 0.69 (`synth_ecp5
-nowidelut`), nextpnr-ecp5 0.11.1 (static placer, router2 with `--tmg-ripup`), Verilator 5.046,
Icarus Verilog 13.0.

## Timing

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

## Checks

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

## Before this run

A first `make full` of commit 1065dcd, the same RTL routed without the ripup and with seed 2
committed on run 26's results (seeds 2 and 3 met), was stopped after its crossing check passed, when
run 27 showed the ripup meeting seed 4 as well. The flow was then changed to the ripup and this run
was made.

## Not covered

The latency table was not run again on the release, except its two tightest mixes outside the
recorded conflict (`runs/latency.md`). The four place-and-route runs were not repeated in this clone,
but taken from run 27 under the same key.
