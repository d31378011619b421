Flow
====

The image is built from ``rtl/files.f``, an ordered list of the synthesizable sources
with the packages first, and from ``constraints/rphy.lpf``. Every stage writes into its
own folder under ``build/``, named by a hash of the content of its input files, its
settings and the tool version. A stage is therefore redone when a source, a constraint or
a setting changes, and never because a file was only touched. The settings below are set
once, by stage, at the top of the ``Makefile``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Target
     - Tool and settings
     - Fails on
   * - Lint
     - ``make lint``
     - ``verilator --lint-only -Wall`` and Yosys ``read_slang`` on the whole design, the
       ECP5 primitive declarations of Yosys read as empty black boxes
     - any error, and any warning that ``flow/lint_waivers.txt`` does not list with a reason
   * - Synthesis
     - ``make synth``
     - ``read_slang``, then ``synth_ecp5 -nowidelut -top rphy_top -json``
     - a tool error, a missing statistics section
   * - Pack
     - ``make pack``
     - ``nextpnr-ecp5 --85k --package CABGA554 --speed 7 --pack-only``
     - a tool error, a constraint that disagrees with the PLL settings, a missing
       utilisation section
   * - Place and route
     - ``make pnr SEED=n``
     - as pack, with ``--placer static --seed n``, writing ``--report`` and the log
     - any constrained clock below its target, any hold violation, a clock missing from
       the report
   * - Out of context
     - ``make ooc UNIT=name``
     - synthesis of one unit of ``flow/units.tsv`` with its ``ODDRX1F`` cells removed, then
       ``--out-of-context`` place and route with its own clock targets and the unit's
       pre-place script, if the table names one
     - as place and route
   * - Bitstream
     - ``make bitstream``
     - ``ecppack --compress`` on the committed seed's routed configuration
     - a tool error, or the seed missing timing

The pack stage reads the netlist and the constraints, puts every I/O on its site, checks
that every port is located and that every site exists in the package, packs logic, block
RAM, PLL and gearing cells and derives the PLL output clocks from the reference. It does
not catch two ports on one site or mixed supply voltages in a bank, which nextpnr finds
only at placement, so the pin check covers those in CI.

``flow/timing_report.py`` reads the ``--report`` JSON and the log of each run and prints
one row per clock of the constraint file, with the target, the achieved frequency, the
setup slack and the hold violations. nextpnr prints hold paths only when they fail, so a
clean hold column shows zero violations and not a slack. A clock that is not in the report
passes only where the tool states that it has no interior paths, or where the netlist
shows that it reaches nothing but hard clock inputs (a PLL reference, or an edge clock
that drives only ``ODDRX2F`` and ``CLKDIVF``). Any other absence, an unparsed line or a
missing section fails the check. No command uses ``--timing-allow-fail`` or
``--lpf-allow-unconstrained``. Note that nextpnr has no false or multicycle paths, so
every path between related clocks is timed as it is.

Out-of-context targets
----------------------

A unit run out of context has no pins, and nextpnr requires every I/O in an LPF, so its
clocks are given through a short pre-pack script (``ctx.addClock``). Each target is a
third above the clock the unit runs on, rounded down, and ``make units`` checks that
against the constraint file.

.. list-table::
   :header-rows: 1

   * - Clock
     - In the image (MHz)
     - Out of context (MHz)
   * - ``core_clk``
     - 75
     - 100
   * - ``sram_clk``, ``sram_clk_capture``
     - 133.33
     - 177
   * - ``rgmii_rxc[i]`` (the link receive unit), ``link_sclk[c]`` (the framer)
     - 125
     - 166

Channel separation
------------------

The two channels share no logic apart from the paths that the specification gives them in
common, and ``make channels`` (``flow/check_channels.py``) checks this on the synthesized
netlist by its connections. From every cell of one channel's builder, framer and profile
buffer, it follows every net through any chain of cells, combinational or registered and on
any pin, and fails where the chain reaches a cell of the other channel's units.

A cell belongs to the units when its source location lies in their RTL. The check reads the
files and instantiations of ``rtl/files.f``, so a new submodule is covered without an edit. A
file that other units use as well (``afifo``, ``egress_fifo``, ``sync_bit``, ``reset_sync``)
counts only for a cell whose wire name puts it in a unit. ``synth_ecp5`` names nearly every
cell after a wire next to it, so a cell's own name can point to a unit it is not in. The read
DMA's output registers, for example, are named after the profile buffer inputs they drive. A
unit cell is therefore placed in a channel by the original wires it drives (those that keep an
``hdlname``), whose instance path gives the generate index (``core.g_channel[1].framer.``,
``core.egress_path.g_pb[0].pb.``). About half of the unit cells drive no original wire. We
place these by their connections, in the channel that reaches them, or else in the channel they
reach, and follow paths through them like any other cell.

.. list-table:: What fails
   :header-rows: 1

   * - Finding
     - Example of its cause
   * - A cell of one channel is reached from the other.
     - a wire, or a chain of any length, from one channel's logic into the other's
   * - A unit cell that no wire name places is reached from both channels, or, reached from
       neither, feeds both.
     - the same, ending in a register that synthesis left unnamed
   * - A unit cell drives wires named in both channels.
     - equal registers of the two channels that ``opt_merge`` joined into one
   * - A cell outside the units drives cells of both channels, and is neither a clock that
       drives only clock pins nor a reset as in the table below.
     - one register bus stage feeding both profile buffers' decoders
   * - A unit, the register port or the read DMA is not found, or a read mux answer register
       feeds anything outside the register port.
     - a renamed instance, or a wire into the register port that bypasses the read mux

The shared paths are these. Each is a rule on the structure, never a list of cells, so a wire
added beside a shared path is still followed.

.. list-table:: Shared paths
   :header-rows: 1

   * - Path
     - Rule
     - Reason
   * - Register bus
     - A path ends at the read mux's answer registers, which are the registers outside the
       register port (``spi_port``) that feed it on a data pin. They must feed nothing but the
       port.
     - Every unit answers on one bus, and a read reaches the other channel only through the
       host. Each unit takes the bus through a register stage of its own, so no bus register
       drives both channels.
   * - Read DMA
     - A path ends at any register built from ``read_dma``.
     - The read DMA serves both channels (Egress section). Its record engine takes one operation
       at a time and its issuer interleaves the two channels' reads.
   * - Latency monitor
     - None. Paths are followed through it.
     - It takes both channels' records and answers only on the register bus, so its paths end
       at the read mux.
   * - Resets
     - A cell may drive both channels if it is a reset synchronizer (``reset_sync``) or only
       buffers and inverts synchronizer outputs. Paths into the reset controller are followed.
     - The core reset and the board reset reach both channels by design (Clock and reset plan).
   * - Clocks
     - A cell may drive both channels at clock pins only.
     - ``core_clk`` runs both channels.

The read DMA rule is the widest. Without it the netlist of the current RTL fails with 11,614
findings. For example, builder 0's ``chan_down`` register reaches profile buffer 1's
``res_prof_q`` through the read DMA's down flag, its commit grant and the head of channel 1's
release queue, and profile buffer 0's ``pb_ready`` reaches profile buffer 1 through the
issuer's pick between the two channels. The check therefore does not show that the read DMA
keeps the channels apart. The top-level scenarios that compare the spared channel with a quiet
twin (``reset_link0``, ``reset_link1``, ``timing_loss_asic1``) show it for a link reset and a
timing loss only.

On the netlist of the current RTL (88,921 cells, of them 41,585 LUT4 and 40,250 flip-flops)
the check places 4,977 unit cells of each channel by their wires' names and 4,679 by their
connections. 50 more, mostly on the units' register read paths, connect to neither channel
outside the register bus. 38 read mux answer registers and 2,228
read DMA registers end paths, and the check passes in 4 to 6 s.

Two planted faults must fail, and each bad check also requires the planted pair of cells to
appear next to each other in a reported path. ``--plant`` feeds the first channel 0 scheduler
register from a channel 1 builder register. ``--plant-anonymous`` wires a LUT that only channel
0 reaches into a LUT that leads only to channel 1, both named after no unit and with no generate
index in their names. On the current netlist that is a latency monitor LUT into the decode
behind profile buffer 1's bus stage, and the check then reports 5,747 findings in 7 to 12 s,
since it judges the netlist twice.

The check has these limits.

- Paths through the read DMA are not judged, as above.
- A LUT that synthesis shared between the channels, fed only from outside them, is found only
  where it drives unit cells of both channels itself. One level further from the units it looks
  like shared glue logic.
- The 50 unit cells that only the register bus connects get no channel. A wire from one channel
  into one of them is found only if its path goes on into the other channel.
- RAMs that synthesis mapped carry no source location in the units, so they are followed but
  never placed. A chain that ends in a RAM is found at the registers behind it.
- A register port flip-flop that synthesis left without a source location is taken as the
  port's when only the port and the answer registers feed it.

CI
--

``make test`` runs ``tests/run.py``. It finds every Python test module under ``tests/``
and ``model/`` by name and reads the other checks from ``tests/checks.tsv`` (name,
time-out, checks that must finish first, required tools and files, command). Checks run
in parallel on all cores, each in its own process group with its own time-out and log in
``build/tests/``. A check that misses a tool or file, times out, crashes, or is a test
module that runs no test counts as failed. The runner prints one line per check and ends
with ``N passed, N failed``.

Every unit testbench is a check of its own, and so is its run on a planted bad input.
A bad-input check goes through ``tests/expect_failure.py``, which passes only if the
command exits non-zero and its last ``N passed, M failed`` line has M above zero. A crash,
a build error or a missing count line is therefore never taken for the expected failure.
The bench's own Makefile target is wrapped so that it exits non-zero on a reported failure
(``make sim-break && grep -q ' 0 failed' log``, say), because the targets that must fail
invert their result and would otherwise pass on a crash. A bad-input check that reuses its
bench's build folder waits for the bench, so the two never build into one folder at once.

.. list-table::
   :header-rows: 1

   * - Check
     - Runs
     - Time-out (s)
     - Measured (s)
   * - Python unit tests, one check per module
     -
     - 300
     -
   * - ``lint``, ``synth``, ``pack`` after synthesis, ``crossings`` after synthesis
     - the flow stages above
     - 300, 1500, 900, 900
     -
   * - ``channels``, ``channels-bad``, ``channels-anonymous-bad``
     - no chain of cells from one channel's builder, framer or profile buffer into the other
       channel's, apart from the shared paths (Channel separation above), and the same on the
       netlist with a planted register wire (``--plant``) and a planted wire between two LUTs
       named after no channel (``--plant-anonymous``)
     - 900, 900, 900
     - 4, 6, 8 after synthesis
   * - ``pins``, ``units``
     - pin check, out-of-context targets
     - 120, 60
     - 1, 1
   * - ``faults``
     - planted faults, four at a time
     - 3000
     - 258
   * - ``bench-sram``
     - SRAM controller bench in Verilator
     - 300
     - 15
   * - ``bench-sram-bad``
     - the same against a flow-through SRAM model, which answers a cycle early
     - 300
     - 15
   * - ``bench-ingress``
     - ``make check``: ingress and FIFO benches, their break runs, Icarus and lint
     - 600
     - 64
   * - ``bench-ingress-bad``, ``bench-afifo-bad``
     - ingress bench with a wrong expectation on one link, FIFO bench with a corrupted word
     - 300, 300
     - 1, 1
   * - ``bench-reorder``
     - reorder bench with the ``reorder_*`` inputs of ``tests/cases/`` in Verilator, and in Icarus
     - 600
     - 73
   * - ``bench-reorder-bad``
     - the same bench on ``tests/cases/bad/reorder_wrong_gap.txt``, whose expectation is wrong
     - 300
     - 38
   * - ``bench-egress``, ``bench-egress-bad``
     - read DMA and profile buffer bench, and the same with one packet corrupted
     - 600, 300
     - 47, 1
   * - ``bench-builder``, ``bench-builder-bad``
     - codeword builder bench, and the same with a reference walk on a different map
     - 300, 300
     - 20, 2
   * - ``bench-framer``, ``bench-framer-bad``
     - framer bench in Verilator and Icarus, and the Verilator run with one lane broken
     - 600, 300
     - 62, 8

The testbench times are wall-clock times of runs from an empty build folder, three at a
time, each bench compiling with two threads. A bad-input run that follows its bench reuses
the bench's build. The planted faults were timed at three at a time on a machine with a
load of about eleven. The time-outs leave about five times the measured figure, so
that a loaded CI machine does not time a bench out.

The list is meant to finish in about twenty minutes on 15 cores. Synthesis sets that time,
and the testbenches and planted faults run beside it. The top-level testbench is not yet a
check.

Planted faults
--------------

``tests/faults.tsv`` lists the planted faults. Each row names a file, a fingerprint of
the line's content, the operator, the check that must catch it and the seed it was drawn
with. ``python3 flow/faults.py draw --count N --seed S`` draws new lines from the RTL of
``rtl/files.f``, the constraint file, ``flow/units.tsv`` and the ``Makefile`` settings, and
appends the rows. ``--kinds rtl`` limits a draw to the RTL, ``--under rtl/sram/,rtl/builder/``
to some folders, and ``--distinct-units`` takes at most one line per unit bench, passing
over a drawn line whose unit already has one. Every choice comes from the seed, so a draw
is repeated exactly by its command.

An RTL fault is caught by the testbench of the unit whose folder holds the line:

.. list-table::
   :header-rows: 1

   * - Folder
     - Catching check
   * - ``rtl/sram/``
     - ``bench-sram``
   * - ``rtl/ingress/``, ``rtl/common/``
     - ``bench-ingress``
   * - ``rtl/reorder/``
     - ``bench-reorder``
   * - ``rtl/egress/``
     - ``bench-egress``
   * - ``rtl/builder/``
     - ``bench-builder``
   * - ``rtl/framer/``
     - ``bench-framer``

No line is drawn from the other RTL files (``rtl/regs/``, ``rtl/rphy_core.sv``,
``rtl/rphy_top.sv``, the clock generator and the shared synchronizers), because no unit
testbench covers them. They join the pool once the top-level testbench is a check.

The operators are:

.. list-table::
   :header-rows: 1

   * - Operator
     - Applies to
     - Change
     - Caught by
   * - ``invert-condition``
     - RTL
     - ``if (c)`` becomes ``if (!(c))``
     - the unit's testbench
   * - ``swap-comparison``
     - RTL
     - the operands of ``<``, ``>`` or ``>=`` change places
     - the unit's testbench
   * - ``off-by-one``
     - RTL
     - the first constant outside a range gains one, a sized literal within its size
       (``1'b1`` becomes ``1'b0``, ``9'd511`` becomes ``9'd0``)
     - the unit's testbench
   * - ``drop-reset``
     - RTL
     - a reset condition becomes ``1'b0``
     - the unit's testbench
   * - ``lpf-frequency``
     - constraints
     - a ``FREQUENCY`` falls by a tenth
     - pack
   * - ``lpf-io-type``
     - constraints
     - ``LVCMOS25`` and ``LVCMOS33`` swap, ``LVDS`` becomes ``LVCMOS25``
     - pin check
   * - ``lpf-locate``
     - constraints
     - the site's ball number gains one
     - pin check
   * - ``unit-target``
     - ``flow/units.tsv``
     - an out-of-context target loses 1 MHz
     - unit target check
   * - ``flow-setting``
     - ``Makefile``
     - device, package, speed grade, ``-nowidelut`` or placer changes
     - flow settings test

``python3 flow/faults.py run`` copies the tree into ``build/faults/`` once per row,
plants the fault and runs the catching check through the runner, and runs each catching
check once on an unchanged copy. It fails unless every baseline passes and every fault is
caught. A row's line is found by its fingerprint, in its own file or in any other file of
its kind, and otherwise by the closest line the operator applies to, so a renamed, moved or
lightly rewritten line keeps its fault. A row whose line is gone fails the run until the row
is settled. A row leaves the table only if its line no longer builds or its logic was
deleted. A fault shown to be equivalent stays listed with ``equivalent`` and its reason in
the status column, and another row is drawn. A row whose fault the check misses stays
active, so the run fails until the testbench catches it. Each result line gives the closing
``N passed, M failed`` line of the check's log where there is one, which tells a failing
test from a build error.

The table holds these rows. The RTL rows were drawn with seeds 4 and 5, and one run of
every row caught each fault:

.. list-table::
   :header-rows: 1

   * - Row
     - Fault
     - Caught by
     - Closing count
   * - F1, F2
     - a ball number moved, an I/O standard swapped
     - ``pins``
     -
   * - F4
     - static placer replaced by heap
     - ``tests/test_flow_settings.py``
     -
   * - F5
     - the read DMA never sets a record's valid bit
     - ``bench-egress``
     - 32 passed, 6 failed
   * - F6
     - the framer's underrun flag never sets
     - ``bench-framer``
     - 39 passed, 1 failed
   * - F7
     - the async FIFO's reset handshake never arms
     - ``bench-ingress``
     - 3 passed, 8 failed
   * - F8
     - the builder's counter block moves up one address
     - ``bench-builder``
     - 119,595 passed, 1 failed
   * - F9
     - the reorder engine's resynchronized test inverted
     - ``bench-reorder``
     - 23 passed, 42 failed
   * - F10
     - the SRAM read-data FIFO and its credit grow to 32 entries
     - ``bench-sram``
     - 13 passed, 1 failed

F10 passed the SRAM testbench at first, because nothing held the read data back long enough
to count the credit. The testbench now holds ``rdata_ready`` low, checks that exactly 16
reads are accepted, which is the read-data FIFO's depth in the specification, and then
checks that all of them are delivered in order.

Release runs
------------

``make full`` runs everything a release needs from a clean checkout, and continues past a
failing step so that every result is seen:

* place and route on the committed seed (2) and three others (1, 3 and 4) side by side,
  one core each, with the timing table of all four. The committed seed must meet every
  clock, hold too, and so must at least one of the others.
* the margin judgement (``full-margin``): every clock of every seed must have at least 0.3 ns
  of setup slack with hold met, and a table gives each clock's slack on each seed. The margin
  lets the next change land without a new closure campaign, since a placement moves a path by
  a few tenths of a nanosecond.
* the pin check, the out-of-context target check and the clock crossing check on the
  routed design,
* the full-rate Verilator runs, line coverage of the top-level testbench and its smoke test
  on the synthesized netlist (``make -C tb``),
* a short four-state run in Icarus,
* ``ecppack`` of the committed seed.

``make model`` runs the protocol models in ``formal/`` and is not part of CI.
