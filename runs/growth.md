# Growth over release 1.0

The requirements let the field upgrade grow existing units by at most a tenth of the design's LUTs
and block RAMs. The design's figure there is 50,600 LUTs and 130 block RAMs, so the cap is 5,060
logic cells and 13 block RAMs over release 1.0, whose seed 2 packed to 60,476 logic cells and 177
block RAMs (run 27). Release 1.2's seed 2 had 65,923, 5,447 over, so it broke the cap. The figures
here are nextpnr's packed `TRELLIS_COMB` count (`make pack`, the LUT4 line of
`flow/utilization.py`), which is fixed at packing and equals the routed seed 2 report's figure on
every netlist where both were taken. Block RAMs stayed at 180, 3 over release 1.0.

## Where the cells went

A hierarchical synthesis of each release (`synth_ecp5 -nowidelut -noflatten`, LUT4 plus CCU2C
counted twice plus four a `TRELLIS_DPR16X4`) put most of release 1.2's growth in two places: the
cover window in both builders' schedulers (+2,605 over 1.0) and the histograms in the monitor
(+1,768). nextpnr adds about 6,000 cells at packing to that count, which its packed netlist shows
as 1,894 carry cells of its own (3,788 `CCU2` halves, one a carry chain that leaves through its
last cell) and the write halves of the distributed RAMs (2,284).

## Steps

| Step | Commit | Logic cells | Over release 1.0 |
|---|---|---|---|
| release 1.2 | 6a6c1ac | 65,923 | 5,447 |
| monitor: 15-bit bounds, constant decodes, saturation from the carry out, one snapshot select | 8378b08 | 65,687 | 5,211 |
| the five defects mended with the read-in limit's second form | 7e1a0e9 | 66,327 | 5,851 |
| the newest span from the walk, the limit counted down | 2889b3b | 66,166 | 5,690 |
| the cover window's terms and sums narrowed to the cap's 11 bits, one monitor entry update | 4b93396 | 65,410 | 4,934 |
| handshake words kept four cycles in both framers | d48435f | 65,403 | 4,927 |
| a symbol's descriptor queued at its first codeword's pick (release 1.4) | ee5a91b | 65,467 | 4,991 |
| PAUSE count at the last FCS byte, RX event spacing kept through the RX reset (release 1.5) | 1154dcf | 65,431 | 4,955 |
| RX events taken once `rx_stopped` has fallen after the core reset (release 1.6) | 5f3bc85 | 65,489 | 5,013 |

The mends of the five defects added about 640 cells, mostly the read-in limit (the flag's span and
compare in each scheduler, the limit, count, compares and refund in each profile buffer). The
window's terms never exceed the cap of 1,350, so its 16- to 20-bit terms and sums became 11 to 15
bits with the same results; the builder alone went from 7,348 to 7,063 (out of context). The
monitor's two entry updates, one for the operation right ahead and one for older state, became one
update whose forwarding choice is made a stage earlier, which saved 360.

The kept handshake words are flip-flops (111 a framer) with their enables, and the descriptor
change took about 35 cells in the placement on its own (65,445 packed on release 1.3's other RTL).
Release 1.4's seed 2 routed with 65,467 logic cells, 41,414 flip-flops and 180 block RAMs.
Release 1.5 adds one flip-flop a link transmitter and swaps the gap-end compare for the last-byte
flag, and its seed 2 routed with 65,431 logic cells, 41,418 flip-flops and 180 block RAMs (run 44).
The change itself is about a cell a link, so the 36 cells fewer than release 1.4 come from ABC's
mapping of the rest, which was not traced.

Release 1.6 adds one flip-flop a link in the core's link control and one more input to the RX
event's pending flag, and its seed 2 routed with 65,489 logic cells, 41,422 flip-flops and 180
block RAMs (run 45). The change is about two cells a link; the other 50 or so of the 58 cells
over release 1.5 come from ABC's mapping of the rest, which was not traced.

Yosys's ABC moves the whole design's count by 100 to 200 cells from one netlist to the next with
the same logic, so the 47 cells left under the cap are not a wide margin.
