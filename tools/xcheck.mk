# Four-state reset check of each level's netlist in the simulator, with the
# kit's cell models and no timing.
XCHECK_DIR ?= $(BUILD)/xcheck
XCHECK_CYCLES ?= 500
CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
XCHECK_RVT_MODELS := $(wildcard $(CELL_MODELS)/asap7sc7p5t_*_RVT_*.v)

# final netlists of each level, the top with those of its partitions
XCHECK_NETLISTS_dcc_slice ?= $(BUILD)/dcc_slice/final.v
XCHECK_NETLISTS_dcc_writeback ?= $(BUILD)/dcc_writeback/final.v
XCHECK_NETLISTS_kelson_dcc ?= $(BUILD)/kelson_dcc/final.v $(BUILD)/dcc_slice/final.v $(BUILD)/dcc_writeback/final.v

# the register that the demonstration makes hold its power-up value
XCHECK_FAULT_dcc_slice ?= init_done_q
XCHECK_FAULT_dcc_writeback ?= u_tracker.init_done
XCHECK_FAULT_kelson_dcc ?= all_done

XCHECK_SIM = $(SIM_RUN) --timescale 1ns/1ps -nospecify rtl/dcc_pkg.sv \
	$(XCHECK_RVT_MODELS) $(XCHECK_DIR)/cells_lvt.v $(XCHECK_DIR)/cells_slvt.v $(wildcard macros/*.v)

# a run passes on exit 0 with its pass line
xcheck_run = status=0; $(XCHECK_SIM) --top xcheck_$1 +cycles=$(XCHECK_CYCLES) $2 tests/cases/xcheck_tb.sv \
	> $3 2>&1 || status=$$?; grep -q '^XCHECK PASS $1 ' $3 && [ $$status -eq 0 ]

# The kit models RVT cells only. The LVT and SLVT ones behave alike, so
# their models are copies with the names changed.
$(XCHECK_DIR)/cells_lvt.v: $(XCHECK_RVT_MODELS)
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $^ > $@

$(XCHECK_DIR)/cells_slvt.v: $(XCHECK_RVT_MODELS)
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $^ > $@

.PHONY: xcheck
xcheck: $(addprefix xcheck-,$(LEVELS))

define xcheck_rules
.PHONY: xcheck-$(1) xcheck-fault-$(1)
xcheck-$(1): $(XCHECK_DIR)/$(1).log

$(XCHECK_DIR)/$(1).log: $$(XCHECK_NETLISTS_$(1)) tests/cases/xcheck_tb.sv $(XCHECK_DIR)/cells_lvt.v $(XCHECK_DIR)/cells_slvt.v
	@if $$(call xcheck_run,$(1),$$(XCHECK_NETLISTS_$(1)),$$@.run); then mv $$@.run $$@; tail -n 1 $$@; \
	else grep -v '^ *Time:' $$@.run | tail -n 20; echo "reset check of $(1) failed"; exit 1; fi

# the same run on a copy whose fault must be found
xcheck-fault-$(1): $$(XCHECK_NETLISTS_$(1)) tests/cases/xcheck_fault.py tests/cases/xcheck_tb.sv $(XCHECK_DIR)/cells_lvt.v $(XCHECK_DIR)/cells_slvt.v
	tests/cases/xcheck_fault.py $$(firstword $$(XCHECK_NETLISTS_$(1))) $$(XCHECK_FAULT_$(1)) $(XCHECK_DIR)/$(1)_fault.v
	-@$$(call xcheck_run,$(1),$(XCHECK_DIR)/$(1)_fault.v $$(wordlist 2,9,$$(XCHECK_NETLISTS_$(1))),$(XCHECK_DIR)/$(1)_fault.log)
	@if grep -q '^XCHECK FAIL $(1) ' $(XCHECK_DIR)/$(1)_fault.log; \
	then grep -m 3 ' at edge ' $(XCHECK_DIR)/$(1)_fault.log; echo "reset fault found in $(1)"; \
	else echo "reset fault not found in $(1)"; exit 1; fi
endef

$(foreach level,$(LEVELS),$(eval $(call xcheck_rules,$(level))))
