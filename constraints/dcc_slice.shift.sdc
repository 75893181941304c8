create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAMs have a typical view only, so they take 10% in place of 5%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# scan_en is held high in shift mode, so the flops take scan_in and the clock gates stay open
set_case_analysis 1 [get_ports scan_en]

# port drive and load
# the timing views are written with ::timing_views set, because a driver on clk would count into every arc
if {![info exists ::timing_views] || !$::timing_views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]
# The writeback link of u_slice0 and u_slice3 runs unrepeated over the
# neighbouring slice: 124 um of M6 at 0.176 fF/um and the writeback
# partition's input pin. The ring hops from u_slice1 and u_slice3 cross
# the writeback partition and u_slice2 in the same way. One constraint
# set serves all four slices.
set_load 25 [get_ports -filter "direction == output" {wb_* cfg_out_*}]

# port budgets
source /opt/signoff/sdc.tcl
set clock_arrival [at_mean_arrival clk]

# clock, reset and straps
set_input_delay {*}$clock_arrival -max 100 [get_ports {rst_n node_id*}]
set_input_delay {*}$clock_arrival -min 0 [get_ports {rst_n node_id*}]

# every other port
set other_inputs [get_ports -filter "direction == input" {req_* rsp_* dc_* wb_* cfg_in_* scan_en scan_in*}]
set other_outputs [get_ports -filter "direction == output" {init_done req_* rsp_* dc_* wb_* cfg_out_* scan_out*}]
set_input_delay {*}$clock_arrival -max 2600 $other_inputs
set_input_delay {*}$clock_arrival -min 0 $other_inputs
set_output_delay {*}$clock_arrival -max 2600 $other_outputs
set_output_delay {*}$clock_arrival -min 0 $other_outputs
