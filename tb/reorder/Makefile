# Reorder engine smoke bench and out-of-context timing

ROOT  := $(abspath ../..)
BUILD ?= $(ROOT)/build/reorder
RTL   := $(ROOT)/rtl/reorder/reorder_pkg.sv $(ROOT)/rtl/reorder/reorder_engine.sv
SEED  ?= 1

.PHONY: all lint sim sim-icarus planted-floor ooc ooc-seeds clean

all: lint sim

lint: | $(BUILD)
	verilator --lint-only -Wall --top-module reorder_engine $(RTL)
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-PROCASSINIT -Wno-TIMESCALEMOD --timing --top-module reorder_tb $(RTL) reorder_tb.sv
	iverilog -g2012 -o $(BUILD)/lint.vvp $(RTL) reorder_tb.sv

CASES := $(sort $(wildcard $(ROOT)/tests/cases/reorder_*.txt))

sim: | $(BUILD)
	printf '%s\n' $(CASES) > $(BUILD)/reorder_cases.lst
	verilator --binary --timing -Wno-fatal -O2 --top-module reorder_tb -Mdir $(BUILD)/obj $(RTL) reorder_tb.sv -o reorder_tb
	cd $(BUILD) && obj/reorder_tb | tee sim.log
	grep -q ' 0 failed' $(BUILD)/sim.log

sim-icarus: | $(BUILD)
	printf '%s\n' $(CASES) > $(BUILD)/reorder_cases.lst
	iverilog -g2012 -o $(BUILD)/tb.vvp $(RTL) reorder_tb.sv
	cd $(BUILD) && vvp -n tb.vvp | tee sim_icarus.log
	grep -q ' 0 failed' $(BUILD)/sim_icarus.log

# The copy lands the floor write three cycles after W instead of one, in the cycle the next
# operation of the pseudowire reads it in M. The engine's own check must stop the run there.
PLANTED_FLOOR := $(BUILD)/planted-floor

planted-floor: | $(BUILD)
	mkdir -p $(PLANTED_FLOOR)
	sed -e 's/^  logic        floor_wb_v;$$/  logic        floor_wb_v, floor_x_v, floor_y_v;/' \
	    -e 's/^  logic \[5:0\]  floor_wb_pw;$$/  logic [5:0]  floor_wb_pw, floor_x_pw, floor_y_pw;/' \
	    -e 's/^  logic \[15:0\] floor_wb_data;$$/  logic [15:0] floor_wb_data, floor_x_data, floor_y_data;/' \
	    -e 's/^    floor_wb_v    <= op_w.v/    {floor_wb_v, floor_x_v} <= {floor_x_v, floor_y_v};\n    floor_y_v <= op_w.v/' \
	    -e 's/^    floor_wb_pw   <= op_w.pw;/    {floor_wb_pw, floor_x_pw, floor_y_pw} <= {floor_x_pw, floor_y_pw, op_w.pw};/' \
	    -e 's/^    floor_wb_data <= \(.*\);$$/    {floor_wb_data, floor_x_data, floor_y_data} <= {floor_x_data, floor_y_data, \1};/' \
	    $(ROOT)/rtl/reorder/reorder_engine.sv > $(PLANTED_FLOOR)/reorder_engine.sv
	test "$$(diff $(ROOT)/rtl/reorder/reorder_engine.sv $(PLANTED_FLOOR)/reorder_engine.sv | grep -c '^>')" = 7 \
	  || (echo "FAIL the late floor write could not be planted"; exit 1)
	printf '%s\n' $(CASES) > $(PLANTED_FLOOR)/reorder_cases.lst
	verilator --binary --timing -Wno-fatal -O2 --top-module reorder_tb -Mdir $(PLANTED_FLOOR)/obj \
	  $(ROOT)/rtl/reorder/reorder_pkg.sv $(PLANTED_FLOOR)/reorder_engine.sv reorder_tb.sv -o reorder_tb
	cd $(PLANTED_FLOOR) && ! obj/reorder_tb > sim.log 2>&1
	grep -q 'floor of pseudowire [0-9]* read in M before its write lands' $(PLANTED_FLOOR)/sim.log

ooc: $(BUILD)/pnr_$(SEED).json

# three seeds side by side: make -j3 -k ooc-seeds
SEEDS ?= 1 2 3
ooc-seeds: $(SEEDS:%=$(BUILD)/pnr_%.json)

$(BUILD)/reorder.json: $(RTL) | $(BUILD)
	cd $(BUILD) && TMPDIR=/tmp yosys -l synth.log -p 'read_slang $(RTL) --top reorder_engine; synth_ecp5 -nowidelut -top reorder_engine -json reorder.json'

# The static placer does not always converge on this unit, so a seed that
# runs past half an hour is stopped and fails. A timing miss fails too, after
# the report has been written.
$(BUILD)/pnr_%.json: $(BUILD)/reorder.json
	cd $(BUILD) && timeout 1800 nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
	  --seed $* --freq 100 --json reorder.json --log pnr_$*.log --report pnr_$*.json

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
