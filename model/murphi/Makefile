BUILD := ../../build/model
LIMIT := 300
RUMUR_FLAGS := --threads 4 --set-capacity 2000000000 --pack-state off --value-type int16_t

models := slot_protocol state_pipeline

.PHONY: all planted $(models)

all: $(models)

$(models): %: $(BUILD)/%
	timeout $(LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1 ; echo "exit $$?" >> $(BUILD)/$*.log
	grep -A 8 "^Status" $(BUILD)/$*.log
	grep -q "No error found" $(BUILD)/$*.log
	grep -q "exit 0" $(BUILD)/$*.log

$(BUILD)/%: %.m
	mkdir -p $(BUILD)
	rumur $(RUMUR_FLAGS) --output $(BUILD)/$*.c $<
	cc -std=c11 -O2 -mcx16 -o $@ $(BUILD)/$*.c -lpthread
