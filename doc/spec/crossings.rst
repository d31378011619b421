Clock crossings
===============

The image runs in fourteen clock domains. Three PLL outputs (``core_clk``, ``gtx_clk`` and
``gtx_clk90``) share the core PLL, two (``sram_clk`` and ``sram_clk_capture``) share the SRAM
PLL, each ASIC channel has its edge clock and the divided clock made from it, the four RGMII
links bring their own receive clocks, and the reference clock itself runs the edge clock
start-up. Every path from a register of one domain to a register of another goes through one
of the structures below, and ``flow/check_crossings.py`` finds each of them in the synthesized
netlist, counts them and compares the count and the bound of each row with the table at the end
of this section.

Domains
-------

The check traces the clock pin of every register back through ``DCCA`` buffers and
single-input LUTs to a PLL output, an ``ECLKSYNCB`` or ``CLKDIVF`` output or a clock pin, and
names the domain after that net. A register on the inverted clock belongs to the same domain.
Two domains are related when they come from one PLL and one period is a whole multiple of the
other, so their edges keep a fixed phase. ``sram_clk`` and ``sram_clk_capture`` are related,
``gtx_clk`` and ``gtx_clk90`` are related, and so are ``link_eclk[c]`` and ``link_sclk[c]``.
``core_clk`` and ``gtx_clk`` also share a PLL, but their periods are 10 and 6 VCO cycles, so
their edges line up only every 40 ns and every transfer between them is synchronized as if they
were unrelated.

Structures
----------

The check walks back from every register input (data, clock enable, set and reset) through
the combinational cells to the registers and RAM outputs that reach it, and looks at every
input that a foreign domain reaches.

.. list-table::
   :header-rows: 1

   * - Structure
     - Netlist rule
     - Used by
   * - two-stage synchronizer
     - the first stage is a flip-flop that samples on every edge, with exactly one foreign
       register at its data input, directly or through single-input LUTs. Its output goes only
       to flip-flops of its own domain, each with the first stage alone at its data input
     - levels, toggles, request and acknowledge bits of every handshake
   * - gated synchronizer
     - as above, but the foreign bit passes a LUT whose other inputs come only from the
       destination domain
     - none (the structure check refuses it)
   * - Gray code synchronizer
     - synchronizer bits whose first stages form one bus, with ``gray`` in a name of the source
       or of the first stage
     - FIFO pointers, retired counts, ``now_us``
   * - bus synchronizer
     - synchronizer bits that form one bus and are not named as Gray code
     - FIFO reset phase and echo
   * - bundled data
     - a flip-flop with one foreign bit at its data input and no second stage, whose clock
       enable is reached, within two register stages, by a synchronizer output from the same
       source domain
     - link settings, framer settings and status, counter event codes, SRAM throttle
   * - FIFO RAM read
     - a distributed RAM written in one domain and read at an address from the domain of the
       register it reaches, or a block RAM whose ports run in two domains
     - every asynchronous FIFO
   * - asynchronous reset
     - a foreign signal at an asynchronous reset of a flip-flop whose data input is a
       constant or an earlier stage on the same reset, so the release is synchronized
     - domain resets
   * - related clocks
     - every foreign source comes from a related domain
     - SRAM write data and release, SRAM read capture
   * - gearing cell
     - an ``ODDRX2F`` moves its slow-clock data to the edge clock inside the I/O cell
     - ASIC lanes and forwarded clocks
   * - clock control
     - a register drives the stop input of an ``ECLKSYNCB`` or the reset of a ``CLKDIVF``
     - edge clock start-up

Anything else fails the check, which prints the source and destination cells with their
domains and the cells between them. Note that two of the rules are looser than a plain
synchronizer. A gated synchronizer is safe because a LUT input from the destination domain
changes only just after a destination edge, so any glitch it causes has settled before the
next sampling edge, and near that edge only the foreign bit can move. Bundled data is safe
because the source holds the word for at least two destination cycles before the
synchronized request can enable the load.

This check sorts a bus into the Gray code row by its name alone. The structure check below
accepts a bus only when it is copied from a register that a proof covers. Input pins (``spi_*``, ``asic_ret``, ``reset_n``) and
the PLL lock outputs are not registers, so their synchronizers are not found by this check.

Common structures
-----------------

The rules above sort every crossing into a structure, but they accept a LUT in front of a
first stage and a first stage that feeds more than its second stage, and they take a bus as Gray
coded by its name. We therefore build every crossing from a few modules, each written once and
covered by a testbench or a proof, and ``flow/check_structures.py`` checks the synthesized netlist
for them. It classifies the crossings with the same rules and fails on every crossing that fits
none. Every other crossing must then pass the netlist rule of its structure and be built in one of
the files listed for it.

.. list-table::
   :header-rows: 1

   * - Structure
     - Netlist rule of the structure check
   * - every synchronizer bit (two-stage, gated, Gray code and bus)
     - the data input of the first stage is the output of one flip-flop of the source clock, with
       no cell between (not even an inverter LUT), and the output of the first stage goes to
       exactly one input, the data input of a flip-flop of the destination clock. A port counts
       as a load, and a gated synchronizer never passes.
   * - Gray code and bus synchronizers
     - every bit is copied from a register that ``formal/gray.sby`` proves to change at most one
       bit per clock (the table below), the register is built in the file listed for it, and all
       bits of the bus come from the same register of one instance
   * - FIFO RAM read
     - the write address of the RAM comes from the write pointer (``wr_bin``) of one FIFO, and
       that FIFO's ``wr_gray`` crosses to the reading clock as a bus that passes the rules above
   * - bundled data, asynchronous reset, related clocks, gearing cell, clock control
     - the classification's rule alone

A failing crossing is printed with its destination cell, its source register, and the cells
between them or the extra loads. The planted inverter below, for example, is refused as::

    ERROR: level_sync.meta_TRELLIS_FF_Q: two-stage synchronizer clk_a -> clk_b from
    level_a_TRELLIS_FF_Q: logic between level_a_TRELLIS_FF_Q (net level_a) and the first
    stage: level_a_LUT4_D (LUT4)

The files of each structure are these.

.. list-table::
   :header-rows: 1

   * - Structure
     - Built in
     - Covered by
   * - two-stage, Gray code and bus synchronizers
     - ``sync_bit`` (``rtl/sync_bit.sv``), and inside ``afifo`` (``rtl/common/afifo.sv``) its
       pointer copies and the request, phase and echo of its reset handshake
     - every unit bench that uses them, and the ``afifo`` bench with its planted break
   * - gated synchronizer
     - none, since the netlist rule refuses it in every file
     - planted inverter (structures-lut-bad)
   * - bundled data
     - ``sync_word`` (``rtl/common/sync_word.sv``) and ``framer_handshake``
       (``rtl/framer/framer_handshake.sv``)
     - ingress bench (link settings and counter events), SRAM bench (throttle), framer bench
   * - FIFO RAM read
     - ``afifo``
     - ``afifo`` bench
   * - asynchronous reset
     - ``reset_sync`` (``rtl/reset_sync.sv``)
     - clock generator bench (``make -C tb/top clocks``), reset scenarios of the top-level bench
   * - related clocks
     - ``sram_bank`` (``rtl/sram/sram_bank.sv``), the DQ registers of each SRAM pin
     - SRAM bench, and the routed bound of each crossing
   * - gearing cell
     - ``framer_phy`` (``rtl/framer/framer_phy.sv``)
     - framer bench
   * - clock control
     - ``clock_gen`` (``rtl/clock_gen.sv``)
     - clock generator bench

The first five rows are the synchronizing structures proper, and the gated synchronizer has no
user left. The last three move data between clocks without a synchronizer. Related clocks are
timed against their edge-to-edge time, and a gearing cell and a clock control input live in hard
cells, so each of them has one place in the RTL and is listed with its own file.

``sync_bit`` takes a ``WIDTH`` for buses and Gray counts. With ``SYNC_RESET`` it takes its reset
at the clock edge, because the copy of a Gray pointer is cleared by a register of its own domain
and not by a domain reset. The DEPI parser of each link copies the Gray-coded ``now_us`` with a
16-bit ``sync_bit`` whose reset is tied off, as the count is decoded afresh every cycle, and
decodes it in two register steps behind the second stage. Its cells keep the parser's prefix.
The Gray code is registered in each link by ``timebase_gray`` (``rtl/regs/timebase.sv``, instance
``now_copy`` of ``ingress_link``), which is kept. Unkept, synthesis joined the four links' copies
into one and joined its top bit, which equals ``now_us[15]``, with the latency monitor's register
of the time base, so the bus was copied from two registers of two files.

``sync_word`` captures a word that the source holds still before it steps a toggle. The toggle
crosses through a ``sync_bit``, and the word is loaded when the synchronized toggle moves, by
which time it has been steady for two destination cycles. With ``LOAD_AFTER_RESET`` the first
cycle after the destination's reset also loads, which picks up a word written while that domain
was held. The toggle's synchronizer and its last level take no reset, so the first cycle after the
destination's reset compares against the source's present level, and a level left from before the
reset is no change. Every source keeps its toggle out of its own reset, so a reset of the source
alone is no change either. The link settings' toggle steps once after a core reset instead,
because the settings themselves change then. The link settings (MAC address and ``ignore_inband`` into each RX domain, MAC address
and PAUSE quanta into ``gtx_clk``) use it in that mode, and the counter events of each RX domain
use it with its ``changed`` output to raise the pending event. The SRAM port carries ``throttle``
into ``sram_clk`` in it too. A copy of the setting in ``core_clk`` steps the toggle whenever the
setting changes, including at a core reset, and the SRAM side loads the word again after each of
its holds. ``framer_handshake`` differs in
that the source waits for the destination's echo of the toggle before it takes the next word, so
it stays a module of its own.

``afifo`` has three options. They change how a side is held and cleared and how a word is
stored or taken, while the pointers stay Gray coded and cross through two stages as before.

* ``SHARED_RESET`` takes each side's hold and clear from the owner, because the SRAM port runs
  one reset handshake for its three FIFOs and both retired counts and reports a single
  acknowledge per domain. The FIFO's own handshake is then left without a load and removed by
  synthesis. A clear also zeroes the side's copy of the far pointer.
* ``DIRECT_READ`` reads the distributed RAM at the read pointer instead of through the two-word
  prefetch, so a pop drives only the pointer and not the enables of two wide registers. With
  ``READ_COPIES`` above 1 the word is read in groups of whole RAM cells, each at its own kept copy
  of the read pointer, which moves with the pointer and is cleared with it.
* ``RESERVED`` writes on ``wr_valid`` alone, for a writer that holds room for every word, so
  the write strobe can come straight from a register. The full flag and its synchronized read
  pointer then only feed the testbench's check and are removed by synthesis.

Gray code proofs
~~~~~~~~~~~~~~~~

``make gray`` runs the five tasks of ``formal/gray.sby``, each by k-induction in ``sby`` with
yices to a depth of 24 steps. Both clocks and every input are free (``multiclock on``), and the
registers of the unit start from any value. The wrappers ``formal/afifo_gray.sv``,
``formal/retired_gray.sv`` and ``formal/time_gray.sv`` keep the last value of each register at its
own clock and assert that at most one bit has changed. Helper assertions tie each Gray register to
its binary count in the unit's own code, which makes the induction close, and they are proved with
the rest.

.. list-table::
   :header-rows: 1

   * - Task
     - Unit and parameters
     - Registers proved
   * - ``fifo_link``
     - ``afifo``, 1,024 words in block RAM, as in ``link_rx``
     - ``wr_gray``, ``rd_gray``, ``wr_phase``, ``rd_phase``, ``wr_echo``, ``rd_echo``
   * - ``fifo_framer``
     - ``afifo``, 512 words with the block RAM output register, as in the framer
     - ``wr_gray``, ``rd_gray``, ``wr_phase``, ``rd_phase``, ``wr_echo``, ``rd_echo``
   * - ``fifo_sram``
     - ``afifo``, 16 words with ``SHARED_RESET``, ``DIRECT_READ`` and four read copies, as in the
       SRAM port
     - ``wr_gray``, ``rd_gray``
   * - ``retired``
     - ``sram_port`` with its defaults
     - ``retired_gray_a``, ``retired_gray_b``
   * - ``time_base``
     - ``timebase`` with its default of 75 cycles per microsecond, reset through a ``reset_sync``
       as in ``reset_ctrl``, and ``timebase_gray``
     - ``now_gray``

A pointer is checked from the first clear of its side on, since the domain reset at start-up
clears it before the far side looks. A clear may set a pointer, or a retired count one clock
later, to zero in one step. The far side is then held by the reset handshake, which the
``afifo`` and SRAM benches check and the proof does not. A request phase steps one bit from any
state, and so does an echo, which moves one phase a clock toward the synchronized far phase. The
time base's Gray copy may go to zero in one step after its reset. That reset is the board reset
alone, which also resets every RX domain and keeps it held until 100 us after the core domain
leaves reset (Clock and reset plan), so no running parser samples the step. The proof does not
cover that part.

Each proof must be seen to fail. On a copy of ``afifo`` whose ``to_gray`` returns its argument,
so that both pointers count in binary, each of the three FIFO tasks must fail with a
counterexample on a pointer step, and on a copy of ``timebase_gray`` that registers ``now_us`` in
binary the ``time_base`` task must fail on ``now_gray_step`` (``make gray-planted``, check
gray-bad). The time base fails in the induction step, because from the board reset the count
takes 75 clocks to step, more than the 24 of the base case. On a copy of ``afifo`` whose echo
loads the synchronized far phase in one step, as it did before the fix below, the two FIFO tasks
with a handshake of their own must fail on an echo step (``make gray-planted-echo``, check
gray-echo-bad). The five tasks take about 15 s together.

Results and planted faults
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make structures`` prints the passing destination cells of each structure and file, every
refusal, and a count of cells passed and failed. It also compares the count and bound of every
row with the crossing list below, as ``make crossings`` does. The routed delays and the Gray
spread are bounded by ``check_crossings.py`` on a routed run only.

On the netlist of the current RTL (``4b8c266d26f7f2d8``) all 1,366 destination cells pass:

.. list-table::
   :header-rows: 1

   * - Structure
     - Cells
     - Built in
   * - two-stage synchronizer
     - 76
     - ``sync_bit`` 64, ``afifo`` 12
   * - Gray code synchronizer
     - 249
     - ``afifo`` 153 (FIFO pointers), ``sync_bit`` 96 (the links' ``now_gray`` and the retired
       counts)
   * - bus synchronizer
     - 48
     - ``afifo`` (request phases and echoes)
   * - bundled data
     - 694
     - ``sync_word`` 472, ``framer_handshake`` 222
   * - FIFO RAM read
     - 63
     - ``afifo``
   * - asynchronous reset, related clocks, gearing cell, clock control
     - 30, 192, 10, 4
     - ``reset_sync``, ``sram_bank``, ``framer_phy``, ``clock_gen``

The first run of the check, on the netlist of commit b989cba (``5636e80478c3b440``), passed
1,285 cells and refused 96 in four groups. Each group was fixed in the RTL, and no rule of the
check was changed.

.. list-table::
   :header-rows: 1

   * - Crossing
     - First stages
     - Refused because
     - Fix
   * - ``now_gray`` of each link into the parser's ``now_sync``
     - 64
     - no proof covered it. ``now_us`` was reset with the core domain, so a core reset took it to
       zero in one step (while ``rx_stopped`` held every RX domain), and synthesis had joined the
       copy's top bit with ``now_monitor[15]``.
     - the time base is reset with the board reset alone (``board_reset_n`` of ``reset_ctrl``),
       each link keeps its own copy in ``timebase_gray``, and the ``time_base`` task proves it
   * - ``wr_echo`` and ``rd_echo`` of every ``afifo`` with its own handshake
     - 24
     - no proof covered them. An echo loaded the synchronized far phase, which may have stepped
       twice since the last load, and a bounded run with domain resets of one cycle found an echo
       that changed both bits in one clock.
     - the echo steps one phase a clock toward the synchronized far phase, and the two FIFO tasks
       with a handshake prove it
   * - ``throttle`` from the global registers into ``sram_clk``
     - 4
     - a plain 4-bit bus through ``sync_bit``, which could be taken mixed for one cycle
     - a copy in ``core_clk`` steps a toggle whenever the setting changes, and a ``sync_word``
       loads the word into ``sram_clk``
   * - stop acknowledge of the four link FIFOs (``far_stop_sync`` of ``rd_side``)
     - 4
     - a LUT (``stopped && req``) sat between ``req`` in ``rgmii_rxc[i]`` and the first stage
     - the reading side answers its own request from ``wr_stopped``, a ``core_clk`` level, and its
       copy of the far request (``far_req_sync``), so the gated synchronizer is gone

The crossing list below changed with these fixes. From ``core_clk`` to ``sram_clk`` the
throttle's toggle adds a two-stage synchronizer (2 to 3), its word adds a bundled-data row of four
and the bus synchronizer row of four is gone. The gated synchronizer row of each RX domain is gone
too.

Three planted faults must each fail the check with their own message, each synthesized on its
own:

* ``make structures-planted`` (check structures-bad) keeps the parser's former ``now_us``
  synchronizer, two plain flip-flops written in place beside a ``sync_bit``. Its 16 first stages
  are built outside a listed file and copy a ``now_gray`` that is not built in
  ``rtl/regs/timebase.sv``, so no proof covers it, and the ``sync_bit`` passes.
* ``make structures-planted-lut`` (check structures-lut-bad) puts an inverter ahead of the first
  stage in a copy of ``sync_bit`` that keeps the name ``rtl/sync_bit.sv``, so the file rule
  passes and only the netlist rule can refuse it.
* ``make structures-planted-load`` (check structures-load-bad) adds a register that takes the
  first stage of an unchanged ``sync_bit`` beside its second stage.

The file-only check that this replaced passed the last two. On the release netlist
(``6a039133630e86fb``) it had refused 532 cells built in place, which the parser's ``sync_bit``
and the links' ``sync_word`` removed.

These parts stay unchecked:

* A bus is recognized by the name of its first stages, one name with bit indices. Bits of one
  value copied through separately named synchronizers are checked as single bits.
* A register is taken as proved by its name and file. The proofs cover the parameters of the
  three FIFO users, the SRAM port's defaults and the time base's default, and a new user with
  other parameters needs its own task.
* The steps that the proofs allow, a pointer's or a retired count's clear and the time base's
  board reset, are safe only because the far side is held then. The benches check the reset
  handshakes, and nothing checks the board reset's hold of the RX domains beyond the reset
  scenarios of the top-level bench.
* Bundled data, reset stages, related clocks, gearing cells and clock control are judged by the
  classification and their file, so a LUT ahead of a bundled-data capture register passes.
* The proofs sample every bit exactly and do not model metastability.

Routed bounds
-------------

nextpnr does not time a path between two PLL outputs, even a related pair, because it relates
two clocks only through a common combinational driver. Such paths appear in its report only as
cross-domain paths with their delay. We therefore bound the routed delay of each crossing
ourselves.

.. list-table::
   :header-rows: 1

   * - Structure
     - Limit on the routed delay
     - Reason
   * - synchronizers of every kind, bundled data
     - one period of the destination clock
     - keeps the crossing latency within the cycle counts that the handshakes assume (for
       example the four trailing cycles of the FIFO reset) and leaves bundled data a cycle to
       settle before its load
   * - Gray code synchronizer, spread of the bits
     - the shorter of the two clock periods
     - two successive pointer steps leave the source one source period apart. With less spread
       than that they reach the destination in order, so a sample can catch at most one
       changing bit. The shorter period also covers the destination side.
   * - related clocks
     - the time from the launching edge to the next capturing edge, less 0.6 ns
     - the 0.6 ns covers the capturing register's setup and the 0.2 ns skew between two PLL
       outputs assumed in the SRAM section
   * - FIFO RAM read, asynchronous reset, gearing cell, clock control
     - none
     - a word is written a clock before its pointer can reach the reader, a reset is released
       by the destination's own stages, and the last two are inside hard cells

The check works out the limit of every crossing from the clock constraints, and the crossing
list below gives the tightest limit of each row in its Bound column. The check fails when that
column differs from its own figure, so a change of a clock's frequency or phase shows up as rows
to update. The Gray spread is bounded per bus, and its bound depends only on the clock pair.

.. csv-table:: Gray code spread, worst bus of each clock pair, run 27 seed 2
   :header: Source, Destination, Buses, Bound (ns), Routed (ns)

   ``core_clk``, ``link_sclk[0]``, 1, 8.00, 0.35
   ``core_clk``, ``link_sclk[1]``, 1, 8.00, 0.57
   ``core_clk``, ``rgmii_rxc[0]``, 2, 8.00, 1.85
   ``core_clk``, ``rgmii_rxc[1]``, 2, 8.00, 2.80
   ``core_clk``, ``rgmii_rxc[2]``, 2, 8.00, 1.04
   ``core_clk``, ``rgmii_rxc[3]``, 2, 8.00, 1.80
   ``core_clk``, ``sram_clk``, 2, 7.50, 0.86
   ``link_sclk[0]``, ``core_clk``, 1, 8.00, 0.56
   ``link_sclk[1]``, ``core_clk``, 1, 8.00, 0.60
   ``rgmii_rxc[0]``, ``core_clk``, 1, 8.00, 0.75
   ``rgmii_rxc[1]``, ``core_clk``, 1, 8.00, 1.14
   ``rgmii_rxc[2]``, ``core_clk``, 1, 8.00, 0.61
   ``rgmii_rxc[3]``, ``core_clk``, 1, 8.00, 0.57
   ``sram_clk``, ``core_clk``, 5, 7.50, 0.71

The Gray spread of the retired counts, from ``sram_clk`` into ``core_clk``, is limited by the
7.5 ns source period and not by the 13.3 ns core period. A spread between the two lets
two successive counts arrive out of order.

The check reads nextpnr's ``--report`` JSON, which must be written with
``--detailed-timing-report``. That option adds, for every register input, the earliest and
latest arrival after the launching clock edge (clock to output, routing and logic), named by
the sink cell and pin. Without it the report holds only the worst path of each clock pair, and
the check fails rather than bound less. A crossing whose input is missing from the report
fails.

These parts stay unchecked:

* The report names the launching clock of a net only once, so where several clocks reach one
  register input the check bounds the latest arrival of all of them. This can only be
  stricter than needed.
* nextpnr starts every arrival at the launching register's clock pin and adds no clock tree
  delay, so the skew between two global clocks is not in the figures. The related-clock margin
  holds the assumed PLL output skew, and the global networks are taken as balanced.
* The write-to-read time inside a block RAM and the gearing inside ``ODDRX2F`` are not
  bounded, and the edge clock start-up is checked only by the clock section's sequence.
* Metastability is not quantified. Every synchronizer has two stages at 133 MHz or less.

I/O registers
-------------

nextpnr packs the DQ registers of each SRAM pin (``out_io``, ``release_io`` and ``in_io`` in
``dq_pin[i]``) into the pin's I/O logic, where one clock, ``sram_clk_capture``, serves all
three. The report then gives the arrival at the I/O logic cell and not at the register. That
cell takes the name of the pin's buffer with ``$IOL`` added (``core.g_dq[3].dq_a_buffer$IOL``,
pin ``TXDATA0`` for the write data and ``TSDATA0`` for the release), or the port's name with
``$tr_io$IOL`` where nextpnr adds the buffer itself. The check follows a register's output to
its buffer cell to find the name. Both pins were found in the reports of run 17.

The related-clock bound of these crossings and the interface budget of the SRAM controller
section hold only while the registers are in the I/O logic. A register that stayed in the
fabric would add its routing to the pad on top of a figure that still passes, so the check
also reads nextpnr's routed netlist (``routed.json``, written with ``--write``). It fails on an
I/O register at either end of a crossing unless all of these hold:

* no cell of the register's name is left in the fabric,
* the I/O logic cell sits at its buffer's site (``X9/Y0/SIOLOGICB`` beside ``X9/Y0/PIOB``, for
  example),
* the I/O logic uses the register of that kind (``OUTREG.OUTREGMODE``, ``TSREG.OUTREGMODE`` or
  ``FF.INREGMODE`` set to ``FF``), and the buffer takes its output or release from it
  (``DATAMUX_OREG`` set to ``IOLDO``, ``TRIMUX_TSREG`` set to ``IOLTO``),
* the I/O logic pin has the same driver as the register's input, or for a capture register
  reaches the same loads as its output.

On run 17 all 192 DQ registers of both banks pass on both seeds. The address and control
registers of the SRAM pins and the RGMII and ASIC gearing cells are on no crossing, so this
part of the check does not look at them.

Checking a build
----------------

``make full-checks`` runs the check on the committed seed, and it can be run by hand::

    python3 flow/check_crossings.py --netlist build/synth/<key>/synth.json \
        --run build/pnr/<key>-seed2

The run folder must hold ``report.json`` and ``routed.json``. Without ``--run`` (or
``--report`` and ``--routed``) only the classification, the counts and the bounds of the table
are checked. ``--verbose`` lists every crossing by its source net and destination cell, and
``--table`` prints the rows of the table below for a new netlist, with the routed figures when
a run is given. The counts change only with the RTL, and a row that moves must be explained
before the table is updated.

Reset-domain crossings
----------------------

Every domain's reset is asserted at once and released on the domain's own clock by ``reset_sync``
(Clock and reset plan). A clear that can be asserted from another clock lands at any point of
the domain's cycle. That is harmless when every register that samples the cleared registers is
cleared at the same moment, and a hazard when one of them keeps running, because it can take the
clear inside its setup window and two loads of one cleared bit can then disagree. A simulator
applies the clear at a clock edge, so no bench shows this. ``flow/check_resets.py``
(``make resets``) looks for it in the synthesized netlist.

The check takes every asynchronous clear in the domain D of the registers it clears: the ``LSR``
of a ``TRELLIS_FF`` in asynchronous mode, the reset of a block RAM in asynchronous mode or of a
gearing cell, and the reset of a Yosys ``$adff`` or ``$adffe``, which it first splits into
``TRELLIS_FF`` cells. It traces the clear back through combinational cells and through the reset stages of D to
its origins. A reset stage is a flip-flop with an asynchronous clear whose data input carries
only constants, that clear or an earlier stage on it, as every stage of ``reset_sync`` and the
framer's ``link_local_reset`` do. An origin is any other register, an input pin or a hard-cell
output such as a PLL's ``LOCK``. A register of D with an asynchronous clear of its own is an origin
and also passes on the origins of that clear, since it asserts the moment its clear does, as the
framer's side registers do. A clear whose origins are all registers of D asserts just after
an edge of D and is left alone. A clear with an origin outside D is a reset-domain crossing, and
it passes only if every register or RAM of D that samples a register it clears, through
combinational cells at a data, clock enable or synchronous reset input, meets one of these:

* the load has an asynchronous clear whose origins include every outside origin of the crossing,
  so the same assertion clears it,
* the load has no asynchronous clear, and the crossing comes with every other clear of D that
  has an origin outside D. The whole domain is then in reset, and a data register may take any
  value until the release.

The stages of the clear itself are not counted as cleared registers, since their outputs are
resets. Loads in other clocks are clock crossings, which the checks above cover. A failure names
the clear, its outside origins and the loads, grouped by register name or, where Yosys made the
name up, by instance and source line.

An origin listed in the table below is left out of the crossings, for every clear or for the one
named. A listed origin that asserts none of them fails the check, so the list cannot go stale.
The board reset is listed because it asserts every domain at once.

.. csv-table:: Listed reset-domain crossings
   :header: Clear, Origin, Reason

   every, ``reset_n``, the board reset pin
   every, ``clocks.core_pll.LOCK``, "loss of lock of the core PLL, which enters the board request with the pin"
   every, ``clocks.sram_pll.LOCK``, "loss of lock of the SRAM PLL, which enters the board request with the pin"
   every, ``pll_locked[2]``, "the left link's edge clock ready flag in ``ref_clk``, which enters the board request with the pin"
   every, ``pll_locked[3]``, "the right link's edge clock ready flag in ``ref_clk``, which enters the board request with the pin"

On the netlist ``8d2c4ead7a736b13`` the check finds these crossings, and every one passes. Each
domain reset is asserted from its stretch counter in ``core_clk``, and every clear of the domain
comes from the same request. The framer's side registers are set at once by their own domain's
reset, so the loads that they clear are cleared with everything the link reset clears.

.. list-table::
   :header-rows: 1

   * - Clear
     - Domain
     - Outside origin
     - Cleared
     - Unreset loads
   * - gtx reset (four copies of the last stage's inverter)
     - ``gtx_clk``
     - stretch counter of SOFT_RESET bit 1
     - 362 each
     - 0
   * - ``parser_reset`` and ``rx_local_reset`` of link i
     - ``rgmii_rxc[i]``
     - stretch counter of bit 2 + i, ``rx_stopped``
     - 651 and 61
     - 0
   * - ``link_local_reset`` and ``link_side_reset`` of channel c
     - ``link_sclk[c]``
     - stretch counter of bit 7 + c, and the core reset for the side register
     - 25 and 686
     - 0
   * - ``start_reset`` of the edge clock start-up
     - ``ref_clk``
     - ``LOCK`` of the link PLL
     - 5
     - 0

``make resets-planted`` (check resets-bad) synthesizes a clear of ``clk_a`` event registers
asserted from a ``clk_b`` register, with a register on the ``clk_a`` reset alone that samples
them, and the check must refuse it and name that register.

These parts stay unchecked:

* Origins are compared as sets, so a LUT that joins two requests is taken to assert the clear
  from either of them. A load whose clear needs both requests together is then taken as cleared
  by either one.
* A clear asserted from a register of its own domain is not timed. nextpnr does not report the
  path from that register through the reset stages.
* The check reads clears by structure and not by polarity, so a set and a clear count alike.

ASIC link framer
----------------

Each framer builds its crossings from the common structures. The framer FIFO is ``afifo``, and
every synchronizer bit (the return line and the request and acknowledge of each handshake) is a
``sync_bit``. The crossing resets are registers of their own side, set from the FIFO's hold, so the
far domain's reset reaches them through the FIFO's request synchronizer and adds no row. The
settings and status words cross in ``framer_handshake``, a hold register and a toggle with a
``sync_bit`` each way, which the check counts as two-stage synchronizer and bundled-data rows. The
destination keeps each word in a register of its own clock for four cycles and drops it if the
FIFO's hold rises meanwhile, so a far reset that clears the hold under a load changes nothing (ASIC
link, Resets). The
framer keeps no FIFO or synchronizer of its own, and ``framer_timing`` (the symbol timing and
credit logic) contains no crossing.

Fixed items
-----------

The first runs of the check found two crossings that fit no structure. Both loaded a status
bit straight into the register read data, so a read while the bit changed could return a
metastable value: the link PLLs' ready flags (``ref_clk``) into the STATUS register, and the
SRAM side's reset acknowledge (``sram_clk``) into the SRAM status register. Both are now read
through ``sync_bit``, which adds the two ``ref_clk`` rows and the fourth ``sram_clk`` row of
two-stage synchronizers below.

The latency monitor added no crossing of its own. Its codeword departures ride in the framer's
status word, which grew by ten bits (the count of codewords that left since the last word and the
low byte of the last one's seq), so the two rows of bundled data from ``link_sclk[c]`` to
``core_clk`` went from 63 to 73.

Crossing list
-------------

Counts are of destination flip-flops, except for FIFO RAM reads and gearing cells, which are
counted by RAM or I/O cell. A bus counts one per bit. The Bound column is the check's limit on
the routed delay of every crossing of the row, and none where the structure is not bounded.
The Routed column is the worst routed delay of the row on seed 2 of run 27 (release commit
a536291, netlist ``6a039133630e86fb``), the committed seed. It is a record of that run and is not
checked. The two rows that the throttle's fix changed have no routed figure until the next routed
run. Earlier runs are in the run record of the crossing bounds.

.. csv-table:: Crossings of the synthesized netlist
   :header: Source, Destination, Structure, Count, Bound (ns), Routed (ns)

   ``core_clk``, ``gtx_clk``, two-stage synchronizer, 8, 8.00, 2.07
   ``core_clk``, ``gtx_clk``, bundled data, 256, 8.00, 2.87
   ``core_clk``, ``gtx_clk``, asynchronous reset, 3, none,
   ``core_clk``, ``link_sclk[0]``, two-stage synchronizer, 3, 8.00, 1.31
   ``core_clk``, ``link_sclk[0]``, Gray code synchronizer, 10, 8.00, 1.39
   ``core_clk``, ``link_sclk[0]``, bus synchronizer, 4, 8.00, 1.37
   ``core_clk``, ``link_sclk[0]``, bundled data, 38, 8.00, 1.81
   ``core_clk``, ``link_sclk[0]``, FIFO RAM read, 2, none,
   ``core_clk``, ``link_sclk[0]``, asynchronous reset, 3, none,
   ``core_clk``, ``link_sclk[1]``, two-stage synchronizer, 3, 8.00, 1.30
   ``core_clk``, ``link_sclk[1]``, Gray code synchronizer, 10, 8.00, 1.54
   ``core_clk``, ``link_sclk[1]``, bus synchronizer, 4, 8.00, 1.77
   ``core_clk``, ``link_sclk[1]``, bundled data, 38, 8.00, 2.03
   ``core_clk``, ``link_sclk[1]``, FIFO RAM read, 2, none,
   ``core_clk``, ``link_sclk[1]``, asynchronous reset, 3, none,
   ``core_clk``, ``rgmii_rxc[0]``, two-stage synchronizer, 2, 8.00, 2.47
   ``core_clk``, ``rgmii_rxc[0]``, Gray code synchronizer, 27, 8.00, 3.43
   ``core_clk``, ``rgmii_rxc[0]``, bus synchronizer, 4, 8.00, 1.85
   ``core_clk``, ``rgmii_rxc[0]``, bundled data, 49, 8.00, 2.98
   ``core_clk``, ``rgmii_rxc[0]``, asynchronous reset, 3, none,
   ``core_clk``, ``rgmii_rxc[1]``, two-stage synchronizer, 2, 8.00, 1.75
   ``core_clk``, ``rgmii_rxc[1]``, Gray code synchronizer, 27, 8.00, 3.88
   ``core_clk``, ``rgmii_rxc[1]``, bus synchronizer, 4, 8.00, 1.83
   ``core_clk``, ``rgmii_rxc[1]``, bundled data, 49, 8.00, 2.77
   ``core_clk``, ``rgmii_rxc[1]``, asynchronous reset, 3, none,
   ``core_clk``, ``rgmii_rxc[2]``, two-stage synchronizer, 2, 8.00, 1.53
   ``core_clk``, ``rgmii_rxc[2]``, Gray code synchronizer, 27, 8.00, 1.85
   ``core_clk``, ``rgmii_rxc[2]``, bus synchronizer, 4, 8.00, 1.06
   ``core_clk``, ``rgmii_rxc[2]``, bundled data, 49, 8.00, 4.12
   ``core_clk``, ``rgmii_rxc[2]``, asynchronous reset, 3, none,
   ``core_clk``, ``rgmii_rxc[3]``, two-stage synchronizer, 2, 8.00, 1.61
   ``core_clk``, ``rgmii_rxc[3]``, Gray code synchronizer, 27, 8.00, 3.54
   ``core_clk``, ``rgmii_rxc[3]``, bus synchronizer, 4, 8.00, 1.81
   ``core_clk``, ``rgmii_rxc[3]``, bundled data, 49, 8.00, 2.70
   ``core_clk``, ``rgmii_rxc[3]``, asynchronous reset, 3, none,
   ``core_clk``, ``sram_clk``, two-stage synchronizer, 3, 7.50,
   ``core_clk``, ``sram_clk``, Gray code synchronizer, 10, 7.50, 2.14
   ``core_clk``, ``sram_clk``, bundled data, 4, 7.50,
   ``core_clk``, ``sram_clk``, FIFO RAM read, 26, none,
   ``core_clk``, ``sram_clk``, asynchronous reset, 3, none,
   ``gtx_clk``, ``core_clk``, two-stage synchronizer, 5, 13.33, 1.30
   ``link_sclk[0]``, ``core_clk``, two-stage synchronizer, 4, 13.33, 1.45
   ``link_sclk[0]``, ``core_clk``, Gray code synchronizer, 10, 13.33, 1.76
   ``link_sclk[0]``, ``core_clk``, bus synchronizer, 4, 13.33, 1.08
   ``link_sclk[0]``, ``core_clk``, bundled data, 73, 13.33, 1.97
   ``link_sclk[0]``, ``link_eclk[0]``, gearing cell, 5, none,
   ``link_sclk[1]``, ``core_clk``, two-stage synchronizer, 4, 13.33, 1.76
   ``link_sclk[1]``, ``core_clk``, Gray code synchronizer, 10, 13.33, 1.57
   ``link_sclk[1]``, ``core_clk``, bus synchronizer, 4, 13.33, 1.76
   ``link_sclk[1]``, ``core_clk``, bundled data, 73, 13.33, 1.68
   ``link_sclk[1]``, ``link_eclk[1]``, gearing cell, 5, none,
   ``ref_clk``, ``core_clk``, two-stage synchronizer, 2, 13.33, 5.22
   ``ref_clk``, ``core_clk``, asynchronous reset, 6, none,
   ``ref_clk``, ``gtx_clk``, asynchronous reset, 3, none,
   ``ref_clk``, ``link_eclk[0]``, clock control, 1, none,
   ``ref_clk``, ``link_eclk[1]``, clock control, 1, none,
   ``ref_clk``, ``link_sclk[0]``, asynchronous reset, 3, none,
   ``ref_clk``, ``link_sclk[0]``, clock control, 1, none,
   ``ref_clk``, ``link_sclk[1]``, asynchronous reset, 3, none,
   ``ref_clk``, ``link_sclk[1]``, clock control, 1, none,
   ``ref_clk``, ``rgmii_rxc[0]``, asynchronous reset, 3, none,
   ``ref_clk``, ``rgmii_rxc[1]``, asynchronous reset, 3, none,
   ``ref_clk``, ``rgmii_rxc[2]``, asynchronous reset, 3, none,
   ``ref_clk``, ``rgmii_rxc[3]``, asynchronous reset, 3, none,
   ``ref_clk``, ``sram_clk``, asynchronous reset, 3, none,
   ``rgmii_rxc[0]``, ``core_clk``, two-stage synchronizer, 8, 13.33, 2.30
   ``rgmii_rxc[0]``, ``core_clk``, Gray code synchronizer, 11, 13.33, 2.36
   ``rgmii_rxc[0]``, ``core_clk``, bus synchronizer, 4, 13.33, 2.13
   ``rgmii_rxc[0]``, ``core_clk``, bundled data, 4, 13.33, 1.93
   ``rgmii_rxc[0]``, ``core_clk``, FIFO RAM read, 4, none,
   ``rgmii_rxc[1]``, ``core_clk``, two-stage synchronizer, 8, 13.33, 1.57
   ``rgmii_rxc[1]``, ``core_clk``, Gray code synchronizer, 11, 13.33, 2.13
   ``rgmii_rxc[1]``, ``core_clk``, bus synchronizer, 4, 13.33, 2.69
   ``rgmii_rxc[1]``, ``core_clk``, bundled data, 4, 13.33, 1.29
   ``rgmii_rxc[1]``, ``core_clk``, FIFO RAM read, 4, none,
   ``rgmii_rxc[2]``, ``core_clk``, two-stage synchronizer, 8, 13.33, 1.60
   ``rgmii_rxc[2]``, ``core_clk``, Gray code synchronizer, 11, 13.33, 1.60
   ``rgmii_rxc[2]``, ``core_clk``, bus synchronizer, 4, 13.33, 1.30
   ``rgmii_rxc[2]``, ``core_clk``, bundled data, 4, 13.33, 1.32
   ``rgmii_rxc[2]``, ``core_clk``, FIFO RAM read, 4, none,
   ``rgmii_rxc[3]``, ``core_clk``, two-stage synchronizer, 8, 13.33, 2.13
   ``rgmii_rxc[3]``, ``core_clk``, Gray code synchronizer, 11, 13.33, 1.55
   ``rgmii_rxc[3]``, ``core_clk``, bus synchronizer, 4, 13.33, 1.52
   ``rgmii_rxc[3]``, ``core_clk``, bundled data, 4, 13.33, 1.56
   ``rgmii_rxc[3]``, ``core_clk``, FIFO RAM read, 4, none,
   ``sram_clk``, ``core_clk``, two-stage synchronizer, 4, 13.33, 1.30
   ``sram_clk``, ``core_clk``, Gray code synchronizer, 47, 13.33, 1.55
   ``sram_clk``, ``core_clk``, FIFO RAM read, 17, none,
   ``sram_clk``, ``sram_clk_capture``, related clocks, 128, 5.34, 3.33
   ``sram_clk_capture``, ``sram_clk``, related clocks, 64, 4.71, 3.32
