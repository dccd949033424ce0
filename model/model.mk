MODEL_NAMES := twr_message twr_message_unordered twr_cycle
MODEL_BINS := $(addprefix build/model/,$(MODEL_NAMES))
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300

.PHONY: model

# one thread keeps the search breadth-first, so the deadlock trace is the shortest
build/model/twr_message_unordered: MODEL_THREADS := 1

$(MODEL_BINS): build/model/%: model/%.m
	@mkdir -p build/model
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --colour off --output $@.c $<
	$(CC) -std=gnu11 -O2 -mcx16 -o $@ $@.c -lpthread

model: $(MODEL_BINS)
	timeout $(MODEL_TIMEOUT) build/model/twr_message > build/model/twr_message.log
	grep -E 'states, ' build/model/twr_message.log
	timeout $(MODEL_TIMEOUT) build/model/twr_cycle > build/model/twr_cycle.log
	grep -E 'states, ' build/model/twr_cycle.log
	timeout $(MODEL_TIMEOUT) build/model/twr_message_unordered > build/model/twr_message_unordered.log; \
	  test $$? -eq 1 && grep -qx '[[:space:]]*deadlock' build/model/twr_message_unordered.log
	@echo "model: both models pass, the unordered allocator deadlocks (trace in build/model/twr_message_unordered.log)"
