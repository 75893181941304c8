# hand-off views of every level (doc/integration.rst, Hand-off views)
HANDOFF_CLOCK = $(abspath $(BUILD))/handoff_clock.tsv
CLOCK_LIB_slow = SS
CLOCK_LIB_fast = FF

# clock insertion of a partition at one corner in one mode
define clock_rules
.PHONY: clock-$(1)-$(2)-$(3)
clock-$(1)-$(2)-$(3): $(abspath $(BUILD))/$(1)/finish.done
	@LEVEL=$(1) MODE=$(2) CORNER=$(3) NETLIST=$(abspath $(BUILD))/$(1)/final.v SPEF=$(abspath $(BUILD))/$(1)/final.spef \
		SDC=constraints/$(1).$(2).sdc TABLE=$(abspath $(BUILD))/$(1)/clock_$(2)_$(3).tsv \
		LIB_FILES="$$(strip $$(call flat_libs,$$(CLOCK_LIB_$(3))))" \
		$$(PNR_RUN) scripts/clock_insertion.tcl > $(abspath $(BUILD))/$(1)/clock_$(2)_$(3).log 2>&1 || \
		{ tail -5 $(abspath $(BUILD))/$(1)/clock_$(2)_$(3).log; echo "FAIL  clock insertion of $(1), $(2), $(3)"; exit 1; }
	@grep '^clock_insertion' $(abspath $(BUILD))/$(1)/clock_$(2)_$(3).log
endef

CLOCK_RUNS = $(foreach level,dcc_slice dcc_writeback,$(foreach mode,func shift,$(foreach corner,slow fast,$(level)-$(mode)-$(corner))))
$(foreach run,$(CLOCK_RUNS),$(eval $(call clock_rules,$(word 1,$(subst -, ,$(run))),$(word 2,$(subst -, ,$(run))),$(word 3,$(subst -, ,$(run))))))

.PHONY: clock-insertion
clock-insertion:
	@rm -f $(foreach run,$(CLOCK_RUNS),$(abspath $(BUILD))/$(word 1,$(subst -, ,$(run)))/clock_$(word 2,$(subst -, ,$(run)))_$(word 3,$(subst -, ,$(run))).tsv)
	@$(MAKE) --no-print-directory $(addprefix clock-,$(CLOCK_RUNS))
	@printf 'level\tmode\tcorner\tpins\tcount\tminimum\tmean\tmaximum\tspread\n' > $(HANDOFF_CLOCK)
	@cat $(foreach run,$(CLOCK_RUNS),$(abspath $(BUILD))/$(word 1,$(subst -, ,$(run)))/clock_$(word 2,$(subst -, ,$(run)))_$(word 3,$(subst -, ,$(run))).tsv) >> $(HANDOFF_CLOCK)
	@column -t -s "$$(printf '\t')" $(HANDOFF_CLOCK)

.PHONY: handoff
handoff: $(foreach level,$(LEVELS),finish-$(level)) $(foreach level,dcc_slice dcc_writeback,handoff-$(level)) clock-insertion
	python3 scripts/handoff.py $(BUILD)
