# The framer's far-reset window

Release 1.3 left one window of the framer's resets without a test: a far reset takes three or four
cycles to reach a side through the FIFO's hold, and a side could load a word meanwhile. A new bench,
`tb/framer/tb_far_reset.sv` (`make -C tb/framer far-reset`, CI row `bench-framer-far-reset`), was
written from the ASIC link section's Resets paragraphs before the mend. It asserts the link reset alone and the core reset alone 450 times each in mid-traffic, stepping
1 ns over a status and a settings handshake, 2 ns over a return message and 3 ns over a codeword
burst, and checks the results that the section's Verification table lists.

## The fault

On release 1.3's RTL the bench failed 16 of 110 checks:

```
FAIL link reset across the status handshake: timing_locked falls at the fourth or fifth core_clk edge (96 phases)
FAIL link reset across the status handshake: no status word taken within two core cycles of its change reaches the core (96 phases)
FAIL core reset across the settings handshake: link settings keep the host's values until the link side's clear (96 phases)
link reset across the settings handshake: youngest word taken 0.003 ns after it changed (status)
94 passed, 16 failed
```

A reset clears the hold register of the handshake that its side sources at once. When a word of
that handshake was on its way, the far side loaded the hold as it was being cleared, one to three
edges before its own clear. The core then took the link side's reset word and `timing_locked` fell
at the second or third edge (294 of 450 link-reset phases), and after a core reset the link side
took the default settings early (272 of 450). In silicon such a load can mix live and reset bits.
Design review row D6.

## The mend

`framer_handshake` keeps every taken word four destination cycles and passes it on only if the
FIFO's hold has not risen (commit d48435f). The hold rises three or four cycles after the far reset
in the worst case of both synchronizers, so a word taken while its hold was being cleared is always
dropped. The next word is taken four cycles after the last at the earliest, so a kept word is never
replaced before it is passed on; the bench now checks that too, and `make far-reset-plant`, which
reads the acknowledge without its synchronizer, must fail on it (783,746 replaced words).

A first attempt delayed the request two cycles and gated the load with the FIFO's hold, without a
kept copy of the word. It still failed 17 checks, because a word whose request had crossed before
the reset was loaded at the same edges as before, from a hold cleared under it.

| Check | Release 1.3 | d48435f |
|---|---|---|
| `bench-framer-far-reset` | 94 passed, 16 failed | 111 passed, 0 failed |
| `bench-framer` | 41 passed | 41 passed |
| `make resets`, `structures`, `channels` | 18, 1,366, 20,857 passed | the same |
| packed logic cells | 65,410 | 65,403 |
| framer out of context, link_sclk (seeds 1 to 3) | 181.19, 198.26, 188.89 MHz | 184.40, 185.63, 188.08 MHz |

The status word reaches the core four cycles (53 ns) later. The fill loop's table now counts them in
the consumption row and takes them from the margin row, so the total stays 14.40 us (design review
row E3 gives the rows as they stand). Counts that the link side had put in a dropped word are still lost at a link reset, which
the specification does not bound; over the 450 link-reset phases on d48435f those were 32 codeword
bursts, 10 descriptor bursts and 45 messages (23, 9 and 39 on release 1.3).
