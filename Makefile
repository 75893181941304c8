BUILD ?= build
LEVELS := dcc_slice dcc_writeback kelson_dcc

.PHONY: all help
all: help

help:
	@echo "targets: bench model synth place route signoff ci-flow"

include $(wildcard tools/*.mk)
include $(wildcard flow/*.mk)
include $(wildcard tb/*.mk)
include $(wildcard model/*.mk)

# checks on every landing
CI_STEPS ?= $(addprefix signoff-ci-,$(LEVELS)) flow-ci $(addprefix early-,$(LEVELS))

.PHONY: ci flow-ci $(addprefix signoff-ci-,$(LEVELS)) $(addprefix early-,$(LEVELS))
ci:
	bash scripts/ci.sh $(CI_STEPS)

$(addprefix signoff-ci-,$(LEVELS)): signoff-ci-%:
	signoff run signoff/$*.toml --only lock,design,bench --out $(BUILD)/signoff-ci/$* -j 4

# every level as far as the flow takes it, two levels at a time
flow-ci:
	$(MAKE) -k -j2 ci-flow

$(addprefix early-,$(LEVELS)): early-%: $(abspath $(BUILD))/%/placed.def
	signoff run signoff/$*.toml --early $(abspath $(BUILD))/$*/placed.def --out $(BUILD)/signoff-early/$* -j 4
