# Smoke testbench of the codeword builder
ROOT  := ../..
OUT   := $(ROOT)/build/builder/tb
RTL   := $(ROOT)/rtl/rphy_pkg.sv $(wildcard $(ROOT)/rtl/builder/*.sv)
PLANTED := $(ROOT)/build/builder

.PHONY: sim bad icarus lint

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

# Planted copies: each builds the bench against a copy of the RTL with one edit, EDIT_<name> run in
# the copy's folder, and must fail on the checks that FAIL_<name> names and on no other (ONLY_<name>).
#   short      every shortened codeword stays short, whatever its span
#   threshold  a rise of the fill threshold leaves every shortened codeword judged long still long
#   stale      the pick takes a partial winner chosen on flags from before the last walk, as before
#              design review row R2
EDIT_short = sed -i 's/^\( *span_long *<= *\){walk_span, 1.b0} >= 18.(threshold);/\11'"'"'b0;/' builder_scheduler.sv \
	    && grep -q "span_long *<= *1'b0;" builder_scheduler.sv
FAIL_short = long shortened
ONLY_short = short rule

EDIT_threshold = test $$(grep -c '^ *if (threshold_raised) long_span <= .0;$$' builder_scheduler.sv) -eq 1 \
	    && sed -i '/^ *if (threshold_raised) long_span <= .0;$$/d' builder_scheduler.sv \
	    && ! grep -q 'threshold_raised) long_span' builder_scheduler.sv
FAIL_threshold = threshold rise: STATUS short
ONLY_threshold = threshold rise

EDIT_stale = test $$(grep -c '^ *assign narrowed = ' builder_scheduler.sv) -eq 1 \
	    && sed -i "s/^\( *assign narrowed = \).*;$$/\11'b0;/" builder_scheduler.sv \
	    && grep -q "assign narrowed = 1'b0;" builder_scheduler.sv
FAIL_stale = stuffed codewords arrived with the held span
ONLY_stale = stuffed codewords arrived with the held span

$(PLANTED)/bad-%/Vtb_builder: $(RTL) tb_builder.sv
	$(if $(EDIT_$*),true,echo "no planted edit named $*"; false)
	mkdir -p $(@D)/rtl
	cp $(RTL) $(@D)/rtl/
	cd $(@D)/rtl && $(EDIT_$*)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_builder \
	    -Mdir $(@D) $(addprefix $(@D)/rtl/, $(notdir $(RTL))) tb_builder.sv

bad-%: $(PLANTED)/bad-%/Vtb_builder
	$< | tee $(<D)/sim.log
	grep -q '^FAIL.*$(FAIL_$*)' $(<D)/sim.log
	! grep '^FAIL' $(<D)/sim.log | grep -v '$(ONLY_$*)'
	! grep -q ' 0 failed' $(<D)/sim.log

lint:
	verilator --lint-only -Wall --top-module codeword_builder $(RTL)
	iverilog -g2012 -o /dev/null -s codeword_builder $(RTL)
