# Smoke testbench of the codeword builder
ROOT  := ../..
OUT   := $(ROOT)/build/builder/tb
RTL   := $(ROOT)/rtl/rphy_pkg.sv $(wildcard $(ROOT)/rtl/builder/*.sv)
SHORT := $(ROOT)/build/builder/bad-short
RISE  := $(ROOT)/build/builder/bad-threshold
STALE := $(ROOT)/build/builder/bad-stale

.PHONY: sim bad bad-short bad-threshold bad-stale icarus lint

$(OUT)/Vtb_builder: $(RTL) tb_builder.sv
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_builder \
	    -Mdir $(OUT) $(RTL) tb_builder.sv

sim: $(OUT)/Vtb_builder
	$(OUT)/Vtb_builder | tee $(OUT)/sim.log
	grep -q ' 0 failed' $(OUT)/sim.log

# must fail: the reference walk is given a map that differs from the one written
bad: $(OUT)/Vtb_builder
	$(OUT)/Vtb_builder +bad_map | tee $(OUT)/bad.log
	! grep -q ' 0 failed' $(OUT)/bad.log

# must fail on the short rule checks, and only on them: a copy of the RTL in which every shortened
# codeword stays short, whatever its span
$(SHORT)/Vtb_builder: $(RTL) tb_builder.sv
	mkdir -p $(SHORT)/rtl
	cp $(RTL) $(SHORT)/rtl/
	sed -i 's/^\( *span_long *<= *\){walk_span, 1.b0} >= 18.(threshold);/\11'"'"'b0;/' \
	    $(SHORT)/rtl/builder_scheduler.sv
	grep -q "span_long *<= *1'b0;" $(SHORT)/rtl/builder_scheduler.sv
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_builder \
	    -Mdir $(SHORT) $(addprefix $(SHORT)/rtl/, $(notdir $(RTL))) tb_builder.sv

bad-short: $(SHORT)/Vtb_builder
	$(SHORT)/Vtb_builder | tee $(SHORT)/sim.log
	grep -q '^FAIL.*long shortened' $(SHORT)/sim.log
	! grep '^FAIL' $(SHORT)/sim.log | grep -v 'short rule'
	! grep -q ' 0 failed' $(SHORT)/sim.log

# must fail on the threshold rise checks, and only on them: a copy of the RTL in which a rise of the
# fill threshold leaves every shortened codeword judged long still long
$(RISE)/Vtb_builder: $(RTL) tb_builder.sv
	mkdir -p $(RISE)/rtl
	cp $(RTL) $(RISE)/rtl/
	test $$(grep -c '^ *if (threshold_raised) long_span <= .0;$$' $(RISE)/rtl/builder_scheduler.sv) -eq 1
	sed -i '/^ *if (threshold_raised) long_span <= .0;$$/d' $(RISE)/rtl/builder_scheduler.sv
	! grep -q 'threshold_raised) long_span' $(RISE)/rtl/builder_scheduler.sv
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_builder \
	    -Mdir $(RISE) $(addprefix $(RISE)/rtl/, $(notdir $(RTL))) tb_builder.sv

bad-threshold: $(RISE)/Vtb_builder
	$(RISE)/Vtb_builder | tee $(RISE)/sim.log
	grep -q '^FAIL.*threshold rise: STATUS short' $(RISE)/sim.log
	! grep '^FAIL' $(RISE)/sim.log | grep -v 'threshold rise'
	! grep -q ' 0 failed' $(RISE)/sim.log

# must fail on the stuffed codeword check, and only on it: a copy of the RTL whose pick takes a
# partial winner chosen on flags from before the last walk, as before design review row R2
$(STALE)/Vtb_builder: $(RTL) tb_builder.sv
	mkdir -p $(STALE)/rtl
	cp $(RTL) $(STALE)/rtl/
	test $$(grep -c '^ *assign narrowed = ' $(STALE)/rtl/builder_scheduler.sv) -eq 1
	sed -i "s/^\( *assign narrowed = \).*;$$/\11'b0;/" $(STALE)/rtl/builder_scheduler.sv
	grep -q "assign narrowed = 1'b0;" $(STALE)/rtl/builder_scheduler.sv
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_builder \
	    -Mdir $(STALE) $(addprefix $(STALE)/rtl/, $(notdir $(RTL))) tb_builder.sv

bad-stale: $(STALE)/Vtb_builder
	$(STALE)/Vtb_builder | tee $(STALE)/sim.log
	grep -q '^FAIL.*stuffed codewords arrived with the held span' $(STALE)/sim.log
	! grep '^FAIL' $(STALE)/sim.log | grep -v 'stuffed codewords arrived with the held span'
	! grep -q ' 0 failed' $(STALE)/sim.log

lint:
	verilator --lint-only -Wall --top-module codeword_builder $(RTL)
	iverilog -g2012 -o /dev/null -s codeword_builder $(RTL)
