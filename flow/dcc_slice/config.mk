export DESIGN_NAME = dcc_slice
export DESIGN_NICKNAME = dcc_slice
export PLATFORM = asap7

export SYNTH_NETLIST_FILES = $(NETLIST)
export SDC_FILE = $(FLOW_SDC)

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                   $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# floorplan
export DIE_AREA = 0 0 101.952 261.36
export CORE_AREA = 1.08 1.08 100.872 260.28
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/dcc_slice/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_PDN_TCL = $(FLOW_DIR)/dcc_slice/pins.tcl
export SCAN_CHAINS = 16

# placement
export PLACE_DENSITY = 0.70

include $(FLOW_DIR)/common/partition.mk

# placement: the writeback link's outputs drive the wire over a slice, and
# the ring hop from u_slice1 or u_slice3 the wire over the next partition
export STRONG_OUTPUTS = wb_* cfg_out_*
export STRONG_OUTPUT_CELL = BUFx12f_ASAP7_75t_L
export MOVED_OUTPUTS = dc_req_* wb_* cfg_out_*

# clock tree: with leaves of up to 64 registers the DRAM-cache response
# skid registers read 67.5 ps of slew at TT on the extracted wires, against
# the 60 ps limit, as the writeback partition's did
export CTS_ARGS = -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} -max_slew 45 \
	-sink_clustering_size 32 -sink_clustering_max_diameter 20 $(PNR_CTS_SKEW)
