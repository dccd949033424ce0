MODEL_NAMES := twr_message twr_message_unordered twr_cycle
MODEL_DIR ?= build/model
MODEL_BINS := $(addprefix $(MODEL_DIR)/,$(MODEL_NAMES))
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
MODEL_FLAGS := --deadlock-detection stuck --colour off

.PHONY: model

# one thread keeps the search breadth-first, so the failure trace is the shortest
$(MODEL_DIR)/twr_message_unordered: MODEL_THREADS := 1

# the liveness pass of the cycle model dominates its run time and runs faster on unpacked states
$(MODEL_DIR)/twr_cycle: MODEL_FLAGS += --pack-state off

$(MODEL_BINS): $(MODEL_DIR)/%: model/%.m
	@mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) $(MODEL_FLAGS) --output $@.c $<
	$(CC) -std=gnu11 -O2 -mcx16 -o $@ $@.c -lpthread

model: $(MODEL_BINS)
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/twr_message > $(MODEL_DIR)/twr_message.log
	grep -E 'states, ' $(MODEL_DIR)/twr_message.log
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/twr_cycle > $(MODEL_DIR)/twr_cycle.log
	grep -E 'states, ' $(MODEL_DIR)/twr_cycle.log
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/twr_message_unordered > $(MODEL_DIR)/twr_message_unordered.log; \
	  test $$? -eq 1 && grep -q 'destination released out of api order' $(MODEL_DIR)/twr_message_unordered.log
	@echo "model: both models pass, grants out of request order break API order (trace in $(MODEL_DIR)/twr_message_unordered.log)"
