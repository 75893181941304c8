SIGNOFF_JOBS ?= 4
# extra flags for every level's run, e.g. --release --record for a release
SIGNOFF_FLAGS ?=

# the project's own checks that run after the sign-off of every level
PROJECT_CHECKS ?= xcheck scan flat-timing check-targets

# Every level to GDS, the partitions' views from their final databases,
# each level's sign-off, then the project's checks. A step that fails does
# not stop the next ones, and the target fails at the end.
SIGNOFF_STEPS = signoff-build $(addprefix finish-,$(PARTITIONS)) $(addprefix handoff-,$(PARTITIONS)) \
	finish-kelson_dcc $(addprefix signoff-,$(LEVELS)) $(PROJECT_CHECKS)

.PHONY: signoff signoff-build $(addprefix signoff-,$(LEVELS))
signoff: export TOP_VIEWS := handoff
signoff:
	CI_LOGS=$(BUILD)/signoff-steps bash scripts/ci.sh $(subst $(eval) ,+,$(strip $(SIGNOFF_STEPS)))

# signoff/*.toml name their layouts under build/, so that must be BUILD
signoff-build:
	@test "$$(readlink -f build)" = "$$(readlink -f $(BUILD))" || \
		{ echo "signoff/*.toml read build/, which is not $(BUILD)"; exit 1; }

# The sign-off judges whatever stands in the build folder, so it does not
# wait for the level's flow, and a level whose flow failed fails here too.
$(addprefix signoff-,$(LEVELS)): signoff-%:
	signoff run signoff/$*.toml --out $(BUILD)/signoff/$* -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
