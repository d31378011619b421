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
