# Scan shift test of each level's final netlist in the simulator, with the
# kit's cell models and no timing. The top runs with its partitions' netlists.
SCAN_DIR ?= $(BUILD)/scan
SCAN_THREADS ?= 3
SCAN_STAGE ?= 6_final
SCAN_WINDOW ?= 512
SCAN_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_RVT_MODELS := $(wildcard $(SCAN_MODELS)/asap7sc7p5t_*_RVT_*.v) $(SCAN_MODELS)/empty.v

SCAN_DB_dcc_slice ?= $(abspath $(BUILD))/dcc_slice/results/asap7/dcc_slice/base/$(SCAN_STAGE).odb
SCAN_DB_dcc_writeback ?= $(abspath $(BUILD))/dcc_writeback/results/asap7/dcc_writeback/base/$(SCAN_STAGE).odb
SCAN_DB_kelson_dcc ?= $(abspath $(BUILD))/kelson_dcc/results/asap7/kelson_dcc/base/$(SCAN_STAGE).odb

SCAN_NETLISTS_dcc_slice = $(SCAN_DIR)/dcc_slice.v
SCAN_NETLISTS_dcc_writeback = $(SCAN_DIR)/dcc_writeback.v
SCAN_NETLISTS_kelson_dcc = $(SCAN_DIR)/kelson_dcc.v $(SCAN_DIR)/dcc_slice.v $(SCAN_DIR)/dcc_writeback.v

# the chains whose middle flops swap scan inputs in the demonstration
SCAN_SWAP_dcc_slice ?= 3:9
SCAN_SWAP_dcc_writeback ?= 2:7
SCAN_SWAP_kelson_dcc ?= 77:81

SCAN_SIM = $(SIM_RUN) --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) --timescale 1ns/1ps -nospecify \
	$(SCAN_RVT_MODELS) $(SCAN_DIR)/cells_lvt.v $(SCAN_DIR)/cells_slvt.v $(wildcard macros/*.v)

# a run passes on exit 0 with its pass line
scan_run = status=0; /usr/bin/time -f 'run time %e s, %M KB' $(SCAN_SIM) --top scan_$1 +chains=$2 +window=$(SCAN_WINDOW) \
	$3 tests/cases/scan_shift_tb.sv > $4 2>&1 || status=$$?; grep -q '^SCAN PASS $1 ' $4 && [ $$status -eq 0 ]

# The kit models RVT cells only. The LVT and SLVT ones behave alike, so
# their models are copies with the names changed.
$(SCAN_DIR)/cells_lvt.v: $(SCAN_RVT_MODELS)
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $^ > $@

$(SCAN_DIR)/cells_slvt.v: $(SCAN_RVT_MODELS)
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $^ > $@

.PHONY: scan
scan: scan-kelson_dcc

define scan_rules
.PHONY: scan-$(1) scan-fault-$(1)
scan-$(1): $(SCAN_DIR)/$(1).log

$(SCAN_DIR)/$(1).v: $$(SCAN_DB_$(1))
	@mkdir -p $$(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $$< $$@ > $$(@D)/write_$(1).tcl
	$$(PNR_EXE) -exit -no_init -threads 1 $$(@D)/write_$(1).tcl > $$(@D)/write_$(1).log 2>&1 || { tail -5 $$(@D)/write_$(1).log; exit 1; }

$(SCAN_DIR)/$(1).chains: $$(SCAN_NETLISTS_$(1)) scripts/scan_chains.py
	scripts/scan_chains.py --top $(1) --table $$@.new --list $(SCAN_DIR)/$(1).order $$(SCAN_NETLISTS_$(1)) \
		> $(SCAN_DIR)/$(1).trace || { cat $(SCAN_DIR)/$(1).trace; exit 1; }
	@grep -v '^chain' $(SCAN_DIR)/$(1).trace
	@mv $$@.new $$@

$(SCAN_DIR)/$(1).log: $(SCAN_DIR)/$(1).chains $$(SCAN_NETLISTS_$(1)) tests/cases/scan_shift_tb.sv $(SCAN_DIR)/cells_lvt.v $(SCAN_DIR)/cells_slvt.v
	@if $$(call scan_run,$(1),$$<,$$(SCAN_NETLISTS_$(1)),$$@.run); then mv $$@.run $$@; grep -E '^(SCAN PASS|run time)' $$@; \
	else grep -E 'SCAN FAIL|run time|rror' $$@.run | head -n 30; echo "scan shift of $(1) failed"; exit 1; fi

# a copy with two scan inputs swapped, run against the original's chains
scan-fault-$(1): $(SCAN_DIR)/$(1).chains tests/cases/scan_shift_tb.sv $(SCAN_DIR)/cells_lvt.v $(SCAN_DIR)/cells_slvt.v
	scripts/scan_chains.py --top $(1) --swap $$(SCAN_SWAP_$(1)) --swap-out $(SCAN_DIR)/$(1)_fault.v $$(SCAN_NETLISTS_$(1))
	@if scripts/scan_chains.py --top $(1) $(SCAN_DIR)/$(1)_fault.v $$(wordlist 2,9,$$(SCAN_NETLISTS_$(1))) \
		> $(SCAN_DIR)/$(1)_fault.trace; then echo "trace of the faulty $(1) passed"; exit 1; fi
	@grep '^FAIL' $(SCAN_DIR)/$(1)_fault.trace
	@$$(call scan_run,$(1),$$<,$(SCAN_DIR)/$(1)_fault.v $$(wordlist 2,9,$$(SCAN_NETLISTS_$(1))),$(SCAN_DIR)/$(1)_fault.log) || true
	@if grep -q '^SCAN FAIL $(1) ' $(SCAN_DIR)/$(1)_fault.log; \
	then grep -E 'SCAN FAIL|run time' $(SCAN_DIR)/$(1)_fault.log; echo "scan fault found in $(1)"; \
	else echo "scan fault not found in $(1)"; exit 1; fi
endef

$(foreach level,$(LEVELS),$(eval $(call scan_rules,$(level))))
