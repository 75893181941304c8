FLOW_DIR := $(abspath flow)
PARTITIONS := dcc_slice dcc_writeback

# inputs of each level, from synthesis and the constraints
NETLIST_dcc_slice ?= $(BUILD)/dcc_slice/synth.v
NETLIST_dcc_writeback ?= $(BUILD)/dcc_writeback/synth.v
NETLIST_kelson_dcc ?= $(BUILD)/kelson_dcc/synth.v
SDC_dcc_slice ?= constraints/dcc_slice.func.sdc
SDC_dcc_writeback ?= constraints/dcc_writeback.func.sdc
SDC_kelson_dcc ?= constraints/kelson_dcc.func.sdc

PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS := $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(PLATFORM_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
	$(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef
PICTURE_LEFS_dcc_slice := $(PLATFORM_LEF)/fakeram_256x128.lef $(PLATFORM_LEF)/fakeram7_64x256.lef
PICTURE_LEFS_dcc_writeback := $(PLATFORM_LEF)/fakeram_256x64.lef $(PLATFORM_LEF)/fakeram7_64x256.lef
PICTURE_LEFS_kelson_dcc = $(BUILD)/dcc_slice/views/dcc_slice.lef $(BUILD)/dcc_writeback/views/dcc_writeback.lef
PICTURE_SIZE_dcc_slice := WIDTH=360 HEIGHT=800
PICTURE_SIZE_dcc_writeback := WIDTH=280 HEIGHT=800
PICTURE_SIZE_kelson_dcc := WIDTH=900 HEIGHT=620

# The last stage that CI takes each level to: detailed routing at every
# level.
CI_STAGE_dcc_slice ?= route
CI_STAGE_dcc_writeback ?= route
CI_STAGE_kelson_dcc ?= route
ODB_place := 3_place
ODB_cts := 4_cts
ODB_groute := 5_1_grt
ODB_route := 5_2_route

# scripts read by each stage, in flow/common or the level's own folder
STAGE_floorplan := floorplan_dont_use.tcl session.tcl stage.tcl scan_swap.tcl macro_util.tcl pins.tcl partition_pdn.tcl macros.tcl pdn.tcl
STAGE_placement := keep_port_buffers.tcl port_buffers.tcl scan_util.tcl scan_stitch.tcl place_moves.tcl port_cells.tcl port_restore.tcl macro_util.tcl
STAGE_clock := pre_cts.tcl post_cts.tcl scan_util.tcl scan_leaves.tcl port_restore.tcl
STAGE_routing := route_capacity.tcl
STAGE_route := routed_repair.tcl
# the top's repair after detailed routing adds repeaters on links between partitions
STAGE_route_kelson_dcc := link_repeaters.tcl
STAGE_finish := final_blockages.tcl final_corners.tcl
STAGE_views := views.tcl pins.tcl

# finish settings, the top's with its partitions' layouts for the GDS
FINISH_VARS = PRE_FINAL_REPORT_TCL=$(FLOW_DIR)/common/final_blockages.tcl \
	POST_FINAL_REPORT_TCL=$(FLOW_DIR)/common/final_corners.tcl
FINISH_DEPS_kelson_dcc = $(foreach level,$(PARTITIONS),$(abspath $(BUILD))/$(level)/final.gds)
FINISH_VARS_kelson_dcc = ADDITIONAL_GDS="$(FINISH_DEPS_kelson_dcc)"

# The views a partition hands to the top, from its final database. The
# top on views from the partitions' global route (TOP_VIEWS=views) starts
# earlier but read 4.6 ps less setup slack than on the final views.
TOP_VIEWS ?= handoff

# abstract and one timing view a corner of level $(1) from stage $(2),
# each corner in a session of its own
write_views = \
	$($(1)_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/common/views.tcl RUN_LOG_NAME_STEM=$(3)_lef \
		VIEW=lef VIEW_STAGE=$(2) VIEW_DIR=$($(1)_VIEWS) && \
	$(foreach corner,slow fast typical,$($(1)_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/common/views.tcl \
		RUN_LOG_NAME_STEM=$(3)_$(corner) VIEW=$(corner) CORNERS=$(corner) VIEW_STAGE=$(2) VIEW_DIR=$($(1)_VIEWS) &&) true

.PHONY: FORCE
FORCE:

# A stage reruns when the content of what it reads changes: each stage has
# a checksum file that is rewritten only when the sum differs.
define level_rules
$(1)_WORK = $(abspath $(BUILD))/$(1)
$(1)_RESULTS = $$($(1)_WORK)/results/asap7/$(1)/base
$(1)_CONFIGS = $(FLOW_DIR)/$(1)/config.mk $(if $(filter $(1),$(PARTITIONS)),$(FLOW_DIR)/common/partition.mk) \
	$(abspath tools/pnr.mk)
$(1)_VIEWS = $$($(1)_WORK)/views
$(1)_FLOW = $$(PNR_FLOW) DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk WORK_HOME=$$($(1)_WORK) \
	FLOW_DIR=$(FLOW_DIR) NETLIST=$$($(1)_RESULTS)/1_2_yosys.v FLOW_SDC=$$($(1)_WORK)/flow.sdc \
	VIEWS_dcc_slice=$(abspath $(BUILD))/dcc_slice/views VIEWS_dcc_writeback=$(abspath $(BUILD))/dcc_writeback/views

$$($(1)_WORK)/%.sum: FORCE
	@mkdir -p $$(@D)
	@flow/stage_sum.sh $$* $$($(1)_CONFIGS) \
		$$(wildcard $$(foreach file,$$(STAGE_$$*) $$(STAGE_$$*_$(1)),$(FLOW_DIR)/$(1)/$$(file) $(FLOW_DIR)/common/$$(file) $(abspath tools)/$$(file))) > $$@.new
	@cmp -s $$@.new $$@ || mv $$@.new $$@
	@rm -f $$@.new

# The netlist, the constraints and, at the top, the partitions' views are
# built first and then compared by content, so that a rebuild that gives
# the same files reruns nothing.
$$($(1)_WORK)/inputs.sum: $$(NETLIST_$(1)) $$(SDC_$(1)) $(2) FORCE
	@mkdir -p $$(@D)
	@cat $$(NETLIST_$(1)) $$(SDC_$(1)) $(3) | md5sum > $$@.new
	@cmp -s $$@.new $$@ || mv $$@.new $$@
	@rm -f $$@.new

$$($(1)_WORK)/synth.done: $$($(1)_WORK)/inputs.sum $$($(1)_WORK)/synth.sum
	@mkdir -p $$($(1)_RESULTS)
	cmp -s $$(NETLIST_$(1)) $$($(1)_RESULTS)/1_2_yosys.v || cp $$(NETLIST_$(1)) $$($(1)_RESULTS)/1_2_yosys.v
	cmp -s $$(SDC_$(1)) $$($(1)_RESULTS)/1_2_yosys.sdc || cp $$(SDC_$(1)) $$($(1)_RESULTS)/1_2_yosys.sdc
	cmp -s $$(SDC_$(1)) $$($(1)_WORK)/flow.sdc || cp $$(SDC_$(1)) $$($(1)_WORK)/flow.sdc
	$$($(1)_FLOW) do-1_synth
	touch $$@

$$($(1)_WORK)/floorplan.done: $$($(1)_WORK)/synth.done $$($(1)_WORK)/floorplan.sum
	$$($(1)_FLOW) do-floorplan
	touch $$@

$$($(1)_WORK)/place.done: $$($(1)_WORK)/floorplan.done $$($(1)_WORK)/placement.sum
	$$($(1)_FLOW) do-place
	touch $$@

$$($(1)_WORK)/cts.done: $$($(1)_WORK)/place.done $$($(1)_WORK)/clock.sum
	$$($(1)_FLOW) do-cts
	touch $$@

$$($(1)_WORK)/groute.done: $$($(1)_WORK)/cts.done $$($(1)_WORK)/routing.sum
	$$($(1)_FLOW) do-5_1_grt
	touch $$@

$$($(1)_WORK)/route.done: $$($(1)_WORK)/groute.done $$($(1)_WORK)/route.sum
	$$($(1)_FLOW) do-5_2_route
	touch $$@

# Filler cells, the final report with extracted parasitics, and the GDS.
# The platform has no metal fill rules, so the fill step only copies the
# routed database.
$$($(1)_WORK)/finish.done: $$($(1)_WORK)/route.done $$($(1)_WORK)/finish.sum $$(FINISH_DEPS_$(1))
	$$($(1)_FLOW) $$(FINISH_VARS) $$(FINISH_VARS_$(1)) do-5_3_fillcell
	$$($(1)_FLOW) $$(FINISH_VARS) $$(FINISH_VARS_$(1)) do-5_route do-5_route.sdc
	$$($(1)_FLOW) $$(FINISH_VARS) $$(FINISH_VARS_$(1)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc
	$$($(1)_FLOW) $$(FINISH_VARS) $$(FINISH_VARS_$(1)) do-6_report
	$$($(1)_FLOW) $$(FINISH_VARS) $$(FINISH_VARS_$(1)) do-gds
	touch $$@

# the files that signoff/LEVEL.toml names, with the netlist and SPEF
$$(addprefix $$($(1)_WORK)/final.,def gds v spef): $$($(1)_WORK)/finish.done
	cp $$($(1)_RESULTS)/6_$$(notdir $$@) $$@

# Both kinds of view go to the same folder, where the top and its sign-off
# configuration find them, so each rule takes the other's mark away.
$$($(1)_WORK)/views.done: $$($(1)_WORK)/groute.done $$($(1)_WORK)/views.sum
	rm -f $$($(1)_WORK)/handoff.done
	$$(call write_views,$(1),5_1_grt,views)
	touch $$@

$$($(1)_WORK)/handoff.done: $$($(1)_WORK)/finish.done $$($(1)_WORK)/views.sum
	rm -f $$($(1)_WORK)/views.done
	$$(call write_views,$(1),6_final,handoff)
	touch $$@

# floorplan and scan targets, on the floorplan and on the placement
.PHONY: check-$(1)
check-$(1): $$($(1)_WORK)/place.done
	LEVEL=$(1) DB=$$($(1)_RESULTS)/2_floorplan.odb CONFIG_FILES="$$($(1)_CONFIGS)" PENDING_FILE=$(abspath signoff/pending) \
		$$(PNR_RUN) scripts/check_floorplan.tcl > $$($(1)_WORK)/check_floorplan.txt 2>&1 || \
		{ grep -E '^(ok|FAIL|note)' $$($(1)_WORK)/check_floorplan.txt; exit 1; }
	LEVEL=$(1) DB=$$($(1)_RESULTS)/3_place.odb CONFIG_FILES="$$($(1)_CONFIGS)" STITCHED=1 \
		$$(PNR_RUN) scripts/check_floorplan.tcl > $$($(1)_WORK)/check_placed.txt 2>&1 || \
		{ grep -E '^(ok|FAIL|note)' $$($(1)_WORK)/check_placed.txt; exit 1; }
	@grep -hE '^(FAIL|note)|utilization|scan:' $$($(1)_WORK)/check_floorplan.txt $$($(1)_WORK)/check_placed.txt

# checks of the last stage reached, for CI
.PHONY: audit-$(1)
audit-$(1): $$($(1)_WORK)/$$(CI_STAGE_$(1)).done
	$$($(1)_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/common/audit.tcl RUN_LOG_NAME_STEM=audit \
		AUDIT_STAGE=$$(ODB_$$(CI_STAGE_$(1))) PENDING_FILE=$(abspath signoff/pending) > $$($(1)_WORK)/audit.txt 2>&1 || \
		{ grep -E '^(ok|FAIL|note|      )' $$($(1)_WORK)/audit.txt; exit 1; }
	@grep -E '^(ok|FAIL|note|      )' $$($(1)_WORK)/audit.txt
	@! grep -E 'STA-036[0-9]|STA-047[0-9]' $$($(1)_WORK)/audit.txt || \
		{ echo "constraints of $(1) name objects that do not exist"; exit 1; }

# the placement as DEF, and a picture of it
$$($(1)_WORK)/placed.def: $$($(1)_WORK)/place.done
	ODB=$$($(1)_RESULTS)/3_place.odb DEF=$$@ $$(PNR_RUN) $(FLOW_DIR)/write_def.tcl > $$($(1)_WORK)/write_def.txt 2>&1

.PHONY: picture-$(1)
picture-$(1): $$($(1)_WORK)/placed.def
	LEFS="$$(strip $$(PICTURE_LEFS) $$(PICTURE_LEFS_$(1)))" DEF=$$< PNG=$$($(1)_WORK)/$(1)_placed.png \
		$$(PICTURE_SIZE_$(1)) klayout -zz -r $(FLOW_DIR)/picture.py

# map of the global route's demand, from a failed route too
.PHONY: congestion-$(1)
congestion-$(1):
	ODB=$$(firstword $$(wildcard $$($(1)_RESULTS)/5_1_grt.odb $$($(1)_RESULTS)/5_1_grt-failed.odb)) BIN=4 \
		OUT=$$($(1)_WORK)/congestion.txt $$(PNR_RUN) $(FLOW_DIR)/congestion.tcl | tail -1
	python3 $(FLOW_DIR)/congestion_map.py $$($(1)_WORK)/congestion.txt $$($(1)_WORK)/$(1)_congestion.png

.PHONY: floorplan-$(1) place-$(1) cts-$(1) groute-$(1) views-$(1) route-$(1) finish-$(1) handoff-$(1)
views-$(1): $$($(1)_WORK)/views.done
handoff-$(1): $$($(1)_WORK)/handoff.done $$(addprefix $$($(1)_WORK)/final.,def gds v spef)
finish-$(1): $$(addprefix $$($(1)_WORK)/final.,def gds v spef)
route-$(1): $$($(1)_WORK)/route.done
floorplan-$(1): $$($(1)_WORK)/floorplan.done
place-$(1): $$($(1)_WORK)/place.done
cts-$(1): $$($(1)_WORK)/cts.done
groute-$(1): $$($(1)_WORK)/groute.done
endef

VIEW_FILES = $(foreach level,$(PARTITIONS),$(addprefix $(abspath $(BUILD))/$(level)/views/$(level),.lef _slow.lib _fast.lib))

$(foreach level,$(PARTITIONS),$(eval $(call level_rules,$(level),,)))
$(eval $(call level_rules,kelson_dcc,$(foreach level,$(PARTITIONS),$(abspath $(BUILD))/$(level)/$(TOP_VIEWS).done),$(VIEW_FILES)))

# the routed top with its partitions' own layouts, from the merged GDS
.PHONY: gds-picture-kelson_dcc
gds-picture-kelson_dcc: $(kelson_dcc_WORK)/final.gds
	GDS=$< PARTITIONS="$(PARTITIONS)" LEFS="$(sort $(foreach level,$(PARTITIONS),$(PICTURE_LEFS_$(level))))" \
		PNG=$(kelson_dcc_WORK)/kelson_dcc_layout.png WIDTH=1400 HEIGHT=960 klayout -zz -r $(FLOW_DIR)/gds_picture.py

# every level at full size, as far as the flow goes, with its checks
.PHONY: ci-flow
ci-flow: $(foreach level,$(PARTITIONS) kelson_dcc,check-$(level) audit-$(level))
