# Counts cut by a reset after their event

Release 1.4 counted a PAUSE frame only at the end of the 12 idle bytes that follow it. A gtx reset
in that gap cleared the transmitter's `sending` flag before the frames-sent toggle stepped, so a
frame that had left the pins whole was never counted in `TX_PAUSE`. The reported case had 33 whole
PAUSE frames on the wire and `TX_PAUSE` at 32, with the reset at byte index 80 of the 84-byte frame
and gap, about 70 ns after the last FCS byte. Design review row D7.

We looked for the same cause elsewhere, an event counted only after a gap or idle time that a reset
of its own domain can cut. The RX parser spaces its counter events eight cycles apart, and an event
that waits behind the previous one was cleared by the RX domain's reset, after its frame had ended
(row D8). That takes a frame of a few bytes right after another one, so it is rare on a real line.
The framer's status counts wait for the next status word too, but that lag and what a link reset
loses of it are stated in the interface's ASIC link section (design review row E7), so it was left
alone. The other counters count in the core domain that resets them.

## The mend

The transmitter now registers a `tx_last` flag beside `tx_en`, and the toggle steps when both are
set. That is the edge at which the ODDRX1F registers take the last FCS byte, read from the same
`tx_en` register that drives TX_CTL, so a reset before that edge both cuts the frame short and skips
its count, and a reset after it can do neither. The parser's `event_gap` and `event_waiting` join
the toggle and its code outside the RX domain's reset (commit 1154dcf).

## Tests

Two ingress bench cases, each run alone (`make -C tb/ingress case-NAME`), were written from the
interface's reset rows. The sweeps and their results on release 1.4's RTL (ee5a91b's `rgmii_tx.sv`
and `depi_rx.sv` built into the new bench) and on 1154dcf:

| Case | Sweep | Release 1.4 | 1154dcf |
|---|---|---|---|
| `pause_gtx_reset_gap` | 120 gtx resets from the 60th byte of a PAUSE frame to the end of its gap | 54 trials off, byte indices 74 to 83, `TX_PAUSE` 310 against 364 whole frames | none off, 364 and 364 |
| `rx_reset_event_gap` | 113 RX resets from 64 ns before the second frame's end to 128 ns after it | 20 trials off, resets 69.7 to 103.4 ns after the second frame's end | none off |

```
link 0: 120 gtx resets across the end of a PAUSE frame, 54 with TX_PAUSE off the wire
link 0: 325 whole PAUSE frames on the wire, TX_PAUSE grew by 310
link 0: 113 RX resets across the ends of two frames, 20 with the RX counters off
```

The first two lines are from release 1.4's RTL (the whole-frame figure of that build's summary line
counts only the frames after the first trial, which the committed bench no longer does). On the
mend every trial passes, and the sweep reaches every byte index from 64 to 83 and the idle
transmitter, and every 8 ns step of the RX sweep.

The RX case allows a frame to be lost uncounted when its end was on the pins less than 64 ns before
the reset. On 1154dcf the latest loss was 56.6 ns after a frame's end and the earliest count 58.0
ns, which is the parser's seven-cycle path from the pins to the event. On release 1.4 the second
frame was lost up to 103.4 ns after its end, its wait in the spacing added.

Each case has a planted copy in the bench's Makefile that must fail it: `plant-pause-count` builds
the toggle stepped at the end of the gap again (54 of 120 trials off), and `plant-event-spacing`
clears the waiting event with the domain's reset (15 of 113 off). Both are CI rows, beside the two
cases.

## What is left

A waiting RX event now fires when RXC returns if the clock stopped while it waited. If a core reset
came in between, that frame was counted after the core reset; the core now drops it
(`runs/core_reset_event.md`). A frame whose end reaches the pins in
the last seven RXC cycles before an RX reset can still be lost uncounted, which the interface states.
The gtx sweep reads the transmitter's byte index through the bench's hierarchical name to show its
reach, and the sweeps run in the ingress bench only, not at the top level.
