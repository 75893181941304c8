export DESIGN_NAME = dcc_writeback
export DESIGN_NICKNAME = dcc_writeback
export PLATFORM = asap7

export SYNTH_NETLIST_FILES = $(NETLIST)
export SDC_FILE = $(FLOW_SDC)

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                   $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# floorplan
export DIE_AREA = 0 0 89.856 261.36
export CORE_AREA = 1.08 1.08 88.776 260.28
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/dcc_writeback/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_PDN_TCL = $(FLOW_DIR)/dcc_writeback/pins.tcl
export SCAN_CHAINS = 12

# placement
export PLACE_DENSITY = 0.70

include $(FLOW_DIR)/common/partition.mk

# placement: the far links' outputs drive the wire over a slice
export STRONG_OUTPUTS = slice0_* slice3_* cfg_out_*
export STRONG_OUTPUT_CELL = BUFx12f_ASAP7_75t_L
export MOVED_OUTPUTS = slice* cfg_out_*

# clock tree: leaves of 64 registers up to 38 um across read 72.6 ps of
# slew at TT on the extracted wires, against the 60 ps limit, where the
# tree aimed at 60 ps at the slow corner on estimated wires; with a 45 ps
# aim 6 pins stayed over, so the leaves are also kept smaller
export CTS_ARGS = -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} -max_slew 45 \
	-sink_clustering_size 32 -sink_clustering_max_diameter 20 $(PNR_CTS_SKEW)
