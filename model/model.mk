BUILD ?= build
MODEL_BUILD := $(BUILD)/model
MODEL_THREADS ?= 4

.PHONY: model
model: $(MODEL_BUILD)/messages.log $(MODEL_BUILD)/pipeline.log

.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.bin

$(MODEL_BUILD)/%.c: model/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# the thread count is fixed in the generated checker, so the two runs are kept in series
$(MODEL_BUILD)/pipeline.log: | $(MODEL_BUILD)/messages.log

$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	$< > $@.part 2>&1 || { tail -n 60 $@.part; exit 1; }
	grep -q "No error found" $@.part
	mv $@.part $@
	tail -n 4 $@
