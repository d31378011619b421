# Latency monitor against the bench

We compared the latency monitor's per-pseudowire figures with the bench's own measurement of the
same frames on four top-level runs. The design was commit 7ac2a4e with the monitor and its wiring
in the working tree, not yet committed, built with Verilator 5.046 by `make -C tb/top build` and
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
