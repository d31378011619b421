# Full-rate runs

The full-rate runs show that the image carries 2.8 Gb/s of DEPI traffic, 1.4 Gb/s into each channel,
through both SRAM banks and out on both ASIC links, and that a 100 us burst at line rate on all four
links is absorbed. `make -C tb/top full-rate` plays four scenarios from `tb/top/cases.py` on the
Verilator build of the top-level testbench. Each run must pass the reference model's check with no
bench error, and each channel must deliver at least 1.38 Gb/s of frame bytes.

## Scenarios

Pseudowire 0 feeds channel 0 and pseudowire 9 feeds channel 1. Each carries 1.4 Gb/s of PSP payload
in 1,460-byte packets, one every 8,342 ns, rotated over the four links, for 2 ms. The frames are 64
to 1,518 bytes and are split across packets, so the offered rate of frame bytes is 1.397 Gb/s on
channel 0 and 1.398 Gb/s on channel 1 (346,729 and 347,010 bytes over 1,985 us). Both channels have
one profile of 8 bits on 4,096 subcarriers, which is 32,768 coded bits in a 20 us symbol. The ASIC
model then takes a codeword every 9,887 ns, so a channel can carry 1.438 Gb/s of data, 2.7% above
the offered rate.

| Scenario | Traffic | SRAM |
|---|---|---|
| `full_rate_2g8` | 2.8 Gb/s for 2 ms | every cycle |
| `full_rate_burst` | the same, and all four links at line rate from 1.0 to 1.1 ms | every cycle |
| `full_rate_2g8_70` | as `full_rate_2g8` | 70% (throttle 3) |
| `full_rate_burst_70` | as `full_rate_burst` | 70% (throttle 3) |

In the burst, extra frames fill the gaps between the sustained packets on every link, which keeps
each link busy for 99% to 100% of the 100 us, or 4 Gb/s on the wire. They go on two pseudowires of
their own (1 to channel 0, 10 to channel 1), six frames of 979 bytes each.

## Cause and fix

The target had never been run. Its first run passed, but only because nothing judged the rate:
`run.py` prints the rate each channel delivered and the target passed whatever it was. Three faults
of the bench were behind the figures.

- The generator's random maps gave each channel a capacity of its own. Channel 1's map carried
  1.26 Gb/s (a codeword every 11,273 ns), so it could never deliver 1.4 Gb/s, and the first run
  showed 1.265 Gb/s. Both channels now have the fixed map above.
- The burst was never a burst. Its packets were placed by the link-busy rule after the sustained
  packets already on each link, whose gaps (4 to 8 us) never fit a 1,540-byte frame, so all 32
  burst packets left after the sustained traffic had ended, 1 ms behind their sequence numbers.
  The image declared 16 packets of each pseudowire lost and then counted them late, and the model
  did the same, so the check passed. The burst now fills the gaps inside its window.
- Whole burst frames put on the sustained pseudowires fell between the two packets of a split
  frame and orphaned its head (12 first-dropped frames, 12 orphaned records), which the model also
  expected. The burst frames now have their own pseudowires.

We also added the two runs at 70% SRAM efficiency, because the SRAM budget is stated at 70% and the
ZBT model otherwise serves every cycle. The target now fails when a channel of any run is below
1.38 Gb/s or has no rate. That is 1.4 Gb/s less 1.5%, because the segment headers take 0.2% of the
payload and the rate is taken between the first and last data codeword, about 1% longer than the
traffic. With `RATE_MIN=1.45` the same logs fail as they must.

## Results

The design was commit e1fee57, whose RTL is that of a7a06a7, with the bench changes above. The build
is Verilator 5.046 from `make -C tb/top full-rate`, seed 1, two runs side by side. Each run covers
about 4.6 ms of simulated time (bring-up, configuration on the register bus, 3.8 ms of scenario and
the final reads).

```
PASS full_rate_2g8 (140 s): checker 1523 passed, 0 failed; checked.asic0.log 1.387 Gb/s over 1999 us, checked.asic1.log 1.394 Gb/s over 1988 us
PASS full_rate_burst (158 s): checker 1558 passed, 0 failed; checked.asic0.log 1.420 Gb/s over 1985 us, checked.asic1.log 1.424 Gb/s over 1979 us
PASS full_rate_2g8_70 (152 s): checker 1522 passed, 0 failed; checked.asic0.log 1.393 Gb/s over 1988 us, checked.asic1.log 1.393 Gb/s over 1984 us
PASS full_rate_burst_70 (151 s): checker 1557 passed, 0 failed; checked.asic0.log 1.409 Gb/s over 2000 us, checked.asic1.log 1.406 Gb/s over 2002 us
4 passed, 0 failed
```

From the bench log of `full_rate_burst_70`:

```
# link 0: 123 frames sent, 0 dropped while down, 0 cut, 0 late (worst 0 ns), 0 PAUSE, 0 errors
# SRAM A: 88781 writes, 88960 reads, 0 protocol errors
# SRAM port: 88960 reads compared with the words written, 0 differ
# ASIC 0: aligned 1, 720 bursts, 0 CRC errors, 483 codewords, 235 symbols, 2 flushes, 0 underruns, 0 overflows, 3957 messages
```

The latency columns come from `tb/top/latency.py` on the same runs (limit 50 us). "To release" is
the longest time from the last bit of a packet at the pins to its release by the reorder engine.

| Run | Channel 0 (Gb/s) | Channel 1 (Gb/s) | Frames | Latency max (us) | Over 50 us | To release max (us) | Wall (s) |
|---|---|---|---|---|---|---|---|
| `full_rate_2g8`, before | 1.391 | 1.265 | | | | | 117 |
| `full_rate_burst`, before | 1.248 | 1.145 | 16 packets a pseudowire lost | | | | 119 |
| `full_rate_2g8` | 1.387 | 1.394 | 881 | 39.4 | 0 | 0.5 | 140 |
| `full_rate_burst` | 1.420 | 1.424 | 894 | 63.5 | 107 | 0.5 | 158 |
| `full_rate_2g8_70` | 1.393 | 1.393 | 898 | 38.8 | 0 | 0.5 | 152 |
| `full_rate_burst_70` | 1.409 | 1.406 | 890 | 70.5 | 253 | 31.1 | 151 |

Both channels deliver the offered 1.4 Gb/s in every run, with the SRAM at full and at 70%
efficiency. Every frame arrives and matches the model, no PAUSE frame is sent, and no overflow,
drop, loss, late or orphan counter moves. The image meets the rate, so no unit was found to stall.
In `full_rate_2g8_70` each bank wrote 87,316 words and read 87,417, about 87 M words a second over
the 2 ms of traffic against the 93.3 M open slots that throttle 3 leaves, so the SRAM ran at about
94% of its budgeted capacity, which is the 6.6% margin of the specification.

In the bursts, the extra 5.9 KB a channel raises the latency above 50 us for 0.45 ms (0.75 ms at
70%) after the burst. The channel carries only 2.7% more than it is offered, so the backlog drains
at about 40 Mb/s. At 70% the burst also waits in the link FIFOs for up to 31 us before its release,
while the SRAM writes run at their guaranteed share. The specification expects a burst above
capacity to add its backlog to the latency, so these are not misses, but the figures depend on how
close the map is to the offered rate.

## On commit 87058df

`make full-rate` ran again from a clean checkout of commit 87058df, the design with the latency
monitor, the SRAM port's per-bank issue registers, the new receive parsers, the profile buffers'
rework and corruption fixes, and the map-rate ASIC model in the bench. Every run passes the checker
and the rate check:

```
PASS full_rate_2g8 (170 s): checker 1625 passed, 0 failed; checked.asic0.log 1.394 Gb/s over 1989 us, checked.asic1.log 1.384 Gb/s over 2003 us
PASS full_rate_burst (162 s): checker 1616 passed, 0 failed; checked.asic0.log 1.418 Gb/s over 1987 us, checked.asic1.log 1.427 Gb/s over 1974 us
PASS full_rate_2g8_70 (185 s): checker 1620 passed, 0 failed; checked.asic0.log 1.385 Gb/s over 2000 us, checked.asic1.log 1.387 Gb/s over 1993 us
PASS full_rate_burst_70 (175 s): checker 1629 passed, 0 failed; checked.asic0.log 1.414 Gb/s over 1993 us, checked.asic1.log 1.415 Gb/s over 1989 us
```

The latency of these runs was not measured again.

`make full-rate` ran again from a clean checkout of commit 96afdae, with the pipelined write DMA, the
monitor's head departure register, the registered scheduler limits, the active-high reset chains and
the session table's pipelined host reads. Every run passes the checker and the rate check:

```
PASS full_rate_2g8 (166 s): checker 1627 passed, 0 failed; checked.asic0.log 1.394 Gb/s over 1989 us, checked.asic1.log 1.391 Gb/s over 1993 us
PASS full_rate_burst (142 s): checker 1616 passed, 0 failed; checked.asic0.log 1.418 Gb/s over 1987 us, checked.asic1.log 1.427 Gb/s over 1974 us
PASS full_rate_2g8_70 (164 s): checker 1620 passed, 0 failed; checked.asic0.log 1.385 Gb/s over 2000 us, checked.asic1.log 1.387 Gb/s over 1993 us
PASS full_rate_burst_70 (153 s): checker 1626 passed, 0 failed; checked.asic0.log 1.412 Gb/s over 1996 us, checked.asic1.log 1.414 Gb/s over 1990 us
```

## Release 1.1: the last codeword held behind three long ones

Release 1.1's first `make full` (commit 839ace0) failed one run: `full_rate_2g8_70` delivered
1.3795 Gb/s on channel 0 against 1.38. Every byte arrived (346,189 in 255 data codewords), and the
first data codeword came at the same time as on release 1.0's RTL, but the last came 23.7 us after
the one before it:

```
2495.054 cw 314 0 0 1183 ...   shortened
2499.006 cw 315 0 0 972 ...    shortened
2510.822 cw 316 0 0 1570 ...   shortened
2524.992 used 314
2534.542 cw 317 0 0 1246 ...   the last frame, 1,244 bytes
2547.092 used 317
```

The last frame reached the profile buffer a few microseconds after codeword 316 was picked, and its
close timeout ran out at about 2,507 us. Three shortened codewords were then outstanding, so the
short limit held it back until the ASIC had used codeword 314, and it arrived 9.5 us after that.
The limit exists because six shortened codewords can last less than the credit loop, but codeword
316 spans 1,818 subcarriers, more than half the 2,949-subcarrier fill threshold, and covers the ASIC
for as long as that argument needs. The ASIC used codeword 317 straight after 316 either way, so the
hold cost nothing at the ASIC and 18 us at the LVDS pins, where the rate is measured.

The builder now counts a shortened codeword as short only while its span is below half the fill
threshold (Codeword builder section, commit 51bd65e). Whenever six codewords are outstanding, two of
the five newest still span at least half the threshold each, so the ASIC cannot run dry while the
builder waits for credit. A unit test written from the specification then found an older fault in
the same rule: a partial winner chosen on the flags from before the last walk's span reached the
held span went stuffed although no fill was needed. Commit 05105f2 refuses such a winner, recounts
the short codewords from per-entry flags, and makes every shortened codeword short again when the
threshold rises.

`make -C tb/top full-rate` on commit 05105f2, seed 1, four runs side by side (85 to 89 s each):

| Run | Channel 0 before (839ace0) | Channel 0 after | Channel 1 before | Channel 1 after |
|---|---|---|---|---|
| `full_rate_2g8` | 1.394 | 1.392 | 1.391 | 1.392 |
| `full_rate_burst` | 1.418 | 1.419 | 1.427 | 1.428 |
| `full_rate_2g8_70` | **1.379** | 1.394 | 1.387 | 1.395 |
| `full_rate_burst_70` | 1.412 | 1.411 | 1.414 | 1.415 |

```
PASS full_rate_2g8_70 (89 s): checker 1632 passed, 0 failed; checked.asic0.log 1.394 Gb/s over 1987 us, checked.asic1.log 1.395 Gb/s over 1982 us
```

On `full_rate_2g8_70` channel 0 the last codeword now follows the one before it by 5.0 us
(2,513.534 us). The channel sends 258 data codewords where it sent 255, because shortened codewords
no longer wait behind three others and gather more bytes meanwhile. Each extra codeword costs 1,984
coded bits, so the ASIC used the last one 5.1 us later than before (2,552.152 against 2,547.092 us).
The rate at the LVDS pins rose, and the ASIC's own work grew by about 0.2%. No run had an underrun.

## Not checked

- The peak fill of the link FIFOs is not logged. Absorption is shown by the absence of PAUSE
  frames, which the bench treats as an error, and by the overflow counters, not by a figure.
- The throttle idles three fixed cycles in ten. It does not model the SRAM data sheet or the
  board, and the run says nothing about efficiencies below 70%.
- Every pseudowire is in order and lossless. A hold expiry that releases a backlog at 2.8 Gb/s,
  with and without the burst, is not among these runs.
- One seed and 2 ms of traffic a run. Longer runs and other frame mixes were not made.
- The latency of the bursts depends on the 2.7% margin of the chosen map and was not measured with
  a denser one.
