# Equivalence of each level's netlists with the RTL. The check runs under
# $(BUILD)/LEVEL/equiv/, one folder for each netlist.
EQUIV_THREADS ?= 4
EQUIV_BUDGET_S ?= 3600
EQUIV_FILES ?= rtl/files.f
EQUIV_RTL = $(shell cat $(EQUIV_FILES) 2>/dev/null)

EQUIV_PROVE = FLOW_HOME=$(FLOW_HOME) EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) \
	tools/equiv/prove.sh
EQUIV_PROVE_FINAL = FLOW_HOME=$(FLOW_HOME) EQUIV_THREADS=$(EQUIV_THREADS) tools/equiv/prove.sh

.PHONY: equiv equiv-synth
equiv: $(addprefix equiv-,$(LEVELS))
equiv-synth: $(addprefix equiv-synth-,$(LEVELS))

define equiv_rules
# the flow's last database, whose netlist is written here
EQUIV_DB_$(1) ?= $(abspath $(BUILD))/$(1)/results/asap7/$(1)/base/5_2_route.odb
EQUIV_NETLIST_$(1) ?= $(BUILD)/$(1)/equiv/final.v

.PHONY: equiv-$(1) equiv-synth-$(1) equiv-fault-$(1)
equiv-$(1): $(BUILD)/$(1)/equiv/final/pass
equiv-synth-$(1): $(BUILD)/$(1)/equiv/synth/pass

$(BUILD)/$(1)/equiv/synth/pass: $(BUILD)/$(1)/synth.v tools/equiv/prove.sh $(EQUIV_FILES) $$(EQUIV_RTL)
	@rm -f $$@
	$$(EQUIV_PROVE) $(1) $$< $(BUILD)/$(1)/synth_stages $$(@D) $(EQUIV_FILES)
	@touch $$@

$(BUILD)/$(1)/equiv/final.v: $$(EQUIV_DB_$(1))
	@mkdir -p $$(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $$< $$@ > $$(@D)/write_netlist.tcl
	$$(PNR_EXE) -exit -no_init -threads 1 $$(@D)/write_netlist.tcl > $$(@D)/write_netlist.log 2>&1 || { tail -5 $$(@D)/write_netlist.log; exit 1; }

# The stages of synthesis still guide the search after layout. A proof
# that eqcheck leaves undecided (exit 2) is never a pass: it fails unless
# signoff/pending lists LEVEL-equivalence, and then stands as open. A
# difference found (exit 1) always fails.
$(BUILD)/$(1)/equiv/final/pass: $$(EQUIV_NETLIST_$(1)) $(BUILD)/$(1)/synth.v tools/equiv/prove.sh $(EQUIV_FILES) $$(EQUIV_RTL)
	@rm -f $$@
	@status=0; EQUIV_BUDGET_S=$$(or $$(EQUIV_BUDGET_S_$(1)),$(EQUIV_BUDGET_S)) \
	  $$(EQUIV_PROVE_FINAL) $(1) $$< $(BUILD)/$(1)/synth_stages $$(@D) $(EQUIV_FILES) || status=$$$$?; \
	  if [ $$$$status -eq 2 ] && grep -q '^$(1)-equivalence[[:space:]]' signoff/pending; then \
	    echo "open  equivalence of $(1) undecided, listed in signoff/pending"; exit 0; \
	  elif [ $$$$status -ne 0 ]; then \
	    exit $$$$status; \
	  fi; \
	  touch $$@

# In a copy of synth.v the first AND gate that drives a port becomes a NAND,
# which must be found (exit 1).
equiv-fault-$(1): $(BUILD)/$(1)/synth.v
	@mkdir -p $(BUILD)/$(1)/equiv
	awk '!done && /AND2x2_ASAP7_75t_[RL] / { cell = $$$$0; getline pin; \
	  if (pin ~ /\.Y\([a-z]/) { sub(/AND2x2/, "NAND2x2", cell); done = 1 } print cell; print pin; next } { print }' \
	  $$< > $(BUILD)/$(1)/equiv/synth_fault.v
	@diff $$< $(BUILD)/$(1)/equiv/synth_fault.v | grep -A 1 '^> .*NAND2x2' || true
	@status=0; $$(EQUIV_PROVE) $(1) $(BUILD)/$(1)/equiv/synth_fault.v $(BUILD)/$(1)/synth_stages \
	  $(BUILD)/$(1)/equiv/fault $(EQUIV_FILES) || status=$$$$?; \
	  if [ $$$$status -eq 1 ]; then echo "equivalence fault found in $(1)"; \
	  else echo "equivalence fault not found in $(1) (exit $$$$status)"; exit 1; fi
endef

$(foreach level,$(LEVELS),$(eval $(call equiv_rules,$(level))))
