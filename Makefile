# Build and check flow of the codeword builder image, LFE5U-85F-7 in CABGA554

TOP   ?= rphy_top
FILES ?= rtl/files.f
LPF   ?= constraints/rphy.lpf
OUT   ?= build
UNIT  ?=

# Yosys's ABC hangs on a long TMPDIR
export TMPDIR := /tmp

KEY    := python3 flow/key.py
CELLS  := $(shell yosys-config --datdir 2>/dev/null)/ecp5/cells_bb.v flow/ecp5_cells.v
YOSYS_VERSION   := $(shell yosys -V 2>/dev/null)
NEXTPNR_VERSION := $(shell nextpnr-ecp5 --version 2>&1 | head -1)

# synthesis
SYNTH_OPTIONS := -nowidelut
read_design = read_slang --empty-blackboxes $(CELLS) -f $(1) --top $(2)
# A register meant for an I/O cell keeps its own flip-flop: opt_merge would otherwise join
# registers with equal inputs (every output enable of a bus, say), and the merged one no
# longer fits in one pin's I/O logic.
KEEP_IO_REGISTERS := proc; setattr -set keep 1 a:syn_useioff %ci1 t:$$dff t:$$adff t:$$sdff %u %u %i;
synth_script = $(call read_design,$(1),$(2)); $(KEEP_IO_REGISTERS) $(4) synth_ecp5 $(SYNTH_OPTIONS) -top $(2) -json $(3)/synth.json; tee -q -o $(3)/stat.json stat -json -top $(2)
SYNTH_KEY := $(shell $(KEY) @$(FILES) $(CELLS) '=$(TOP)' '=$(value synth_script)' '=$(KEEP_IO_REGISTERS)' '=$(SYNTH_OPTIONS)' '=$(YOSYS_VERSION)')
SYNTH_DIR := $(OUT)/synth/$(SYNTH_KEY)

# packing, placement and routing
DEVICE      := --85k --package CABGA554 --speed 7
PLACER      := --placer static
# router1 left 58,000 arcs congested after 33 minutes on the full device; router2 is used instead.
# Its timing-driven ripup reroutes critical arcs that congestion sent round a detour: on run 26's
# netlist it took seed 4 from 0.018 ns short to met, and seed 1 from three misses to one (run 27).
ROUTER      := --router router2 --tmg-ripup
# Seed 1 was the committed seed up to run 27, which met every clock on seeds 2, 3 and 4 and missed
# sram_clk by 0.023 ns on seed 1.
SEED        := 2
OTHER_SEEDS := 1 3 4
FLOORPLAN   := flow/floorplan.py
PACK_KEY := $(shell $(KEY) '=$(SYNTH_KEY)' $(LPF) '=$(DEVICE)' '=$(NEXTPNR_VERSION)')
PACK_DIR := $(OUT)/pack/$(PACK_KEY)
PNR_KEY  := $(shell $(KEY) '=$(SYNTH_KEY)' $(LPF) $(FLOORPLAN) '=$(DEVICE) $(PLACER) $(ROUTER)' '=$(NEXTPNR_VERSION)')
PNR_BASE := $(OUT)/pnr/$(PNR_KEY)
CLOCK_PLAN := doc/clock_reset_plan.rst
TIMING    = python3 flow/timing_report.py --spec $(CLOCK_PLAN) --netlist $(SYNTH_DIR)/synth.json --top $(TOP)

.PHONY: lint test synth depth pack pins clock-table crossings structures resets channels units pnr ooc full model bitstream
.PHONY: frozen regions
.PHONY: full-pnr full-margin full-checks full-rate full-coverage full-netlist full-icarus full-cases full-seeds full-bitstream

lint:
	python3 flow/lint.py --files $(FILES) --top $(TOP) --cells '$(CELLS)' --waivers flow/lint_waivers.txt

test:
	python3 tests/run.py $(if $(JOBS),--jobs $(JOBS))

synth: $(SYNTH_DIR)/done
	python3 flow/utilization.py --stat $(SYNTH_DIR)/stat.json --top $(TOP)

$(SYNTH_DIR)/done:
	test -s $(FILES)
	mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log -p '$(call synth_script,$(FILES),$(TOP),$(@D))'
	touch $@

# deepest register-to-register logic, since nextpnr names no path before routing
depth: $(SYNTH_DIR)/done
	python3 flow/logic_depth.py --netlist $(SYNTH_DIR)/synth.json --top $(TOP) --count 40

# Pack only: reads the netlist and constraints, places the I/O on their sites and packs
# logic, RAM, PLL and gearing cells for the device, without placement or routing.
pack: $(PACK_DIR)/done
	python3 flow/utilization.py --report $(PACK_DIR)/report.json
	python3 flow/check_pack.py $(PACK_DIR)/pack.log

$(PACK_DIR)/done: | $(SYNTH_DIR)/done
	mkdir -p $(@D)
	nextpnr-ecp5 $(DEVICE) --threads 1 --json $(SYNTH_DIR)/synth.json --lpf $(LPF) --pack-only \
	    --report $(@D)/report.json -l $(@D)/pack.log -q
	touch $@

pins:
	python3 flow/pin_check.py --lpf $(LPF)

# the constraint file's clock frequencies against the specification's clock plan
clock-table:
	python3 flow/clock_table.py --spec $(CLOCK_PLAN) --lpf $(LPF)

crossings: $(SYNTH_DIR)/done
	python3 flow/check_crossings.py --netlist $(SYNTH_DIR)/synth.json

# every crossing built from its structure, with the counts and bounds of the crossing list
structures: $(SYNTH_DIR)/done
	python3 flow/check_structures.py --netlist $(SYNTH_DIR)/synth.json --doc doc/spec/crossings.rst --lpf $(LPF)

# planted crossings that the structure check must refuse, each synthesized on its own
define plant_structure
	mkdir -p $(1)
	yosys -q -l $(1)/yosys.log -p 'read_slang --empty-blackboxes $(CELLS) $(2) --top $(3); proc; \
	    synth_ecp5 $(SYNTH_OPTIONS) -top $(3) -json $(1)/synth.json'
	python3 flow/check_structures.py --netlist $(1)/synth.json --top $(3)
endef

.PHONY: structures-planted structures-planted-lut structures-planted-load
# a time-base synchronizer written in place
structures-planted:
	$(call plant_structure,$(OUT)/structures-planted,rtl/sync_bit.sv tests/cases/bad/structures_in_place.sv,planted_crossing)

# an inverter ahead of the first stage, in a copy of sync_bit that keeps its file name
structures-planted-lut:
	mkdir -p $(OUT)/structures-lut/rtl
	sed 's/meta <= d;/meta <= ~d;/' rtl/sync_bit.sv > $(OUT)/structures-lut/rtl/sync_bit.sv
	! cmp -s rtl/sync_bit.sv $(OUT)/structures-lut/rtl/sync_bit.sv
	$(call plant_structure,$(OUT)/structures-lut,$(OUT)/structures-lut/rtl/sync_bit.sv tests/cases/bad/structures_pair.sv,planted_pair)

# a second register on the first stage of an unchanged sync_bit
structures-planted-load:
	$(call plant_structure,$(OUT)/structures-load,rtl/sync_bit.sv tests/cases/bad/structures_second_load.sv,planted_second_load)

# asynchronous clears asserted from another clock, against the registers of their domain that sample them
resets: $(SYNTH_DIR)/done
	python3 flow/check_resets.py --netlist $(SYNTH_DIR)/synth.json --doc doc/spec/crossings.rst

# event registers cleared from another clock and sampled by a register on its own domain's reset
RESETS_PLANTED := $(OUT)/resets-planted
.PHONY: resets-planted
resets-planted:
	mkdir -p $(RESETS_PLANTED)
	yosys -q -l $(RESETS_PLANTED)/yosys.log -p 'read_slang --empty-blackboxes $(CELLS) rtl/reset_sync.sv tests/cases/bad/resets_event_clear.sv --top planted_event_clear; proc; synth_ecp5 $(SYNTH_OPTIONS) -top planted_event_clear -json $(RESETS_PLANTED)/synth.json'
	python3 flow/check_resets.py --netlist $(RESETS_PLANTED)/synth.json --top planted_event_clear

# Gray registers that cross, at most one bit changed per clock, proved by k-induction
# $(1) folder to run sby in, $(2) folder of the runs, $(3) tasks
define prove_gray
	rm -rf $(2); mkdir -p $(2)
	@passed=0; failed=0; \
	for task in $(3); do \
	    (cd $(1) && timeout 600 sby -f -d $(abspath $(2))/$$task formal/gray.sby $$task) > $(2)/$$task.log 2>&1; \
	    status=$$?; \
	    if [ $$status = 0 ] && grep -q 'successful proof by k-induction' $(2)/$$task.log; then \
	        echo "$$task: proved by k-induction"; passed=$$((passed + 1)); \
	    else \
	        grep -E 'summary: +(engine_0 .* returned|failed assertion)' $(2)/$$task.log; \
	        echo "$$task: FAIL, sby status $$status"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed = 0
endef

GRAY_TASKS := fifo_link fifo_framer fifo_sram retired time_base
.PHONY: gray gray-planted gray-planted-echo
gray:
	$(call prove_gray,.,$(OUT)/gray,$(GRAY_TASKS))

# the FIFO and time base proofs on copies whose pointers and time base copy are plain binary counts
GRAY_PLANTED := $(OUT)/gray-planted
gray-planted:
	rm -rf $(GRAY_PLANTED)/tree; mkdir -p $(GRAY_PLANTED)/tree/rtl/common $(GRAY_PLANTED)/tree/rtl/regs
	sed 's/return value ^ (value >> 1);/return value;/' rtl/common/afifo.sv > $(GRAY_PLANTED)/tree/rtl/common/afifo.sv
	test $$(diff rtl/common/afifo.sv $(GRAY_PLANTED)/tree/rtl/common/afifo.sv | grep -c '^>') = 1
	sed 's/now_gray <= now_us ^ (now_us >> 1);/now_gray <= now_us;/' rtl/regs/timebase.sv > $(GRAY_PLANTED)/tree/rtl/regs/timebase.sv
	test $$(diff rtl/regs/timebase.sv $(GRAY_PLANTED)/tree/rtl/regs/timebase.sv | grep -c '^>') = 1
	ln -s $(CURDIR)/formal $(CURDIR)/flow $(GRAY_PLANTED)/tree/
	ln -s $(CURDIR)/rtl/reset_sync.sv $(GRAY_PLANTED)/tree/rtl/
	$(call prove_gray,$(GRAY_PLANTED)/tree,$(GRAY_PLANTED)/runs,fifo_link fifo_framer fifo_sram time_base)

# the handshake proofs on a copy of afifo whose echo loads the far phase in one step
GRAY_ECHO := $(OUT)/gray-planted-echo
gray-planted-echo:
	rm -rf $(GRAY_ECHO)/tree; mkdir -p $(GRAY_ECHO)/tree/rtl/common
	sed 's/echo_count <= {echo_count\[0\], !echo_count\[1\]};/echo_count <= far_phase_sync2;/' rtl/common/afifo.sv \
	    > $(GRAY_ECHO)/tree/rtl/common/afifo.sv
	test $$(diff rtl/common/afifo.sv $(GRAY_ECHO)/tree/rtl/common/afifo.sv | grep -c '^>') = 1
	ln -s $(CURDIR)/formal $(CURDIR)/flow $(GRAY_ECHO)/tree/
	$(call prove_gray,$(GRAY_ECHO)/tree,$(GRAY_ECHO)/runs,fifo_link fifo_framer)

# no net of one channel's builder, framer or profile buffer reaching the other channel's
channels: $(SYNTH_DIR)/done
	python3 flow/check_channels.py --netlist $(SYNTH_DIR)/synth.json --files $(FILES) $(CHANNEL_CHECK)

units:
	python3 flow/ooc.py check --lpf $(LPF)

# pins, clocks and floorplan tables against release 1.0's digests
frozen:
	python3 flow/frozen.py --lpf $(LPF) --floorplan $(FLOORPLAN)

# what each floorplan region holds, against release 1.0's netlist
# REGION_RENAME=OLD=NEW renames cells and instances before the check, as a planted fault
regions: $(SYNTH_DIR)/done
	python3 flow/region_content.py --netlist $(SYNTH_DIR)/synth.json --floorplan $(FLOORPLAN) \
	    $(foreach rename,$(REGION_RENAME),--rename '$(rename)')

# One folder per seed. nextpnr's exit status is kept, so a run that misses timing
# is reported again without routing it again.
pnr: $(PNR_BASE)-seed$(SEED)/status
	$(TIMING) --run $(PNR_BASE)-seed$(SEED)

# The static placer's strict legalisation retries without a limit when a region has no site left
# for a cell pair (run 28), so a seed that has not finished after this long is stopped, and its
# status 124 reports it as not met.
PNR_TIMEOUT := 110m

$(PNR_BASE)-seed%/status: | $(SYNTH_DIR)/done
	mkdir -p $(@D)
	timeout $(PNR_TIMEOUT) nextpnr-ecp5 $(DEVICE) $(PLACER) $(ROUTER) --seed $* --threads 1 --json $(SYNTH_DIR)/synth.json --lpf $(LPF) \
	    --pre-place $(FLOORPLAN) --report $(@D)/report.json --detailed-timing-report --textcfg $(@D)/top.config --write $(@D)/routed.json \
	    -l $(@D)/pnr.log -q; echo $$? > $(@D)/status.new
	mv $(@D)/status.new $@

# out of context
# A unit has no I/O cells, so its I/O registers are placed and timed as fabric flip-flops, and
# its ODDRX1F cells, which nextpnr allows only in front of a pad, are removed after synthesis.
OOC_SYNTH   := attrmap -remove syn_useioff;
OOC_NETLIST := delete t:ODDRX1F;

ifneq ($(UNIT),)
OOC_TOP    := $(shell python3 flow/ooc.py top $(UNIT))
OOC_CLOCKS := $(shell python3 flow/ooc.py clocks $(UNIT))
OOC_PLACE  := $(shell python3 flow/ooc.py place $(UNIT))
OOC_FILES  := $(shell python3 flow/ooc.py files $(UNIT) $(FILES))
OOC_KEY    := $(shell $(KEY) @$(FILES) $(OOC_FILES) $(OOC_PLACE) '=$(UNIT) $(OOC_TOP) $(OOC_CLOCKS)' '=$(value synth_script) $(OOC_SYNTH) $(OOC_NETLIST)' \
                  '=$(DEVICE) $(PLACER) $(SEED)' '=$(YOSYS_VERSION)' '=$(NEXTPNR_VERSION)')
OOC_DIR    := $(OUT)/ooc/$(UNIT)-$(OOC_KEY)
endif

ooc: $(OOC_DIR)/status
	python3 flow/timing_report.py $(addprefix --clock ,$(OOC_CLOCKS)) --run $(OOC_DIR)

$(OOC_DIR)/status:
	test -n "$(UNIT)" && test -n "$(OOC_TOP)"
	mkdir -p $(@D)
	python3 flow/ooc.py files $(UNIT) $(FILES) > $(@D)/files.f
	python3 flow/ooc.py prepack $(UNIT) > $(@D)/clocks.py
	yosys -q -l $(@D)/yosys.log -p '$(call synth_script,$(@D)/files.f,$(OOC_TOP),$(@D),$(OOC_SYNTH))'
	yosys -q -p 'read_json $(@D)/synth.json; $(OOC_NETLIST) write_json $(@D)/synth.json'
	python3 flow/utilization.py --stat $(@D)/stat.json --top $(OOC_TOP) --out-of-context
	nextpnr-ecp5 $(DEVICE) --out-of-context $(PLACER) --seed $(SEED) --threads 1 --json $(@D)/synth.json \
	    --pre-pack $(@D)/clocks.py $(if $(OOC_PLACE),--pre-place $(OOC_PLACE)) --report $(@D)/report.json \
	    --detailed-timing-report -l $(@D)/pnr.log -q; echo $$? > $(@D)/status.new
	mv $(@D)/status.new $@

# release runs
# Every stage runs in this checkout from an empty build folder, with the independent ones side by
# side. Once synthesis is done, the four seeds (one core each, in their own make), full rate and
# coverage (four simulations each), the two Icarus runs and the netlist smoke test fill the 15 cores.
FULL_JOBS := 8

full:
	$(MAKE) -k -j$(FULL_JOBS) full-pnr full-margin full-checks full-rate full-coverage full-netlist full-icarus full-bitstream

# The seeds are routed in a make of their own, so nothing else starts a second nextpnr on one of them
full-seeds: | $(SYNTH_DIR)/done
	$(MAKE) -j4 $(foreach seed,$(SEED) $(OTHER_SEEDS),$(PNR_BASE)-seed$(seed)/status)

full-pnr: full-seeds
	$(TIMING) $(foreach seed,$(SEED) $(OTHER_SEEDS),--run $(PNR_BASE)-seed$(seed))
	python3 flow/utilization.py --report $(PNR_BASE)-seed$(SEED)/report.json

# A release needs this much setup slack on every clock of every seed, so that the next change
# does not start a new closure campaign
MARGIN_NS := 0.3

full-margin: full-seeds
	$(TIMING) --margin $(MARGIN_NS) $(foreach seed,$(SEED) $(OTHER_SEEDS),--run $(PNR_BASE)-seed$(seed))

full-checks: full-seeds
	python3 flow/frozen.py --lpf $(LPF) --floorplan $(FLOORPLAN)
	python3 flow/region_content.py --netlist $(SYNTH_DIR)/synth.json --floorplan $(FLOORPLAN)
	python3 flow/pin_check.py --lpf $(LPF)
	python3 flow/ooc.py check --lpf $(LPF)
	python3 flow/check_crossings.py --netlist $(SYNTH_DIR)/synth.json --run $(PNR_BASE)-seed$(SEED)
	python3 flow/placement_png.py $(PNR_BASE)-seed$(SEED)/routed.json $(PNR_BASE)-seed$(SEED)/placement.png

# The scenarios that full rate, Icarus and the netlist test share are written once, before them
full-cases:
	$(MAKE) -C tb/top cases

full-rate: full-cases
	$(MAKE) -C tb/top full-rate

full-coverage:
	$(MAKE) -C tb/top coverage

full-netlist: full-cases | $(SYNTH_DIR)/done
	$(MAKE) -C tb/top netlist-smoke NETLIST=$(abspath $(SYNTH_DIR)/synth.json)

full-icarus: full-cases
	$(MAKE) -C tb/top icarus icarus-bad

full-bitstream: full-seeds
	$(MAKE) bitstream

bitstream: $(PNR_BASE)-seed$(SEED)/status
	$(TIMING) --run $(PNR_BASE)-seed$(SEED)
	ecppack --compress $(PNR_BASE)-seed$(SEED)/top.config $(PNR_BASE)-seed$(SEED)/rphy.bit
	@echo bitstream: $(PNR_BASE)-seed$(SEED)/rphy.bit

model:
	$(MAKE) -C formal
