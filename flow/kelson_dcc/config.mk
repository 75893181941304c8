export DESIGN_NAME = kelson_dcc
export DESIGN_NICKNAME = kelson_dcc
export PLATFORM = asap7

export SYNTH_NETLIST_FILES = $(NETLIST)
export SDC_FILE = $(FLOW_SDC)

# partitions as hardened blocks, from their own runs
export ADDITIONAL_LEFS = $(VIEWS_dcc_slice)/dcc_slice.lef $(VIEWS_dcc_writeback)/dcc_writeback.lef
export BLOCK_SLOW_LIBS = $(VIEWS_dcc_slice)/dcc_slice_slow.lib $(VIEWS_dcc_writeback)/dcc_writeback_slow.lib
export BLOCK_FAST_LIBS = $(VIEWS_dcc_slice)/dcc_slice_fast.lib $(VIEWS_dcc_writeback)/dcc_writeback_fast.lib
# SLVT is loaded for the clock-tree buffers, since an LVT tree took 330 ps
# in the writeback partition and set the latency of every register at the
# top. The other SLVT cells are on the dont-use list, but the repair on
# extracted wires still swaps some cells to SLVT (2.2% of the top's own
# cells are SLVT, clock buffers included).
export ASAP7_USE_VT ?= RVT LVT SLVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BLOCK_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BLOCK_FAST_LIBS)
export ADDITIONAL_LIBS = $(BLOCK_SLOW_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/kelson_dcc/stage.tcl

# floorplan
export DIE_AREA = 0 0 570.132 390.0
export CORE_AREA = 1.08 1.08 569.052 388.92
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/kelson_dcc/macros.tcl
export MACRO_ROWS_HALO_X = 6
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_DIR)/kelson_dcc/pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/common/scan_swap.tcl
export POST_PDN_TCL = $(FLOW_DIR)/kelson_dcc/pins.tcl
export SCAN_CHAINS = 8
export SCAN_FIRST_PORT = 76

# placement
export PLACE_DENSITY = 0.18
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/common/keep_port_buffers.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/kelson_dcc/place_moves.tcl
# The scan-enable tree of the response buffers read up to 350 ps of slew at
# SS in sign-off against 320 (a BUFx2 driving 202 um), where the router's
# own report read none, so its repairs keep 25% of each slew limit in hand.
export SLEW_MARGIN = 25

# clock tree, whose repair waits for the constraints to be read again
export CTS_ARGS = -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} -max_slew 60 $(PNR_CTS_SKEW)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/common/post_cts.tcl
# the top's own chains are stitched again by clock leaf, as the partitions' are
export SCAN_STITCH_BY_LEAF = 1
# A shift link within one clock leaf has about 25 ps of hold slack at FF
# after the 10 ps uncertainty, so a 25 ps margin padded 11,754 of the
# 15,053 SI pins; the partitions' 15 ps leaves those links alone.
export HOLD_SLACK_MARGIN = 15
# Rebuilt cones in its repairs gave the top 3.9 ps of setup slack in the
# router's final report, against 1.2 ps with its logic kept.
export REBUILD_CONES = 1

# routing, to M7 over the partitions' free M6 tracks
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/kelson_dcc/route_capacity.tcl
# The flow passes HOLD_SLACK_MARGIN to the tree and global route only,
# so the repair after detailed routing takes it under a name of its own.
export ROUTED_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
# The repair stops once setup is met, and the final report read the slice
# 3.4 ps worse than the repair's last round, so it aims 10 ps higher.
export ROUTED_SETUP_MARGIN = 10
# After its repair, a link from one partition's output straight to another's
# input whose slew is over the limit of the input pin gets a repeater in
# the rows south of the partitions (tools/link_repeaters.tcl).
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/../tools/link_repeaters.tcl
