# Core reset on other traffic: first-dropped counters

`reset_core_counters` is the core reset of `reset_core_monitor` on another seed's traffic. On
commit 74ade25, built with Verilator 5.046 by `make -C tb/top build` and run by
`python3 tb/top/run.py ... 'reset_core_counters +bus_config'`, it failed the model's check on two
counters and passed the other 603 checks with no bench error:

```
register 0d05 (read DMA first dropped) reads 1, model 2 to 114
register 1445 (channel 1 profile buffer first_dropped) reads 0, model 1 to 51
```

## What the image did

The core reset was asserted at 1,205.69 us and released at 1,205.95 us. Both framers locked again
at 1,280 us and flushed, but a core reset also clears the builders' enable registers, and the
specification's Loss of timing section keeps `chan_down` asserted until a symbol tick finds a
profile enabled. Over SPI the host wrote channel 0's enable at 1,499.0 us and channel 1's at
1,534.4 us, the last write of the reconfiguration. The first releases after the reset came before
that:

| Time (us) | Release | Leading segment | Channel | What happened |
|---|---|---|---|---|
| 1,472.7 | pw 0 seq 24639, gap | continuation of frame 42 | 0, down | discarded, DOWN_DISCARDS |
| 1,492.7 | pw 9 seq 9494, gap | continuation of frame 106 | 1, down | discarded, DOWN_DISCARDS |
| 1,512.7 | pw 0 seq 24640 | continuation of frame 44 | 0, down | discarded, DOWN_DISCARDS |
| 1,532.3 | pw 9 seq 9495 | continuation of frame 107 | 1, down | discarded, DOWN_DISCARDS |
| 1,552.7 | pw 0 seq 24641, marked | continuation of frame 45 | 0, up | first segment dropped |
| 1,572.7 | pw 9 seq 9496, marked | head of frame 110 | 1, up | head held |

DOWN_DISCARDS read 4. Channel 1 cannot have run before 1,534.4 us or have stayed down past the next
symbol tick 20 us later, so two of the four are its own, and channel 0 took the other two. The mark
of a discarded packet makes the next release of its pseudowire a gap (GAPS read 2), so 24641's
leading piece finds no head and is the only first-dropped segment. By the read DMA and profile
buffer register tables the image should read FIRST_DROPPED 1, channel 0's first-dropped count 1
and channel 1's 0, which it does.

## Cause and fix

The model delivers every release after the reset and counts the leading continuations of 24639
and 9494, so it predicts 2, 1 and 1. Its range only widened upward near an outage, for segments
orphaned by a discarded packet, and never downward for a first-dropped release that is itself
discarded. The design is right and the model's range was wrong.

The depacketizer model now notes the release time of each first-dropped segment, and the checker
lowers both first-dropped ranges by those released within 300 us of an outage, the same span
that bounds DOWN_DISCARDS. A unit test in `tests/test_model_check.py` checks one drop inside and
one outside that span, and fails on the old ranges.

| Register | Read | Model before | Model after |
|---|---|---|---|
| 0x0D05 read DMA FIRST_DROPPED | 1 | 2 to 114 | 0 to 114 |
| 0x1045 channel 0 first-dropped | 1 | 1 to 63 | 0 to 63 |
| 0x1445 channel 1 first-dropped | 0 | 1 to 51 | 0 to 51 |

With the change `reset_core_counters` passes 605 checks with none failed. The model unit tests,
every `top/reset_*`, `top/timing_loss_*` and `top/link_down_up` row and their `-bad` rows were run
through `tests/run.py` and passed (34 of 34). The rest of CI was not run.

The new low end is loose on this traffic, since every release after the reset falls in the span.
The other read DMA counters (ORPHANED, OVERFLOW, GAP_RECORDS, AGED_RECORDS, FLOW_DISABLED) can in
the same way miss an event of a discarded release, and their ranges still widen only upward. No
scenario has shown it.
