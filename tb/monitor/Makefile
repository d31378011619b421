# Unit testbench of the latency monitor
ROOT  := $(abspath ../..)
OUT   := $(ROOT)/build/monitor/tb
PKG   := $(ROOT)/rtl/rphy_pkg.sv $(ROOT)/rtl/egress/egress_fifo.sv
DUT   := $(ROOT)/rtl/monitor/latency_monitor.sv
HARNESS := monitor_bench.svh
SEED  ?= 1
ARGS  ?=
BAD_ARGS ?= +long_frames=20000
FLAGS := --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -I$(ROOT)/tb/monitor --top-module tb_monitor

# The histogram bench narrows the bins to reach saturation in a short run
BIN_WIDTH ?= 4
HIST_FLAGS := --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -I$(ROOT)/tb/monitor --top-module tb_histogram -GBIN_WIDTH=$(BIN_WIDTH)

# planted faults, each a sed expression that must change exactly one line of the RTL
FAULT ?= threshold
FAULTS := threshold forward stamp readclear clearforward hostlast priority
PLANT_threshold    := s/latency_r > threshold;/latency_r >= threshold;/
PLANT_forward      := s/hit_r\[0\] = op_m1.valid/hit_r[0] = 0 \&\& op_m1.valid/
PLANT_stamp        := s/cw_done_seq\[c\], now_q}/cw_done_seq[c], now_us}/
PLANT_readclear    := s/(op_m2.kind == OP_READ)  new_m2 = old_m2/(op_m2.kind == OP_READ)  new_m2 = ENTRY_RESET/
PLANT_clearforward := s/op_m1.kind != OP_CLEAR_ALL \&\& op_m1.pw == op_r.pw/op_m1.kind == OP_UPDATE \&\& op_m1.pw == op_r.pw/
PLANT_hostlast     := s/if (host_op_valid) begin/if (host_op_valid \&\& !want[0] \&\& !want[1]) begin/
PLANT_priority     := s/if (hit_m1\[1\]) old_m2/if (hit_m1[2]) old_m2/

# planted faults of the histograms, which the histogram bench must catch
HIST_FAULTS := bank clearall bound binforward binvalid saturate
FAULTS += $(HIST_FAULTS)
PLANT_bank       := s/bin_k.bank <= live\[bin_r.pw\]/bin_k.bank <= (capture_p \&\& host_op_pw == bin_r.pw) ^ live[bin_r.pw]/
PLANT_clearall   := s/end else if (clear_all_w2) begin/end else if (clear_all_m2) begin/
PLANT_bound      := s/request_bound  <= bus_wdata\[31:15\] != .0 || \&bus_wdata\[14:0\] ? BOUND_LIMIT : bus_wdata/request_bound  <= bus_wdata/
PLANT_binforward := s/assign bin_next3\( *\)= pair_next3/assign bin_next3\1= 0 \&\& pair_next3/
PLANT_binvalid   := s/valid_older_w <= bin_hit2 || /valid_older_w <= /
PLANT_saturate   := s/return next\[BIN_WIDTH\] ? value : next\[BIN_WIDTH-1:0\];/return next[BIN_WIDTH-1:0];/

.PHONY: sim sim-entries sim-histogram bad bad-all

$(OUT)/good/Vtb_monitor: $(PKG) $(DUT) $(HARNESS) tb_monitor.sv
	mkdir -p $(OUT)/good
	verilator $(FLAGS) -Mdir $(OUT)/good $(PKG) $(DUT) tb_monitor.sv > $(OUT)/good/build.log 2>&1 \
	    || { cat $(OUT)/good/build.log; exit 1; }

$(OUT)/histogram-$(BIN_WIDTH)/Vtb_histogram: $(PKG) $(DUT) $(HARNESS) tb_histogram.sv
	mkdir -p $(OUT)/histogram-$(BIN_WIDTH)
	verilator $(HIST_FLAGS) -Mdir $(OUT)/histogram-$(BIN_WIDTH) $(PKG) $(DUT) tb_histogram.sv > $(OUT)/histogram-$(BIN_WIDTH)/build.log 2>&1 \
	    || { cat $(OUT)/histogram-$(BIN_WIDTH)/build.log; exit 1; }

sim: sim-entries sim-histogram

sim-entries: $(OUT)/good/Vtb_monitor
	$(OUT)/good/Vtb_monitor +seed=$(SEED) $(ARGS) > $(OUT)/sim.log 2>&1; status=$$?; \
	    cat $(OUT)/sim.log; test $$status = 0 && grep -Eq '^[0-9]+ passed, 0 failed$$' $(OUT)/sim.log

sim-histogram: $(OUT)/histogram-$(BIN_WIDTH)/Vtb_histogram
	$(OUT)/histogram-$(BIN_WIDTH)/Vtb_histogram +seed=$(SEED) $(ARGS) > $(OUT)/histogram.log 2>&1; status=$$?; \
	    cat $(OUT)/histogram.log; test $$status = 0 && grep -Eq '^[0-9]+ passed, 0 failed$$' $(OUT)/histogram.log

# Must fail: the bench of the fault on a copy of the RTL with the fault planted. Only failures that
# the unchanged RTL does not show on the same seed count, so a miss of the unchanged RTL cannot stand
# in for the planted fault. The unchanged RTL is built again in its own folder, because sim may be
# building the first one at the same time.
BAD   := $(OUT)/bad-$(FAULT)
BENCH := $(if $(filter $(FAULT),$(HIST_FAULTS)),tb_histogram,tb_monitor)
BENCH_FLAGS := $(if $(filter $(FAULT),$(HIST_FAULTS)),$(HIST_FLAGS),$(FLAGS))

bad: $(PKG) $(DUT) $(HARNESS) $(BENCH).sv
	mkdir -p $(BAD)/unchanged
	verilator $(BENCH_FLAGS) -Mdir $(BAD)/unchanged $(PKG) $(DUT) $(BENCH).sv > $(BAD)/unchanged/build.log 2>&1 \
	    || { cat $(BAD)/unchanged/build.log; exit 1; }
	test -n "$(PLANT_$(FAULT))" || { echo "no planted fault named $(FAULT)"; exit 1; }
	sed '$(PLANT_$(FAULT))' $(DUT) > $(BAD)/latency_monitor.sv
	changed=$$(diff $(DUT) $(BAD)/latency_monitor.sv | grep -c '^>'); \
	    test "$$changed" = 1 || { echo "planted fault $(FAULT) changed $$changed lines, not 1"; exit 1; }
	verilator $(BENCH_FLAGS) -Mdir $(BAD) $(PKG) $(BAD)/latency_monitor.sv $(BENCH).sv > $(BAD)/build.log 2>&1 \
	    || { cat $(BAD)/build.log; exit 1; }
	$(BAD)/unchanged/V$(BENCH) +seed=$(SEED) +show=100000 $(BAD_ARGS) > $(BAD)/unchanged.log 2>&1 || true
	$(BAD)/V$(BENCH) +seed=$(SEED) +show=100000 $(BAD_ARGS) > $(BAD)/sim.log 2>&1 || true
	sed -n 's/^FAIL cycle [0-9]*: //p' $(BAD)/unchanged.log | sort -u > $(BAD)/unchanged.failures
	sed -n 's/^FAIL cycle [0-9]*: //p' $(BAD)/sim.log | sort -u > $(BAD)/planted.failures
	new=$$(comm -13 $(BAD)/unchanged.failures $(BAD)/planted.failures | wc -l); \
	    if [ "$$new" -gt 0 ]; then \
	        cat $(BAD)/sim.log; echo "planted fault $(FAULT): $$new failures that the unchanged RTL does not show"; \
	    else \
	        grep -v ' passed, ' $(BAD)/sim.log; echo "planted fault $(FAULT) not caught beyond the unchanged RTL"; \
	    fi; exit 1

# Every planted fault in turn, each of which must fail as bad does
bad-all:
	for fault in $(FAULTS); do \
	    python3 $(ROOT)/tests/expect_failure.py $(MAKE) --no-print-directory bad FAULT=$$fault || exit 1; \
	done
