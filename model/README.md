# Reference model

The model reads a scenario (tests/cases/README.md) and predicts every output bit that does not
depend on cycle timing: the DOCSIS frames each profile of each channel carries, the codeword
headers and data, the symbol descriptors from the placement walk, and the counters. Where the
DUT's choice depends on timing, such as where a codeword closes, whether it is shortened or a
fill, or whether a packet made it before its hold ran out, the checker takes the choice from the
DUT's log, checks that it is legal, and predicts every bit from there. It is Python 3.11 with the
standard library only.

## Use

| Command | Does |
|---|---|
| `python3 -m model.gen [DIR]` | writes the scenarios into tests/cases/ (or DIR) |
| `python3 -m model.frames SCENARIO STEM` | writes the per-link frame files `STEM.link0.hex` to `STEM.link3.hex` |
| `python3 -m model.check SCENARIO DUT_LOG...` | checks a run; one line per failed check, then `N passed, N failed` |
| `python3 -m model.emulate SCENARIO STEM` | writes logs that a DUT could legally produce, from the model alone |

`model.check` exits with 1 when a check fails and 2 when a file cannot be read or a line cannot
be parsed. It makes one check per codeword, per symbol descriptor, per counter read, per profile
(every expected frame arrived), per pseudowire when a release log is given, and one failed check
per error line of an ASIC model (`crc_error`, `overflow`, `underrun`) and per timing decision it
could not settle. Descriptors of the last symbols, which depend on codewords not yet logged, are
counted as unchecked. `-v` also prints the passing checks.

`model.emulate` uses a simple builder (full codewords, shortened ones at the close timeout, fill
when idle) and is there to show the checker at work without a simulator. It is no second
implementation of the RTL, and a pass against it shows only that model and checker agree.

The library entry points, for a unit bench that wants the predictions directly:

| Function | Returns |
|---|---|
| `scenario.read(path)` | a `Scenario`: frames, register writes, packets with their PSP payload, events, reads |
| `scenario.frame_bytes(length, seed)` | the bytes of one generated DOCSIS frame |
| `registers.decode(writes)` | the `Config` that the time-0 writes build |
| `wire.ethernet_frame(packet, config)` | the frame bytes from preamble to FCS |
| `ingress.deliver(scenario, config)` | packets that reach the reorder engine with arrival times, and per-link counts of good, FCS, header, session, table and aborted packets |
| `ingress.walk(scenario, config)` | the same, with the link counters by register name and the uncertain frames per link |
| `reorder.run(scenario, config, deliveries, oracle)` | per pseudowire: releases with gap flags, counters |
| `egress.run(config, releases)` | per (channel, profile): the frames in queue order, and the read DMA and profile buffer counters per channel |
| `predict.predict(scenario, released=None)` | all of the above in one `Prediction` |
| `builder.header(offset)`, `builder.coded_bits(info_len)`, `builder.Walk` | codeword header, coded length, placement walk |

## Files the testbench reads and writes

A frame file has one line per frame: the send time in ns (16 hex digits), the length in bytes
(4 hex digits), then every byte from the first preamble byte to the last FCS byte, two hex digits
each. A line of `ffffffffffffffff 0000` ends it. Each token is one entry for `$readmemh` into a
64-bit memory, and `//` lines are comments.

The checker reads the ASIC models' logs as they are written by tb/framer/asic_model.sv, one file
per channel, and a register log written by the top-level bench. Every line starts with the
simulation time as an integer, which the checker does not use.

| Record | Fields | Written by |
|---|---|---|
| `channel` | channel number | ASIC model, first line (otherwise the last digit of the file name is taken) |
| `cw` | seq, profile, fill, information length, CRC-32 (hex), information bytes (hex) | ASIC model |
| `symbol` | symbol number, has_first, subcarrier, seq | ASIC model |
| `flush` | count | ASIC model |
| `crc_error`, `overflow`, `underrun` | | ASIC model |
| `used` | seq | ASIC model at its maps' rate, when the codeword's last subcarrier is loaded; not checked |
| `rd` | address (hex), data (hex) | register read of a `READ` line |
| `wr` | address (hex), data (hex) | register write made after the origin; not checked |
| `rel` | pseudowire, seq, gap | reorder engine release port, optional |
| `lock` | channel, 0 or 1 | optional, not checked |

## Configuration the model decodes

The register addresses are those of the image's register map. The model decodes the writes at
time 0 below and takes every other register at its reset value.

| Registers | Model |
|---|---|
| link MAC_HIGH (offset 0x00) and MAC_LOW (0x01) | destination MAC of each link |
| SESSION_ID (0x0200 + pw) and SESSION_VALID (0x0240 + pw) | session lookup: the lowest valid entry with the ID, and an ID of 0 is an ordinary key |
| FLOW_PROFILE (0x0280 + pw) and FLOW_ENABLE (0x02C0 + pw) | profile of each flow, and flows whose packets the read DMA discards |
| REORDER_LOW (0x0400 + 2p) and REORDER_HIGH (0x0401 + 2p) | the low word is staged in one register shared by all entries, and the high word commits the 40-bit entry |
| JUMP_LIMIT (0x0480) | jump limit, 0 after reset |
| AGEOUT (0x0D00) | age-out of held fragments, 4,000 us after reset |
| profile buffer PROFILE (0x000 + p) | profiles whose frames are queued rather than discarded |
| builder ENABLE, CLOSE_TIMEOUT, SUBCARRIERS, SYMBOL_PERIOD, FILL_PROFILE | active profiles, close timeout, N_sc (bits 15:0 compared, 0 gives 1, above 4,096 gives 4,096), symbol period, fill profile |
| bit-loading maps (0x4000 + 0x2000c + 512p + k) | loads, held to 12 |
| THROTTLE (0x0007) | taken at any time |

A frame reaches its codewords only when its session entry is valid, its flow is enabled, its
pseudowire's reorder entry is enabled and its profile is enabled both in the profile buffer and
in the builder. A frame for a profile that the builder does not enable is discarded by the profile
buffer and counted in its DISABLED counter, like a frame for a profile disabled in the buffer.

The model predicts these counters, each as a range where timing can move it:

| Counters | Predicted from |
|---|---|
| link counters 0x10 + code, every code but TX_PAUSE | the packet's fault tag, its segment table and the session lookup |
| reorder counters 0x0800 + 8p + i | the reorder model |
| read DMA OVERFLOW, FIRST_DROPPED, FLOW_DISABLED, ORPHANED, GAP_RECORDS, AGED_RECORDS | the depacketizer model, summed over both channels |
| profile buffer FRAMES, DISABLED, LENGTH, OPEN, MALFORMED, FIRST_DROPPED, POOL_OVERFLOW | the depacketizer model, per channel |

## Decisions

The specification was silent on these when the model was written. Each is the model's rule
until a unit section says otherwise.

1. Counter names. `ingress.deliver` sums each link's packets as good, FCS, header, session, table
   and aborted, and `egress.run` keeps `fragment_drops` (every held fragment dropped) and
   `segment_skips` (continuations without a held head) next to the counters named after the
   image's registers. The register addresses are those in the tables above.
2. A segment table is bad, and the packet ends bad, when it has no segment, a segment of length 0,
   lengths that with two bytes per entry do not add up to the payload, or a segment other than the
   first without B or other than the last without E. A payload over 1,460 bytes fails the IPv4
   length check and is counted in RX_LENGTH. The receiver does not reject a segment of length 0,
   so the model and the image disagree on such a packet, and no scenario sends one.
3. A packet with a header fault (wrong MAC, IPv4 options, bad IPv4 checksum, wrong UDP port) never
   reaches the link FIFO. A bad FCS or segment table ends the frame bad, which the write DMA counts
   in DMA_BAD. A session ID that no valid entry holds drops the packet at the write DMA
   (DMA_SESSION). None of them reaches the reorder engine.
4. Frames are joined per pseudowire and flow. A gap flag drops the held fragments of every flow of
   the pseudowire. A segment without B is skipped when its flow holds no fragment. A segment with
   B while a fragment is held drops the held one. A flow holds at most four pieces and 1,999 bytes,
   so a frame spans at most five packets, and a joined frame over 2,000 bytes is dropped.
5. A held fragment whose frame completes more than AGEOUT after its first piece's arrival has aged
   out, and the frame is dropped.
6. A packet discarded by the read DMA during a loss of timing drops the held fragments of its
   pseudowire, as a gap would. It counts only in DOWN_DISCARDS, so a continuation without a held
   head that is released within 300 us of the outage may be missing from both FIRST_DROPPED
   counters. After a core reset the channel stays down until the host has enabled a profile again.
7. Stuffing (0xFF) may start only at a frame boundary, and a data codeword carries at least one data
   byte. It fills a codeword of full length, or a shortened one whose read-in the profile buffer ended
   early while the ASIC wanted fill. A shortened codeword ends at a frame boundary.
8. A loss of timing may drop a frame if any of its packets was released from 300 us before the
   loss to 300 us after the regain. Every other frame must arrive, in order.
9. A `flush` record in the ASIC log starts a new walk. The first codeword after it must be the
   first codeword of the first descriptor with has_first, at subcarrier 0.
10. The model takes the configuration from the time-0 writes and ignores later writes except the
    throttle, SOFT_RESET and the writes after a core reset, which build the next epoch's
    configuration. A scenario changes no map, table or enable during traffic.
11. Timing margins: a reorder decision within 30 us of its deadline may go either way, a packet
    within 20 us of a link going down or coming back may be lost, and a link carries traffic
    again 100 us after it comes up. An undecided case needs the `rel` log, or its check fails.
12. A late packet that arrives within 30 us of its own earlier release may be counted as duplicate
    instead, and the two counters are checked as a range.
13. Frames of several pseudowires that share a profile are queued in the order in which their
    packets were released, and that order across pseudowires is the reorder engine's (a channel that
    regains room after a backlog releases its waiting pseudowires in its own turn). When a release
    log is given and a pseudowire's logged sequence numbers are the model's, the model takes the
    logged release times for it. Order within a pseudowire is checked against the model as before.
14. Resets. A frame on the line while its RX domain is held is lost even when the parser could still
    find its SFD after the release, and is counted at most once, as RX_CUT, RX_LINK_DOWN or RX_ERROR.
    A frame whose first byte is sampled on the release edge or later must be taken. After a core
    reset, a frame may meet the reset MAC (RX_MAC) or an invalid session (DMA_SESSION) until the
    host has written them again.

## Domain resets

A `REG` write to SOFT_RESET (0x0003) after time 0 resets the domains of its set bits, and a `BOARD
time duration` line pulls the board reset for `duration` ns, which resets every domain. `FIRST time
domain bound` asks the checker for the first access on the domain's port after the reset written
(or the board reset pulled) at `time`, within `bound` ns of the release (domains `core`, `gtx`, `rx0` to `rx3`, `sram`, `link0`,
`link1`). The model takes each reset's span from the bench's `rst` record in the register log
(`time rst domain asserted_ps released_ps`), or a nominal span without one, and the first access
from its `first` record (`time first domain delay_ps ...`). `model/resets.py` holds the rules.

| Domain | What the model lets the reset cost |
|---|---|
| core | every packet from 66 us before the reset until both framers lock after the host has written the configuration again may be lost; a new epoch then starts from the reset state with the configuration written after the reset (maps, SESSION_ID and FLOW_PROFILE kept), and only its counters can be read |
| gtx | nothing |
| RX i | a frame of link i on the line while the domain is held is lost; one that ended up to 66 us before may be lost with the link FIFO; one whose first byte comes at or after the release is taken |
| SRAM | a frame of any link that ends from 66 us before the reset to 5 us after its release may be lost at the write DMA; a frame with a packet released from 30 us before the reset to its release, or spanning that time, may be cut short by the read DMA, and a packet released after it is read normally |
| board | as a core reset, and the gtx, SRAM and link domains are reset with it |
| link c | channel c has no timing from the reset until its framer locks again, as for a timing loss |

The checker also expects exactly the requested resets and those of a board reset (and the four RX
domains that a core or board reset holds for 100 us, or one whose link is down), each held 0.2 to 1 us, accepts one CRC error within
10 us of a core or link reset and underruns until the channel locks again, and widens every
counter by the frames a reset may have cost.

## Known limits

The checker is run against the RTL by the top-level testbench (tb/top), besides `model.emulate`'s
logs and doctored copies of them. No scenario yet exercises the sliding window, resynchronization, pseudowire
disable, a disabled flow or profile, age-out during a long stall or fragment age-out, although the
model covers them. The read DMA counters are predicted from the order of releases and not from the
age-out scan, so a fragment that ages out shortly before its frame completes may be counted
differently by the image.
