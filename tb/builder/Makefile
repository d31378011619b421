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
# Without the window the tiny codewords run the ASIC model dry,
# which is what the window is there to prevent, so the window copy may fail the underrun checks.
#   window  every timed-out profile's shortened codeword fits the cover window
#   cap     an outstanding codeword counts its whole span in the window, not at most the cap
#   half    the cap is half the threshold alone, so a full codeword on a 12-bit band leaves six
#           outstanding below the threshold once half of it passes a full codeword's least span
#   stale   the pick takes a partial winner chosen on flags from before the last walk, as before
#           design review row R2

EDIT_window = test $$(grep -c '^ *fits\[p\] <= bytes\[p\] >= fit_bytes;$$' builder_scheduler.sv) -eq 1 \
	    && sed -i "s/^\( *fits\[p\] <= \)bytes\[p\] >= fit_bytes;$$/\11'b1;/" builder_scheduler.sv \
	    && grep -q "fits\[p\] <= 1'b1;" builder_scheduler.sv
FAIL_window = cover window: shortened seq
ONLY_window = cover window\|ran dry

EDIT_cap = test $$(grep -c "spans\[i\] >= 17'(cap) ? cap : spans\[i\]\[15:0\];$$" builder_scheduler.sv) -eq 1 \
	    && sed -i "s/spans\[i\] >= 17'(cap) ? cap : spans\[i\]\[15:0\];$$/spans[i][15:0];/" builder_scheduler.sv \
	    && ! grep -q "? cap : spans" builder_scheduler.sv
FAIL_cap = cover window: shortened seq
ONLY_cap = cover window

EDIT_half = test $$(grep -c "cap <= half < 16'(FULL_LEAST_SPAN) ? half : 16'(FULL_LEAST_SPAN);$$" builder_scheduler.sv) -eq 1 \
	    && sed -i "s/cap <= half < 16'(FULL_LEAST_SPAN) ? half : 16'(FULL_LEAST_SPAN);$$/cap <= half;/" builder_scheduler.sv \
	    && grep -q "cap <= half;" builder_scheduler.sv
FAIL_half = 12-bit band, 619 bytes: six outstanding
ONLY_half = cover window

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
