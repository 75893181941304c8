# flat timing across the hierarchy
FLAT_ESTIMATE ?= 0
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_DIR = $(abspath $(BUILD))/flat
FLAT_VT ?= RVT LVT SLVT
FLAT_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLAT_LIB_slow := SS
FLAT_LIB_fast := FF
flat_libs = $(foreach vt,$(FLAT_VT),$(addprefix $(FLAT_LIB_DIR)/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
	INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
	SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) \
	$(addprefix $(FLAT_LIB_DIR)/,fakeram_256x128.lib fakeram7_64x256.lib fakeram_256x64.lib)

# The top has no routed database until its global route fits. Its wires
# are then estimated from the database of its CI stage, only on request.
# flow.mk is read after this file, so its names are used in recipes only.
FLAT_SOURCE_kelson_dcc = $(if $(filter 1,$(FLAT_ESTIMATE)),estimate,extracted)
FLAT_SOURCE_dcc_slice = extracted
FLAT_SOURCE_dcc_writeback = extracted
flat_stage = $(if $(filter estimate,$(FLAT_SOURCE_$(1))),$(ODB_$(CI_STAGE_$(1))),$(ODB_route))
flat_base = $($(1)_WORK)/flat/$(1)_$(FLAT_SOURCE_$(1))

define flat_parasitics_rules
.PHONY: flat-parasitics-$(1)
flat-parasitics-$(1):
	@mkdir -p $$($(1)_WORK)/flat
	@odb=$$($(1)_RESULTS)/$$(call flat_stage,$(1)).odb; spef=$$(call flat_base,$(1)).spef; \
	test -f $$$$odb || { echo "FAIL  parasitics: $(1) has no database $$$$odb"; exit 1; }; \
	[ $$$$spef -nt $$$$odb ] && [ $$$$spef -nt scripts/flat_parasitics.tcl ] && exit 0; \
	echo "parasitics of $(1), $$(FLAT_SOURCE_$(1)), from $$(call flat_stage,$(1))"; \
	$$($(1)_FLOW) run RUN_SCRIPT=$(abspath scripts/flat_parasitics.tcl) RUN_LOG_NAME_STEM=flat_parasitics \
		PARASITICS_STAGE=$$(call flat_stage,$(1)) ESTIMATE=$$(if $$(filter estimate,$$(FLAT_SOURCE_$(1))),1,0) \
		SPEF=$$$$spef.new NETLIST=$$(call flat_base,$(1)).v > $$(call flat_base,$(1)).log 2>&1 || \
		{ tail -5 $$(call flat_base,$(1)).log; echo "FAIL  parasitics of $(1) from $$$$odb"; exit 1; }; \
	mv $$$$spef.new $$$$spef
endef

$(foreach level,$(LEVELS),$(eval $(call flat_parasitics_rules,$(level))))

define flat_timing_rules
.PHONY: flat-timing-$(1)-$(2)
flat-timing-$(1)-$(2): $(addprefix flat-parasitics-,$(LEVELS))
	@mkdir -p $$(FLAT_DIR)
	@rm -f $$(FLAT_DIR)/$(1)_$(2).tsv $$(FLAT_DIR)/$(1)_$(2)_paths.txt
	@CORNER=$(2) MODE=$(1) LIB_FILES="$$(strip $$(call flat_libs,$$(FLAT_LIB_$(2))))" \
		NETLISTS="$$(foreach level,dcc_slice dcc_writeback kelson_dcc,$$(call flat_base,$$(level)).v)" \
		SDC=constraints/kelson_dcc.$(1).sdc ESTIMATE=$$(filter 1,$$(FLAT_ESTIMATE)) \
		$$(foreach level,$$(LEVELS),SPEF_$$(level)=$$(call flat_base,$$(level)).spef) \
		PENDING_FILE=$(abspath signoff/pending) TABLE=$$(FLAT_DIR)/$(1)_$(2).tsv PATHS=$$(FLAT_DIR)/$(1)_$(2)_paths.txt \
		SHARES=$$(FLAT_DIR)/$(1)_$(2)_shares.tsv \
		$$(PNR_RUN) scripts/flat_timing.tcl > $$(FLAT_DIR)/$(1)_$(2).log 2>&1; \
	status=$$$$?; \
	grep -E '^(ok|FAIL|note)|^flat_timing' $$(FLAT_DIR)/$(1)_$(2).log; \
	if [ $$$$status -ne 0 ] && ! grep -q '^FAIL' $$(FLAT_DIR)/$(1)_$(2).log; then \
		tail -5 $$(FLAT_DIR)/$(1)_$(2).log; echo "FAIL  flat timing $(1) $(2): the session ended with status $$$$status"; fi; \
	exit $$$$status
endef

$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_timing_rules,$(mode),$(corner)))))

# port slack of each partition alone, and the budgets that flat timing's
# shares give (runs/rebudget.rst)
define port_slack_rules
.PHONY: port-slack-$(1)
port-slack-$(1): flat-parasitics-$(1)
	@mkdir -p $$(FLAT_DIR)
	@LEVEL=$(1) LIB_FILES="$$(strip $$(call flat_libs,SS))" NETLIST=$$(call flat_base,$(1)).v \
		SPEF=$$(call flat_base,$(1)).spef SDC=constraints/$(1).func.sdc TABLE=$$(FLAT_DIR)/$(1)_ports.tsv \
		$$(PNR_RUN) scripts/port_slack.tcl > $$(FLAT_DIR)/$(1)_ports.log 2>&1 || \
		{ tail -5 $$(FLAT_DIR)/$(1)_ports.log; echo "FAIL  port slack of $(1)"; exit 1; }
endef

$(foreach level,dcc_slice dcc_writeback,$(eval $(call port_slack_rules,$(level))))

.PHONY: rebudget
rebudget: flat-timing-func-slow port-slack-dcc_slice port-slack-dcc_writeback
	python3 scripts/rebudget.py $(FLAT_DIR)/func_slow_shares.tsv $(FLAT_DIR)/dcc_slice_ports.tsv $(FLAT_DIR)/dcc_writeback_ports.tsv

.PHONY: flat-timing
flat-timing: $(addprefix flat-parasitics-,$(LEVELS))
	@status=0; for run in $(foreach mode,$(FLAT_MODES),$(addprefix $(mode)-,$(FLAT_CORNERS))); do \
		echo "=== flat timing $$run"; $(MAKE) --no-print-directory flat-timing-$$run || status=1; done; exit $$status

# targets of the plan that sign-off does not measure
TARGETS_STAGE_dcc_slice ?= route
TARGETS_STAGE_dcc_writeback ?= route
TARGETS_STAGE_kelson_dcc ?= route

define target_rules
.PHONY: check-targets-$(1)
check-targets-$(1):
	@status=0; \
	$(MAKE) --no-print-directory check-$(1) || status=1; \
	grep -hE '^(ok|FAIL) +partitions:' $$($(1)_WORK)/check_placed.txt 2>/dev/null; \
	LEVEL=$(1) FLOW_DIR=$$(FLOW_DIR) DB=$$($(1)_RESULTS)/$$(ODB_$$(TARGETS_STAGE_$(1))).odb STAGE=$$(ODB_$$(TARGETS_STAGE_$(1))) \
		$$(PNR_RUN) scripts/check_targets.tcl > $$($(1)_WORK)/check_targets.txt 2>&1 || status=1; \
	grep -E '^(ok|FAIL|note)|^check_targets' $$($(1)_WORK)/check_targets.txt; \
	grep -q '^check_targets' $$($(1)_WORK)/check_targets.txt || { echo "FAIL  check_targets $(1) did not finish"; status=1; }; \
	exit $$$$status
endef

$(foreach level,$(LEVELS),$(eval $(call target_rules,$(level))))

.PHONY: check-targets
check-targets:
	@status=0; for level in $(LEVELS); do \
		echo "=== targets of $$level"; $(MAKE) --no-print-directory check-targets-$$level || status=1; done; exit $$status

# equivalence of the last netlist of the CI flow, for every level
.PHONY: equiv-ci
equiv-ci:
	$(MAKE) --no-print-directory -k $(addprefix equiv-,$(LEVELS)) \
		$(foreach level,$(LEVELS),EQUIV_DB_$(level)=$($(level)_RESULTS)/$(ODB_$(CI_STAGE_$(level))).odb)
