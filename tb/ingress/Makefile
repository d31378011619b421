# Ingress smoke benches: make sim, make sim-break (must fail), make case-NAME, make icarus (afifo bench), make lint,
# and the planted counts: make plant-pause-count, make plant-event-spacing and make plant-core-reset-event
# (each must fail its case)
ROOT  := $(abspath ../..)
BUILD := $(ROOT)/build/ingress/tb
RTL   := $(ROOT)/rtl/rphy_pkg.sv $(ROOT)/rtl/ingress/ingress_pkg.sv $(ROOT)/rtl/sync_bit.sv $(ROOT)/rtl/regs/timebase.sv \
         $(ROOT)/rtl/common/afifo.sv $(ROOT)/rtl/common/sync_word.sv $(ROOT)/rtl/ingress/rgmii_rx.sv $(ROOT)/rtl/ingress/rgmii_tx.sv \
         $(ROOT)/rtl/ingress/depi_rx.sv $(ROOT)/rtl/ingress/link_rx.sv $(ROOT)/rtl/ingress/link_control.sv $(ROOT)/rtl/ingress/ingress_link.sv \
         $(ROOT)/rtl/ingress/session_table.sv $(ROOT)/rtl/ingress/write_dma.sv $(ROOT)/rtl/ingress/mdio_master.sv \
         $(ROOT)/rtl/ingress/ingress.sv
SUPPORT := $(ROOT)/rtl/reset_sync.sv $(ROOT)/rtl/regs/reset_ctrl.sv
PRIMS := $(addprefix $(ROOT)/tb/prims/,IDDRX1F.sv ODDRX1F.sv DELAYG.sv)
TB    := $(PRIMS) $(abspath ingress_tb.sv)
VFLAGS := --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style

.PHONY: sim sim-break afifo afifo-break icarus lint check plant-pause-count plant-event-spacing plant-core-reset-event

$(BUILD)/Vingress_tb: $(RTL) $(SUPPORT) $(TB)
	mkdir -p $(BUILD)
	verilator $(VFLAGS) --top-module ingress_tb --Mdir $(BUILD)/ingress_obj -o $@ $(RTL) $(SUPPORT) $(TB)

$(BUILD)/Vafifo_tb: $(ROOT)/rtl/common/afifo.sv afifo_tb.sv
	mkdir -p $(BUILD)
	verilator $(VFLAGS) --top-module afifo_tb --Mdir $(BUILD)/afifo_obj -o $@ $(ROOT)/rtl/reset_sync.sv \
	  $(ROOT)/rtl/common/afifo.sv $(abspath afifo_tb.sv)

sim: $(BUILD)/Vingress_tb
	$(BUILD)/Vingress_tb | tee $(BUILD)/sim.log
	grep -q "^[0-9]* passed, 0 failed" $(BUILD)/sim.log

sim-break: $(BUILD)/Vingress_tb
	$(BUILD)/Vingress_tb +corrupt_link=1 | tee $(BUILD)/sim_break.log
	! grep -q "^[0-9]* passed, 0 failed" $(BUILD)/sim_break.log

# one case of the bench alone: make case-empty_payload
case-%: $(BUILD)/Vingress_tb
	$(BUILD)/Vingress_tb +case=$* | tee $(BUILD)/case_$*.log
	grep -q "^1 passed, 0 failed" $(BUILD)/case_$*.log

# The PAUSE count of the transmitter stepped at the end of the gap after the frame, so a gtx reset
# in that gap drops a frame that went out whole. The gap sweep must fail on it.
PAUSE_PLANT     := $(BUILD)/plant_pause_count
PAUSE_PLANT_RTL := $(subst $(ROOT)/rtl/ingress/rgmii_tx.sv,$(PAUSE_PLANT)/rgmii_tx.sv,$(RTL))

$(PAUSE_PLANT)/Vingress_tb: $(RTL) $(SUPPORT) $(TB)
	mkdir -p $(PAUSE_PLANT)
	perl -pe 's/if \(tx_en && tx_last\)/if (sending && index == 7\x27(FRAME_BYTES + GAP_BYTES - 1))/' \
	  $(ROOT)/rtl/ingress/rgmii_tx.sv > $(PAUSE_PLANT)/rgmii_tx.sv
	grep -q 'if (sending && index == 7.(FRAME_BYTES + GAP_BYTES - 1))' $(PAUSE_PLANT)/rgmii_tx.sv
	verilator $(VFLAGS) --top-module ingress_tb --Mdir $(PAUSE_PLANT)/obj -o $@ $(PAUSE_PLANT_RTL) $(SUPPORT) $(TB)

plant-pause-count: $(PAUSE_PLANT)/Vingress_tb
	$(PAUSE_PLANT)/Vingress_tb +case=pause_gtx_reset_gap | tee $(PAUSE_PLANT)/case.log
	grep -q '^FAIL TX_PAUSE with a gtx reset across the gap after a PAUSE frame' $(PAUSE_PLANT)/case.log
	grep -q 'gtx reset at byte index' $(PAUSE_PLANT)/case.log

# The parser's waiting counter event cleared by the RX domain reset, so a reset while an event
# waits out the spacing behind another drops a frame that has ended. The RX reset sweep must fail.
EVENT_PLANT     := $(BUILD)/plant_event_spacing
EVENT_PLANT_RTL := $(subst $(ROOT)/rtl/ingress/depi_rx.sv,$(EVENT_PLANT)/depi_rx.sv,$(RTL))

$(EVENT_PLANT)/Vingress_tb: $(RTL) $(SUPPORT) $(TB)
	mkdir -p $(EVENT_PLANT)
	perl -pe 's/^(\s*)if \(event_new && !event_waiting\) event_waiting <= 1.b1;/$$&\n$$1if (!reset_n) event_waiting <= 1\x27b0;/' \
	  $(ROOT)/rtl/ingress/depi_rx.sv > $(EVENT_PLANT)/depi_rx.sv
	grep -q 'if (!reset_n) event_waiting <= 1.b0;' $(EVENT_PLANT)/depi_rx.sv
	verilator $(VFLAGS) --top-module ingress_tb --Mdir $(EVENT_PLANT)/obj -o $@ $(EVENT_PLANT_RTL) $(SUPPORT) $(TB)

plant-event-spacing: $(EVENT_PLANT)/Vingress_tb
	$(EVENT_PLANT)/Vingress_tb +case=rx_reset_event_gap | tee $(EVENT_PLANT)/case.log
	grep -q '^FAIL RX counters with an RX reset across the spacing of two events' $(EVENT_PLANT)/case.log
	grep -q 'counters grew by 1, expected 2 to 2' $(EVENT_PLANT)/case.log

# The core's count of RX events open from its reset on, so a frame's event kept in the parser while
# RXC was stopped across a core reset counts in the cleared counters. The core reset sweep must fail.
STALE_PLANT     := $(BUILD)/plant_core_reset_event
STALE_PLANT_RTL := $(subst $(ROOT)/rtl/ingress/link_control.sv,$(STALE_PLANT)/link_control.sv,$(RTL))

$(STALE_PLANT)/Vingress_tb: $(RTL) $(SUPPORT) $(TB)
	mkdir -p $(STALE_PLANT)
	perl -pe 's/if \(rx_changed && rx_counting\)/if (rx_changed)/' \
	  $(ROOT)/rtl/ingress/link_control.sv > $(STALE_PLANT)/link_control.sv
	grep -q 'if (rx_changed) rx_pending' $(STALE_PLANT)/link_control.sv
	verilator $(VFLAGS) --top-module ingress_tb --Mdir $(STALE_PLANT)/obj -o $@ $(STALE_PLANT_RTL) $(SUPPORT) $(TB)

plant-core-reset-event: $(STALE_PLANT)/Vingress_tb
	$(STALE_PLANT)/Vingress_tb +case=core_reset_stopped_rxc | tee $(STALE_PLANT)/case.log
	grep -q '^FAIL link counters after a core reset while RXC is stopped behind a frame' $(STALE_PLANT)/case.log
	grep -q 'counter 4 reads 1 after the core reset' $(STALE_PLANT)/case.log

afifo: $(BUILD)/Vafifo_tb
	$(BUILD)/Vafifo_tb | tee $(BUILD)/afifo.log
	grep -q "^[0-9]* passed, 0 failed" $(BUILD)/afifo.log

afifo-break: $(BUILD)/Vafifo_tb
	$(BUILD)/Vafifo_tb +corrupt=500 | tee $(BUILD)/afifo_break.log
	! grep -q "^[0-9]* passed, 0 failed" $(BUILD)/afifo_break.log

icarus:
	mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/afifo_tb.vvp -s afifo_tb $(ROOT)/rtl/reset_sync.sv $(ROOT)/rtl/common/afifo.sv afifo_tb.sv
	vvp -n $(BUILD)/afifo_tb.vvp | tee $(BUILD)/afifo_icarus.log
	grep -q "^[0-9]* passed, 0 failed" $(BUILD)/afifo_icarus.log
	iverilog -g2012 -o $(BUILD)/ingress.vvp -s ingress $(RTL) $(PRIMS)

# The RTL is linted against the vendor black boxes, because the primitive models are behavioural.
lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module ingress $(RTL) $(ROOT)/tb/framer/lint.vlt \
	  $$(yosys-config --datdir)/ecp5/cells_bb.v

check: sim sim-break afifo afifo-break icarus lint
