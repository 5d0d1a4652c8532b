BUILD := ../../build/model
LIMIT := 300
THREADS := 4
RUMUR_FLAGS := --set-capacity 2000000000 --pack-state off --value-type int16_t --threads $(THREADS)

models := slot_protocol slot_protocol_deadlock state_pipeline state_pipeline_others state_pipeline_drain
planted_models := slot_protocol_planted slot_protocol_deadlock_planted slot_protocol_passed_planted \
                  slot_protocol_restart_planted state_pipeline_planted state_pipeline_taken_planted \
                  state_pipeline_depth_planted state_pipeline_drain_planted state_pipeline_flag_planted

.PRECIOUS: $(BUILD)/%.m
.PHONY: all planted $(models) $(planted_models)

all: $(models)

$(models): %: $(BUILD)/%
	timeout $(LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1 ; echo "exit $$?" >> $(BUILD)/$*.log
	grep -A 8 "^Status" $(BUILD)/$*.log
	grep -q "No error found" $(BUILD)/$*.log
	grep -q "exit 0" $(BUILD)/$*.log

$(BUILD)/%: $(BUILD)/%.m
	rumur $(RUMUR_FLAGS) --output $@.c $<
	cc -std=c11 -O2 -mcx16 -o $@ $@.c -lpthread

$(BUILD)/%.m: %.m
	mkdir -p $(BUILD)
	cp $< $@

# deadlock with the faults held from any state on
hold := s/^  HOLD_FAULTS: false;/  HOLD_FAULTS: true;/

$(BUILD)/slot_protocol_deadlock.m: slot_protocol.m
	mkdir -p $(BUILD)
	sed '$(hold)' $< > $@

$(BUILD)/slot_protocol_deadlock $(BUILD)/slot_protocol_deadlock_planted: RUMUR_FLAGS += --deadlock-detection stuttering

# slot 0 between other slots, which fill the output, retry and queue
$(BUILD)/state_pipeline_others.m: state_pipeline.m
	mkdir -p $(BUILD)
	sed 's/^  OTHER_SLOTS: false;/  OTHER_SLOTS: true;/' $< > $@

# liveness on a smaller state space, because its final pass runs on one thread
drain := s/^  DRAIN: false;/  DRAIN: true;/; s/^  AHEAD: 3;/  AHEAD: 2;/

$(BUILD)/state_pipeline_drain.m: state_pipeline.m
	mkdir -p $(BUILD)
	sed '$(drain)' $< > $@

# each model must find the error planted in its copy
planted: $(planted_models)

$(BUILD)/slot_protocol_planted.m: slot_protocol.m
	mkdir -p $(BUILD)
	sed 's/^  MATCH_OUTPUT: true;/  MATCH_OUTPUT: false;/' $< > $@

# acquisition waits for both planes to report
$(BUILD)/slot_protocol_deadlock_planted.m: slot_protocol.m
	mkdir -p $(BUILD)
	sed '$(hold); s/^    if reporters() = 2 | reporters() = 1 & eight_turns then/    if reporters() = 2 then/' $< > $@

# passed entries kept while acquiring, with the source six ahead, because the
# fault needs a plane to hold a cell while the cell five after it arrives
$(BUILD)/slot_protocol_passed_planted.m: slot_protocol.m
	mkdir -p $(BUILD)
	sed 's/^  CLEAR_PASSED: true;/  CLEAR_PASSED: false;/; s/^  AHEAD: 5;/  AHEAD: 6;/' $< > $@

# restart while a copy of a taken cell is in flight
$(BUILD)/slot_protocol_restart_planted.m: slot_protocol.m
	mkdir -p $(BUILD)
	sed 's/^  WAIT_LATE_COPIES: true;/  WAIT_LATE_COPIES: false;/' $< > $@

$(BUILD)/state_pipeline_planted.m: state_pipeline.m
	mkdir -p $(BUILD)
	sed 's/^  MATCH_QUEUE: true;/  MATCH_QUEUE: false;/' $< > $@

$(BUILD)/state_pipeline_taken_planted.m: state_pipeline.m
	mkdir -p $(BUILD)
	sed 's/^  MATCH_TAKEN: true;/  MATCH_TAKEN: false;/' $< > $@

$(BUILD)/state_pipeline_depth_planted.m: state_pipeline.m
	mkdir -p $(BUILD)
	sed 's/^  OTHER_SLOTS: false;/  OTHER_SLOTS: true;/; s/^  QUEUE_DEPTH: 4;/  QUEUE_DEPTH: 3;/' $< > $@

$(BUILD)/state_pipeline_drain_planted.m: state_pipeline.m
	mkdir -p $(BUILD)
	sed '$(drain); s/^  HELD_ISSUE: true;/  HELD_ISSUE: false;/' $< > $@

# decision from the active flag read in F.1, without that cycle's fault move
$(BUILD)/state_pipeline_flag_planted.m: state_pipeline.m
	mkdir -p $(BUILD)
	sed 's/^  MOVE_AT_MERGE: true;/  MOVE_AT_MERGE: false;/' $< > $@

$(planted_models): %: $(BUILD)/%
	timeout $(LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1 ; echo "exit $$?" >> $(BUILD)/$*.log
	grep -A 2 "error trace for" $(BUILD)/$*.log || grep "violated" $(BUILD)/$*.log
	grep -q "error(s) found" $(BUILD)/$*.log
