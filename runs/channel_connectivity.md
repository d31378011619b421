# Channel check by connectivity

The channel check used to place a cell in a channel by its name, or by the names of the nets it
drives, and looked one cell back from each channel cell. `synth_ecp5` names nearly every cell after
a wire next to it, so a wire between two cells whose names give no channel went unseen. We wired a
latency monitor LUT that only channel 0 reaches into a LUT that leads only to profile buffer 1, on
the netlist of the current RTL, and the old check passed it:

```
core.g_channel[1].framer.              3265 cells
39477 passed, 0 failed
```

## Change

`flow/check_channels.py` now follows every net from each channel's builder, framer and profile
buffer cells through any chain of cells, and fails where the chain reaches the other channel's. Unit
cells are told by their RTL file and placed in a channel by the original wires they drive, or else
by their connections. Paths end only at the read mux's answer registers and at read DMA registers,
and only clocks and reset synchronizer outputs may drive both channels (Flow section, Channel
separation). Without the read DMA rule the current netlist fails with 11,614 findings, all through
the read DMA's commit grant, release queues and issuer, which the Egress section gives both
channels.

Both netlists were synthesized with Yosys 0.69 and the Makefile's synthesis script. The current
RTL is that of b989cba (netlist `5636e80478c3b440`). The release RTL (040f026) was synthesized
outside `make`, and the old check gives on it the figures of the channel independence record.

| Netlist | Old check | New check | New check time |
|---|---|---|---|
| release RTL, 040f026 | 39,354 passed, 496 failed | 19,190 passed, 23 failed | 6.3 s |
| current RTL | 39,477 passed, 0 failed | 19,362 passed, 0 failed | 3.8 to 5.7 s |
| current RTL, `--plant` | 39,477 passed, 1 failed | 19,361 passed, 1 failed | 5.1 s |
| current RTL, `--plant-anonymous` | 39,477 passed, 0 failed | 15,273 passed, 5,747 failed | 7.0 to 11.5 s |

On the release RTL the new check finds both causes that the channel independence record gives:

```
ERROR: core.g_channel[0].builder.scheduler.round_16_TRELLIS_FF_Q drives wires of both channels (core.g_channel[0].builder.scheduler.round_16, core.g_channel[1].builder.scheduler.round_16)
ERROR: core.egress_path.g_pb[1].pb.quota_mem.0.0_DO_LUT4_B_C_CCU2C_COUT, a unit cell that no wire name places, feeds both channels
ERROR: core.unit_addr_TRELLIS_FF_Q_42 drives cells of both channels and is neither a clock nor a reset
```

The last is the egress unit's single bus stage, which then fed both profile buffers' decoders.

## Not run

`make test` was not run in full. The checks run were the unit tests of the check (18), `channels`,
`channels-bad` and `channels-anonymous-bad`.
