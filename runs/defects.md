# Release 1.2 defects

Five faults of release 1.2's RTL were reported, each with its input and the rule it breaks. Each
got a test written from the report and the specification by someone other than the author of the
mend, run first on release 1.2's RTL (f7c5475, the same RTL as 6a6c1ac) and then on the mend.
Design review rows D1 to D5 and L1 to L5 hold the cases and covers.

## The tests on release 1.2 and after the mend

| Defect | Test | Release 1.2's RTL | After |
|---|---|---|---|
| LED low in reset | `top/board_reset_held` | `led 00001 while reset_n is held and every PLL is locked, expected 00011`, 2,393 of 2,393 samples wrong | pass |
| gtx reset and TX_PAUSE | `bench-ingress-pause-gtx-reset` | `TX_PAUSE reads 2 after the gtx reset, 1 PAUSE frames started on the wire`, and 7 against 6 seen at the end | pass |
| core reset and TX_PAUSE | `bench-ingress-pause-core-reset` | `TX_PAUSE reads 1 20 us after a core reset, with 0 PAUSE frames since it` | pass |
| core reset and RX counters | `bench-ingress-counters-core-reset` | `link 0: counter 0 reads 1 after a core reset with no frame since`, and link 2 | pass |
| empty DEPI payload | `bench-ingress-empty-payload` | RX_TABLE unchanged, RX_LENGTH 0 to 1, one data word into the link FIFO and one SRAM write | pass |
| link reset into core registers | `make resets` | 16 passed, 4 failed: each framer's `core_side_reset` (399 unreset `core_clk` loads) and `link_side_reset` (181) | 18 passed, 0 failed |
| short frames run the ASIC dry | `top/short_frames_6` | `channel 0 ASIC model reports underrun`, 21 descriptors after their symbol began (up to 2,530 ns) | pass, no underrun, none late |

The ingress cases differ from the report's input where the bench made it simpler: the SRAM stall is
the bench's write-ready share rather than THROTTLE 9, and the gtx case sends three 1,300-byte frames
rather than fourteen. In the bench's own case of one side of a counter crossing reset alone, the
gtx part did not fail on release 1.2, because it depends on the parity of the PAUSE frames before
it; the RX part did. `short_frames_6` raises RESTART_LEAD to 4, since at 2 the ASIC runs dry after
every flush on 3.2 us symbols whatever the frame size, which is not this defect, and starts its
traffic at 200 us. With that lead the 10- and 12-byte variants passed on release 1.2, so they were
not kept.

The ASIC model now reports descriptors that reach it after their symbol began, and
`+descriptors_on_time` fails a run on any of them or on a non-zero LATE_SYMBOLS. It showed late
descriptors in runs that pass today, where the builder's LATE_SYMBOLS does not count them:
`in_order_four_links` 7 on ASIC 1 (up to 711 ns) with LATE_SYMBOLS 0, and `asic_map_rate` 133 on
ASIC 0 (up to 15.9 us) with LATE_SYMBOLS 131. Neither was traced; the README lists them.

## The read-in limit

A full codeword of 6-byte frames takes about 1,200 cycles to read in, because the profile buffer's
reader spends three or four cycles on every frame's header, and the builder takes no pick until a
read-in ends. The first mend (d608d5e) ended a command at a frame start once the read-in would
pass 210 cycles, whenever the held span was below the fill threshold. On the short top-level set it
passed 37 of 41: four runs failed the checker's rule that a shortened codeword carries no stuffing,
which the limit now breaks on purpose, and `histogram_clear_all` reported one underrun, where
codeword 134 reached the ASIC model in the same nanosecond as it finished codeword 133. That run
passed on release 1.2 and was not traced further.

The section and the requirements then went to a reader who had not written them (rows L1 to L5).
The two serious findings changed the design: the flag leaves out the newest codeword, which counts
in the held span but is still being read in, and each command carries its own limit, the smaller
of 210 cycles and floor(L / 4) + 23, so that a shortened codeword is built in less time than it
lasts in the ASIC. The check moved into the header wait. With these, and the checker's rule
changed to stuffing from a frame boundary, the short set passed 41 of 41 (db5006f).

The egress bench's read-in test, written from the section, measured at the ports, from the accept
to the last beat (limit 210 unless stated):

| Case | Commands | Cut | Longest (cycles) |
|---|---|---|---|
| 6-byte frames | 12 | 11 | 220 |
| 6-byte frames, limit 60 | 19 | 18 | 70 |
| 10-byte frames | 10 | 9 | 219 |
| short frames among 700- to 2,000-byte ones | 17 | 12 | 235 |
| long first frames | 5 | 3 | 235 |
| the rest of a long frame | 3 | 0 | 236 |
| frames just fitting or just missing | 49 | 45 | 227 |
| flag rising inside a 1,200-byte frame | 2 | 1 | 53 after the rise |

Its first run found 235 and 236 cycles against the 230 that the section then stated inside the
reader; the section now counts at the ports (limit plus 20, and 238). The builder bench checked
`cmd_limit` at 410 commands (147 below 210) and `fill_wanted` over 546,368 cycles with a latency of
three to four cycles, with no mismatch, and a slow read-in in which the flag rose four cycles after
the held span less the codeword fell below the threshold. Planted copies with a late limit, no
refund, the flag on the whole held span and the limit at + 29 each fail.

Out of context, each against 100 MHz:

| Unit | Seed 1 | Seed 2 | Seed 3 | Commit |
|---|---|---|---|---|
| profile buffer, first mend | 120.66 | 112.65 | 119.70 | d608d5e |
| codeword builder, first mend | 116.90 | 114.29 | 102.15 | d608d5e |
| profile buffer, limit per command | 116.28 | 112.94 | 107.01 | db5006f |
| codeword builder, limit per command | 109.82 | 121.09 | 104.94 | db5006f |
| profile buffer, limit counted down | 118.13 | 121.14 | 119.70 | 35f140e |
| codeword builder, window narrowed | 113.78 | see below | see below | 35f140e |

## Not covered

- The far reset's window of four cycles in the framer, in which a side can load a default word
  before its clear lands, has no test.
- The limit is exercised at the top level only by `short_frames_6` and by whatever the latency and
  CI scenarios happen to cut; no top-level run checks a cut codeword's bytes beyond the checker's
  rule.
