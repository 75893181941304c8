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

# Checks on every landing, in three groups side by side: the top's bench
# with coverage and mutants, the partitions' benches, and the flow with
# the equivalence and early checks of what it built.
CI_GROUPS ?= signoff-ci-kelson_dcc signoff-ci-dcc_slice+signoff-ci-dcc_writeback flow-ci+equiv-ci+early-ci

.PHONY: ci flow-ci early-ci $(addprefix signoff-ci-,$(LEVELS)) $(addprefix early-,$(LEVELS))
ci:
	CI_LOGS=$(BUILD)/ci bash scripts/ci.sh $(CI_GROUPS)

# mutants and coverage are measured at the top, whose RTL holds every module
SIGNOFF_CI_CHECKS = lock,design,bench
SIGNOFF_CI_CHECKS_kelson_dcc = lock,design,bench,coverage,mutants

SIGNOFF_CI_JOBS = 3
SIGNOFF_CI_JOBS_kelson_dcc = 6

$(addprefix signoff-ci-,$(LEVELS)): signoff-ci-%:
	signoff run signoff/$*.toml --only $(or $(SIGNOFF_CI_CHECKS_$*),$(SIGNOFF_CI_CHECKS)) --out $(BUILD)/signoff-ci/$* \
		-j $(or $(SIGNOFF_CI_JOBS_$*),$(SIGNOFF_CI_JOBS))

# every level as far as the flow takes it, two levels at a time
flow-ci:
	$(MAKE) -k -j2 ci-flow

# the three levels' early checks side by side
early-ci:
	$(MAKE) -k -j3 $(addprefix early-,$(LEVELS))

$(addprefix early-,$(LEVELS)): early-%: $(abspath $(BUILD))/%/placed.def
	signoff run signoff/$*.toml --early $(abspath $(BUILD))/$*/placed.def --out $(BUILD)/signoff-early/$* -j 4
