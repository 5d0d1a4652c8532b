BUILD := ../../build/model
LIMIT := 300
RUMUR_FLAGS := --set-capacity 2000000000 --pack-state off --value-type int16_t

threads_slot_protocol := 4
threads_state_pipeline := 8

models := slot_protocol state_pipeline

.PRECIOUS: $(BUILD)/%.m
.PHONY: all planted $(models) $(models:%=%_planted)

all: $(models)

$(models): %: $(BUILD)/%
	timeout $(LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1 ; echo "exit $$?" >> $(BUILD)/$*.log
	grep -A 8 "^Status" $(BUILD)/$*.log
	grep -q "No error found" $(BUILD)/$*.log
	grep -q "exit 0" $(BUILD)/$*.log

$(BUILD)/%: $(BUILD)/%.m
	rumur $(RUMUR_FLAGS) --threads $(or $(threads_$(*:_planted=)),4) --output $@.c $<
	cc -std=c11 -O2 -mcx16 -o $@ $@.c -lpthread

$(BUILD)/%.m: %.m
	mkdir -p $(BUILD)
	cp $< $@

# each model must find the error planted in its copy
planted: $(models:%=%_planted)

$(BUILD)/slot_protocol_planted.m: slot_protocol.m
	mkdir -p $(BUILD)
	sed 's/^  MATCH_OUTPUT: true;/  MATCH_OUTPUT: false;/' $< > $@

$(BUILD)/state_pipeline_planted.m: state_pipeline.m
	mkdir -p $(BUILD)
	sed 's/^  MATCH_QUEUE: true;/  MATCH_QUEUE: false;/' $< > $@

$(models:%=%_planted): %: $(BUILD)/%
	timeout $(LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1 ; echo "exit $$?" >> $(BUILD)/$*.log
	grep -A 2 "error trace for" $(BUILD)/$*.log
	grep -q "error(s) found" $(BUILD)/$*.log
