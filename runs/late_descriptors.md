# Late descriptors

Release 1.3's top-level ASIC models reported descriptors that reached them after their symbol
began in runs that passed: 7 on ASIC 1 of `in_order_four_links` with LATE_SYMBOLS 0, and 133 on
ASIC 0 of `asic_map_rate` with LATE_SYMBOLS 131 (and 122 on ASIC 1 with 0). Over the 39 CI scenarios
there were 4,638 in 30 runs. Each was traced with probes in a scratch build.

## Cause

A symbol's descriptor was queued when the walk passed the end of the symbol. The ASIC holds little
more than the fill threshold (14.4 us), less than a 20 us symbol, so the codeword that crossed a
symbol's end was often picked shortly before that symbol began. A fill codeword reaches the framer
about 40 ns after its pick, and the descriptor then waited behind its whole burst. Channel 1 of
`in_order_four_links`, symbol 98, times from the ASIC model's start of that symbol:

| Event | Time |
|---|---|
| fill codeword seq 13 picked at held span 0, first codeword of symbol 98, at subcarrier 968 of 1,024 | -7.54 us |
| its codeword word written to the framer | -7.50 us |
| descriptor 98 queued, one symbol ahead of the builder's last tick | -7.37 us |
| descriptor written to the framer, behind seq 13 | -4.51 us |
| seq 13 reaches the ASIC model | +0.20 us |
| descriptor 98 reaches the ASIC model | +0.263 us |

LATE_SYMBOLS compares a descriptor with the last tick when it is queued, where this one was 7.4 us
early, so it counted none. In `asic_map_rate` (3,716 subcarriers of 12 bits) the walk reached a
symbol's end about two codewords after that symbol's first pick, so most descriptors were queued
after their symbol began and were counted. Two were not: symbol 80 was queued 6.7 us early and
waited behind a codeword, and symbol 170 was queued 2.1 us after its symbol began but before the
tick, which reaches the builder up to about 2.6 us late.

## Change

The placement queues a symbol's descriptor in the cycle of the pick of the first codeword that
starts in it, and the packer sends a queued descriptor ahead of a waiting codeword (commit
64418e7). A symbol with no codeword start still gets its descriptor as the walk passes its end.
The builder bench now checks that every codeword that starts a symbol follows its descriptor,
which the old placement failed on 408 of 417 codewords. `in_order_four_links` and `asic_map_rate`
run with `+descriptors_on_time` in CI.

| | Release 1.3 | 64418e7 |
|---|---|---|
| late descriptors over the 39 CI scenarios | 4,638 in 30 runs | 141 in 9 runs |
| LATE_SYMBOLS over the same runs | 3,394 | 134 |
| `in_order_four_links +descriptors_on_time` | fails (7, up to 0.73 us) | passes, earliest lead 6.9 us |
| `asic_map_rate +descriptors_on_time` | fails (133 and 122) | passes, earliest lead 4.1 us |
| first descriptor after a flush, ahead of its symbol | 16 to 30 us | about 38 us |
| packed logic cells (each change alone on release 1.3) | 65,410 | 65,445 |

Of the 141 left, 129 follow the stall of `asic_stall`, which is meant. The other 12, in 8 runs and
up to 2.56 us late, name a codeword picked at a held span of zero that starts 13.7 us or more into
a 20 us symbol of 1,024 subcarriers. The fill rule picks it only about the fill time before its
first subcarrier is due, which is then after the symbol began. LATE_SYMBOLS counted 4 of them. A
pick rule that measures the deadline to the start of the next codeword's symbol would keep them
in time; it changes the fill policy, would need the cover window and latency arguments worked
again and a review, and was not built.

The builder's window plant (`bench-builder-bad-window`) now runs its ASIC model dry before the case
of every profile disabled in mid-run, so its list of checks allowed to fail grew by that case.
Not run on this change alone: place and route, coverage, the netlist checks; they ran with the
release that carries it (`runs/release.md`).
