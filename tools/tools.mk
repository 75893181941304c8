GATESYN ?= gatesyn
POPPY ?= poppy
EQCHECK ?= eqcheck
FLOW_HOME ?= /opt/orfs/flow
SYNTH_THREADS ?= 8

# simulator and equivalence checker, for the other fragments
SIM_RUN = $(POPPY) sim --threads 4
SIM_VERILATE = $(POPPY) verilate
EQUIV_RUN = $(EQCHECK) --config

# synthesis of each level
RTL_FILES := $(shell cat rtl/files.f 2>/dev/null)

.PHONY: synth $(addprefix synth-,$(LEVELS))
synth: $(addprefix synth-,$(LEVELS))

$(addprefix synth-,$(LEVELS)): synth-%: $(BUILD)/%/synth.v

$(BUILD)/%/synth.v: tools/synth.tcl constraints/%.func.sdc rtl/files.f $(RTL_FILES)
	@mkdir -p $(@D)
	FLOW_HOME=$(FLOW_HOME) $(GATESYN) tools/synth.tcl $* $(@D) $(SYNTH_THREADS) 2> $(@D)/synth.log || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(@D)/synth.log || true
	@sed -n '2,9p' $(@D)/synth_cells.txt
