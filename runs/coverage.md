# Line coverage of the top-level bench

`make -C tb/top coverage JOBS=4` on a clean export of commit 6b60dce: Verilator `--coverage-line`
over the 23 scenarios of `tb/top/ci.list`. Every scenario passed the model's check (583 to 1,159
checks each, 89 to 251 s a scenario) and the whole run took 21.5 minutes on four cores. The release
target is 90% of the RTL's lines.

```
23 passed, 0 failed
PASS line coverage of rtl/ 93.3% (4384 of 4698 lines), target 90%
```

Lowest files:

| File | Lines | Covered | Share |
|---|---|---|---|
| rtl/ingress/mdio_master.sv | 65 | 43 | 66.2% |
| rtl/reorder/reorder_engine.sv | 565 | 456 | 80.7% |
| rtl/regs/global_regs.sv | 52 | 43 | 82.7% |
| rtl/framer/framer_regs.sv | 67 | 56 | 83.6% |
| rtl/framer/framer_tx.sv | 179 | 154 | 86.0% |
| rtl/builder/codeword_builder.sv | 117 | 103 | 88.0% |

The uncovered lines are the paths that no CI scenario takes: MDIO transactions, the reorder
engine's resynchronization and disable walks, the framer's underrun discard, the builder's retry
and channel-down branches, and register accesses that no scenario makes (SCRATCH, IRQ_MASK and LED
at the top level, the builder's AGE_LIMIT, WATERMARK, FILL_TIME and RESTART_LEAD, the framer's
settings and the link registers' reads). Twelve of the framer transmitter's uncovered lines are
the constant function that builds its CRC masks (`shift_group`). It is evaluated at elaboration,
so Verilator counts its lines but they never run.

Five files have no coverage point of their own and are not counted. Four are wrappers
(`rphy_top`, `ingress`, `egress`, `framer_phy`). The fifth, `toggle_sync.sv`, is listed in
`rtl/files.f` but instantiated nowhere.

## Changes since the last record

The last record was 91.8% (4,063 of 4,426 lines) on commit e31a88c with fourteen scenarios. Since
then the profile buffer was rebuilt, register stages were added between the read DMA, the profile
buffers and the builders, and nine domain-reset scenarios joined the list, so the RTL has 272 more
lines and the list has 23 scenarios. The per-file figures before are that run's coverage data, read
again by `tb/top/coverage.py` on an export of e31a88c, which gives the recorded 91.8% exactly.

| File | Covered before | Covered now |
|---|---|---|
| rtl/regs/reset_ctrl.sv | 4 of 7 | 7 of 7 |
| rtl/ingress/rgmii_tx.sv | 41 of 60 | 60 of 60 |
| rtl/egress/profile_buffer.sv | 732 of 818 | 816 of 871 |
| rtl/ingress/mdio_master.sv | 33 of 55 | 43 of 65 |
| rtl/framer/framer_tx.sv | 154 of 167 | 154 of 179 |
| rtl/builder/codeword_builder.sv | 80 of 89 | 103 of 117 |
| All of rtl/ | 4,063 of 4,426 (91.8%) | 4,384 of 4,698 (93.3%) |

The reset scenarios account for most of the gain. Without them the same data give 91.8% (4,314 of
4,698 lines). `reset_gtx` is the only scenario that sends a PAUSE frame, which covers the whole
transmitter, and the reset controller is now fully covered. The framer transmitter's twelve new
lines are the elaboration-time function above.

The same target on commit 9fab4ea, which changes the bench's block RAM model and no RTL, also
passed all 23 scenarios and gave the same figures for every file. The netlist smoke scenario was
not part of either run.

## On commit 87058df

`make full-coverage` from a clean checkout of commit 87058df (the design with the latency monitor,
the new receive parsers, the profile buffers' rework and the map-rate ASIC model) ran the 29
scenarios of `tb/top/ci.list`, all of which passed the model's check:

```
PASS line coverage of rtl/ 93.5% (4820 of 5157 lines), target 90%
```

The lowest files are the same as above (MDIO master 66.2%, reorder engine 81.3%, global registers
82.7%, framer registers 83.6%, framer transmitter 86.6%); the latency monitor reaches 94.0%.
