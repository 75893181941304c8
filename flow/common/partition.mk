# SLVT is loaded for the clock-tree buffers, since an LVT tree took 330 ps
# in the writeback partition and set the latency of every register at the
# top. The other SLVT cells are on the dont-use list, but the repair on
# extracted wires still swaps some cells to SLVT (2.8% of the slice's
# cells are SLVT, clock buffers included).
export ASAP7_USE_VT ?= RVT LVT SLVT

export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIBS)
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/common/stage.tcl

# floorplan
export PDN_TCL = $(FLOW_DIR)/common/partition_pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/common/scan_swap.tcl

# placement
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/common/keep_port_buffers.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/common/port_cells.tcl

# clock tree, whose repair waits for the constraints to be read again
export CTS_ARGS = -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} -max_slew 60 $(PNR_CTS_SKEW)
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/common/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/common/post_cts.tcl
# Before the hold repair, 58% of the slice's shift links between two clock
# leaves missed the hold margin and 5% of those within one leaf, so the
# chains are stitched again by leaf once the tree is built.
export SCAN_STITCH_BY_LEAF = 1
export HOLD_SLACK_MARGIN = 15

# routing, M1 to M6, with every third M6 track left to the top
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6
# The flow passes HOLD_SLACK_MARGIN to the tree and global route only,
# so the repair after detailed routing takes it under a name of its own.
export ROUTED_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
# The repair stops once setup is met, and the final report read the slice
# 3.4 ps worse than the repair's last round, so it aims 10 ps higher.
export ROUTED_SETUP_MARGIN = 10
