# Channel independence in the netlist

The review of release 1.0 found channel 1's `chan_down` register named as a driver of five cells
of channel 0's scheduler. We synthesized the release's RTL (commit 040f026, which has the RTL of
a536291) with `make synth`, Yosys 0.69 and read_slang, netlist `6a039133630e86fb`. In our run the
mirror case came out: channel 0's `chan_down` fed five LUTs named in channel 1's scheduler, which
compute channel 0's `best` from a tournament register named after channel 1's.

## Cause

We read the release's RTL the same way and wrote the design after `proc; flatten; opt_clean`,
before any `opt_merge`. There `flow/check_channels.py` finds 2,678 cells in the six channel units,
split evenly, and not one input of a channel's cell comes from the other channel, so the RTL wires
nothing across. Synthesis joined equal logic in two places.

- Each tournament stage of `builder_scheduler` reset its candidates to zero. A candidate's
  profile number is then zero for one cycle and the slot's own number after, so the bits that
  the slot fixes were registers with the same clock, reset and constant input in both builders.
  `opt_merge` made one register of each, and it fed both channels' pipelines:

  ```
  TRELLIS_FF core.g_channel[0].builder.scheduler.round_16_TRELLIS_FF_Q  DI=1
      drives core.g_channel[0].builder.scheduler.round_16, core.g_channel[1].builder.scheduler.round_16
  ```

- Both profile buffers take the egress unit's single copy of the register bus. Their address
  decoders (the read mux selects of `bytes_in`, `count_mem` and `quota_mem`) and the quota's
  write-data clamp are equal functions of it, and were joined, for example:

  ```
  ERROR: core.egress_path.g_pb[0].pb.bytes_in.3.0_DO_1_CCU2C_A1_S0_LUT4_Z C is driven by core.egress_path.g_pb[1].pb.bytes_in.0.2_DO_1_..._LUT4_Z
  ```

## Fix

The scheduler's candidates reset to the lowest profile number of their slot (slot i of the
eight-entry stage to 2i), so the fixed bits are constant and Yosys removes them. Each profile
buffer takes the bus through a kept register stage of its own in `egress`, which adds one cycle
to its acknowledge. `flow/check_channels.py` (`make channels`) now fails on any cell of a
channel's builder, framer or profile buffer that is fed by the other channel's units or drives a
net named in both. A cell built from the RTL of a shared unit (the read DMA, say) is not taken as a
channel's, whatever name synthesis gave it, because the read DMA's channel 1 state register came
out named after profile buffer 1.

| Netlist | LUT4 | FF | `make channels` |
|---|---|---|---|
| release RTL, `6a039133630e86fb` | 50,585 | 38,989 | 39,354 passed, 496 failed (475 inputs, 21 shared nets) |
| scheduler reset only, `362c716a50c8b244` | 50,499 | 38,985 | 39,395 passed, 185 failed (profile buffers) |
| both fixes, `09a5989f74f3233d` | 50,480 | 39,071 | 39,245 passed, 0 failed |

With one channel 0 scheduler register wired to channel 1 (`--plant`) the check fails, as the
channels-bad check requires.

## Top level

`timing_loss_asic1` takes channel 1's symbol timing away for 200 us at 1.2 ms, and `reset_link1`
resets link domain 1 at the same time. Compared with their quiet twins by
`tb/top/compare_channel.py --channel 0`, channel 0 matched item for item (270 and 272 items, 0
failed), and channel 1 did not (172 and 173 differences).

## Not run

The netlist was packed (`make pack`) but not placed and routed, so the timing of the new netlist
and the floorplan's fit are unchecked. The profile buffers' bus stage adds about 90 flip-flops.
