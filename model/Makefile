# Model checks

MODEL_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
BUILD ?= $(abspath $(MODEL_DIR)../build/model)
THREADS ?= 2
TIME_LIMIT ?= 300
RUMUR ?= rumur
CC ?= cc

MODELS := buffer_reset read_pipeline

.PHONY: model self-test murphi counterexamples cases clean FORCE

model: self-test murphi counterexamples

self-test:
	python3 $(MODEL_DIR)xcdr_model.py --self-test

# Regenerate the testbench cases from the checkout's root, so the headers name the command as run
cases:
	cd $(MODEL_DIR).. && python3 model/xcdr_model.py --write-cases tests/cases --seed 1

murphi: $(addprefix $(BUILD)/,$(addsuffix .pass,$(MODELS)))

# Generate, compile and check one model; an error, a time-out or a missing tool fails
$(BUILD)/%.pass: $(MODEL_DIR)%.m FORCE
	@command -v $(RUMUR) >/dev/null || { echo "rumur not found: apt-get install rumur"; exit 1; }
	@mkdir -p $(BUILD)
	$(RUMUR) --threads $(THREADS) --output $(BUILD)/$*.c $<
	$(CC) -O2 -mcx16 -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	@echo "checking $* (limit $(TIME_LIMIT) s)"
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $(BUILD)/$* > $(BUILD)/$*.log; status=$$?; \
	end=$$(date +%s); \
	grep -A2 "^State Space Explored" $(BUILD)/$*.log | tail -1; \
	echo "$* took $$((end - start)) s, exit status $$status"; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	  echo "$* FAILED, see $(BUILD)/$*.log"; exit 1; fi
	@touch $@

# Each model without its fix must still give the counterexample that the fix removes
VARIANTS := buffer_reset_level_ack read_pipeline_insert_without_room read_pipeline_insert_last_entry

counterexamples: $(addprefix $(BUILD)/,$(addsuffix .pass,$(VARIANTS)))

$(BUILD)/buffer_reset_level_ack.m: $(MODEL_DIR)buffer_reset.m
	@mkdir -p $(BUILD)
	sed 's/^  ECHO_HANDSHAKE: true;/  ECHO_HANDSHAKE: false;/' $< > $@

$(BUILD)/read_pipeline_insert_without_room.m: $(MODEL_DIR)read_pipeline.m
	@mkdir -p $(BUILD)
	sed 's/^  INSERT_WITH_ROOM: true;/  INSERT_WITH_ROOM: false;/' $< > $@

$(BUILD)/read_pipeline_insert_last_entry.m: $(MODEL_DIR)read_pipeline.m
	@mkdir -p $(BUILD)
	sed 's/^  INSERT_LEAVES_LAST_ENTRY: true;/  INSERT_LEAVES_LAST_ENTRY: false;/' $< > $@

FAILURE = Assertion failed
VARIANT_THREADS = 1

$(BUILD)/buffer_reset_level_ack.pass: EXPECTED = entry overwritten before it was read
$(BUILD)/read_pipeline_insert_without_room.pass: EXPECTED = window entry overwritten

# A liveness failure shows only once the whole state space is explored, so this variant runs on THREADS
$(BUILD)/read_pipeline_insert_last_entry.pass: FAILURE = liveness property
$(BUILD)/read_pipeline_insert_last_entry.pass: EXPECTED = reads go on while insertion is held
$(BUILD)/read_pipeline_insert_last_entry.pass: VARIANT_THREADS = $(THREADS)

$(addprefix $(BUILD)/,$(addsuffix .pass,$(VARIANTS))): $(BUILD)/%.pass: $(BUILD)/%.m FORCE
	@command -v $(RUMUR) >/dev/null || { echo "rumur not found: apt-get install rumur"; exit 1; }
	$(RUMUR) --threads $(VARIANT_THREADS) --output $(BUILD)/$*.c $<
	$(CC) -O2 -mcx16 -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	@echo "checking $* for its counterexample"
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $(BUILD)/$* > $(BUILD)/$*.log; \
	end=$$(date +%s); \
	grep -A2 "^State Space Explored" $(BUILD)/$*.log | tail -1; \
	echo "$* took $$((end - start)) s"; \
	if grep -q "$(FAILURE).*$(EXPECTED)" $(BUILD)/$*.log; then \
	  echo "$* gives the expected counterexample: $(EXPECTED)"; \
	else \
	  echo "$* FAILED: the counterexample '$(EXPECTED)' was not found, see $(BUILD)/$*.log"; exit 1; fi
	@touch $@

clean:
	rm -rf $(BUILD)

FORCE:
