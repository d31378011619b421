# SRAM controller unit checks: make (Verilator smoke test), icarus, planted, planted-skew, stale, lint, ooc
BUILD ?= ../../build/sram
RTL := ../../rtl/sync_bit.sv ../../rtl/common/afifo.sv ../../rtl/common/sync_word.sv $(addprefix ../../rtl/sram/,sram_port.sv sram_bank.sv sram_ooc.sv)
TB := ../prims/ODDRX1F.sv zbt_model.sv tb_sram.sv

.PHONY: all verilator icarus planted planted-skew stale lint ooc

all: verilator

verilator:
	verilator --binary --timing -j 2 -Wno-fatal --timescale 1ns/1ps --top-module tb_sram \
		-Mdir $(BUILD)/obj_tb $(RTL) $(TB)
	$(BUILD)/obj_tb/Vtb_sram | tee $(BUILD)/tb_sram.log
	grep -q ' 0 failed' $(BUILD)/tb_sram.log

icarus:
	mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/tb_sram.vvp -s tb_sram $(RTL) $(TB)
	vvp -n $(BUILD)/tb_sram.vvp | tee $(BUILD)/tb_sram_icarus.log
	grep -q ' 0 failed' $(BUILD)/tb_sram_icarus.log

# A flow-through model answers a cycle early: the bench must fail on it.
planted:
	verilator --binary --timing -j 2 -Wno-fatal --timescale 1ns/1ps --top-module tb_sram -GMODEL_PIPELINE=1 \
		-Mdir $(BUILD)/obj_planted $(RTL) $(TB)
	$(BUILD)/obj_planted/Vtb_sram | tee $(BUILD)/tb_sram_planted.log
	! grep -q ' 0 failed' $(BUILD)/tb_sram_planted.log

# A word from before an SRAM flush is forced onto the read-data port: the bench must fail on it.
# The forced word also overfills the port's read-data FIFO, whose assertion must not end the run.
# The forced word also overfills the port's read-data FIFO, whose assertion must not end the run.
stale: verilator
	$(BUILD)/obj_tb/Vtb_sram +plant_stale_read +verilator+error+limit+100 | tee $(BUILD)/tb_sram_stale.log
	grep -q '^FAIL 1 read words with no request outstanding' $(BUILD)/tb_sram_stale.log
	! grep -q ' 0 failed' $(BUILD)/tb_sram_stale.log

# Bank B's pins compared a cycle late: the lockstep check must fail.
planted-skew:
	verilator --binary --timing -j 2 -Wno-fatal --timescale 1ns/1ps --top-module tb_sram -GPLANT_SKEW=1 \
		-Mdir $(BUILD)/obj_skew $(RTL) $(TB)
	$(BUILD)/obj_skew/Vtb_sram | tee $(BUILD)/tb_sram_skew.log
	grep -q '^FAIL banks in lockstep' $(BUILD)/tb_sram_skew.log

# The RTL is linted against the vendor black boxes, because the primitive models are behavioural.
lint:
	verilator --lint-only -Wall --top-module sram_ooc $(RTL) ../framer/lint.vlt $$(yosys-config --datdir)/ecp5/cells_bb.v

# Out-of-context place and route at a third above the clock rates, through the common flow
SEEDS ?= 1 2 3
ooc:
	for seed in $(SEEDS); do $(MAKE) -C ../.. ooc UNIT=sram SEED=$$seed || exit 1; done
