# Murphi models of the reorder engine (rumur), run outside CI

BUILD  ?= $(abspath ../build/formal)
RUMUR  := rumur --deadlock-detection off --threads 3 --value-type int32_t
CC     := gcc -O2 -mcx16
LIMIT  := 300

MODELS := reorder_protocol reorder_pipeline reorder_pipeline_burst

.PHONY: all model mutants clean

all: model mutants

model: $(MODELS:%=$(BUILD)/%.pass)

# each model must finish within the time limit and report no error
define check_model
	$(RUMUR) -o $(BUILD)/$*.c $<
	$(CC) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	timeout $(LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1 || { tail -40 $(BUILD)/$*.log; exit 1; }
	grep -q 'No error found' $(BUILD)/$*.log
	grep -E 'states, .* rules fired' $(BUILD)/$*.log | tail -1
	touch $@
endef

$(BUILD)/%.pass: %.m | $(BUILD)
	$(check_model)

$(BUILD)/%.pass: $(BUILD)/%.m
	$(check_model)

# Releases of other pseudowires on channel 0 in every free W cycle, with two
# arrivals and no configuration write, so the run stays within the limit.
$(BUILD)/reorder_pipeline_burst.m: reorder_pipeline.m | $(BUILD)
	sed 's/^  OTHERS: false;/  OTHERS: true; /; s/^  NARR: 3;/  NARR: 2;/; s/^  NCFG: 1;/  NCFG: 0;/' $< > $@
	grep -q '^  OTHERS: true;' $@ && grep -q '^  NARR: 2;' $@ && grep -q '^  NCFG: 0;' $@

# Each check must be seen to fail: a copy of each model with one rule broken
# has to report an error.
mutants: $(BUILD)/protocol_no_gap.fail $(BUILD)/pipeline_no_m_stall.fail $(BUILD)/pipeline_park_other.fail \
         $(BUILD)/pipeline_queue_three.fail

$(BUILD)/protocol_no_gap.m: reorder_protocol.m | $(BUILD)
	sed '/cover "second loss behind one timer"/{n;d}' $< > $@
	! cmp -s $< $@

$(BUILD)/pipeline_no_m_stall.m: reorder_pipeline.m | $(BUILD)
	sed 's/ | (sM\.v . sM\.pw = p);/;/' $< > $@
	! cmp -s $< $@

# the park word of another pseudowire reaches W, as when the park is read a stage early
$(BUILD)/pipeline_park_other.m: reorder_pipeline.m | $(BUILD)
	sed 's/nM\.pdata := park\[sA\.pw\];/nM.pdata := park[(sA.pw + 1) % NPW];/' $< > $@
	! cmp -s $< $@

# the release queue of three entries, ready while all three are free, meets a release when full
$(BUILD)/pipeline_queue_three.m: $(BUILD)/reorder_pipeline_burst.m
	sed 's/^  QCAP: 4;/  QCAP: 3;/; s/^  ROOM: 4;/  ROOM: 3;/' $< > $@
	grep -q '^  QCAP: 3;' $@ && grep -q '^  ROOM: 3;' $@

$(BUILD)/%.fail: $(BUILD)/%.m
	$(RUMUR) -o $(BUILD)/$*.c $<
	$(CC) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	! timeout $(LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1
	grep -q 'error(s) found' $(BUILD)/$*.log
	grep -m1 -A2 'error trace for the error' $(BUILD)/$*.log | tail -1
	touch $@

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
