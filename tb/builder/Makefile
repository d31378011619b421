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
# which is what the window is there to prevent, so the window copy may fail the underrun checks,
# and the slow read-in, the disable in mid-run, the timing losses after a pick and the symbol ends,
# which need an ASIC model that has not stopped on an underrun.
#   window  every timed-out profile's shortened codeword fits the cover window
#   cap     an outstanding codeword counts its span, up to the 11-bit term's 2,047, not at most the cap
#   half    the cap is half the threshold alone, so a full codeword on a 12-bit band leaves six
#           outstanding below the threshold once half of it passes a full codeword's least span
#   stale   the pick takes a partial winner chosen on flags from before the last walk, as before
#           design review row R2
#   wanted  fill_wanted compares the whole held span with the threshold, leaving in the codeword
#           being read in
#   limit   the read-in limit below 210 cycles is floor(L / 4) + 29
#   order   the packer sees no descriptor in the cycle after a push, so a fill codeword that starts
#           a symbol can leave ahead of its descriptor
#   queue   the descriptor queue keeps its entries through a loss of timing
#   ending  a symbol without a start gets its descriptor only from a walk that goes past its last
#           subcarrier, not from a codeword that ends on it

EDIT_window = test $$(grep -c '^ *fits\[p\] <= bytes\[p\] >= fit_bytes;$$' builder_scheduler.sv) -eq 1 \
	    && sed -i "s/^\( *fits\[p\] <= \)bytes\[p\] >= fit_bytes;$$/\11'b1;/" builder_scheduler.sv \
	    && grep -q "fits\[p\] <= 1'b1;" builder_scheduler.sv
FAIL_window = cover window: shortened seq
ONLY_window = cover window\|ran dry\|slow read-in\|profile is disabled\|profile disabled\|after the enable\|after the re-enable\|after a pick\|symbol end

EDIT_cap = test $$(grep -c "(|spans\[i\]\[16:11\] || spans\[i\]\[10:0\] >= cap) ? cap : spans\[i\]\[10:0\];$$" builder_scheduler.sv) -eq 1 \
	    && sed -i "s/(|spans\[i\]\[16:11\] || spans\[i\]\[10:0\] >= cap) ? cap : spans\[i\]\[10:0\];$$/|spans[i][16:11] ? 11'h7FF : spans[i][10:0];/" builder_scheduler.sv \
	    && ! grep -q "? cap : spans" builder_scheduler.sv
FAIL_cap = cover window: shortened seq
ONLY_cap = cover window

EDIT_half = test $$(grep -c "cap <= half < 16'(FULL_LEAST_SPAN) ? half\[10:0\] : 11'(FULL_LEAST_SPAN);$$" builder_scheduler.sv) -eq 1 \
	    && sed -i "s/cap <= half < 16'(FULL_LEAST_SPAN) ? half\[10:0\] : 11'(FULL_LEAST_SPAN);$$/cap <= half[10:0];/" builder_scheduler.sv \
	    && grep -q "cap <= half\[10:0\];" builder_scheduler.sv
FAIL_half = 12-bit band, 619 bytes: six outstanding
ONLY_half = cover window

EDIT_stale = test $$(grep -c '^ *assign narrowed = ' builder_scheduler.sv) -eq 1 \
	    && sed -i "s/^\( *assign narrowed = \).*;$$/\11'b0;/" builder_scheduler.sv \
	    && grep -q "assign narrowed = 1'b0;" builder_scheduler.sv
FAIL_stale = stuffed codewords arrived with the held span
ONLY_stale = stuffed codewords arrived with the held span

EDIT_wanted = test $$(grep -c "read_wanted <= held - 20'(newest_span) < 20'(threshold);$$" builder_scheduler.sv) -eq 1 \
	    && sed -i "s/read_wanted <= held - 20'(newest_span) < 20'(threshold);$$/read_wanted <= held < 20'(threshold);/" builder_scheduler.sv \
	    && grep -q "read_wanted <= held < 20'(threshold);" builder_scheduler.sv
FAIL_wanted = fill_wanted, slow read-in
ONLY_wanted = fill_wanted

EDIT_limit = test $$(grep -c "8'(job_info_len >> 2) + 8'd23;$$" builder_packer.sv) -eq 1 \
	    && sed -i "s/8'(job_info_len >> 2) + 8'd23;$$/8'(job_info_len >> 2) + 8'd29;/" builder_packer.sv \
	    && grep -q "8'(job_info_len >> 2) + 8'd29;" builder_packer.sv
FAIL_limit = cmd_limit
ONLY_limit = cmd_limit

EDIT_order = test $$(grep -c "^ *assign desc_valid    = queue_count != 4'd0;$$" builder_placement.sv) -eq 1 \
	    && sed -i "s/^\( *assign desc_valid    = queue_count != 4'd0\);$$/\1 \&\& !symbol_queued;/" builder_placement.sv \
	    && grep -q "assign desc_valid    = queue_count != 4'd0 && !symbol_queued;" builder_placement.sv
FAIL_order = before its descriptor
ONLY_order = before its descriptor

EDIT_queue = test $$(grep -c "^ *queue_head  <= '0;$$" builder_placement.sv) -eq 1 \
	    && sed -i "/^ *queue_head  <= '0;$$/,/^ *queue_count <= '0;$$/d" builder_placement.sv \
	    && ! grep -q "queue_count <= '0;" builder_placement.sv
FAIL_queue = after a pick: first descriptor after the flush
ONLY_queue = after a pick\|descriptor

EDIT_ending = test $$(grep -c "^ *assign end_push   = symbol_end && !first_queued && !clear;$$" builder_placement.sv) -eq 1 \
	    && sed -i "s/^\( *assign end_push   = symbol_end\) && !first_queued && !clear;$$/\1 \&\& !kill \&\& !first_queued \&\& !clear;/" builder_placement.sv \
	    && grep -q "assign end_push   = symbol_end && !kill && !first_queued && !clear;" builder_placement.sv
FAIL_ending = symbol end, .*descriptors out of place
ONLY_ending = symbol end\|descriptor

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
