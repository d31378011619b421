# An RX event kept through a core reset

Release 1.5 took the parser's event spacing (`event_gap`, `event_waiting`) out of the RX domain's
reset, with the toggle and its code, so that a frame's event waiting for the crossing is kept
through a reset of that domain alone (design review row D8, `runs/pause_count.md`). Nothing kept it
from surviving a core reset as well. The reported case: one frame to a wrong MAC on link 0, RXC
stopped low in the cycle between the raise of the frame's event and its crossing, the RXC-stop hold,
a core reset 5 us after the stop, and RXC back 20 us after the reset with no frame. The event fired
when RXC returned, the core's synchronizer and last level had taken the toggle's level at the reset,
and RX_MAC read 1 after the reset instead of 0. Design review row D9.

The other toggles kept through a reset were read for the same fault. The transmitter's
frames-sent toggle steps on the edge at which a PAUSE frame finishes and never waits, and `gtx_clk`
stops only with a PLL, whose loss resets every domain. The settings toggles into the RX and
`gtx_clk` domains and into the SRAM side carry a word and no count. So the parser's event was the
only one.

## The mend

A core reset sets `rx_stopped`, which holds the RX domain until RXC has run for `STABLE_US`
(100 us). `link_control` now takes a link's RX events only once `rx_stopped` has fallen after its
reset (`rx_counting`, one register a link). The parser is held until then and raises no event of
its own, and a waiting event fires within eight RXC cycles of RXC's return, long before
`rx_stopped` falls. So a core reset drops the event of every frame that ended before it, whether or
not RXC runs, and a reset of the RX domain alone, which leaves `rx_stopped` alone, keeps it
(commit 5f3bc85).

## Tests

The ingress bench case `core_reset_stopped_rxc` (`make -C tb/ingress case-core_reset_stopped_rxc`)
was written from the interface's core reset row. It sends the frame 25 times, stopping RXC low after
the falling edge that follows the k-th rising edge after the one at which RX_CTL falls, k from 0 to
24, and reads all 20 counters of link 0 once the RX domain has left its hold after each core reset.
It also counts the stops that left the event waiting (read through the parser's `event_waiting`)
and those after which RX_MAC had already counted, and needs one of each.

| RTL | Result |
|---|---|
| release 1.4 (ee5a91b's `depi_rx.sv` and `rgmii_tx.sv`) | passes, every counter 0 at every stop |
| release 1.5 (bad0a69's `link_control.sv`) | fails at stop 6: counter 4 (RX_MAC) reads 1 |
| 5f3bc85 | passes |

```
link 0: RXC stopped 6 cycles after the frame's end: counter 4 reads 1 after the core reset
link 0: 25 RXC stops after a frame's end, 1 with the event waiting (at 6), 18 after it had crossed
```

Both lines are from release 1.5's RTL; the second is the same on every build. Stops 0 to 5 come
while the frame is still in the parser, which the reset drops, stop 6 leaves the event waiting, and
from stop 7 the event has crossed before the reset. The report counted seven cycles to the waiting
stop where this bench counts six; the bench counts the rising edges of the PHY's clock from the one
at which it drops RX_CTL.

`make -C tb/ingress plant-core-reset-event` builds `link_control` with the gate taken out, which is
release 1.5's logic, and must fail the case with counter 4 at 1. `rx_reset_event_gap` (row D8)
still passes, 113 trials with none off, and so do `counters_core_reset`, `pause_core_reset` and the
bench's 14 inline tests. Both new targets are CI rows (`bench-ingress-core-reset-stopped-rxc`,
`bench-ingress-plant-core-reset-event`).

## What is left

The case runs on link 0 in the ingress bench only, not at the top level, and finds the waiting stop
through the parser's internal name. The gate rests on the parser staying held while `rx_stopped` is
set, which the reset controller's request gives and no assertion checks.
