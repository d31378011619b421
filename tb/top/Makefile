# Top-level testbench of rphy_top
#
#   make run            short scenarios of ci.list, ends with "N passed, N failed"
#   make full-rate      long scenarios at 2.8 Gb/s, with the rate each channel delivered
#   make coverage       line coverage of rtl/ over ci.list, fails below 90%
#   make icarus         one short scenario in Icarus, four-state, fails on an unknown control output
#   make icarus-bad     the four-state check must fail on a forced unknown
#   make xcheck         four-state control outputs and MISO release in Icarus, clocks and SPI only
#   make xcheck-miso-bad   the same with MISO driven while CS_n is high, must fail
#   make netlist-smoke NETLIST=path   the smoke scenario on a synthesized netlist
#   make cases          the generated scenarios (smoke, quiet and full rate)
#   make clocks         the clock generator on the primitive models
#   make phy            the PHY model against the image's RGMII receiver and PAUSE transmitter
#   make spi            the SPI host against the image's register port and global registers
#   make planted        the bench must fail on a doctored expectation
#   make planted-monitor   the bench built with the latency monitor's old clearing read of word 6

ROOT    := $(abspath ../..)
BUILD   := $(ROOT)/build/tb/top
JOBS    ?= 4
SEED    ?= 1
SMOKE   ?= $(BUILD)/cases/smoke_short.scn
TIMEOUT ?= 900

PRIMS   := $(wildcard $(ROOT)/tb/prims/*.sv)
MODELS  := $(ROOT)/tb/sram/zbt_model.sv $(ROOT)/tb/framer/asic_model_pkg.sv $(ROOT)/tb/framer/asic_model.sv
BENCH   := $(ROOT)/tb/top/rgmii_phy.sv $(ROOT)/tb/top/spi_host.sv $(ROOT)/tb/top/tb_top.sv
RTL     := $(addprefix $(ROOT)/,$(shell cat $(ROOT)/rtl/files.f))

PROBE   := +define+RELEASE_SCOPE=tb_top.dut.core.reorder +define+SRAM_SCOPE=tb_top.dut.core.sram \
           +define+BUS_SCOPE=tb_top.dut.core.spi

VERILATOR_FLAGS := --binary --timing -j 2 --timescale 1ns/1ps --top-module tb_top \
                   -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN \
                   --x-assign unique --x-initial unique -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1" $(PROBE)

.PHONY: all build run full-rate coverage icarus icarus-bad xcheck xcheck-bad xcheck-miso-bad netlist-smoke clocks phy spi planted \
        planted-monitor cases clean

all: run

$(BUILD)/obj/Vtb_top: $(RTL) $(PRIMS) $(MODELS) $(BENCH) $(ROOT)/rtl/files.f
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/obj $(RTL) $(PRIMS) $(MODELS) $(BENCH) > $(BUILD)/build.log 2>&1 \
		|| (tail -40 $(BUILD)/build.log; exit 1)

build: $(BUILD)/obj/Vtb_top

run: $(BUILD)/obj/Vtb_top
	python3 run.py --sim $(BUILD)/obj/Vtb_top --out $(BUILD)/runs --jobs $(JOBS) --seed $(SEED) \
		--timeout $(TIMEOUT) --list ci.list

# The long scenarios are generated here, with the model's scenario builder, and never committed.
FULL    := full_rate_2g8 full_rate_burst full_rate_2g8_70 full_rate_burst_70

# Each channel must deliver 1.4 Gb/s of frame bytes, less 1.5%: the PSP segment headers take 0.2%
# of the payload, and the rate is taken between the first and last codeword, about 1% longer than
# the 2 ms of traffic.
RATE_MIN ?= 1.38

full-rate: $(BUILD)/obj/Vtb_top $(BUILD)/cases/smoke_short.scn
	python3 run.py --sim $(BUILD)/obj/Vtb_top --out $(BUILD)/full --jobs $(JOBS) --seed $(SEED) --rate \
		--timeout 36000 $(foreach case,$(FULL),"$(BUILD)/cases/$(case).scn +bus_config")
	for case in $(FULL); do \
		awk -v least=$(RATE_MIN) -v name=$$case '{ for (i = 1; i < NF; i++) if ($$(i + 1) == "Gb/s") { n++; if ($$i + 0 < least) low++ } } \
			END { if (n != 2 || low) { print "FAIL " name ": a channel below " least " Gb/s or without a rate"; exit 1 } \
			print "rate " name ": " $$0 }' $(BUILD)/full/$$case/rate.log || exit 1; \
	done

# coverage
$(BUILD)/cov/Vtb_top: $(RTL) $(PRIMS) $(MODELS) $(BENCH) $(ROOT)/rtl/files.f
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --coverage-line -Mdir $(BUILD)/cov $(RTL) $(PRIMS) $(MODELS) $(BENCH) \
		> $(BUILD)/build_cov.log 2>&1 || (tail -40 $(BUILD)/build_cov.log; exit 1)

coverage: $(BUILD)/cov/Vtb_top
	rm -rf $(BUILD)/coverage
	-python3 run.py --sim $(BUILD)/cov/Vtb_top --out $(BUILD)/coverage --jobs $(JOBS) --seed $(SEED) \
		--timeout $(TIMEOUT) --list ci.list
	python3 coverage.py --root $(ROOT) --build $(BUILD)/coverage --target 90

# four-state run
$(BUILD)/icarus/tb_top.vvp: $(RTL) $(PRIMS) $(MODELS) $(BENCH) $(ROOT)/rtl/files.f
	mkdir -p $(BUILD)/icarus
	iverilog -g2012 -DFOUR_STATE $(subst +define+,-D,$(PROBE)) -s tb_top -o $@ $(RTL) $(PRIMS) $(MODELS) $(BENCH)

$(BUILD)/cases/smoke_short.scn: cases.py
	python3 cases.py $(BUILD)/cases

cases: $(BUILD)/cases/smoke_short.scn

# Control outputs must be known from 30 us after the board reset on, with only the clocks running,
# and MISO released whenever CS_n is high, over three read frames of ID.
xcheck: $(BUILD)/xcheck/tb_xcheck.vvp
	vvp -n $< | tee $(BUILD)/xcheck/xcheck.log
	grep -q '^2 passed, 0 failed' $(BUILD)/xcheck/xcheck.log

xcheck-bad: $(BUILD)/xcheck/tb_xcheck.vvp
	vvp -n $< +plant_unknown | tee $(BUILD)/xcheck/xcheck-bad.log; grep -q '^1 passed, 1 failed' $(BUILD)/xcheck/xcheck-bad.log

# MISO driven while CS_n is high, which the MISO check must fail on
xcheck-miso-bad: $(BUILD)/xcheck/tb_xcheck.vvp
	vvp -n $< +plant_miso_driven | tee $(BUILD)/xcheck/xcheck-miso-bad.log
	grep -q '^2 passed, 0 failed' $(BUILD)/xcheck/xcheck-miso-bad.log

$(BUILD)/xcheck/tb_xcheck.vvp: $(RTL) $(PRIMS) $(ROOT)/tb/top/spi_host.sv $(ROOT)/tb/top/tb_xcheck.sv $(ROOT)/rtl/files.f
	mkdir -p $(BUILD)/xcheck
	iverilog -g2012 -s tb_xcheck -o $@ $(RTL) $(PRIMS) $(ROOT)/tb/top/spi_host.sv $(ROOT)/tb/top/tb_xcheck.sv

icarus: $(BUILD)/icarus/tb_top.vvp $(BUILD)/cases/smoke_short.scn
	python3 run.py --icarus --sim "vvp -n $(BUILD)/icarus/tb_top.vvp" --out $(BUILD)/icarus/runs --jobs 1 \
		--timeout 7200 $(SMOKE)

# the same bench with one LED forced unknown must fail on that LED
icarus-bad: $(BUILD)/icarus/tb_top.vvp $(BUILD)/cases/smoke_short.scn
	rm -rf $(BUILD)/icarus/planted
	python3 run.py --icarus --sim "vvp -n $(BUILD)/icarus/tb_top.vvp" --out $(BUILD)/icarus/planted --jobs 1 \
		--timeout 1800 "$(BUILD)/cases/quiet_short.scn +bus_config +plant_unknown" | tee $(BUILD)/icarus/planted.log
	grep -q '^0 passed, 1 failed' $(BUILD)/icarus/planted.log
	grep -q 'ERROR at .*unknown control output: .* led x' $(BUILD)/icarus/planted/quiet_short/bench.log

# synthesized netlist, on the installed Yosys's cell models, the primitive models and the bench's own I/O cell
netlist-smoke: $(BUILD)/cases/smoke_short.scn
	test -n "$(NETLIST)" || (echo "FAIL set NETLIST to the synth_ecp5 netlist, JSON or Verilog"; exit 1)
	test -f "$(NETLIST)" || (echo "FAIL no netlist $(NETLIST)"; exit 1)
	python3 netlist.py --netlist $(abspath $(NETLIST)) --build $(BUILD)/netlist --root $(ROOT)
	python3 run.py --sim $(BUILD)/netlist/obj/Vtb_top --out $(BUILD)/netlist/runs --jobs 1 --seed $(SEED) \
		--timeout 7200 $(SMOKE)

clocks:
	mkdir -p $(BUILD)/clocks
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_clocks \
		-Mdir $(BUILD)/clocks/obj $(ROOT)/rtl/sync_bit.sv $(ROOT)/rtl/reset_sync.sv $(ROOT)/rtl/clock_gen.sv \
		$(PRIMS) tb_clocks.sv > $(BUILD)/clocks/build.log 2>&1 || (tail -40 $(BUILD)/clocks/build.log; exit 1)
	$(BUILD)/clocks/obj/Vtb_clocks | tee $(BUILD)/clocks/run.log
	grep -q ' 0 failed' $(BUILD)/clocks/run.log
	iverilog -g2012 -s tb_clocks -o $(BUILD)/clocks/tb_clocks.vvp $(ROOT)/rtl/sync_bit.sv $(ROOT)/rtl/reset_sync.sv \
		$(ROOT)/rtl/clock_gen.sv $(PRIMS) tb_clocks.sv
	vvp -n $(BUILD)/clocks/tb_clocks.vvp | tee $(BUILD)/clocks/run_icarus.log
	grep -q ' 0 failed' $(BUILD)/clocks/run_icarus.log

phy:
	mkdir -p $(BUILD)/phy
	python3 prepare.py $(ROOT)/tests/cases/split_frames.scn $(BUILD)/phy
	verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
		--top-module tb_phy -Mdir $(BUILD)/phy/obj $(ROOT)/rtl/sync_bit.sv $(ROOT)/rtl/common/sync_word.sv $(ROOT)/rtl/ingress/ingress_pkg.sv \
		$(ROOT)/rtl/ingress/rgmii_rx.sv $(ROOT)/rtl/ingress/rgmii_tx.sv $(PRIMS) rgmii_phy.sv tb_phy.sv \
		> $(BUILD)/phy/build.log 2>&1 || (tail -40 $(BUILD)/phy/build.log; exit 1)
	cd $(BUILD)/phy && ./obj/Vtb_phy +pause_allowed | tee run.log
	grep -q ' 0 failed' $(BUILD)/phy/run.log
	python3 phy_check.py $(BUILD)/phy/bench.link0.hex $(BUILD)/phy/received.txt

spi:
	mkdir -p $(BUILD)/spi
	verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
		--top-module tb_spi -Mdir $(BUILD)/spi/obj $(ROOT)/rtl/regs/spi_port.sv $(ROOT)/rtl/regs/global_regs.sv \
		spi_host.sv tb_spi.sv > $(BUILD)/spi/build.log 2>&1 || (tail -40 $(BUILD)/spi/build.log; exit 1)
	$(BUILD)/spi/obj/Vtb_spi | tee $(BUILD)/spi/run.log
	grep -q ' 0 failed' $(BUILD)/spi/run.log
	iverilog -g2012 -s tb_spi -o $(BUILD)/spi/tb_spi.vvp $(ROOT)/rtl/regs/spi_port.sv $(ROOT)/rtl/regs/global_regs.sv \
		spi_host.sv tb_spi.sv
	vvp -n $(BUILD)/spi/tb_spi.vvp | tee $(BUILD)/spi/run_icarus.log
	grep -q ' 0 failed' $(BUILD)/spi/run_icarus.log

planted: $(BUILD)/obj/Vtb_top $(BUILD)/cases/smoke_short.scn
	python3 planted.py --sim $(BUILD)/obj/Vtb_top --out $(BUILD)/planted --seed $(SEED) $(SMOKE)

# The copy makes a read of an entry's word 6 clear the entry again, as the SPI port's read past the
# end of a frame did to every read of words 0 to 5. latency_monitor_reads must fail on it.
PLANTED_MONITOR := $(BUILD)/planted-monitor
MONITOR_RTL     := $(ROOT)/rtl/monitor/latency_monitor.sv

$(PLANTED_MONITOR)/latency_monitor.sv: $(MONITOR_RTL)
	mkdir -p $(@D)
	sed -e "s/(bus_word == 3'd0 ||/(bus_word == 3'd0 || bus_word == 3'd6 ||/" \
	    -e "s/if (entry_clear)$$/if (entry_clear || bus_word == 3'd6)/" $< > $@.new
	test "$$(diff $< $@.new | grep -c '^>')" = 2 || (echo "FAIL the clearing read could not be planted"; exit 1)
	mv $@.new $@

$(PLANTED_MONITOR)/obj/Vtb_top: $(PLANTED_MONITOR)/latency_monitor.sv $(RTL) $(PRIMS) $(MODELS) $(BENCH) $(ROOT)/rtl/files.f
	verilator $(VERILATOR_FLAGS) -Mdir $(PLANTED_MONITOR)/obj $(filter-out $(MONITOR_RTL),$(RTL)) $< $(PRIMS) \
		$(MODELS) $(BENCH) > $(PLANTED_MONITOR)/build.log 2>&1 || (tail -40 $(PLANTED_MONITOR)/build.log; exit 1)

planted-monitor: $(PLANTED_MONITOR)/obj/Vtb_top

clean:
	rm -rf $(BUILD)
