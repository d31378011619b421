# Latency monitor against the bench

We compared the latency monitor's per-pseudowire figures with the bench's own measurement of the
same frames on four top-level runs. The design was commit 7ac2a4e with the monitor and its wiring,
committed as 38e9c8a, built with Verilator 5.046 by `make -C tb/top build` and
run by `tb/top/run.py` with `+bus_config +monitor_dump` and seed 1. `latency_monitor` is the CI
scenario. The other three come from `python3 tb/top/cases.py DIR latency` and are described in
`runs/latency.md`. Each run then went through `python3 tb/top/latency.py RUN --monitor`, which
applies the specification's start rule to the logged releases and accepts a frame's figure from
1.2 us below to 1.5 us above its own.

| Run | Pseudowires | Frames | Frames over 50 us (bench) | Differences | DROPPED, UNSENT |
|---|---|---|---|---|---|
| latency_monitor | 4 | 81 | 0 | 0 | 0, 0 |
| latency_2p_14 | 4 | 332 | 0 | 0 | 0, 0 |
| latency_4p_14 | 4 | 322 | 5 | 0 | 0, 0 |
| latency_16p_14_256 | 16 | 796 | 532 | 0 | 0, 0 |

Every run passed the model's check with no bench error. In `latency_monitor` nine frames waited
behind the lost packet or behind packets that link 3 delivered late, and the monitor left the wait
out as the bench did. The largest mean difference of any pseudowire was 0.22 us. Some lines of
`latency_16p_14_256`, figures as monitor/bench:

```
 pw        frames             min             max            mean        over
  0     48/48         17/  16.338    115/ 115.153   68.19/  68.09   33/32-33
  8     45/45         17/  16.650    133/ 133.046   65.31/  65.27   27/26-31
 14     50/50         13/  13.154    116/ 115.857   69.80/  69.98   31/31-35
PASS monitor: 796 frames of 16 pseudowires compared, 0 differences, 0 frames not found
```

The comparison fails on a planted figure (`--plant first:max:+2` and `--plant 2:frames:-1` on the
`latency_monitor` run). Not run: the other seven latency cases, any case with 6-byte frames, and
any case with an aged-out head, which the script would take for a loss.

## Entry reads during the run

Reading an entry cleared it. The SPI port issues the read of the next address at the first bit of
every word it shifts out, so a read frame of words 0 to 5 also read word 6, which was then
FRAMES_CLEAR, and the answer was dropped. Every read of an entry reset it, and the frames measured
between the read of word 0 and that of word 6 were lost. The fix makes every read free of side
effects on the entries: word 6 (SNAP_FRAMES) now returns the snapshot's frames, and the clear is a
write of 1 to CLEAR (word 7), which loads the snapshot and clears the entry in one pipeline
operation.

The scenario `latency_monitor_reads` covers it. Pseudowire 5 carries 0.7 Gb/s of frames of 64 to
600 bytes for 700 us, and the host reads words 0 to 5 at 700 and 800 us, then writes CLEAR and
reads words 1 to 6 at 900 and 1,000 us. `tb/top/latency.py --monitor --reads` checks each FRAMES
against the frames whose codewords left more than 2 us before or after the read's SPI frame, the
second FRAMES against the first plus the frames in between, and the two cleared snapshots plus the
final entry against the whole run. The design was commit 895c804 with the change in the working
tree, not yet committed, and the planted build is the same tree with a read of word 6 clearing the
entry again (`make -C tb/top planted-monitor`), both built with Verilator 5.046 and run with seed 1.

| Read at | Kind | Bench, surely to possibly | Fixed | Planted |
|---|---|---|---|---|
| 700 us | words 0 to 5 | 50 to 53 | 50 | 50 |
| 800 us | words 0 to 5 | 72 to 80 | 72 | 19 |
| 900 us | CLEAR, words 1 to 6 | 101 to 109 | 101 | 4 |
| 1,000 us | CLEAR, words 1 to 6 | 16 to 36 | 24 | 6 |
| end | snapshots and final entry | 190 | 190 | 69 |

Both runs passed the model's check with no bench error. The fixed build passes the comparison with
11 figures and no difference. The planted build fails it with 7 differences, among them:

```
FAIL monitor pw 5: FRAMES reads 19 at 800.0 us, less than the 50 read before and the 19 frames measured in between
FAIL monitor pw 5: the monitor counts 69 frames, the bench 190
4 passed, 7 failed
```

The same build also passed `latency_monitor` (81 frames, no difference) and `reset_core_monitor`,
and the planted figure of `latency_monitor` and the planted read of `reset_core_monitor` still fail.
Not run: the long latency cases of `tb/top/cases.py` with this change.

## The planted maximum raised to three

On release 1.3's RTL the CI row `top/latency_monitor-bad` passed its planted input: pseudowire 0's
monitor maximum read 47 us against the bench's 47.594, and 47 + 2 = 49 lies inside the comparison's
1.5 us above. A plant of +2 fails only where the bench's maximum has a fraction below 0.5, so it
was not a fault the check must catch. The row now plants +3, which no figure within 1.2 below the
bench can hide, and on the same run it fails as it must (21 passed, 1 failed).
