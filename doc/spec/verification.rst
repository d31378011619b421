Verification
============

The top-level testbench (``tb/top``) puts ``rphy_top`` on a simulated board and plays one
scenario from ``tests/cases`` through it. Four PHY models send the scenario's Ethernet frames on
their own drifting receive clocks, two ZBT models sit on the SRAM pins, two ASIC models receive
the LVDS lanes and return symbol timing and credit, and an SPI host writes the configuration and
reads the counters back. The bench writes logs, and the reference model (``python3 -m
model.check``) decides whether they are right. The bench itself judges only what the model does
not see: the PAUSE frames on the RGMII transmit pins, the SRAM protocol, the words that come back
from the SRAM, and unknown outputs.

The bench is built from ``rtl/files.f``, so it always runs the current design. The primitives
that the RTL instantiates are modelled in ``tb/prims``, and the SRAM and ASIC models are the
unit benches' own (``tb/sram/zbt_model.sv`` and ``tb/framer/asic_model.sv``).

Board
-----

.. list-table::
   :header-rows: 1

   * - Part
     - Model
     - Behaviour
   * - Oscillator
     - ``tb_top``
     - 25 MHz exactly on ``ref_clk``
   * - Board reset
     - ``tb_top``
     - ``reset_n`` low for the first 20 us, so the PLLs run while every domain is in reset, and
       again for the time of a scenario's ``BOARD`` line
   * - PHY 0 to 3
     - ``rgmii_phy``
     - RXC at 125 MHz offset by 80, -60, 30 and -85 ppm, each swinging a further 15 ppm on a
       sine of 170, 230, 290 and 370 us, so the four receive clocks drift against each other
       and against the core for the whole run
   * - SRAM banks A and B
     - ``zbt_model``
     - pipelined ZBT, read data two clocks after the address, byte writes
   * - ASIC 0 and 1
     - ``asic_model``
     - lane deserializer, six-codeword buffer, symbol timing and consumed count on the return pair
   * - Host
     - ``tb_top``
     - SPI mode 0 at 10 MHz, one frame per run of consecutive addresses

The PHY model changes RX_CTL and RXD at the RXC edge before the one that samples them, through
non-blocking assignments, so they are stable for the whole half period ahead of their sampling
edge. In a simulation without wire delays this samples exactly as the centred eye of a PHY with
its internal receive clock delay, in two time steps per byte instead of four. Between frames RXD carries the in-band status (link up,
1000 Mb/s, full duplex). RXC stops while ``phy_reset_n`` is low and for 2 us after it rises. A
frame starts at the origin plus its send time, or after the 12-byte gap when the line is still
busy, and the model counts starts more than 100 ns late. When the scenario takes the link down,
the in-band status shows link down at once, a frame in flight is cut, and RXC stops 10 us later.
Frames due while the link is down are never sent. When the link comes up, RXC and the in-band
status return together.

The transmit side of each PHY model decodes every frame on TXC, TX_CTL and TXD. A frame must be a
PAUSE frame (destination 01-80-C2-00-00-01, type 0x8808, opcode 1) with a good preamble and FCS
and no transmit error. Anything else is a bench error. Each PAUSE is logged with its quanta. No
scenario loads a link FIFO to its high-water mark, and the 100 us burst at 4 Gb/s must fit the
link FIFOs without one, so a PAUSE frame is itself a bench error unless the simulation is given
``+pause_allowed`` (the PHY model check does this).

The SRAM board delays are lumped into the ZBT model. The outputs of the FPGA reach the SRAM pins
with no delay, which keeps their timing against the forwarded SRAM clock as it is on the board,
and the 3.25 ns out and 0.5 ns back are added to the model's clock-to-output, hold, turn-on and
turn-off times. The reason is that a delay cannot be put on the bidirectional DQ net in either
simulator. The figures are the SRAM unit bench's.

Two probes look inside the core, by hierarchical name, when ``rtl/files.f`` holds the real core
and not the placeholder. The release probe logs every release of ``core.reorder`` for the
checker. The SRAM port check keeps a copy of every word that ``core.sram`` accepts for writing
and compares every word it returns with the copy, in request order. A difference is a bench
error, so a read capture at the wrong phase shows up at once and not only as corrupted frames.
An SRAM flush empties the list of requests, and a word returned while the list is empty is a
bench error too, because the read DMA would take a word requested before the flush as the next
word of a run and stall both channels. The SRAM port cannot produce such a word, so the rule is
shown to work by ``+plant_stale_read``, which forces one word onto the read-data port in the first
cycle that the port is ready again after a flush. ``reset_sram`` with that plusarg must fail with
this error.

A third probe, beside the bench's log of domain resets, watches the time base. From one core
clock to the next ``now_us`` must stay or step by one, except while the board reset holds it,
because the links copy it into their RX domains as Gray code and a core reset must leave it
counting. ``reset_core`` with
``+plant_time_reset``, which forces the count to zero for one cycle at every core reset, must fail
with that bench error (check bench-top-planted-time).

At the end of a run the bench reads the global registers, the counters of link 0, the first
session, flow map and reorder entries, the read DMA, profile buffer 0 and the first sixteen
words of both framers and builders into ``bench.log``. These reads are not in ``host.log``, so
the checker never sees them. With ``+descriptors_on_time`` it reads both builders' LATE_SYMBOLS,
and a nonzero count, or a descriptor that an ASIC model took after its symbol had begun, is a
bench error. With ``+monitor_dump`` it also reads, over SPI, the latency monitor's
entry of every pseudowire whose FRAMES is not zero, THRESHOLD, DROPPED and UNSENT into
``monitor.log``. Each such entry is captured by a write to CLEAR and read from its snapshot, so the
dump then holds the bins of that capture, and the dump reads the 16 bins of all 64 pseudowires and
the 15 bounds. Writes made over SPI after the origin are logged in ``host.log`` as ``wr`` lines with the time at the end of their
SPI frame, so that the histogram check knows when each capture, CLEAR_ALL and bound write was
made.

``tb/top/latency.py RUN --monitor`` compares ``monitor.log`` with its own figures of the same frames.
It finds every frame in the ASIC logs by its bytes, takes the last bit at the pins of the packet
that carries the frame's last byte from the link files, applies the start rule of the Latency
monitor section to the logged releases (a number that was never released counts as lost at the
release of the next one), and ends at the ASIC model's log time of the codeword. Per pseudowire
the frame count must be equal, MIN, MAX and each frame's share of SUM must lie within -1.2 us and
+1.5 us of its own, OVER must lie between the counts that this window allows, and DROPPED and
UNSENT must be zero. ``--plant PW:FIELD:DELTA`` changes one figure first, and the comparison must
then fail.

With ``--reads`` the script also checks the monitor reads that the scenario makes during the run.
A read's snapshot is taken somewhere between the read's scheduled time and the end of its SPI
frame, so its FRAMES must count every frame whose codeword left more than 2 us before that window
and none that left more than 2 us after it, counting from the last clear. A second read of the
same entry must give at least the first FRAMES plus the frames that left between the two. The
snapshots taken by writes to CLEAR are added to the entry in ``monitor.log``, and the sums are
compared with the bench's figures for the whole run as above. ``latency_monitor_reads`` runs this
in CI. A build of the bench whose monitor clears an entry on a read of word 6, which the SPI port
makes after every read of words 0 to 5, must fail it (check
``top/latency_monitor_reads-clearing-read``).

Histograms
~~~~~~~~~~

``tb/top/histogram.py RUN`` compares every histogram that the run read with the bench's own
latency T of each frame, the figure that ``latency.py`` compares the monitor with. A frame may be
in the bin of any whole L from the ceiling of T - 1.2 us to the floor of T + 1.5 us (L saturated
at 32,767), with the bounds in force when it left, or with either set when it left within 20 us of
a bound write. A capture holds the frames of its pseudowire that left between the previous capture
or CLEAR_ALL and itself, and a frame that left within 2 us of either end may be on either side. The
frames before a CLEAR_ALL may be in no capture. The bin of one frame is a set of bins that need not
be neighbours (with equal bounds), so the check is one of feasibility: the counts read must be met
exactly by giving each frame one of its allowed (capture, bin) pairs. It is solved as a maximum
flow from the frames to the pairs that were read, and the frames that may be in no capture or in a
bin that was not read are placed after, which never takes a frame from a count. The script also
requires every capture to be read, the 16 bins of a capture to add up to its SNAP_FRAMES when that
was read, every read of one capture to agree, a bin read before any capture of its pseudowire or
after CLEAR_ALL to be zero, and the bounds read at the end to be the ones written, clamped to
32,766. ``--plant PW:BIN:DELTA`` changes a dumped bin first, and the comparison must then fail.

A core reset, which the bench logs as an ``rst`` line of the core domain, empties both banks of
every pseudowire and brings back the default bounds (Latency monitor, Resets and Histograms). Every
bin read after it must therefore be zero until its pseudowire's next capture, including the one
read in the first core cycle after the release, and the frames that leave after it are binned with
the default bounds. The reset is a boundary like a CLEAR_ALL that runs from its assertion to its
release: the frames that left before it are in no later capture, and a frame whose codeword left
within 2 us of that span may be in the next capture or in none. That span is about 4.3 us, so the
frames left open are those of the codewords that end in it, at most about 1,100 bytes a channel at
the link's 2 Gb/s. A frame with a packet that reached the pins before the release and a codeword
that left more than 2 us after it fails the comparison, because the reset clears the reorder
engine, the builders and the framers. The frames that the model lets the reset lose may be
missing from the codewords, and the walk over them passes such a frame, while a frame that the
model keeps must still be found. ``--after-reset N`` also requires a core reset, a bin read after it before
the next capture, and at least N frames that left after it. ``latency.py --monitor`` refuses a run
with a core reset, so its entries are not compared.

A capture at a scheduled time meets the frame updates of its pseudowire in the monitor's
pipeline only by chance. With ``+capture_sync=N`` the bench shifts every CLEAR write and CLEAR_ALL
write but the last bit, waits for a departure that carries frames of the pseudowire (any
pseudowire for CLEAR_ALL) at the monitor's ports, and clocks the last bit N core cycles later. A
probe of the monitor's pick stage logs how many cycles separate the write's pick from the nearest
frame updates, and ``--near-cycles N`` requires at least one capture, and one CLEAR_ALL if the run
has any, within N cycles of one. With ``+capture_sync=0`` the write reaches the monitor's bus 10
cycles after the departure and is picked one cycle after a frame update of its pseudowire.

``tb/top/latency.py RUN --histograms`` runs the same comparison after its own report, on the same
frames, and fails if either does.

Primitive models
----------------

.. list-table::
   :header-rows: 1

   * - Cell
     - Modelled
     - Not modelled
   * - ``EHXPLLL``
     - lock after 64 stable reference cycles, VCO from ``CLKI_DIV``, ``CLKFB_DIV`` and the
       divider on the feedback path, every output from one VCO time base with its ``CPHASE`` (zero
       at ``DIV - 1``) and ``FPHASE`` (eighths of a VCO cycle), loss of lock when the reference
       stops for four periods or ``RST`` rises
     - the feedback pin, dynamic phase steps, standby, the output enable pins, jitter
   * - ``DCCA``
     - clock enable taken while the clock is low
     -
   * - ``ECLKSYNCB``
     - ``STOP`` through two falling-edge stages, so the clock stops and starts whole
     -
   * - ``CLKDIVF``
     - divide by 2 or 4, first output edge high after reset, ``ALIGNWD`` slips one cycle
     - divide by 3.5
   * - ``ODDRX1F``
     - both bits taken on the rising edge, D0 out while SCLK is high and D1 while it is low
     - output delay
   * - ``ODDRX2F``
     - word taken on the rising SCLK edge and sent D0 first on the four ECLK edges that follow the
       next rising SCLK edge
     - output delay
   * - ``IDDRX1F``
     - the rising-edge bit and the falling-edge bit after it appear together on the next rising
       edge
     - input delay
   * - ``DELAYG``
     - transport delay of 25 ps a step in ``USER_DEFINED`` mode
     - the delays of the other modes, which the model takes as zero
   * - ``DP16KD``
     - ports of 1, 2 or 4 bits of equal width, 9 or 18-bit ports in any mix, the 36-bit pseudo
       dual port with 9, 18 or 36-bit reads, byte enables, the three write modes, the output
       register, synchronous and asynchronous output reset, chip select decode, inverted clocks and
       INITVAL. A read that meets the other port's write of the same bits, bits written by both
       ports at once and a port whose chip select does not match read unknown
     - any other mode, which stops the run at time 0, output reset together with the output
       register, and the power-up state beyond INITVAL and zeroed outputs

``make -C tb/top spi`` runs the SPI host against the image's ``spi_port`` and ``global_regs``: a
two-word read of ID and VERSION, a SCRATCH write and read back, a two-word write, a three-word read
and a read of an address that nobody answers.

``make -C tb/top clocks`` runs ``clock_gen`` on these models and checks every clock's period to
within 2 ps, the 2 ns lag of ``gtx_clk90``, the lag of ``sram_clk_capture`` that ``CAPTURE_PHASE``
gives (5.94 ns at 285 degrees) and that
``link_sclk`` rises with ``link_eclk``, in Verilator and in Icarus. ``make -C tb/top phy`` sends a
scenario's link file through the image's own ``rgmii_rx`` and compares every captured byte with
the file, and decodes the PAUSE frames of the image's ``rgmii_tx``. The framer, SRAM and ingress
unit benches use the same models, one per primitive.

Running a scenario
------------------

``tb/top/run.py`` prepares each scenario, runs the simulation in the scenario's own directory
under ``build/tb/top``, and then calls the checker. A run passes only when the simulation
finishes, the bench reports no error and the checker reports no failure. A missing scenario, a
crash, a time-out or a checker line that cannot be parsed is a failure.

The bench's time origin is the moment the time-0 register writes are done. Scenario times
count from there, and every log the checker reads counts from there too. The reason is that the
scenario starts traffic 500 us after reset, but writing a configuration of 400 words over SPI at
10 MHz takes about 1.3 ms, and the reorder engine must first clear its RAMs for 110 us after the
core reset. Since the checker uses only the differences between times, the shift changes
nothing it sees. Before the configuration the bench waits for the ID register to read 0x52504859
and for ``RESET_STATUS`` bit 0 to clear, then waits another 120 us.

A scenario's line in ``tb/top/ci.list`` may carry ``+bus_config``. The time-0 writes then go
straight onto the register bus, in place of the SPI port's outputs while the port is idle, at one
word every 16 core cycles instead of 3.2 us. Every later write and every read still goes through
SPI. The first two scenarios of the list configure over SPI, so that path stays covered, and the
others save about 1.3 ms of simulated time each. The full-rate runs, with 1,024 map words, always
use it.

Bench input files
~~~~~~~~~~~~~~~~~

``tb/top/prepare.py`` writes these into the run directory from the scenario.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``bench.link0.hex`` to ``bench.link3.hex``
     - frames per link, in the format of the model's frame files, written by the model's own code
   * - ``bench.host``
     - host operations in time order: ``W time address count data...`` (one SPI write frame),
       ``R time address count`` (one SPI read frame) and ``E time`` (end of the run). Times are
       in ns, addresses and data in hex. Consecutive addresses at the same time share one frame.
       ``THROTTLE`` lines become writes to 0x0007.
   * - ``bench.events``
     - ``L time link state 0``, ``B time 0 0 duration`` (board reset) and ``A time channel action
       value``, in time order. The actions
       are 0 symbol period, 1 codeword period, 2 stall, 3 resume, 4 timing loss, 5 timing regain,
       6 reset for ``value`` ns, 7 spoil the CRC-8 of the next return message, 8 send a wild
       consumed count with a good CRC-8, 9 use codewords at the maps' rate over ``value``
       subcarriers.
   * - ``bench.map0``, ``bench.map1``
     - the sixteen maps of each channel as the scenario's register writes leave them, one load a
       line, 4,096 subcarriers a profile

A channel whose scenario gives no ``consume`` action uses its codewords at the rate of its maps
(the ASIC model in the ASIC link section), over the scenario's N_sc subcarriers. A ``consume``
action gives a fixed codeword period instead, and no generated scenario has one.

Logs
~~~~

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``asic0.log``, ``asic1.log``
     - the ASIC models' logs, in absolute time
   * - ``checked.asic0.log``, ``checked.asic1.log``
     - the same with the origin subtracted and a ``channel`` line first, which the checker reads
   * - ``host.log``
     - ``time rd address data`` per register read, ``time wr address data`` per register write
       after the origin, and ``time rel pw seq gap`` per release of the reorder engine when the
       core has one, in ps from the origin. With the core's hierarchy it
       also holds ``time rst domain asserted released`` for every domain reset after the origin,
       ``time first domain delay ...`` for the first access after each release (below) and
       ``time lock channel state`` for every change of ``timing_locked``
   * - ``bench.log``
     - the events as played, the origin, per-link and per-bank summaries, the writes timed by
       ``+capture_sync`` with their picks, bench errors, and the final line ``bench N errors``
   * - ``monitor.log``
     - with ``+monitor_dump``, the latency monitor's entries, the bins of all 64 pseudowires, the
       bounds, THRESHOLD, DROPPED and UNSENT
   * - ``link0.log`` to ``link3.log``
     - PAUSE frames received, frames dropped or cut by a link event, transmit errors
   * - ``check.log``, ``sim.log``
     - the checker's and the simulator's output
   * - ``played.scn``, ``expected.scn``
     - copies of the scenario taken before the run, which the bench plays and the checker reads, so
       a scenario regenerated during a run is never checked against the logs of its old version

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
     - Fails on
   * - ``make -C tb/top run``
     - the scenarios of ``tb/top/ci.list`` on four cores, ending with ``N passed, N failed``
     - any failing scenario
   * - ``make -C tb/top full-rate``
     - ``full_rate_2g8`` (2.8 Gb/s for 2 ms), ``full_rate_burst`` (the same with 100 us at
       line rate on all four links), and both again with the SRAM throttled to 70% efficiency
       (``_70``), and the frame rate each channel delivered
     - any failing scenario, or a channel below 1.38 Gb/s (1.4 Gb/s less 1.5% for segment headers
       and the measuring window) or without a rate
   * - ``make -C tb/top coverage``
     - ``ci.list`` with ``--coverage-line``, then line coverage per file of ``rtl/files.f``
     - total below 90%, or no coverage data
   * - ``make -C tb/top icarus``
     - ``smoke_short`` in Icarus, four-state
     - a control output unknown or floating after the core leaves reset, MISO driven while CS_n
       is high or not 0 or 1 while it is low, or any other failure
   * - ``make -C tb/top icarus-bad``
     - ``quiet_short`` in Icarus with ``led[4]`` forced to x (``+plant_unknown``)
     - the run passing, or failing without an unknown-output error that shows that LED
   * - ``make -C tb/top netlist-smoke NETLIST=path``
     - ``smoke_short`` on the netlist (the flow's JSON or a Verilog netlist), with the LUT,
       flip-flop, carry and LUT RAM models of the installed Yosys and the bench's own models of
       ``TRELLIS_IO`` and ``DP16KD``
     - any failure, a missing netlist, or a cell without a model
   * - ``make -C tb/top planted``
     - ``smoke_short`` once, then its logs against a copy of the scenario with one frame's seed
       changed
     - the baseline failing, or the doctored check passing
   * - ``make -C tb/top clocks``, ``phy``, ``spi``
     - the primitive, PHY and SPI host checks above, ``clocks`` and ``spi`` in both simulators
     - any mismatch

The control outputs of the four-state check are ``rgmii_txc``, ``rgmii_tx_ctl``, ``mdc``,
``phy_reset_n``, the SRAM clock, enables and byte writes of both banks, the ASIC lanes and clocks,
``irq_n``, ``asic_reset_n`` and ``led``. They are sampled every 1.7 ns from the moment
the ID register has been read, and a sample fails when the XOR of all their bits is x, which any x
or z bit makes it. ``spi_miso`` has its own rule, because it is released between frames. It must
be z while ``spi_cs_n`` is high and 0 or 1 while it is low, compared 10 ps after either pin
changes so that the release in the time step of CS_n rising is not taken for a driven line. Icarus's ``$isunknown`` is not used, because it also reads stale bits above the
width of a concatenation and reported outputs that were all known. Data outputs (``rgmii_txd``,
SRAM address and data) and ``mdio`` may be unknown while they carry nothing.

``smoke_short``, ``quiet_short`` and the four full-rate scenarios are written by ``tb/top/cases.py``
with the model's scenario builder into ``build/tb/top/cases`` and never committed. ``smoke_short``
ends 400 us after its last packet, because Icarus is slow on this bench (see Speed).
``quiet_short`` has the same configuration, no traffic and no counter reads, and ends 20 us after
the configuration.

Scenarios
---------

.. list-table::
   :header-rows: 1

   * - Scenario
     - Requirement it covers
   * - ``in_order_four_links``
     - one pseudowire spread over four links, in order, with ``+descriptors_on_time``
   * - ``out_of_order_four_links``
     - the same, out of order (0 to 90 us of link skew)
   * - ``lost_duplicate_late``
     - lost, duplicated and late packets
   * - ``split_frames``
     - frames split across packets
   * - ``two_flows_split``
     - two flows of one pseudowire alternating around split frames
   * - ``profiles_both_channels``
     - several profiles on both channels
   * - ``codewords_span_symbols``
     - codewords spanning symbols
   * - ``asic_map_rate``
     - full, shortened and fill codewords on uniform maps of 6, 8 and 12 bits, with the ASIC models'
       use times checked against the maps by ``tb/top/asic_rate.py``, with ``+descriptors_on_time``
   * - ``small_behind_large``
     - a small in-order packet committed behind three 1,500-byte packets at 70% SRAM efficiency
   * - ``middle_of_three_lost``
     - a frame over three packets with the middle one lost
   * - ``gap_drops_every_flow``
     - a gap flag drops the held fragments of every flow of the pseudowire
   * - ``link_down_up``
     - a link down and up
   * - ``asic_stall``
     - an ASIC stall
   * - ``timing_loss_regain``
     - timing loss and regain
   * - ``bad_frames``
     - bad FCS, segment table, session, MAC, IP checksum and UDP port
   * - ``latency_monitor``
     - the latency monitor's figures against the bench's own, on four pseudowires at 1.4 Gb/s with
       reordering and one loss behind a 100 us hold
   * - ``latency_monitor_reads``
     - latency monitor entry reads and clears over SPI during 0.7 Gb/s of short frames on one
       pseudowire, none of which may lose a frame
   * - ``reset_core``, ``reset_gtx``, ``reset_rx0`` to ``reset_rx3``, ``reset_sram``,
       ``reset_link0``, ``reset_link1``
     - a reset of each domain alone in mid-traffic, and an access in the first cycle after it ends
   * - ``reset_board``
     - the board reset in mid-traffic, and an access in the first core cycle after it ends
   * - ``board_reset_held``
     - with ``+board_hold_us=100``, the board reset held for 100 us at bring-up, during which the LEDs
       must read 00011 from 1 us after every PLL has locked
   * - ``short_frames_6``
     - with ``+descriptors_on_time``, a backlog of six-byte frames (eight packets of 182) on a map of
       534 subcarriers at 12 bits with 3.2 us symbols. The ASIC model must never run dry, no
       descriptor may reach an ASIC model after its symbol has begun, and LATE_SYMBOLS must read 0
   * - ``reset_core_monitor``
     - a core reset in mid-traffic with a latency monitor read in the first cycle after it
   * - ``timing_loss_asic1``
     - channel 1's symbol timing lost for 200 us in mid-traffic of both channels
   * - ``reset_link0_quiet``, ``reset_link1_quiet``, ``timing_loss_asic1_quiet``
     - the same traffic without the reset or the timing loss, so that the other channel's items
       can be compared with the run that has it
   * - ``histogram_captures``
     - four captures of one pseudowire's histogram under 1 Gb/s of short frames, each picked one
       cycle after a frame update of it (``+capture_sync=0``), which with the final dump add up to
       every frame
   * - ``histogram_clear_all``
     - CLEAR_ALL picked next to a frame update under traffic, a read of the earlier capture after
       it, which must be zero, and captures after it whose bins add up to their SNAP_FRAMES
   * - ``histogram_bounds``
     - unsorted and equal bounds, a bound written as 40,000, and five bounds changed under traffic
   * - ``histogram_sweep``
     - the bins of all 64 pseudowires read in one sweep of 3.3 ms while both channels carry traffic
   * - ``reset_core_histogram``
     - a core reset in mid-traffic after a capture with bounds of 11 to 25 us, a bin read in the
       first cycle after it and every bin of both pseudowires 20 us later, which must be zero, and
       two captures of each pseudowire after it, which with the dump must hold every frame that
       left after the reset, with the default bounds
   * - ``reset_core_counters``
     - the core reset of ``reset_core_monitor`` on another seed's traffic, where the first releases
       after the reset meet both channels down and are discarded, so the first-dropped counters read
       below the model's count for the same releases delivered

Domain resets
-------------

A reset scenario writes one SOFT_RESET bit over SPI in mid-traffic, at 1.2 ms, while both
channels carry a pseudowire each over all four links. The bench watches every domain's reset net
inside the core and logs when it is asserted and released. The checker expects exactly the resets
that the scenario asks for (and, after a core reset, the four RX domains held for another 100 us),
each held for 0.2 to 1.0 us. While a domain is held, the bench reports an error for any transfer
that a port facing it takes: the SRAM port's writes, read requests and read data, the framer FIFO's
words and the link FIFO's words from the fifth core cycle of the reset on, since the request needs
a few cycles to reach the core's side, and TX_CTL high, or MISO not low while CS_n is low, from
the third.

The board reset scenario pulls ``reset_n`` low for 300 ns at 1.2 ms, with the same traffic. Every
domain is asserted at once and released on its own clock after the pin rises, and the RX domains
stay held for another 100 us after the core, as after a core reset. The checker expects exactly
these resets, and the model treats the board reset as a core reset that also resets the SRAM,
gtx and link domains. The configuration is lost as after a core reset, and the host writes it
again 150 us later.

The reference model predicts the loss from the bench's own record of the reset, so its windows
are exact to the nanosecond where the domain's edge decides. A frame on the line while its RX
domain is held is lost. A frame that ended less than 66 us (the link FIFO filled at line rate)
before an RX or SRAM reset may be lost with the FIFO or the write DMA's open and queued frames. A
packet released within 30 us before an SRAM reset or during it may be cut short, and so may every
frame that a cut packet leaves without its head. A packet released after the SRAM domain's
release is read normally. A link reset is a loss of timing from the reset to the
framer's lock, and a core reset is one for both channels up to the lock after the host has written
the configuration again. The model then starts from the reset state, so sequence numbers
resynchronize with a gap, every counter counts from zero, and a frame may meet the reset MAC or an
invalid session until the host writes them. The release log decides which of the uncertain packets
made it, and every other frame must arrive in order. One burst cut short by the reset (a CRC error
in the ASIC model) and underruns until the framer locks again are accepted on a reset channel.

The other channel must not notice a link reset or a timing loss. ``reset_link0``, ``reset_link1``
and ``timing_loss_asic1`` each have a quiet twin with the same traffic and without the event, and
``tb/top/compare_channel.py --channel C`` compares the spared channel's codewords, symbol
descriptors and flushes in the two runs, item by item and each within 1 us. The same comparison of
the affected channel must fail (the ``-bad`` checks).

The first access after each reset is placed as close to the release as the port allows, and each
scenario's ``FIRST`` line gives the bound that the checker applies.

.. list-table::
   :header-rows: 1

   * - Domain
     - First access
     - Bound
   * - core, and the board reset
     - the host drops CS_n in the same time step as the core domain's release, so the port samples
       it in its first cycle, and reads ID, or in ``reset_core_monitor`` (``+first_core_address=9000``)
       FRAMES of pseudowire 0, which carried frames before the reset
     - 14 ns, and ID must read 0x52504859, FRAMES 0
   * - gtx
     - link 0's FIFO is held above its high water mark (32 words) by a burst while the SRAM idles nine
       cycles in ten, so a PAUSE frame is due at the release
     - 64 ns (eight cycles) to the rise of TX_CTL, since the request from the core passes the
       transmitter's synchronizer again after the release
   * - RX
     - a frame is due 6 ns before the release edge measured on this bench, so that its first byte
       is sampled on that edge. The frame must arrive
     - 4 ns from the release edge to the frame's first sampling edge
   * - SRAM
     - a burst keeps a write waiting at the release, and the port must take it once its handshake
       ends
     - 200 ns to the first write taken
   * - link
     - the builder writes nothing until the framer locks again, so the bench logs the first lane
       activity, the framer FIFO's ready and the first word it takes
     - 100 ns to the first lane activity, and 1 us to the framer FIFO's ready

The RX cases are placed from a measured release edge. A change that moves the release (for example
in the SPI port or the reset controller) moves the frame off the first cycle, the ``FIRST`` check
fails, and the edge must be measured again in ``model/gen.py``.

Speed
-----

Verilator runs the bench at about 105 us of simulated time a second on the placeholder core and
about 41 us a second on the first integration of the real core, single-threaded. A CI scenario
covers 3 to 6 ms, the configuration included, so it takes 2 to 3 minutes, and in CI the list of 24
runs side by side with the other checks on all cores. A scenario run with ``+monitor_dump`` adds
about 4 ms for the dump, most of it the 1,024 bins, so the histogram scenarios cover 6 to 10 ms
and took 1.5 to 2.5 minutes each, four side by side. Most of the time goes to the scheduler of ``--timing``, not to the
design: the four PHY clocks, the PLL outputs and the SRAM models' delayed assignments fall on
distinct time steps. Without the PHY clocks the placeholder bench ran 2.2 times faster, and the
SRAM models' per-cycle delayed assignments take about a quarter of the time. Icarus ran about
11 us a second on the placeholder and runs 1.2 to 1.8 us a second on the real core
(``runs/icarus.md``), which is why it gets ``smoke_short``.

Not covered yet
---------------

* The first access after a link reset is the framer's idle pairs. A codeword cannot be offered in
  the first cycle, because the builder writes nothing until the framer has locked again.
* ASIC resets, spoiled return messages and wild consumed counts are played by the bench but no
  scenario uses them, and the scenario format has no action for the last two.
* Lane skew between the ASIC lanes is not put on the board here. The framer unit bench covers it.
* The MDIO pin has no PHY behind it.
* The reorder release log needs the reorder engine at ``tb_top.dut.core.reorder`` with ports
  ``rel_valid``, ``rel_pw``, ``rel_seq`` and ``rel_gap``. Without it the checker cannot settle a
  decision within its margin, and such a check fails.
* The SRAM round trip is lumped into the model, so bus contention at the FPGA pins during a
  read-to-write turnaround is not seen.
* The bench and its models are behavioural code and are not ``-Wall`` clean in Verilator (blocking
  assignments in edge processes, initialised variables, a two-edge output in ``ODDRX2F``).
* The bench has been seen to fail on bad inputs (a planted fault in a copy of ``rgmii_rx``, caught
  by ``make phy``; a capture phase of 165 degrees, caught by the SRAM port check; a doctored
  expectation, ``make planted``). The 23 earlier CI scenarios passed on the fixed-period ASIC
  model. All 39 scenarios of ``ci.list`` have been run on the map-rate model with the builder that
  queues descriptors at the pick, and they pass.
* The ASIC model uses codewords at the maps' rate on a bench clock of 10 ns, so a codeword is used
  up to 10 ns after its last subcarrier's time. ``asic_map_rate`` checks the use times of full,
  shortened and fill codewords on three uniform maps against the maps' arithmetic
  (``tb/top/asic_rate.py``), and nothing checks them on a map of mixed loads. When the model
  loads symbol N (during N, not during N - 1 as the builder's own bench assumes) is an assumption
  about the ASIC.
* The histogram comparison covers one core reset, in ``reset_core_histogram``, where no frame left
  within 2 us of the reset, so the rule for frames in flight across it has not been exercised at
  the top level. Its monitor entries are not compared after the reset. No top-level run reaches a
  saturated latency or a saturated bin, which the monitor's unit bench covers.
* The monitor comparison runs only on ``latency_monitor``, ``latency_monitor_reads``,
  ``histogram_captures`` and ``histogram_bounds`` in CI. The long latency runs of ``tb/top/cases.py
  DIR latency`` are compared the same way with ``+monitor_dump`` and ``latency.py --monitor
  --histograms``, which was done for three of the earlier ten before the histograms. A run with an aged-out head would
  be compared wrongly, since the script takes every number that was not released as lost, and no
  run has 6-byte frames.
* A four-state Icarus run of the whole top with only the clocks and the SPI host running (``make
  xcheck``) checks the control outputs from 30 to 150 us after reset, and MISO by the rule above
  over three read frames of ID, the last two with CS_n high for only 40 ns between them. It also
  fails when it saw fewer frames or host samples than it played, or a word other than ID.
  ``make xcheck-bad`` forces one unknown, and ``make xcheck-miso-bad`` drives MISO from the port
  whatever CS_n does, as release 1.0 did.
