# Latency histograms on the top-level bench

We compared the latency monitor's per-pseudowire histograms, read over SPI, with the bench's own
latency of every frame. The design was commit 040f026 with the histogram monitor
(`rtl/monitor/latency_monitor.sv`) and the bench, model and script changes in the working tree,
not yet committed. The results are of the monitor's second version, which finds its bin
forwarding hits in M1. The first version passed the same CI scenarios and failed `make lint` on
two registers left unused (`written_w3`, `address_w3[10:4]`), and the second passes it. The bench
was built with Verilator 5.046 by `make -C tb/top build` and every run used `tb/top/run.py` with
seed 1 and `+bus_config +monitor_dump`.

`tb/top/histogram.py` takes the frames and their latency T from the same measurement as
`latency.py --monitor`, gives each frame every (capture, bin) pair that the accuracy window, the
bound history and the capture times allow, and asks whether the counts read can all be met
exactly. It is a maximum flow, because a frame's bins need not be neighbours once bounds are equal
or unsorted. The bench times captures and CLEAR_ALL against a departure with `+capture_sync=0`,
and its probe of the pick stage gives the cycles from each write's pick to the nearest frame
update of its pseudowire.

## CI scenarios

| Scenario | Frames | Captures | Timed writes, cycles to the nearest update | Result |
|---|---|---|---|---|
| histogram_captures | 470 | 4 in the run, 1 in the dump | 4 captures, 1 cycle each | pass |
| histogram_clear_all | 418, 130 of them in no capture | 3 in the run, 2 in the dump | 3 captures and CLEAR_ALL, 1 cycle each | pass |
| histogram_bounds | 200 | 3 in the run, 4 in the dump | none | pass |
| histogram_sweep | 886 | 8 in the run, 8 in the dump | none | pass |
| reset_core_histogram | 226, 160 of them after the core reset | 3 in the run after the reset and 1 before it, 2 in the dump | none | pass |

Each run also passed the model's check with no bench error, and `histogram_captures` and
`histogram_bounds` passed `latency.py --monitor --reads`. The captures of `histogram_captures`
hold all 470 frames of pseudowire 3, and every capture's bins add up to its SNAP_FRAMES (77, 112,
114, 125 and 42). In `histogram_clear_all` the capture of pseudowire 1 taken before CLEAR_ALL
reads zero after it, and the frames that left before CLEAR_ALL are in no later capture. Each row
took 53 to 152 s in `tests/run.py`, four side by side, and the rows of `latency_monitor`,
`latency_monitor_reads` (with its planted clearing read) and `reset_core_monitor` still pass with
the longer dump.

The first version of `histogram_clear_all` carried frames of up to 600 bytes, so a departure held
one to three records of a pseudowire, and the timed writes were picked 7 to 10 cycles after the
last of them. The scenario now carries frames of 64 to 128 bytes like `histogram_captures`, with 7
to 12 records in each departure, and every timed write is picked one cycle after a frame update.

The -bad rows fail as they must: a count moved from bin 3 to bin 9 (the sum kept) leaves one frame without a
place, an extra count breaks the sum against SNAP_FRAMES, and a changed first-read value fails the
model's check.

```
# write to 901f timed on channel 0: 12 records in the departure, the write on the monitor's bus 10 cycles after it
# capture of pw 3 pick: 1 cycles after an update of the pseudowire, 1 before the next
  3      929.5    125    125   112-132    0 0 12/0-37 73/50-104 31/12-45 9/0-9 0 0 0 0 0 0 0 0 0 0
PASS histograms: 470 frames in 5 captures, 0 differences
```

Both timed scenarios also passed with the last bit held 3, 6 and 9 cycles longer
(`+capture_sync=3`, `6`, `9`), which moves each write through the departure's burst of updates
and past it: the nearest update was then 1 to 4, 1 to 7 and 1 to 10 cycles from the write's pick.

`histogram_bounds` discriminates: with the bound change left out of the comparison the
frames can meet only 144 of the 200 counts read, and with the default bounds 116.

## Latency runs

All 21 scenarios of `python3 tb/top/cases.py DIR latency 1` were run with `+monitor_dump`, three
side by side (112 to 523 s each), and checked by `tb/top/latency.py RUN
--monitor --histograms`. Every run passed the model's check with no bench error, and both
comparisons passed on every frame. Each run has one capture per pseudowire, the dump's.

| Mix | Frames | Monitor | Histograms |
|---|---|---|---|
| 1 profile, 1.4 Gb/s (1,460 / 256-byte payloads, exact map) | 345 / 754 / 341 | pass | pass |
| 2 profiles, 1.4 Gb/s (1,460 / 256, exact) | 353 / 764 / 347 | pass | pass |
| 4 profiles, 1.4 Gb/s (1,460 / 256, exact) | 453 / 758 / 479 | pass | pass |
| 16 profiles, 1.4 Gb/s (1,460 / 256) | 1,926 / 2,016 | pass | pass |
| 1, 2, 4, 16 profiles, 0.5 Gb/s, 1,460-byte payloads | 123 / 241 / 520 / 1,997 | pass | pass |
| 1, 2, 4, 16 profiles, 0.5 Gb/s, 256-byte payloads | 278 / 283 / 471 / 2,044 | pass | pass |
| 4 profiles on each channel, 1.4 Gb/s | 1,020 | pass | pass |
| burst of 100 us into channel 0 | 691 | pass | pass |

## A fault of the comparison

The first comparison of `histogram_clear_all` failed with two frames of pseudowire 1 without a
place, and failed still with the capture margin widened to 20 us and the latency window by 2 us.
Working the frames by hand placed every one. The fault was in the script: the second pass of the
flow, which places the frames that may be in no capture, rebuilt its residual graph from the first
pass's flow and counted every edge twice. The residual capacities are now taken from the capacity
less the flow of each edge, and a unit test compares the flow with every placement of 400 random
small cases, which the old code fails.

## A failure outside the histograms

`reset_core_histogram` was first generated with traffic of its own (the generator's seed of its
name). That run failed the model's check on two counters, and so did the same traffic and core
reset without the capture, so the histograms play no part:

```
register 0d05 (read DMA first dropped) reads 1, model 2 to 114
register 1445 (channel 1 profile buffer first_dropped) reads 0, model 1 to 51
```

The scenario now plays the traffic of `reset_core_monitor`, which passes, so that it differs from
that scenario only in the capture and the bin read. The failing traffic is not yet a scenario of
its own, and whether the design or the model's range is wrong was not looked into.

## Core reset

The first comparison refused a run with a core reset. `histogram.py` stopped at the core domain's
`rst` line, and before that `latency.py` stopped at the flush that ends the channels' outage, so
`reset_core_histogram` compared no bin and was judged by the model's check of its one read after
the reset. The scenario also left its bounds at the defaults, so a comparison that forgot to
restore them would not have been caught.

The comparison now follows the Resets and Histograms parts of the Latency monitor section. The
reset, from its assertion to its release, empties every bank like a CLEAR_ALL and brings back the
default bounds, so a bin read after it must be zero until the next capture of its pseudowire, and
the frames that left before it are in no later capture. A frame whose codeword left within 2 us of
that span may be in the next capture or in none, and a frame with a packet at the pins before the
release and a codeword more than 2 us after it fails. `latency.py` accepts the flush of a core
reset, walks past the frames that the model lets the reset lose, and starts the first release of
each pseudowire after the reset at its own packet, because the reset clears the engine's stamps.

`reset_core_histogram` keeps the traffic, the reset and the first read of `reset_core_monitor`.
It now writes bounds of 11 to 25 us at time 0, reads all 16 bins of pseudowires 0 and 9 20 us
after the reset, and carries 0.25 Gb/s of 64 to 256-byte frames on each pseudowire for 400 us
after the steady traffic, with two captures of each pseudowire after the reset. It runs with
`+monitor_dump` and `histogram.py --after-reset 150`. The run was on commit 2584ea9, built with
Verilator 5.046, seed 1, in `tests/run.py` (165 s):

```
  0     1105.9     27     27    27-27     2/0-2 0/0-2 0/0-3 3/0-4 2/0-9 4/0-10 4/0-13 5/0-12 3/0-12 4/0-7 0/0-4 0 0 0 0 0
  0     1755.9     14     14    14-14     0 0/0-1 5/0-7 9/7-13 0 0 0 0 0 0 0 0 0 0 0 0
  9     1855.9     16     16    16-16     0 0/0-1 1/0-1 15/11-15 0/0-4 0 0 0 0 0 0 0 0 0 0 0
  0     2055.9     48     48    39-48     0 0 1/1-1 47/30-47 0/0-8 0 0 0 0 0 0 0 0 0 0 0
  9     2155.9     46     46    46-54     0 0 0 46/37-54 0/0-17 0 0 0 0 0 0 0 0 0 0 0
  0        end     22     22    22-31     0 0 0 22/22-31 0 0 0 0 0 0 0 0 0 0 0 0
  9        end     14     14     6-14     0 0 0/0-6 14/0-14 0/0-8 0 0 0 0 0 0 0 0 0 0 0
core reset from 1205.693 to 1205.946 us: 33 bins read zero during the run before the next capture of their pseudowire, 0 frames left within 2 us of it (in the next capture or in none), 160 after it
10 frames the model lets the core reset lose never left
PASS histograms: 226 frames in 7 captures, 0 differences
```

| | Before | After |
|---|---|---|
| Bins compared after the reset | 1 read, by the model's check | 33 reads that must be zero, 4 captures and the dump |
| Frames compared | none | 226, 160 of them after the reset |
| Bounds before the reset | defaults | 11 to 25 us, defaults after it |
| Frames within 2 us of the reset | not handled | in the next capture or in none, 0 in this run |
| Model's check | 1,160 passed | 1,223 passed |
| Time in `run.py` | 126 s (with `+monitor_dump`) | 164 s |

The frames of pseudowire 0 that left between the capture at 1,105.9 us and the reset (4 of them)
are in no capture, and the 35 of pseudowire 9 before the reset had no capture at all. The span in
which a frame may go either way is 4.3 us, so it leaves open only the frames of codewords that end
in it, at most about 1,100 bytes a channel on the 2 Gb/s link.

The planted rows fail as they must. A count of 1 in bin 15 of pseudowire 0's last capture after
the reset (`-bad-capture`) breaks its sum against SNAP_FRAMES and leaves one count that no frame
can meet (187 of 188). A 1 in the first bin read 20 us after the reset (`-bad-empty`) fails as a
bin read with no capture since the reset, and the dump without its `bins` lines (`-no-bins`) is
an input error. By hand, on the same run, the comparison also failed with the bounds of 11 to 25
us kept across the reset (29 of the 187 counts can be met, and the bounds read at the end differ),
and with the four frames that left before the reset added to both bin 3 and SNAP_FRAMES of the
capture at 1,755.9 us, as if the reset had left the live bank full (187 of 191).

The rows of the other histogram scenarios passed again with the changed scripts, with the frame
and capture counts of the table above, and so did their -bad rows, `latency_monitor`,
`latency_monitor_reads` (with its planted clearing read) and `reset_core_monitor`.

## Not run

A saturated latency or bin at the top level, seeds 2 and 3 of the latency runs, the Icarus and
netlist runs of the new scenarios (the Icarus bench was only compiled), and line coverage with
them. No frame left within 2 us of the core reset, so the rule for frames in flight across it has
been exercised by the unit tests alone. The monitor's entries of `reset_core_histogram` are not
compared, since `latency.py --monitor` refuses a run with a core reset. The 21 latency runs were
not repeated after `latency.py` began to pass the bench's reset records to the model.
