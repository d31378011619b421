# Framer smoke bench: make sim, make sim-break and sim-break-enable (must fail), make icarus, make lint,
# and the far-reset bench: make far-reset, and make far-reset-plant (must fail one check)
ROOT  := ../..
BUILD := $(ROOT)/build/framer/tb
RTL   := $(ROOT)/rtl/rphy_pkg.sv $(ROOT)/rtl/framer/framer_pkg.sv $(ROOT)/rtl/sync_bit.sv \
         $(ROOT)/rtl/reset_sync.sv $(ROOT)/rtl/common/afifo.sv $(ROOT)/rtl/framer/framer_handshake.sv $(ROOT)/rtl/framer/framer_skid.sv \
         $(ROOT)/rtl/framer/framer_rx.sv $(ROOT)/rtl/framer/framer_timing.sv $(ROOT)/rtl/framer/framer_tx.sv \
         $(ROOT)/rtl/framer/framer_link.sv $(ROOT)/rtl/framer/framer_regs.sv $(ROOT)/rtl/framer/framer_phy.sv \
         $(ROOT)/rtl/framer/asic_framer.sv
TB    := $(addprefix $(ROOT)/tb/prims/,ODDRX2F.sv DELAYG.sv DP16KD.sv) asic_model_pkg.sv asic_model.sv tb_framer.sv

.PHONY: sim sim-break sim-break-enable icarus lint ooc far-reset far-reset-plant

$(BUILD)/Vtb_framer: $(RTL) $(TB)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 2 --top-module tb_framer --timescale 1ns/1ps -Wno-fatal -Wno-lint \
	  -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -Wno-TIMESCALEMOD --Mdir $(BUILD) -o Vtb_framer $(RTL) $(TB)

sim: $(BUILD)/Vtb_framer
	cd $(BUILD) && ./Vtb_framer | tee sim.log
	python3 check_log.py $(BUILD)/asic0.log
	grep -q " 0 failed" $(BUILD)/sim.log

sim-break: $(BUILD)/Vtb_framer
	cd $(BUILD) && ./Vtb_framer +break | tee sim_break.log
	! grep -q " 0 failed" $(BUILD)/sim_break.log

sim-break-enable: $(BUILD)/Vtb_framer
	cd $(BUILD) && ./Vtb_framer +break_enable | tee sim_break_enable.log
	! grep -q " 0 failed" $(BUILD)/sim_break_enable.log

# Each domain's reset alone, swept across the crossings, with the core's interrupt capture
FAR_RESET    := $(BUILD)/far_reset
FAR_RESET_TB := $(addprefix $(ROOT)/tb/prims/,ODDRX2F.sv DELAYG.sv DP16KD.sv) $(ROOT)/rtl/regs/global_regs.sv \
                asic_model_pkg.sv asic_model.sv tb_far_reset.sv

$(FAR_RESET)/Vtb_far_reset: $(RTL) $(FAR_RESET_TB)
	mkdir -p $(FAR_RESET)
	verilator --binary --timing -j 2 --top-module tb_far_reset --timescale 1ns/1ps -Wno-fatal -Wno-lint \
	  -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD --Mdir $(FAR_RESET) -o Vtb_far_reset $(RTL) $(FAR_RESET_TB)

far-reset: $(FAR_RESET)/Vtb_far_reset
	cd $(FAR_RESET) && ./Vtb_far_reset | tee far_reset.log
	python3 check_log.py $(FAR_RESET)/far_reset_asic0.log
	grep -q " 0 failed" $(FAR_RESET)/far_reset.log

# The same bench on a handshake whose source reads the acknowledge without its synchronizer, so
# the next word comes before a kept one is passed on. It must fail on exactly that check.
FAR_PLANT     := $(BUILD)/far_reset_plant
FAR_PLANT_RTL := $(subst $(ROOT)/rtl/framer/framer_handshake.sv,$(FAR_PLANT)/framer_handshake.sv,$(RTL))

$(FAR_PLANT)/Vtb_far_reset: $(RTL) $(FAR_RESET_TB)
	mkdir -p $(FAR_PLANT)
	perl -0pe 's/sync_bit acknowledge_sync \(.*?\);/assign acknowledge_seen = acknowledge;/s' \
	  $(ROOT)/rtl/framer/framer_handshake.sv > $(FAR_PLANT)/framer_handshake.sv
	grep -q 'assign acknowledge_seen = acknowledge;' $(FAR_PLANT)/framer_handshake.sv
	verilator --binary --timing -j 2 --top-module tb_far_reset --timescale 1ns/1ps -Wno-fatal -Wno-lint \
	  -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD --Mdir $(FAR_PLANT) -o Vtb_far_reset $(FAR_PLANT_RTL) $(FAR_RESET_TB)

far-reset-plant: $(FAR_PLANT)/Vtb_far_reset
	cd $(FAR_PLANT) && ./Vtb_far_reset | tee far_reset.log
	grep -q '^FAIL no kept word replaced before it was passed on ([1-9]' $(FAR_PLANT)/far_reset.log

icarus: $(RTL) $(TB)
	mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/tb_framer.vvp -s tb_framer $(RTL) $(TB)
	cd $(BUILD) && vvp -n tb_framer.vvp | tee icarus.log
	grep -q " 0 failed" $(BUILD)/icarus.log

# The vendor black boxes stand in for the I/O primitives, and the shared package
# is left out of the unused-parameter check because other units use its sizes.
lint:
	verilator --lint-only -Wall --top-module asic_framer -Wno-UNUSEDPARAM lint.vlt $(RTL) \
	  $$(yosys-config --datdir)/ecp5/cells_bb.v $(ROOT)/flow/ecp5_cells.v

# Out-of-context timing: the I/O gearing is replaced by ooc_phy_stub.sv, because no
# I/O cell exists out of context. SEEDS runs side by side, one thread each.
SEEDS ?= 1 2
OOC   := $(BUILD)/../ooc
OOC_RTL := $(filter-out %/framer_phy.sv,$(RTL)) ooc_phy_stub.sv

ooc:
	mkdir -p $(OOC)
	TMPDIR=/tmp yosys -q -l $(OOC)/synth.log -p "read_slang --empty-blackboxes \
	  $$(yosys-config --datdir)/ecp5/cells_bb.v $(ROOT)/flow/ecp5_cells.v $(OOC_RTL) --top asic_framer; \
	  synth_ecp5 -nowidelut -top asic_framer -json $(OOC)/asic_framer.json"
	for s in $(SEEDS); do \
	  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
	    --json $(OOC)/asic_framer.json --pre-pack ooc_clocks.py --seed $$s --threads 1 \
	    --report $(OOC)/report$$s.json > $(OOC)/pnr$$s.log 2>&1 & \
	done; wait
	grep -H "Max frequency" $(OOC)/pnr*.log
