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
CI_STEPS ?= $(addprefix signoff-ci-,$(LEVELS)) flow-ci equiv-ci $(addprefix early-,$(LEVELS))

.PHONY: ci flow-ci $(addprefix signoff-ci-,$(LEVELS)) $(addprefix early-,$(LEVELS))
ci:
	bash scripts/ci.sh $(CI_STEPS)

# mutants and coverage are measured at the top, whose RTL holds every module
SIGNOFF_CI_CHECKS = lock,design,bench
SIGNOFF_CI_CHECKS_kelson_dcc = lock,design,bench,coverage,mutants

$(addprefix signoff-ci-,$(LEVELS)): signoff-ci-%:
	signoff run signoff/$*.toml --only $(or $(SIGNOFF_CI_CHECKS_$*),$(SIGNOFF_CI_CHECKS)) --out $(BUILD)/signoff-ci/$* -j 6

# every level as far as the flow takes it, two levels at a time
flow-ci:
	$(MAKE) -k -j2 ci-flow

$(addprefix early-,$(LEVELS)): early-%: $(abspath $(BUILD))/%/placed.def
	signoff run signoff/$*.toml --early $(abspath $(BUILD))/$*/placed.def --out $(BUILD)/signoff-early/$* -j 4
