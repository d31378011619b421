# Latency on the top-level testbench

We measured the latency of the design in the top-level testbench against the customer's budget of
50 us. The specification defines it as running from the last bit at the RGMII pins of the packet
that carries a frame's last byte to the last bit at the LVDS pins of the codeword that carries that
byte, excluding the configured hold. `tb/top/latency.py` computes it for every DOCSIS frame of a
finished run. The start is the packet's send time in the link file plus 8 ns per byte, following
the PHY model's rule for a busy line (no run had a late start). The end is the ASIC model's log time
of the codeword, which the model writes when it has deserialized the codeword's last word (its
CRC), so no framed length has to be added. Frames are matched to codewords by their bytes, against
the frames that `model.predict` expects per profile with the bench's release log, so every byte of
every measured frame was also compared. The script excludes a frame when the model's own reorder
engine releases one of its packets later than that packet's arrival, which happens only behind a
missing or late predecessor. All scenarios here are in order and lossless, and none was excluded.

## Runs

The design was commit 7789f70 plus the changes to the egress path and the model that were in the
working tree but not yet committed at the time of the run (read DMA, profile buffer, egress, core,
DEPI receiver, and the model's check, egress, gen and predict). It was built with Verilator 5.046
by `make -C tb/top build` and run by `tb/top/run.py` with `+bus_config` and seed 1, four runs side
by side, each taking 1.5 to 5 minutes.

The scenarios come from `python3 tb/top/cases.py DIR latency`. Channel 0 carries 1.4 or 0.5 Gb/s
of DOCSIS frames (64 to 1,518 bytes, split across packets) from max(k, 4) pseudowires with one flow
each. Packets are evenly spaced and each pseudowire rotates over the four links. Every loaded
profile has the same map, 12 bits on 3,716 subcarriers, which is 44,592 coded bits in a 20 us
symbol (C = 2.23 Gb/s, the densest map the link carries), so the ASIC model uses one codeword every
7,265 ns. The close timeout is 10 us, the age limit 20 us, the watermark 128 pages and the hold
300 us. Traffic lasts 1.5 ms at 1.4 Gb/s and 2 ms at 0.5 Gb/s. The main runs use 1,460-byte
payloads, so each profile receives its bytes in lumps of one packet. Two more runs use 256-byte
payloads (frames up to 600 bytes) with sixteen profiles, so that the bytes arrive more evenly, as
the specification's arithmetic assumes. Channel 1 sends fill only and is not measured.

Every run passed the model's check with no bench error.

## Results

All times are in microseconds. The specification's figure is 29.8 + T from the limits of the
Codeword builder section, with C = 2.23 Gb/s, T at least the 10 us close timeout and at least
1,984k / (C - R).

| Profiles | Payload | Load (Gb/s) | Frames | Mean | p99 | Max | Over 50 us | Specification |
|---|---|---|---|---|---|---|---|---|
| 1 | 1,460 | 1.4 | 348 | 20.0 | 28.9 | 30.7 | 0 | 39.8 |
| 2 | 1,460 | 1.4 | 332 | 26.2 | 41.7 | 46.2 | 0 | 39.8 |
| 4 | 1,460 | 1.4 | 322 | 38.8 | 53.2 | 65.2 | 28 | 39.8 |
| 16 | 1,460 | 1.4 | 331 | 105.7 | 149.8 | 156.3 | 257 | 68.1, a miss |
| 1 | 1,460 | 0.5 | 148 | 19.2 | 26.0 | 26.0 | 0 | 39.8 |
| 2 | 1,460 | 0.5 | 162 | 18.6 | 23.3 | 24.8 | 0 | 39.8 |
| 4 | 1,460 | 0.5 | 165 | 18.6 | 24.2 | 25.1 | 0 | 39.8 |
| 16 | 1,460 | 0.5 | 168 | 19.3 | 24.4 | 24.4 | 0 | 48.2 |
| 16 | 256 | 1.4 | 796 | 88.3 | 158.1 | 167.6 | 614 | 68.1, a miss |
| 16 | 256 | 0.5 | 370 | 93.3 | 165.4 | 178.1 | 295 | 48.2 |

One and two profiles at 1.4 Gb/s and every mix at 0.5 Gb/s with 1,460-byte payloads meet 50 us.
Four profiles at 1.4 Gb/s miss (28 of 322 frames, worst 65.2 us) where the specification expects
39.8 us, sixteen profiles at 1.4 Gb/s miss by far more than its 68 us, and sixteen profiles at
0.5 Gb/s with 256-byte payloads miss (worst 178.1 us) where the specification expects 48.2 us. The
time from the pins to the reorder engine's release was 0.4 us on average in every run, against the
3 us budgeted for the link FIFO and the write.

With 1,460-byte payloads at 0.5 Gb/s each profile receives a whole packet at a time and closes one
shortened codeword about 10 us later, so the latency hardly depends on the number of profiles.
This is why sixteen profiles meet 50 us there but not with 256-byte payloads.

## Causes

A probe of the channel 0 scheduler at every pick (in a copy of the bench built outside the
repository, not committed) found a race in the pick. When a codeword is used, the held span can
drop below the fill threshold and free a shortened codeword, so that `short_ok` and `need_fill`
rise in the same cycle or one after the other. The profile tournament needs about six more cycles
to show the profile that has just become eligible, and the settling count is not restarted, so the
pick takes a fill although a profile holds timed-out data:

```
settle 8 credit 1 ... shortok 1 needfill 0 elig 000f r16 0000 best 0/4 wv 0 ... tmo 000f
settle 8 credit 1 ... shortok 1 needfill 1 elig 000f r16 000f best 0/4 wv 0 ... tmo 000f
FILL w4 out 3 short 2 held 2194 thr 2514 pool 31 below 1 shortok 1 | 0:1429/33/110 1:1131/24/110 ...
```

The last line lists per profile the bytes queued, the age in us, and the timed-out, over-age and
full flags. Of the fills sent during traffic, 13 of 16 (four profiles) and 27 of 29 (sixteen
profiles) were picked in this way, and each puts a full 16,200-bit codeword ahead of waiting data.
The model's check accepts any fill as a timing decision, so it does not see this.

The second cause is in the bench. The ASIC model uses one codeword per consume period whatever its
length, whereas the Codeword builder section assumes that the ASIC loads subcarriers at an even
rate, so that a shortened codeword is used sooner. With many short codewords the model's channel
therefore fills up in codewords before it fills up in bits. In the 16-profile run at 1.4 Gb/s the
data codewords alone took 88% of the model's codeword periods (200 in 1,650 us) but 71% of its
coded bits, and while three shortened codewords wait in the model's queue only a profile holding a
full codeword can go. The probe showed twelve profiles waiting, all timed out and 12 to 123 us old,
while the youngest won because it had just reached 1,777 bytes.

We tried both changes in copies that are not committed. The scheduler copy blocks the pick in the
cycle in which `short_ok` rises and restarts the settling count there. The ASIC model copy scales
its consume period by the codeword's coded bits (8L + 1,968 for L information bytes). Worst cases
in microseconds, with the frames over 50 us for both copies:

| Profiles | Payload | Load (Gb/s) | As built | ASIC model copy | Both copies | Over 50 us |
|---|---|---|---|---|---|---|
| 1 | 1,460 | 1.4 | 30.7 | 32.3 | 29.7 | 0 |
| 2 | 1,460 | 1.4 | 46.2 | 39.3 | 32.9 | 0 |
| 4 | 1,460 | 1.4 | 65.2 | 55.5 | 30.1 | 0 |
| 16 | 1,460 | 1.4 | 156.3 | 151.9 | 33.9 | 0 |
| 1, 2, 4, 16 | 1,460 | 0.5 | 26.0 | 25.8 | 25.8 | 0 |
| 16 | 256 | 1.4 | 167.6 | 161.9 | 100.7 | 465 of 796 |
| 16 | 256 | 0.5 | 178.1 | 130.0 | 37.8 | 0 |

The ASIC model copy alone leaves the misses, since the race then puts fills into the spare time
(57% of the ASIC's time in the last row, against 44% for data). A first scheduler copy
that only restarted the settling count missed the case where both flags rise in the same cycle. Run
with the committed ASIC model it changed the worst cases at 1.4 Gb/s to 29.3, 40.4, 70.5 and
156.5 us, so the scheduler fix alone was not tried in its complete form.

With both copies every mix meets 50 us except sixteen profiles at 1.4 Gb/s with 256-byte payloads
(mean 55.0, p99 97.4, worst 100.7 us). There data took 99.7% of the ASIC's time and 112 of 296 data
codewords were stuffed to full length by the limit of three shortened codewords outstanding. This
is the specification's known conflict, but its figure of 68 us does not count the stuffing.
Sixteen profiles at 0.5 Gb/s with 256-byte payloads reach 37.8 us, inside the specification's
48.2 us.

## Checks on the script

`latency.py` was seen to fail on bad input: a `cw` line with a letter for its profile gives
`FAIL ...checked.asic0.log:4: cw needs seq, profile, fill, length, CRC and bytes` and exit 2, a
missing `checked.asic1.log` gives exit 2, and a scenario with the seed of frame 0 changed gives
`FAIL channel 0 profile 0: ... data byte 0 on differs from frame 0 at its byte 0` and exit 1. On a
run of the CI scenario `lost_duplicate_late` it excluded 81 of 136 frames as having waited behind
a lost or late packet.

## Not covered

- The 16-profile rows rest on about 20 frames per profile (50 and 23 with 256-byte payloads), and
  every figure on one seed and 1.5 to 2 ms of traffic. The overall p99 of a 1,460-byte run is the
  fourth largest of about 330 frames.
- No run had a backlog from a burst above capacity, where the specification adds the credit wait,
  and no run used the map that carries exactly 1.4 Gb/s (C = 1.6 Gb/s).
- Channel 1 carried no traffic, and no run loaded both channels.
- The 256-byte runs cover sixteen profiles only.
- The figures with both copies show what the fixes should give. They must be taken again once
  the scheduler and the ASIC model are changed in the repository.

## After the fix of the builder's pick race

Commit e31a88c holds the pick for a cycle when a shortened codeword becomes allowed. The same
scenarios at 1.4 Gb/s were run again on it, with the bench's ASIC model unchanged (one codeword
period for every codeword). Every run passed the model's check.

| Profiles | Payload (B) | Frames | Mean | p99 | Max (us) | Over 50 us | Before the fix (max) |
|---|---|---|---|---|---|---|---|
| 2 | 1,460 | 332 | 24.8 | 36.4 | 37.0 | 0 | 46.2 |
| 4 | 1,460 | 322 | 35.3 | 51.9 | **59.0** | 9 | 65.2 |
| 16 | 1,460 | 331 | 56.6 | 115.8 | **120.4** | 173 | 156.3 |
| 16 | 256 | 796 | 70.9 | 124.2 | **133.4** | 544 | 167.6 |

Four profiles still miss 50 us. The trial above showed that an ASIC model that uses a shortened
codeword in proportion to its coded bits, as the specification assumes, removes most of the rest;
that model change was tried in the bench and dropped, because Verilator's timing scheduler then
stopped one scenario with "Encountered process that should've been resumed at an earlier
simulation time". The runs at 0.5 Gb/s and with one profile were not repeated.

## On commit 6b60dce

Since e31a88c the profile buffer was rebuilt, the domain resets were fixed and the read DMA paces
its abort beats after an SRAM reset. On the egress path, three register stages between the SRAM
and the framer add 40 ns. Only the builder's own stage lies in the fill loop, so FILL_TIME's
default went from 1,015 to 1,016 core cycles (13.55 us). The budget of the Codeword builder section
is unchanged at 29.8 us + T, since 40 ns is below its rounding.

All ten scenarios of `python3 tb/top/cases.py DIR latency` were run again. They are the same files
as before, byte for byte. The bench was built by `make -C tb/top build` on a clean export of the
commit and each scenario was run by `tb/top/run.py` with `+bus_config` and seed 1, four side by
side (136 to 213 s each). Every run passed the model's check with no bench error, `latency.py`
excluded no frame, and the time from the pins to the reorder engine's release was 0.4 us on
average in every run. The earlier figures are from e31a88c for the four rows that were repeated
after the pick fix and from 7789f70 for the others.

| Profiles | Payload | Load (Gb/s) | Frames | Mean | p99 | Max | Over 50 us | Earlier max | Earlier over | Earlier run | Specification |
|---|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 1,460 | 1.4 | 348 | 20.2 | 28.5 | 29.7 | 0 | 30.7 | 0 | 7789f70 | 39.8 |
| 2 | 1,460 | 1.4 | 332 | 24.9 | 36.4 | 37.0 | 0 | 37.0 | 0 | e31a88c | 39.8 |
| 4 | 1,460 | 1.4 | 322 | 35.2 | 50.1 | **59.1** | 5 | 59.0 | 9 | e31a88c | 39.8 |
| 16 | 1,460 | 1.4 | 331 | 56.7 | 115.8 | **120.5** | 173 | 120.4 | 173 | e31a88c | 68.0, a miss |
| 1 | 1,460 | 0.5 | 148 | 19.2 | 26.0 | 26.0 | 0 | 26.0 | 0 | 7789f70 | 39.8 |
| 2 | 1,460 | 0.5 | 162 | 18.7 | 23.3 | 24.9 | 0 | 24.8 | 0 | 7789f70 | 39.8 |
| 4 | 1,460 | 0.5 | 165 | 18.6 | 23.7 | 25.1 | 0 | 25.1 | 0 | 7789f70 | 39.8 |
| 16 | 1,460 | 0.5 | 168 | 19.4 | 24.5 | 24.5 | 0 | 24.4 | 0 | 7789f70 | 48.2 |
| 16 | 256 | 1.4 | 796 | 68.8 | 124.2 | **133.0** | 532 | 133.4 | 544 | e31a88c | 68.0, a miss |
| 16 | 256 | 0.5 | 370 | 57.5 | 102.1 | **105.5** | 259 | 178.1 | 295 | 7789f70 | 48.2 |

We compared every frame with the e31a88c runs, whose logs `latency.py` measured again with the
recorded results. The median frame is 8 to 24 ns later, less than the 40 ns of the new stages. With
sixteen profiles and 1,460-byte payloads every frame left in the same codeword as before, 0 to 0.11
us later. In the other three runs a few picks fell differently and moved single frames by up to 28
us either way (117 us with 256-byte payloads), but the worst cases moved by 0.4 us at most. Four
profiles at 1.4 Gb/s still miss 50 us, with 5 frames over where there were 9, and the worst is still
59 us.

The one-profile run at 1.4 Gb/s and the runs at 0.5 Gb/s had not been repeated since the pick fix.
With 1,460-byte payloads they are within 1 us of the first runs. Sixteen profiles at 0.5 Gb/s with
256-byte payloads fell from 178.1 to 105.5 us at worst but still miss, with 259 of 370 frames over
50 us, where the specification expects 48.2 us. In the trial above, the scheduler copy together with
the ASIC model copy that follows coded bits brought this case to 37.8 us, so we expect the rest of
the miss to come from the bench's ASIC model. That was not tried on this commit.

The limits listed under Not covered still hold. Every figure rests on one seed, and the
sixteen-profile rows on about 20 frames per profile.

## Map-rate ASIC model and full-length codewords in place of fill

The design and bench are commit 759a411 (7ac2a4e with these changes). Two changes were made there.

The bench's ASIC model now uses codewords at the rate of its channel's maps, as the Codeword
builder section assumes of the ASIC. It is clocked logic on its own 100 MHz bench clock, so no
variable delay reaches Verilator's timing scheduler. It reads the sixteen maps that the bench
writes from the scenario, loads N_sc subcarriers evenly over each 20 us symbol, takes 8L + 1,968
coded bits for a codeword of L information bytes from its own profile's loads, and starts at the
subcarrier that the first descriptor after a flush names. It logs a `used` line when a codeword's
last subcarrier is loaded. Scenarios no longer carry a `consume` action, so every CI scenario runs
on the new model, and `asic_map_rate` was added to check it. On that scenario, run on the final
design, `tb/top/asic_rate.py` compared every use that followed another without a gap against the
maps' arithmetic:

```
channel 0: 432 uses checked, 0 off, worst 8.9 ns; 2.0893 Gb/s of coded bits while the queue was never empty, maps 1.1148, 2.2296 Gb/s
channel 1: 286 uses checked, 0 off, worst 8.8 ns; 1.4864 Gb/s of coded bits while the queue was never empty, maps 1.4864 Gb/s
```

On channel 1 (8 bits on 3,716 subcarriers) the rate is exactly 8 x 3,716 / 20 us, and on the
densest map a full codeword takes 1,350 subcarriers, 7,266 ns, which is the 16,200 / 44,592 x 20 us
of the specification. The worst error is one tick of the model's clock. The check was seen to fail
on a use moved 40 ns early (`tests/test_asic_rate.py`).

The builder's scheduler was then changed, because the first runs on the new model found a miss
that the specification does not predict (below).

### Runs

The scenarios come from `python3 tb/top/cases.py DIR latency 1 2 3`, which now takes the seeds to
write. A seed changes the frame sizes and the stream, and the same number was given to
`tb/top/run.py --seed`. Each loaded profile carries at least 110 frames, so the runs last 1.5 ms of
traffic or more (up to 25 ms for sixteen profiles at 0.5 Gb/s with 1,460-byte payloads). The hold
is 100 us and the run ends 200 us after the traffic has drained. Besides the mixes of the earlier
runs there are four profiles on each channel at once (1.4 Gb/s each, 2.8 Gb/s in all), one, two and
four profiles on the map that carries exactly 1.4 Gb/s (8 bits on 4,000 subcarriers, C = 1.6 Gb/s),
and a burst: both channels at 1.4 Gb/s on one profile each, with all four links at line rate for
100 us after 1 ms and the extra frames all for channel 0. The bench was built with `make -C tb/top
build` and the runs went two or three side by side, 2 to 25 minutes each. `tb/top/latency.py`
measured every run.

### Cause and fix: empty fill ahead of queued bytes

On the committed builder, four profiles on each channel at 1.4 Gb/s reached 50.1 us on seed 1
(2 frames over), where the builder section's bound is 39.8 us. The ASIC log of channel 1 around
the worst frame shows empty fill codewords while every profile had bytes queued that had not yet
waited the close timeout (times in us, the log time being the end of each transfer):

```
1905.84 cw seq 306 prof 0 fill 1 len 1779 data 0      (fill)
1913.09 cw seq 307 prof 2 fill 0 len 1779 data 1012   (fourth shortened, stuffed)
1916.08 cw seq 308 prof 3 fill 0 len 729 data 727
1923.26 cw seq 309 prof 0 fill 1 len 1779 data 0      (fill, profiles 0 to 2 hold bytes from 1911, 1915, 1919)
1930.44 cw seq 310 prof 0 fill 1 len 1779 data 0      (fill, profile 3's frame arrived at 1923.33)
...
1973.38 cw seq 318 prof 3 fill 0 len 1598             (that frame, 50.05 us after its packet)
```

A fill is sent when the held span falls below the fill threshold and no profile is eligible. With
four profiles at 350 Mb/s each, a profile's bytes are usually younger than the 10 us close
timeout when the ASIC asks for more, so the builder spent 14.4 us of link time and two full
codewords of the ASIC's time on nothing, and the bytes that arrived meanwhile queued behind them.
The old model hid this, because it took a codeword every period whatever it carried.

The scheduler now makes every profile with queued bytes eligible while the ASIC needs fill. The
oldest goes, and if it may not shorten yet its bytes are stuffed to full length, so the ASIC gets
the cover of a fill codeword. An empty fill goes only when nothing is queued. Because the fill flag
now widens the set of eligible profiles, its rise blocks a fill pick and restarts the settling, as
the rise of the shortening flag already did, so that fill cannot win in the six cycles before the
tournament shows the newly eligible profiles.

The first version of this change blocked every pick on such a rise. In one run (two profiles at
1.4 Gb/s with 256-byte payloads, seed 3) the map-rate model then ran dry for 0.27 us: a data
codeword arrived 13.8 us after the consumption that took the held span below the threshold,
against the 13.55 us that FILL_TIME allowed. Blocking only a pick without a winner gave 0.14 us
dry on the same run, so the loop itself was longer than the budget, whose last row (FIFO crossing,
gearing and ASIC input) was an estimate of 0.62 us. FILL_TIME's default went from 1,016 to 1,080
core cycles (14.40 us), which is still below the 14.5 us of two full codewords on the densest map
that the stuffing rule needs. The builder's unit bench passes (109,642 checks) and its planted bad
map still fails (151 failures). The committed builder did not run dry on that run, because its
picks went differently, but it has the same budget.

Every figure below is on this final version.

### Results

All times are in microseconds, the worst frame of each run, seeds 1, 2 and 3. The bound is the
Codeword builder section's 29.8 us + T for the densest map and the Latency section's 29.8 + 10.2k
behind a backlog for the exact map. The last column gives the commit of the row's runs. Seven runs
had failed the model's bit-exact check on 759a411 because of a fault in the profile buffer. Commit
ba1deb0 fixes it (below). Those runs and the other seeds of their rows were repeated there, and so
were six more rows and one seed of a seventh. Every run in the table passed the check. Frames counts
every frame measured over the three seeds, and the next column the fewest that one profile had in
one run. The burst's bound is the backlog figure for one profile (40.0 us) plus the 14.8 us that its
backlog adds.

| Profiles | Payload | Load (Gb/s) | Map | Frames | Least a profile | Worst, seeds 1/2/3 (us) | Over 50 us | Spec. bound | Commit |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 1,460 | 1.4 | 2.23 Gb/s | 1,024 | 331 | 32.4/33.3/30.9 | 0 | 39.8 | ba1deb0 |
| 2 | 1,460 | 1.4 | 2.23 Gb/s | 1,028 | 165 | 30.1/28.9/30.0 | 0 | 39.8 | 759a411 |
| 4 | 1,460 | 1.4 | 2.23 Gb/s | 1,442 | 110 | 29.7/29.2/31.1 | 0 | 39.8 | ba1deb0 |
| 16 | 1,460 | 1.4 | 2.23 Gb/s | 5,922 | 110 | 28.4/35.7/33.3 | 0 | 68.1 | 759a411 |
| 1 | 256 | 1.4 | 2.23 Gb/s | 2,271 | 752 | 26.8/28.2/27.2 | 0 | 39.8 | ba1deb0 |
| 2 | 256 | 1.4 | 2.23 Gb/s | 2,297 | 369 | 32.6/31.2/31.5 | 0 | 39.8 | ba1deb0 |
| 4 | 256 | 1.4 | 2.23 Gb/s | 2,277 | 178 | 41.6/44.9/39.8 | 0 | 39.8 | ba1deb0 |
| 16 | 256 | 1.4 | 2.23 Gb/s | 5,841 | 110 | 104.3/99.1/103.1 | 3,374 | 68.1 | ba1deb0 |
| 1 | 1,460 | 0.5 | 2.23 Gb/s | 384 | 123 | 23.5/24.1/23.7 | 0 | 39.8 | 759a411 |
| 2 | 1,460 | 0.5 | 2.23 Gb/s | 758 | 112 | 25.9/25.9/24.6 | 0 | 39.8 | 759a411 |
| 4 | 1,460 | 0.5 | 2.23 Gb/s | 1,467 | 110 | 24.5/26.1/24.9 | 0 | 39.8 | 759a411 |
| 16 | 1,460 | 0.5 | 2.23 Gb/s | 6,136 | 110 | 27.1/27.3/25.7 | 0 | 48.2 | 759a411, seed 3 ba1deb0 |
| 1 | 256 | 0.5 | 2.23 Gb/s | 835 | 275 | 22.8/22.5/21.1 | 0 | 39.8 | ba1deb0 |
| 2 | 256 | 0.5 | 2.23 Gb/s | 840 | 135 | 22.3/22.9/21.6 | 0 | 39.8 | 759a411 |
| 4 | 256 | 0.5 | 2.23 Gb/s | 1,394 | 110 | 24.8/23.8/24.0 | 0 | 39.8 | 759a411 |
| 16 | 256 | 0.5 | 2.23 Gb/s | 6,030 | 110 | 25.6/25.3/25.3 | 0 | 48.2 | 759a411 |
| 4 (both channels) | 1,460 | 1.4 | 2.23 Gb/s | 3,013 | 110 | 39.1/39.2/42.1 | 0 | 39.8 | ba1deb0 |
| 1 | 1,460 | 1.4 | 1.6 Gb/s | 1,037 | 341 | 41.7/37.4/41.4 | 0 | 40.0 | ba1deb0 |
| 2 | 1,460 | 1.4 | 1.6 Gb/s | 1,065 | 158 | 51.6/47.0/58.5 | 21 | 50.1 | ba1deb0 |
| 4 | 1,460 | 1.4 | 1.6 Gb/s | 1,403 | 110 | 94.3/78.6/88.1 | 716 | 70.4 | ba1deb0 |
| 1 a channel, burst on channel 0 | 1,460 | 1.4 + burst | 2.23 Gb/s | 2,134 | 324 | 52.0/39.2/46.0 | 1 | 54.8 | ba1deb0 |

Before and after the scheduler change, worst case per seed, both on the map-rate model (before is
the committed builder):

| Mix | Before (s1/s2/s3) | After (s1/s2/s3) |
|---|---|---|
| 4 profiles, 1.4 Gb/s | 35.5/-/35.6 | 29.7/28.0/31.1 |
| 4 profiles on each channel, 1.4 Gb/s each | 50.1/46.4/38.9 | 36.1/39.8/37.1 |
| 1 profile, exact map | 41.7/22.1*/20.4* | 41.7/37.4/41.4 |
| 2 profiles, exact map | 53.8/53.2/60.4 | 51.5/47.0/58.5 |
| 4 profiles, exact map | 93.0/86.3/87.7 | 94.3/78.6/88.1 |
| burst | 53.3/40.2/46.2 | 52.0/36.8*/46.1 |
| 16 profiles, 0.5 Gb/s (1,460-byte payloads) | 25.7/27.5/27.5 | 27.1/27.3/- |

Both columns were run before the fix of the profile buffer, and a star marks a run that failed the
model's check. The runs of this table that were repeated on ba1deb0 are listed under the fault
below.

### What still misses, and why

Every mix at 0.5 Gb/s, every mix of one, two or four profiles at 1.4 Gb/s on the densest map,
sixteen profiles at 1.4 Gb/s with 1,460-byte payloads and four profiles on both channels meet 50 us
on every seed. Four profiles with 256-byte payloads reached 41.6, 44.9 and 39.8 us on ba1deb0,
inside 50 us but above the builder's bound of 39.8 us on two seeds. On 759a411 seed 2 had reached
63.7 us in a run that failed the check, where profile 0's stream went wrong at its 20th frame and
that profile then sent 128 codewords against 55 for each of the others. We took that figure for a
consequence of the fault, and the 44.9 us of the same seed on ba1deb0 bears this out. Four profiles
on each channel with 1,460-byte payloads also went above the bound on one seed (42.1 us on seed 3).

The builder's bound lets a finished codeword wait for one codeword's credit and then for its own
transfer, nothing more. With 256-byte payloads a profile seldom holds a whole codeword, so the four
profiles close on the 10 us timeout, which costs 1,984 x 4 bits every 10 us. That is 0.79 of the
0.83 Gb/s that the densest map leaves beside the data, so the link runs almost without a gap and a
profile can wait behind several codewords of the others. The worst frame of seed 2 (profile 1, at
the pins at 1,873.99 us) came after its profile's codeword 332 had closed on older bytes. The link
then carried five codewords of the other three profiles back to back, each holding older bytes,
before profile 1's next codeword. ASIC log of channel 0, with the log time in us at the end of each
transfer and, from `latency.py --frames`, the pin time of the oldest frame that each codeword
carries:

```
1881.73 cw seq 331 prof 2 fill 0 len 1779
1885.42 cw seq 332 prof 1 fill 0 len 905     (newest frame 1862.64)
1887.89 cw seq 333 prof 3 fill 0 len 602
1892.40 cw seq 334 prof 0 fill 0 len 1095
1899.59 cw seq 335 prof 2 fill 0 len 1779    (oldest frame 1864.16)
1908.45 cw seq 336 prof 3 fill 0 len 1384    (oldest frame 1870.90)
1913.07 cw seq 337 prof 0 fill 0 len 1121    (oldest frame 1872.18)
1918.93 cw seq 338 prof 1 fill 0 len 1450    (oldest frame 1873.99, 44.94 us)
```

The scheduler was not probed in this run, so the picks are read from the log alone. At this
load with 256-byte payloads the bound of 39.8 us for four profiles does not hold, although
50 us does on all three seeds.

The misses left are those that the specification's arithmetic predicts:

- Sixteen profiles at 1.4 Gb/s with 256-byte payloads, the recorded conflict: 104.3, 99.1 and
  103.1 us on ba1deb0 (3,374 of 5,841 frames over 50 us), with the channel's whole coded capacity
  in use. On seed 2 `tb/top/asic_rate.py` found 2.2293 Gb/s of coded bits while the model's queue
  was never empty, against the map's 2.2296 Gb/s, and 447 of 718 data codewords were shortened and
  271 stuffed. Closing sixteen profiles needs 1,984 bits each, and the 0.83 Gb/s that the densest
  map leaves beside the data allows one close per profile every 38.2 us at best, which bounds the
  latency at 57.8 us in steady state and 68.0 us by the builder's bound. The builder does worse
  than this best schedule, because the 20 us age limit closes every profile long before the
  capacity allows, the channel is then over its capacity until the profiles hold whole codewords,
  and the limit of three shortened codewords outstanding stuffs the rest to full length. Raising
  the age limit to 40 us was tried on seed 1 of 759a411 and gave 121.3 us, in a run that also hit
  the fault below and was not repeated, so the default is the best figure we have. With 1,460-byte
  payloads the same sixteen profiles reach only 35.7 us, because every profile receives a whole
  packet at once and closes one codeword per packet, which the capacity easily carries.
- Two and four profiles on the map that carries exactly 1.4 Gb/s: 51.6, 47.0 and 58.5 us for two
  (21 frames over), 94.3, 78.6 and 88.1 us for four (716 over), on ba1deb0. The Latency section
  now records both as part of the conflict. The channel is 99.7% busy, so every fill or shortened
  codeword leaves a backlog that drains at 4.6 Mb/s, the ASIC's buffer stays full (five codewords
  held after every arrival in the two-profile runs we read) and the latency is the backlog figure,
  29.8 + 10.2k us (50.2 us for two, 70.6 us for four), plus the jitter of 1,460-byte arrivals. One
  profile stays below 50 us (41.7 us at worst against 40.0 us).
- The burst: 52.0 us on seed 1 (one frame over), 39.2 us on seed 2 and 46.0 us on seed 3, all on
  ba1deb0. The extra frames (10,630 bytes in 100 us on seed 1) take channel 0 to about 2.25 Gb/s
  against the 1.96 Gb/s it can carry, and the frames behind the 3.6 KB of backlog wait about 15 us
  more than in steady state. The Latency section now says that such a burst conflicts with 50 us.

On the committed builder the exact-map and burst figures were about the same (table above), and
the scheduler change did not move them, since they are set by the channel's capacity.

### A fault in the egress path

Several runs fail the model's check with the same fault, on the committed builder as well as
on the changed one: a DOCSIS frame reaches the builder with 8 to 14 extra bytes, after its first
two bytes or before its first, and the rest of the frame follows shifted. The frames were the
last segment of a packet continued in the next one, a whole frame that was the second segment of
its packet, and a frame over three packets. A probe of channel 0's queue-data port (in a copy of
the bench, not committed) shows the profile buffer delivering it. For the 748-byte frame of
`latency_burst_s2`, after the builder's command for 748 bytes, the first beat was
`0000003762ec0000` with no frame-start flag, then `4a7fe60200000000`: the bytes 00 00 ec 62 37 00
00 00 00 00 00 00 come before the frame's third byte. The fault depends on timing.
`latency_1p_14_exact_s2`, which failed on the map-rate model with the committed builder, passed
with the old fixed-period model, and the runs that hit it differ between the two builder
versions. It lies outside the builder. The SRAM port check saw every word read back as written, so
the bytes are wrong after the SRAM.

Commit ba1deb0 fixes two faults in the profile buffer that fit this picture. A command that ended
exactly on a frame end, in the cycle in which the next frame of its queue committed, read that
frame's header word before the write had landed, so the queue's frame marks went wrong and
header words reached the builder as data. The parser's set-up step took its entry from a
register that had already moved on to the next segment, so short frames were cut at the wrong
length. We did not trace each failed run to one of the two.

Every run that had failed was repeated on ba1deb0, together with the other seeds of its row. So were
the three seeds of one and of four profiles at 1.4 Gb/s with 1,460-byte payloads, of four profiles
on each channel and of the three mixes on the exact map, and seed 3 of sixteen profiles at 0.5 Gb/s
with 1,460-byte payloads, which had never run on the final builder. The scenarios were written again
by `python3 tb/top/cases.py DIR latency 1 2 3` and are byte for byte the files that the generator of
759a411 writes. The bench was built by `make -C tb/top build` (Verilator 5.046) on a clean worktree
at ba1deb0, and each scenario was run by `tb/top/run.py --seed <seed>` with `+bus_config`, up to
three side by side on a shared machine (78 s to 880 s each). Every repeated run passed the model's
check of ba1deb0 with no bench error, every ASIC model reported 0 underruns and 0 CRC errors, and
every SRAM port check found 0 words that differ. `latency.py` excluded no frame except one in seed 3
of four profiles with 256-byte payloads and one in seed 3 of two profiles on the exact map, whose
packets arrived 0.43 and 1.71 us before their predecessors on another link.

Worst case per seed (us), a star marking a run that failed the check:

| Mix | 759a411 (s1/s2/s3) | ba1deb0 (s1/s2/s3) |
|---|---|---|
| 1 profile, 256-byte payloads, 1.4 Gb/s | 26.7/29.1/15.0* | 26.8/28.2/27.2 |
| 2 profiles, 256-byte payloads, 1.4 Gb/s | 32.9/31.1/42.8* | 32.6/31.2/31.5 |
| 4 profiles, 256-byte payloads, 1.4 Gb/s | 40.8*/63.7*/44.3 | 41.6/44.9/39.8 |
| 16 profiles, 256-byte payloads, 1.4 Gb/s | 113.6*/99.1/103.1 | 104.3/99.1/103.1 |
| 1 profile, 256-byte payloads, 0.5 Gb/s | 22.8*/22.2/20.9 | 22.8/22.5/21.1 |
| burst | 52.0/36.8*/46.1 | 52.0/39.2/46.0 |
| 1 profile, 1,460-byte payloads, 1.4 Gb/s | 32.3/33.5/30.9 | 32.4/33.3/30.9 |
| 4 profiles, 1,460-byte payloads, 1.4 Gb/s | 29.7/28.0/31.1 | 29.7/29.2/31.1 |
| 4 profiles on each channel, 1.4 Gb/s each | 36.1/39.8/37.1 | 39.1/39.2/42.1 |
| 1 profile, exact map | 41.7/37.4/41.4 | 41.7/37.4/41.4 |
| 2 profiles, exact map | 51.5/47.0/58.5 | 51.6/47.0/58.5 |
| 4 profiles, exact map | 94.3/78.6/88.1 | 94.3/78.6/88.1 |
| 16 profiles, 1,460-byte payloads, 0.5 Gb/s | 27.1/27.3/- | -/-/25.7 |

ba1deb0 differs from 759a411 in more than the fix. 759a411 was made on a branch, and main had
meanwhile taken the latency monitor, the reorder engine's new pipeline, the link receive unit, an
issue register for each SRAM bank, the registered read DMA handshake with pipelined profile buffers,
the quota floor of 40 pages and changes to the framers. The changes between the two columns are
therefore not the fix's alone. Of the runs that had passed, sixteen profiles with 256-byte payloads
on seeds 2 and 3 gave the same worst cases, and seed 2 the same codeword counts. The others moved by
up to 1.2 us, except four profiles with 256-byte payloads on seed 3 (44.3 to 39.8 us) and four
profiles on each channel on seeds 1 and 3 (36.1 to 39.1 us and 37.1 to 42.1 us). The exact map's
runs, whose latency the channel's capacity sets, moved by 0.1 us at most.

### Not covered

- Sixteen profiles at 0.5 Gb/s with 1,460-byte payloads ran on seeds 1 and 2 of 759a411 (27.1
  and 27.3 us) and on seed 3 of ba1deb0 (25.7 us), so that row mixes the two commits. All three
  seeds ran on the committed builder with the map-rate model before the scheduler change (25.7,
  27.5 and 27.5 us).
- The rows marked 759a411 in the results table were not repeated on ba1deb0. They predate the
  profile buffer fix and main's other changes, and the repeated rows show that a run can move by a
  few microseconds between the two commits.
- Four profiles at 1.4 Gb/s with 256-byte payloads exceed the builder's bound of 39.8 us on two
  seeds (41.6 and 44.9 us), and four profiles on each channel on one (42.1 us). The cause above is
  read from the ASIC log of one run, and the scheduler was not probed. The Codeword builder
  section's bound was left as it is.
- Nothing else was run on ba1deb0 for this record. Only eight CI scenarios
  (profiles_both_channels, codewords_span_symbols, asic_stall, small_behind_large,
  timing_loss_regain, reset_link0, reset_core, asic_map_rate) were run on the final builder of
  759a411 with the map-rate model, all passing, and in_order_four_links on the committed builder
  with it. The other CI scenarios, the full-rate runs, coverage and `make test` have not been run
  on the new model.
- The model loads symbol N during the ASIC's symbol N. If the ASIC loads it during N - 1, as the
  builder's own bench assumes, the first descriptor after a restart arrives about 4 us late on
  the densest map with full fill codewords (seen on the first runs, before the model was settled).
- The fill loop was measured once at 13.70 us; the new 14.40 us has not been seen to hold under
  a worst case made on purpose.
- The latency runs use one map for every loaded profile and evenly spaced packets. Mixed maps,
  uneven loads and a map of mixed loads for the rate check were not run.

## Release check

The two mixes with the least room outside the recorded conflict were run again on the release
commit a536291, whose pipeline stages added for timing (write DMA scanner and write ring, monitor
and session table registers, scheduler limits) add a few core cycles to a frame's path. The
scenarios are the same files (`python3 tb/top/cases.py DIR latency 1 2 3`), run by `tb/top/run.py`
with the seed of the file, six side by side, 3 to 4 minutes each. These runs configured the image
over SPI, where the rows above used `+bus_config`; the traffic is the same. Every run passed the
model's check with no bench error, and `latency.py` found every frame.

| Mix | Frames | Worst, seeds 1/2/3 (us) | Before (us) | Over 50 us |
|---|---|---|---|---|
| 4 profiles, 256-byte payloads, 1.4 Gb/s | 2,277 | 42.9/42.7/41.2 | 41.6/44.9/39.8 | 0 |
| 4 profiles on each channel, 1,460-byte payloads, 1.4 Gb/s | 3,013 | 39.0/39.6/37.3 | 39.1/39.2/42.1 | 0 |

The other rows were not run again on the release.

## Release 1.1, with the histograms

Every row of the table was run again, three seeds each, on commit a50f1ad, whose RTL is release
1.1's (netlist 412f164a1ff5cf61: the histograms, the arrival register stage, the three-cycle head
pick and the other changes of run 30). The scenarios came from `python3 tb/top/cases.py DIR latency
1 2 3` and ran through `tb/top/run.py --seed N` with `+bus_config +monitor_dump`, nine side by side
(2 to 11 minutes each). Each run then went through `tb/top/latency.py RUN --monitor --histograms`,
which measures every frame, compares the monitor's entries with the bench's figures and compares the
histograms read over SPI at the end of the run with the bench's own latencies, binned by the
default bounds: each frame may count in the bin of any whole latency from T - 1.2 to T + 1.5 us,
and the bins must hold exactly the frames sent. All 63 runs passed the model's check with no bench
error, every frame was found, and both comparisons passed on every run.

| Profiles | Payload | Load (Gb/s) | Map | Frames | Worst, seeds 1/2/3 (us) | Over 50 us | Monitor | Histograms | Commit |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 1,460 | 1.4 | 2.23 Gb/s | 1,024 | 32.4/33.3/30.9 | 0 | pass | pass | a50f1ad |
| 1 | 256 | 1.4 | 2.23 Gb/s | 2,271 | 28.8/28.0/26.9 | 0 | pass | pass | a50f1ad |
| 1 | 1,460 | 0.5 | 2.23 Gb/s | 384 | 26.0/24.1/23.1 | 0 | pass | pass | a50f1ad |
| 1 | 256 | 0.5 | 2.23 Gb/s | 835 | 22.8/22.5/22.7 | 0 | pass | pass | a50f1ad |
| 2 | 1,460 | 1.4 | 2.23 Gb/s | 1,028 | 30.7/28.9/30.2 | 0 | pass | pass | a50f1ad |
| 2 | 256 | 1.4 | 2.23 Gb/s | 2,297 | 33.9/31.4/33.1 | 0 | pass | pass | a50f1ad |
| 2 | 1,460 | 0.5 | 2.23 Gb/s | 758 | 23.4/25.9/23.8 | 0 | pass | pass | a50f1ad |
| 2 | 256 | 0.5 | 2.23 Gb/s | 840 | 22.3/22.9/22.5 | 0 | pass | pass | a50f1ad |
| 4 | 1,460 | 1.4 | 2.23 Gb/s | 1,442 | 29.7/27.9/31.1 | 0 | pass | pass | a50f1ad |
| 4 | 256 | 1.4 | 2.23 Gb/s | 2,277 | 44.0/42.2/39.8 | 0 | pass | pass | a50f1ad |
| 4 | 1,460 | 0.5 | 2.23 Gb/s | 1,467 | 26.1/26.1/26.5 | 0 | pass | pass | a50f1ad |
| 4 | 256 | 0.5 | 2.23 Gb/s | 1,394 | 24.9/23.8/24.0 | 0 | pass | pass | a50f1ad |
| 16 | 1,460 | 1.4 | 2.23 Gb/s | 5,922 | 30.0/34.9/32.0 | 0 | pass | pass | a50f1ad |
| 16 | 256 | 1.4 | 2.23 Gb/s | 5,841 | 104.9/99.1/103.1 | 3,353 | pass | pass | a50f1ad |
| 16 | 1,460 | 0.5 | 2.23 Gb/s | 6,136 | 27.5/27.3/25.7 | 0 | pass | pass | a50f1ad |
| 16 | 256 | 0.5 | 2.23 Gb/s | 6,030 | 25.4/25.4/25.2 | 0 | pass | pass | a50f1ad |
| 4 (both channels) | 1,460 | 1.4 | 2.23 Gb/s | 3,013 | 39.1/39.8/42.1 | 0 | pass | pass | a50f1ad |
| 1 | 1,460 | 1.4 | 1.6 Gb/s | 1,037 | 41.7/37.4/41.4 | 0 | pass | pass | a50f1ad |
| 2 | 1,460 | 1.4 | 1.6 Gb/s | 1,065 | 51.6/47.0/58.5 | 21 | pass | pass | a50f1ad |
| 4 | 1,460 | 1.4 | 1.6 Gb/s | 1,403 | 94.3/85.2/90.2 | 709 | pass | pass | a50f1ad |
| 1 a channel, burst on channel 0 | 1,460 | 1.4 + burst | 2.23 Gb/s | 2,134 | 52.0/39.2/46.2 | 1 | pass | pass | a50f1ad |

Every mix outside the recorded conflict meets 50 us. The worst is four profiles with 256-byte
payloads at 44.0 us (42.9 on release 1.0, 44.9 before it), still above the Codeword builder
section's 39.8 us bound, as before. The rows in the conflict are where they were: sixteen profiles
with 256-byte payloads at 1.4 Gb/s (99.1 to 104.9 us), two and four profiles on the exact map (up to
58.5 and 94.3 us), and the burst (52.0 us). Four profiles on the exact map moved on seed 2 from 78.6
to 85.2 us and on seed 3 from 88.1 to 90.2 us. That change was not traced, since the row is one of
the conflict's. No mix outside the conflict missed, so no scheduler trace was needed.

## The short codeword count by span

Every row was run again, three seeds each, on commit 05105f2: the builder counts a shortened
codeword as short only while its span is below half the fill threshold, refuses a partial winner
that the pick cycle's flags no longer allow, and recounts the short codewords when the threshold
rises (`runs/full_rate.md`). Main's later RTL change, the parser's link check registered in the
receiver, leaves the ASIC logs of the four full-rate runs identical to the byte and was not run
here. The procedure is the one above (`tb/top/cases.py DIR latency 1 2 3`, `tb/top/run.py --seed N`
with `+bus_config +monitor_dump`, six side by side, then `tb/top/latency.py RUN --monitor
--histograms`). All 63 runs passed the model's check with no bench error, and the monitor and
histogram comparisons passed on every run.

| Profiles | Payload | Load (Gb/s) | Map | Frames | Worst, seeds 1/2/3 (us) | Over 50 us | Worst on a50f1ad |
|---|---|---|---|---|---|---|---|
| 1 | 1,460 | 1.4 | 2.23 Gb/s | 1,024 | 34.5/28.8/27.7 | 0 | 32.4/33.3/30.9 |
| 1 | 256 | 1.4 | 2.23 Gb/s | 2,271 | 23.8/24.0/24.2 | 0 | 28.8/28.0/26.9 |
| 1 | 1,460 | 0.5 | 2.23 Gb/s | 384 | 25.3/23.3/20.4 | 0 | 26.0/24.1/23.1 |
| 1 | 256 | 0.5 | 2.23 Gb/s | 835 | 21.6/20.0/19.9 | 0 | 22.8/22.5/22.7 |
| 2 | 1,460 | 1.4 | 2.23 Gb/s | 1,028 | 29.1/28.9/28.9 | 0 | 30.7/28.9/30.2 |
| 2 | 256 | 1.4 | 2.23 Gb/s | 2,297 | 31.6/32.4/29.7 | 0 | 33.9/31.4/33.1 |
| 2 | 1,460 | 0.5 | 2.23 Gb/s | 758 | 25.1/23.1/22.2 | 0 | 23.4/25.9/23.8 |
| 2 | 256 | 0.5 | 2.23 Gb/s | 840 | 21.7/22.0/21.3 | 0 | 22.3/22.9/22.5 |
| 4 | 1,460 | 1.4 | 2.23 Gb/s | 1,442 | 31.4/29.2/28.6 | 0 | 29.7/27.9/31.1 |
| 4 | 256 | 1.4 | 2.23 Gb/s | 2,277 | 38.6/37.6/36.2 | 0 | 44.0/42.2/39.8 |
| 4 | 1,460 | 0.5 | 2.23 Gb/s | 1,467 | 24.9/25.1/25.3 | 0 | 26.1/26.1/26.5 |
| 4 | 256 | 0.5 | 2.23 Gb/s | 1,394 | 22.0/21.8/21.2 | 0 | 24.9/23.8/24.0 |
| 16 | 1,460 | 1.4 | 2.23 Gb/s | 5,922 | 34.5/32.7/29.5 | 0 | 30.0/34.9/32.0 |
| 16 | 256 | 1.4 | 2.23 Gb/s | 5,841 | 90.7/92.6/93.0 | 3,150 | 104.9/99.1/103.1 |
| 16 | 1,460 | 0.5 | 2.23 Gb/s | 6,136 | 24.7/25.2/24.3 | 0 | 27.5/27.3/25.7 |
| 16 | 256 | 0.5 | 2.23 Gb/s | 6,030 | 23.6/23.2/23.7 | 0 | 25.4/25.4/25.2 |
| 4 (both channels) | 1,460 | 1.4 | 2.23 Gb/s | 3,013 | 38.0/35.4/41.4 | 0 | 39.1/39.8/42.1 |
| 1 | 1,460 | 1.4 | 1.6 Gb/s | 1,037 | 39.4/38.7/44.0 | 0 | 41.7/37.4/41.4 |
| 2 | 1,460 | 1.4 | 1.6 Gb/s | 1,065 | 53.9/51.8/58.5 | 33 | 51.6/47.0/58.5 |
| 4 | 1,460 | 1.4 | 1.6 Gb/s | 1,403 | 96.9/86.3/91.4 | 699 | 94.3/85.2/90.2 |
| 1 a channel, burst on channel 0 | 1,460 | 1.4 + burst | 2.23 Gb/s | 2,134 | 51.9/37.8/46.3 | 1 | 52.0/39.2/46.2 |

Every mix outside the recorded conflict still meets 50 us, at 44.0 us at worst (one profile on the
exact map, seed 3). Four profiles with 256-byte payloads fell from 44.0 to 38.6 us, now within the
Codeword builder section's 39.8 us, because a fourth shortened codeword no longer waits behind three
long ones, and sixteen profiles with 256-byte payloads at 1.4 Gb/s fell from 104.9 to 93.0 us. Two
profiles on the exact map got worse on seeds 1 and 2 (53.9 and 51.8 us against 51.6 and 47.0 us, 33
frames over 50 us against 21). A likely cause is that on a map with so little room above the load,
shortened codewords that leave earlier carry fewer bytes, and each adds 1,984 bits of parity and
header to the backlog, as the full-rate runs show (258 data codewords where there were 255). Both
rows are in the conflict, and the change was not traced.

## Release 1.1 (commit ef2c4dd)

Every row was run again, three seeds each, in the release's clean clone (`tb/top` as built there by
`make full`), with the procedure of the section above. All 63 runs passed the model's check with no
bench error, and the monitor and histogram comparisons passed on every run. Every row's frame count,
worst latency on each seed and count over 50 us are those of the table above for 05105f2: the
release's RTL adds the parser's link check registered in the receiver and the SRAM port's address
registers, neither of which moves a frame in these runs. Every mix outside the recorded conflict
meets 50 us (44.0 us at worst, one profile on the exact map, seed 3), and four profiles with
256-byte payloads reach 38.6 us at worst.

## Six to sixteen profiles on release 1.1

The table above measured one, two, four and sixteen profiles, which left out the counts where the
capacity's conflict begins. Commit b989cba writes rows for 6, 8, 10 and 12 profiles with 256-byte
payloads and for 8 profiles with 1,460-byte payloads, all at 1.4 Gb/s on the densest map, and
changes no RTL, so these are release 1.1's figures. They ran in a clean worktree of b989cba with
the procedure above (`tb/top/cases.py DIR latency 1 2 3`, `tb/top/run.py --seed N` with
`+bus_config +monitor_dump`, fifteen side by side, 3 to 5 minutes each, then `tb/top/latency.py
RUN --monitor --histograms`). All 15 runs passed the model's check with no bench error, and the
monitor and histogram comparisons passed on every run. The bound is the Codeword builder section's
29.8 us + 1,984k / (C - R) as it stood at release 1.1.

| Profiles | Payload | Frames | Worst, seeds 1/2/3 (us) | Over 50 us | Data codewords, seed 1 (shortened, stuffed) | Bound then |
|---|---|---|---|---|---|---|
| 6 | 256 | 2,362 | 47.8/48.4/48.6 | 0 | 306 (210, 96) | 44.1 |
| 8 | 256 | 2,827 | 54.0/59.2/56.3 | 57 | 377 (259, 118) | 48.9 |
| 10 | 256 | 3,585 | 62.9/70.0/68.3 | 582 | 489 (341, 148) | 53.7 |
| 12 | 256 | 4,349 | 82.2/78.2/72.3 | 1,577 | 585 (403, 182) | 58.5 |
| 8 | 1,460 | 3,069 | 34.8/29.5/32.7 | 0 | 672 (247, 324) | 48.9 |

Eight profiles with 256-byte payloads miss 50 us, and every 256-byte row from six profiles on
exceeds the bound, by 4.5 us for six and by up to 24 us for twelve.

### Cause: the short codeword limit stuffs the spare capacity away

The bench now has a scheduler trace (`+builder_trace`, one line a pick in `builder<c>.trace`)
with the winner's kind, data bytes and age, the outstanding and short codeword counts, the held
span and threshold at the pick, and the settled cycles since the last pick spent waiting for
credit, waiting for the short rule (a timed-out profile that the rule would not let shorten) or
with nothing eligible. The release 1.1 runs were traced with a first version of it, which took
the short rule's wait from the `short_ok` flag that the change below removes. A summary over
the traffic of seed 1 (`pick` lines between the first and the last data codeword):

```
8p 256:  short 259, mean 890 B, age 32.2 us (max 47); stuffed 118, mean 846 B, 116 with three short held;
         outstanding at a pick 3 or 4 (373 of 388); credit wait 0 us, short-rule wait 1,076 us of 1,906 us
16p 256: short 546, mean 876 B, age 60.4 us (max 80); stuffed 248, mean 860 B, 242 with three short held;
         outstanding at a pick 3 or 4 (789 of 805); credit wait 0 us, short-rule wait 2,273 us of 4,004 us
4p 256:  short 201, age 16.8 us (max 26); stuffed 96, 88 with three short held; short-rule wait 790 us
```

and a stretch of the eight-profile run (times in ps, ages in us, spans in subcarriers):

```
1404052833 pick 1 stuffed 600 age 23 out 4 short 3 held 2323 thr 2675 fill 1 ...
1415386166 pick 2 short 994 age 33 out 3 short 2 held 1972 thr 2675 fill 1 ... short_wait 664
1420026166 pick 0 stuffed 1009 age 30 out 4 short 3 held 2537 thr 2675 fill 1 ...
1430746166 pick 5 stuffed 965 age 34 out 4 short 3 held 2339 thr 2675 fill 1 ... short_wait 409
```

The channel never waited for credit. It ran with three or four codewords outstanding, the held
span below the threshold at almost every pick, and timed-out profiles waiting for the short rule
for more than half of the traffic. A shortened codeword of 900 bytes spans about 770 subcarriers
on this map, less than half the 2,675-subcarrier threshold, so it counted as short, and every
fourth one went stuffed to full length with its 850 bytes. The 118 stuffed codewords of the
eight-profile run each spent about 7,400 coded bits on 0xFF, 0.46 Gb/s over the traffic, which is
more than half of the 0.83 Gb/s that the densest map leaves beside the data, and the sixteen
profiles spent 0.45 Gb/s the same way. The Codeword builder section's arithmetic gives that spare
capacity to shortened codewords, so the profiles closed at ages of 30 to 60 us where the
arithmetic expects T = 1,984k / (C - R), 19.1 us for eight and 38.2 us for sixteen. The time
beyond 29.8 us + T is this wait for the short rule. The limit was not needed for the cover: with
four codewords of 770 subcarriers outstanding, one more short codeword still leaves credit for a
full-length one.

### The two-profile exact-map runs and the span rule

Two profiles on the map that carries exactly 1.4 Gb/s rose from 51.6/47.0 us to 53.9/51.8 us with
the span rule (commit 51bd65e). The builder of the commit before it (d489b41, whose other builder
files are release 1.1's) was run in a copy of the release 1.1 tree with the same trace (seed 1,
old then new):

```
old: short 58, mean 1,160 B; full 111; stuffed 5; credit wait 676 us; short-rule wait 227 us; 174 data codewords
new: short 66, mean 1,083 B; full 107; stuffed 5; credit wait 756 us; short-rule wait 107 us; 178 data codewords
```

Seed 2 went from 71 to 78 shortened codewords (1,265 to 1,167 bytes on average, short-rule wait
355 to 49 us), and seed 3 from 44 to 60 with the same worst frame. The span rule lets shortened
codewords of 1,190 bytes or more count as long on this map, so they left earlier with fewer
bytes. Each adds 1,984 coded bits to a channel whose data in full codewords already takes 99.7% of
its coded capacity, so the channel waited for credit 80 to 250 us longer and the frames behind
the backlog waited with it. This is the conflict's own mechanism, and the row stays in it.

## The cover window (commit 3bafb2e)

Commit 3bafb2e carries the builder's cover window in place of the short codeword count (Codeword
builder section, Fill, credit and stuffing), after the review of the section (design review rows
W1 to W8). Its RTL differs from release 1.1 in the builder's scheduler, the write DMA's queue
write and the merged branches' changes outside the frame path. The whole table ran in a clean
worktree of 3bafb2e with the procedure above, twelve side by side (3 to 25 minutes each). All 78
runs passed the model's check with no bench error, so no ASIC model ran dry, and the monitor and
histogram comparisons passed on every run. The last column is release 1.1 (the 05105f2 table and
the baseline rows above).

| Profiles | Payload | Load (Gb/s) | Map | Frames | Worst, seeds 1/2/3 (us) | Over 50 us | Release 1.1 |
|---|---|---|---|---|---|---|---|
| 1 | 1,460 | 1.4 | 2.23 Gb/s | 1,024 | 34.5/28.1/27.6 | 0 | 34.5/28.8/27.7 |
| 1 | 256 | 1.4 | 2.23 Gb/s | 2,271 | 23.7/23.3/23.9 | 0 | 23.8/24.0/24.2 |
| 1 | 1,460 | 0.5 | 2.23 Gb/s | 384 | 25.3/23.3/20.4 | 0 | 25.3/23.3/20.4 |
| 1 | 256 | 0.5 | 2.23 Gb/s | 835 | 20.4/19.5/20.0 | 0 | 21.6/20.0/19.9 |
| 2 | 1,460 | 1.4 | 2.23 Gb/s | 1,028 | 28.1/27.2/28.9 | 0 | 29.1/28.9/28.9 |
| 2 | 256 | 1.4 | 2.23 Gb/s | 2,297 | 26.5/26.2/26.2 | 0 | 31.6/32.4/29.7 |
| 2 | 1,460 | 0.5 | 2.23 Gb/s | 758 | 24.4/23.2/22.2 | 0 | 25.1/23.1/22.2 |
| 2 | 256 | 0.5 | 2.23 Gb/s | 840 | 21.7/22.0/20.6 | 0 | 21.7/22.0/21.3 |
| 4 | 1,460 | 1.4 | 2.23 Gb/s | 1,442 | 30.4/29.3/27.9 | 0 | 31.4/29.2/28.6 |
| 4 | 256 | 1.4 | 2.23 Gb/s | 2,277 | 28.0/29.9/30.3 | 0 | 38.6/37.6/36.2 |
| 4 | 1,460 | 0.5 | 2.23 Gb/s | 1,467 | 24.2/25.0/23.2 | 0 | 24.9/25.1/25.3 |
| 4 | 256 | 0.5 | 2.23 Gb/s | 1,394 | 21.5/21.9/21.5 | 0 | 22.0/21.8/21.2 |
| 6 | 256 | 1.4 | 2.23 Gb/s | 2,362 | 32.8/34.6/32.2 | 0 | 47.8/48.4/48.6 |
| 8 | 1,460 | 1.4 | 2.23 Gb/s | 3,069 | 31.0/28.7/29.2 | 0 | 34.8/29.5/32.7 |
| 8 | 256 | 1.4 | 2.23 Gb/s | 2,827 | 39.2/38.0/40.7 | 0 | 54.0/59.2/56.3 |
| 10 | 256 | 1.4 | 2.23 Gb/s | 3,585 | 45.2/43.5/46.6 | 0 | 62.9/70.0/68.3 |
| 12 | 256 | 1.4 | 2.23 Gb/s | 4,349 | 52.4/52.7/52.6 | 19 | 82.2/78.2/72.3 |
| 16 | 1,460 | 1.4 | 2.23 Gb/s | 5,922 | 30.9/30.5/28.6 | 0 | 34.5/32.7/29.5 |
| 16 | 256 | 1.4 | 2.23 Gb/s | 5,841 | 64.3/62.5/69.9 | 642 | 90.7/92.6/93.0 |
| 16 | 1,460 | 0.5 | 2.23 Gb/s | 6,136 | 24.8/24.3/24.7 | 0 | 24.7/25.2/24.3 |
| 16 | 256 | 0.5 | 2.23 Gb/s | 6,030 | 22.2/22.8/22.3 | 0 | 23.6/23.2/23.7 |
| 4 (both channels) | 1,460 | 1.4 | 2.23 Gb/s | 3,013 | 40.5/39.2/38.4 | 0 | 38.0/35.4/41.4 |
| 1 | 1,460 | 1.4 | 1.6 Gb/s | 1,037 | 39.6/38.8/44.1 | 0 | 39.4/38.7/44.0 |
| 2 | 1,460 | 1.4 | 1.6 Gb/s | 1,065 | 54.0/48.6/60.6 | 23 | 53.9/51.8/58.5 |
| 4 | 1,460 | 1.4 | 1.6 Gb/s | 1,403 | 85.6/83.0/85.8 | 695 | 96.9/86.3/91.4 |
| 1 a channel, burst on channel 0 | 1,460 | 1.4 + burst | 2.23 Gb/s | 2,134 | 51.9/37.8/46.3 | 1 | 51.9/37.8/46.3 |

Every mix of one to eight profiles at 1.4 Gb/s on the densest map meets 50 us on every seed, with
both payloads: eight profiles with 256-byte payloads fell from 54.0 to 59.2 us to 38.0 to 40.7 us,
and four from 38.6 to 30.3 us at worst. Ten profiles now meet 50 us as well (46.6 us at worst,
against 70.0 us), and twelve reach 52.7 us (82.2 us). Sixteen profiles with 256-byte payloads
reach 64.3, 62.5 and 69.9 us against 90.7 to 93.0 us. Seed 3 is 1.9 us above the 68.0 us that the
section gave before the window and below its steady-state estimate of 75.8 us (25.1 us + 3.17k us).
Every row that met 50 us on release 1.1 still does, the exact map's single profile at 44.1 us at
worst (44.0 us before). Two and four profiles on the exact map and the burst stay in the recorded
conflict (60.6, 85.8 and 51.9 us at worst).

The scheduler trace of seed 1, taken on 7490460 (the window before its cap, whose runs gave the
same worst cases, since the cap only differs where half the threshold exceeds 1,350), shows where
the time went (first line eight profiles, second sixteen, both with 256-byte payloads):

```
8p 256:  short 489, mean 633 B, age 19.4 us (max 32); stuffed 49; outstanding at a pick 5 (529 of 550);
         credit wait 7 us, window wait 0 us
16p 256: short 1,022, mean 635 B, age 36.8 us (max 59); stuffed 103; outstanding at a pick 5 (1,117 of 1,136);
         credit wait 15 us, window wait 0 us
```

The channel now runs on its credit: nearly every pick takes the sixth place as the ASIC frees it,
with the oldest profile's bytes, and the profiles close at about 19 us for eight and 37 us for
sixteen, near the capacity's 19.1 and 38.2 us. Stuffed codewords fell from 118 to 49 (eight
profiles) and from 248 to 103 (sixteen), and their bytes go shortened when the window allows.
What stuffing is left comes when the oldest profile's codeword would not fit the window while the
held span is below the threshold. Stuffing only as much as the window needs, rather than to full
length, was tried in a scratch model of the scheduler (not committed) and cut sixteen profiles'
worst case there from 69 to 55 us, but it makes a new kind of codeword and was not built.

## Release 1.2 (commit 6a6c1ac)

Every row was run again, three seeds each, in release 1.2's clean clone (`tb/top` as built there by
`make full`), with the procedure above, nine side by side while and after `make full` ran. All 78
runs passed the model's check with no bench error, so no ASIC model ran dry, and the monitor and
histogram comparisons passed on every run. The release's RTL adds to 3bafb2e the parser's
registered flags, the monitor's staged bin path and kept entry copy, the profile buffer's count
stage (`q_bytes` a cycle later), the board-reset time base and the crossing fixes, which move some
frames by up to 2.1 us. The last column is 3bafb2e's table above.

| Profiles | Payload | Load (Gb/s) | Map | Frames | Worst, seeds 1/2/3 (us) | Over 50 us | Commit 3bafb2e |
|---|---|---|---|---|---|---|---|
| 1 | 1,460 | 1.4 | 2.23 Gb/s | 1,024 | 34.6/29.9/27.6 | 0 | 34.5/28.1/27.6 |
| 1 | 256 | 1.4 | 2.23 Gb/s | 2,271 | 24.5/23.5/23.9 | 0 | 23.7/23.3/23.9 |
| 1 | 1,460 | 0.5 | 2.23 Gb/s | 384 | 25.3/23.3/20.4 | 0 | 25.3/23.3/20.4 |
| 1 | 256 | 0.5 | 2.23 Gb/s | 835 | 21.6/20.0/20.0 | 0 | 20.4/19.5/20.0 |
| 2 | 1,460 | 1.4 | 2.23 Gb/s | 1,028 | 28.1/27.1/30.3 | 0 | 28.1/27.2/28.9 |
| 2 | 256 | 1.4 | 2.23 Gb/s | 2,297 | 26.5/27.6/24.7 | 0 | 26.5/26.2/26.2 |
| 2 | 1,460 | 0.5 | 2.23 Gb/s | 758 | 24.4/24.0/22.2 | 0 | 24.4/23.2/22.2 |
| 2 | 256 | 0.5 | 2.23 Gb/s | 840 | 21.7/22.0/21.9 | 0 | 21.7/22.0/20.6 |
| 4 | 1,460 | 1.4 | 2.23 Gb/s | 1,442 | 30.4/29.3/29.1 | 0 | 30.4/29.3/27.9 |
| 4 | 256 | 1.4 | 2.23 Gb/s | 2,277 | 27.3/29.9/27.9 | 0 | 28.0/29.9/30.3 |
| 4 | 1,460 | 0.5 | 2.23 Gb/s | 1,467 | 24.2/25.0/25.4 | 0 | 24.2/25.0/23.2 |
| 4 | 256 | 0.5 | 2.23 Gb/s | 1,394 | 21.5/21.9/21.5 | 0 | 21.5/21.9/21.5 |
| 6 | 256 | 1.4 | 2.23 Gb/s | 2,362 | 32.8/31.3/33.6 | 0 | 32.8/34.6/32.2 |
| 8 | 1,460 | 1.4 | 2.23 Gb/s | 3,069 | 28.8/28.7/29.4 | 0 | 31.0/28.7/29.2 |
| 8 | 256 | 1.4 | 2.23 Gb/s | 2,827 | 39.2/38.0/40.7 | 0 | 39.2/38.0/40.7 |
| 10 | 256 | 1.4 | 2.23 Gb/s | 3,585 | 45.2/43.5/46.4 | 0 | 45.2/43.5/46.6 |
| 12 | 256 | 1.4 | 2.23 Gb/s | 4,349 | 51.6/54.8/52.6 | 22 | 52.4/52.7/52.6 |
| 16 | 1,460 | 1.4 | 2.23 Gb/s | 5,922 | 28.1/30.4/28.9 | 0 | 30.9/30.5/28.6 |
| 16 | 256 | 1.4 | 2.23 Gb/s | 5,841 | 64.3/62.4/66.7 | 641 | 64.3/62.5/69.9 |
| 16 | 1,460 | 0.5 | 2.23 Gb/s | 6,136 | 24.6/24.3/24.8 | 0 | 24.8/24.3/24.7 |
| 16 | 256 | 0.5 | 2.23 Gb/s | 6,030 | 22.2/22.8/22.3 | 0 | 22.2/22.8/22.3 |
| 4 (both channels) | 1,460 | 1.4 | 2.23 Gb/s | 3,013 | 40.5/39.2/38.4 | 0 | 40.5/39.2/38.4 |
| 1 | 1,460 | 1.4 | 1.6 Gb/s | 1,037 | 39.6/38.8/44.1 | 0 | 39.6/38.8/44.1 |
| 2 | 1,460 | 1.4 | 1.6 Gb/s | 1,065 | 54.0/48.6/60.6 | 23 | 54.0/48.6/60.6 |
| 4 | 1,460 | 1.4 | 1.6 Gb/s | 1,403 | 85.6/83.0/85.8 | 695 | 85.6/83.0/85.8 |
| 1 a channel, burst on channel 0 | 1,460 | 1.4 + burst | 2.23 Gb/s | 2,134 | 51.9/37.8/46.3 | 1 | 51.9/37.8/46.3 |

One to ten profiles at 1.4 Gb/s on the densest map meet 50 us on every seed with both payloads
(46.4 us at worst, ten profiles), and every row that met 50 us on release 1.1 still does (44.1 us
at worst, one profile on the exact map). Twelve profiles reach 54.8 us (seed 2) and sixteen 66.7
us (seed 3), both inside the Codeword builder section's 58.5 and 68.0 us of before the window and
its estimates of 63.1 and 75.8 us. The exact map's two and four profiles and the burst stay in the
recorded conflict.


## Release 1.3, with the read-in limit

Every row was run again, three seeds each, on commit 4b93396, whose RTL is release 1.3's (the five
defects mended, the read-in limit, the narrowed cover window and the single monitor update). The
scenarios came from `python3 tb/top/cases.py DIR latency 1 2 3`, the bench from `make -C tb/top
build`, and each run went through `tb/top/run.py --seed N` with `+bus_config +monitor_dump` and
then `tb/top/latency.py RUN --monitor --histograms`, eight side by side beside the place and route
of run 42. All 78 runs passed the model's check with no bench error, every frame was found (64,790
in all), and the monitor and histogram comparisons passed on every run. The last column is release
1.2's clean-clone table above.

| Profiles | Payload | Load (Gb/s) | Map | Worst, seeds 1/2/3 (us) | Frames over 50 us | Release 1.2 |
|---|---|---|---|---|---|---|
| 1 | 1,460 | 1.4 | 2.23 Gb/s | 30.3/29.5/27.0 | 0 | 34.6/29.9/27.6 |
| 1 | 256 | 1.4 | 2.23 Gb/s | 24.3/24.5/24.8 | 0 | 24.5/23.5/23.9 |
| 1 | 1,460 | 0.5 | 2.23 Gb/s | 22.8/24.1/20.8 | 0 | 25.3/23.3/20.4 |
| 1 | 256 | 0.5 | 2.23 Gb/s | 21.6/20.2/21.2 | 0 | 21.6/20.0/20.0 |
| 2 | 1,460 | 1.4 | 2.23 Gb/s | 26.1/26.6/27.4 | 0 | 28.1/27.1/30.3 |
| 2 | 256 | 1.4 | 2.23 Gb/s | 26.5/26.5/26.9 | 0 | 26.5/27.6/24.7 |
| 2 | 1,460 | 0.5 | 2.23 Gb/s | 23.1/24.0/23.8 | 0 | 24.4/24.0/22.2 |
| 2 | 256 | 0.5 | 2.23 Gb/s | 21.4/22.0/21.9 | 0 | 21.7/22.0/21.9 |
| 4 | 1,460 | 1.4 | 2.23 Gb/s | 29.2/29.3/29.9 | 0 | 30.4/29.3/29.1 |
| 4 | 256 | 1.4 | 2.23 Gb/s | 28.0/30.0/26.5 | 0 | 27.3/29.9/27.9 |
| 4 | 1,460 | 0.5 | 2.23 Gb/s | 24.8/22.6/24.2 | 0 | 24.2/25.0/25.4 |
| 4 | 256 | 0.5 | 2.23 Gb/s | 21.6/21.9/21.5 | 0 | 21.5/21.9/21.5 |
| 6 | 256 | 1.4 | 2.23 Gb/s | 32.2/34.6/32.3 | 0 | 32.8/31.3/33.6 |
| 8 | 1,460 | 1.4 | 2.23 Gb/s | 30.7/28.2/29.2 | 0 | 28.8/28.7/29.4 |
| 8 | 256 | 1.4 | 2.23 Gb/s | 39.2/38.0/39.1 | 0 | 39.2/38.0/40.7 |
| 10 | 256 | 1.4 | 2.23 Gb/s | 45.1/46.0/46.7 | 0 | 45.2/43.5/46.4 |
| 12 | 256 | 1.4 | 2.23 Gb/s | 52.4/52.7/52.6 | 19 | 51.6/54.8/52.6 |
| 16 | 1,460 | 1.4 | 2.23 Gb/s | 28.4/30.2/28.8 | 0 | 28.1/30.4/28.9 |
| 16 | 256 | 1.4 | 2.23 Gb/s | 64.3/62.5/69.9 | 644 | 64.3/62.4/66.7 |
| 16 | 1,460 | 0.5 | 2.23 Gb/s | 24.9/24.3/24.9 | 0 | 24.6/24.3/24.8 |
| 16 | 256 | 0.5 | 2.23 Gb/s | 22.4/22.3/21.3 | 0 | 22.2/22.8/22.3 |
| 4 (both channels) | 1,460 | 1.4 | 2.23 Gb/s | 34.7/36.3/36.8 | 0 | 40.5/39.2/38.4 |
| 1 | 1,460 | 1.4 | 1.6 Gb/s | 39.6/38.8/44.2 | 0 | 39.6/38.8/44.1 |
| 2 | 1,460 | 1.4 | 1.6 Gb/s | 54.2/53.1/60.6 | 31 | 54.0/48.6/60.6 |
| 4 | 1,460 | 1.4 | 1.6 Gb/s | 85.7/84.3/85.9 | 720 | 85.6/83.0/85.8 |
| 1 a channel, burst on channel 0 | 1,460 | 1.4 + burst | 2.23 Gb/s | 55.9/37.5/46.8 | 4 | 51.9/37.8/46.3 |

Every row that met 50 us on release 1.2 still does: one to ten profiles at 1.4 Gb/s on the densest
map with both payloads (46.7 us at worst, ten profiles, seed 3) and the exact map's single profile
(44.2 us). Twelve profiles reach 52.7 us and sixteen 69.9 us, the same as on 3bafb2e and inside the
Codeword builder section's estimates of 63.1 and 75.8 us. The burst's seed 1 reached 55.9 us against
51.9 on release 1.2, inside the recorded conflict. The read-in limit cuts codewords only while the
held span less the codeword being read in is below the threshold, and in these runs that cost no
row its result; we did not count the cut codewords, since the checker sees them only as codewords
ending in stuffing.

## Release 1.4

Every row was run again, three seeds each, on commit ee5a91b (release 1.4: the framer handshakes
keep each word four cycles, and a symbol's descriptor is queued at its first codeword's pick), the
same way as for release 1.3, six side by side beside the release's `make full`. All 78 runs passed
the model's check with no bench error, every frame was found (64,790 in all), and the monitor and
histogram comparisons passed on every run. The last column is release 1.3's table above.

| Profiles | Payload | Load (Gb/s) | Map | Worst, seeds 1/2/3 (us) | Frames over 50 us | Release 1.3 |
|---|---|---|---|---|---|---|
| 1 | 1,460 | 1.4 | 2.23 Gb/s | 30.4/32.2/29.9 | 0 | 30.3/29.5/27.0 |
| 1 | 256 | 1.4 | 2.23 Gb/s | 25.6/24.2/24.7 | 0 | 24.3/24.5/24.8 |
| 1 | 1,460 | 0.5 | 2.23 Gb/s | 22.8/22.9/20.9 | 0 | 22.8/24.1/20.8 |
| 1 | 256 | 0.5 | 2.23 Gb/s | 19.8/20.9/20.8 | 0 | 21.6/20.2/21.2 |
| 2 | 1,460 | 1.4 | 2.23 Gb/s | 29.2/28.1/28.6 | 0 | 26.1/26.6/27.4 |
| 2 | 256 | 1.4 | 2.23 Gb/s | 26.6/26.5/25.9 | 0 | 26.5/26.5/26.9 |
| 2 | 1,460 | 0.5 | 2.23 Gb/s | 23.0/23.3/23.9 | 0 | 23.1/24.0/23.8 |
| 2 | 256 | 0.5 | 2.23 Gb/s | 22.6/22.2/21.8 | 0 | 21.4/22.0/21.9 |
| 4 | 1,460 | 1.4 | 2.23 Gb/s | 27.4/29.3/28.5 | 0 | 29.2/29.3/29.9 |
| 4 | 256 | 1.4 | 2.23 Gb/s | 29.3/30.0/27.6 | 0 | 28.0/30.0/26.5 |
| 4 | 1,460 | 0.5 | 2.23 Gb/s | 23.6/22.7/23.5 | 0 | 24.8/22.6/24.2 |
| 4 | 256 | 0.5 | 2.23 Gb/s | 21.7/22.0/21.1 | 0 | 21.6/21.9/21.5 |
| 6 | 256 | 1.4 | 2.23 Gb/s | 32.3/34.7/33.0 | 0 | 32.2/34.6/32.3 |
| 8 | 1,460 | 1.4 | 2.23 Gb/s | 29.0/28.7/29.6 | 0 | 30.7/28.2/29.2 |
| 8 | 256 | 1.4 | 2.23 Gb/s | 39.3/37.2/40.8 | 0 | 39.2/38.0/39.1 |
| 10 | 256 | 1.4 | 2.23 Gb/s | 44.0/46.9/46.7 | 0 | 45.1/46.0/46.7 |
| 12 | 256 | 1.4 | 2.23 Gb/s | 52.5/52.8/52.7 | 23 | 52.4/52.7/52.6 |
| 16 | 1,460 | 1.4 | 2.23 Gb/s | 28.9/29.1/28.8 | 0 | 28.4/30.2/28.8 |
| 16 | 256 | 1.4 | 2.23 Gb/s | 66.2/65.3/69.9 | 667 | 64.3/62.5/69.9 |
| 16 | 1,460 | 0.5 | 2.23 Gb/s | 24.8/24.8/25.0 | 0 | 24.9/24.3/24.9 |
| 16 | 256 | 0.5 | 2.23 Gb/s | 22.7/21.7/21.6 | 0 | 22.4/22.3/21.3 |
| 4 (both channels) | 1,460 | 1.4 | 2.23 Gb/s | 38.0/35.4/36.7 | 0 | 34.7/36.3/36.8 |
| 1 | 1,460 | 1.4 | 1.6 Gb/s | 39.7/38.9/44.2 | 0 | 39.6/38.8/44.2 |
| 2 | 1,460 | 1.4 | 1.6 Gb/s | 54.3/53.2/60.7 | 31 | 54.2/53.1/60.6 |
| 4 | 1,460 | 1.4 | 1.6 Gb/s | 85.7/83.1/85.9 | 707 | 85.7/84.3/85.9 |
| 1 a channel, burst on channel 0 | 1,460 | 1.4 + burst | 2.23 Gb/s | 56.0/37.5/46.8 | 4 | 55.9/37.5/46.8 |

Every row that met 50 us on release 1.3 still does, with 46.9 us at worst for ten profiles (seed 2)
and 44.2 us for the exact map's single profile. The rows past 50 us are the recorded conflict as
before: twelve profiles 52.8 us, sixteen 69.9 us, two and four profiles on the exact map 60.7 and
85.9 us, and the burst's seed 1 56.0 us. Most rows moved by less than a microsecond either way. The
largest moves are two profiles at 1,460 bytes on the densest map (26.1 to 29.2 us on seed 1),
four profiles on both channels (34.7 to 38.0 us on seed 1) and sixteen profiles at 256 bytes (62.5
to 65.3 us on seed 2). The 53 ns later status word and the earlier descriptors change when each
fill pick is taken, so no seed replays its release 1.3 run exactly; the moves were not traced
further.

## Release 1.5

Every row was run again, three seeds each, on commit 1154dcf (release 1.5: a PAUSE frame counted
at its last FCS byte, and the RX parser's waiting event kept through the RX reset), the same way as
for release 1.3, five side by side beside the release's `make full`, with `run.py --timeout 1800`
because six of the sixteen-profile runs took 672 to 1,469 s. All 78 runs passed the model's check
with no bench error, 64,790 frames were measured (four runs excluded one frame each behind a late
predecessor, 10p_14_256_s2, 12p_14_256_s3, 2p_14_exact_s3 and 4p_14_256_s3), and the monitor and
histogram comparisons passed on every run. In every one of the 26 rows the three worst figures and
the count over 50 us are identical to release 1.4's table above, as expected of a change that
touches only the link counters, so the table is not repeated.

## Release 1.6

Every row was run again, three seeds each, on commit 5f3bc85 (release 1.6: the core takes a link's
RX events only once `rx_stopped` has fallen after its reset), the same way as for release 1.3,
seven side by side in a clone of their own beside the release's `make full` and the CI run of the
same commit, from 15:38 to 16:18, with `run.py --timeout 1800` (the longest run took 785 s). All
78 runs passed the model's check with no bench error, 64,790 frames were measured (the same four
runs as on release 1.5 excluded one frame each behind a late predecessor: 10p_14_256_s2,
12p_14_256_s3, 2p_14_exact_s3 and 4p_14_256_s3), and the monitor and histogram comparisons passed
on every run. In every one of the 26 rows the three worst figures and the count over 50 us are
identical to release 1.4's table above, and so to release 1.5's, as expected of a change that
touches only the link counters, so the table is not repeated.
