create_clock -name clk -period 833 [get_ports clk]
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

# scan_en is held low in functional mode; it reaches the scan flops and the clock gates' test enable
set_case_analysis 0 [get_ports scan_en]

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

# port budgets, from flat timing of the routed levels (Kelson-DCC port
# budgets, Rebudget from flat timing)
source /opt/signoff/sdc.tcl
set clock_arrival [at_mean_arrival clk]

# clock, reset and straps
set_input_delay {*}$clock_arrival -max 100 [get_ports {rst_n node_id*}]
set_input_delay {*}$clock_arrival -min 0 [get_ports {rst_n node_id*}]
set_output_delay {*}$clock_arrival -max 545 [get_ports init_done]
set_output_delay {*}$clock_arrival -min 0 [get_ports init_done]

# crossbar request and response
set_input_delay {*}$clock_arrival -max 450 [get_ports req_valid]
set_input_delay {*}$clock_arrival -min 0 [get_ports req_valid]
set_input_delay {*}$clock_arrival -max 410 [get_ports {req_last req_write req_port req_id* req_line* req_data* req_strb*}]
set_input_delay {*}$clock_arrival -min 0 [get_ports {req_last req_write req_port req_id* req_line* req_data* req_strb*}]
set_input_delay {*}$clock_arrival -max 375 [get_ports rsp_ready]
set_input_delay {*}$clock_arrival -min 0 [get_ports rsp_ready]
set_output_delay {*}$clock_arrival -max 530 [get_ports req_ready]
set_output_delay {*}$clock_arrival -min 0 [get_ports req_ready]
set_output_delay {*}$clock_arrival -max 505 [get_ports rsp_valid]
set_output_delay {*}$clock_arrival -min 0 [get_ports rsp_valid]
set_output_delay {*}$clock_arrival -max 550 [get_ports {rsp_last rsp_write rsp_port rsp_id* rsp_resp* rsp_data*}]
set_output_delay {*}$clock_arrival -min 0 [get_ports {rsp_last rsp_write rsp_port rsp_id* rsp_resp* rsp_data*}]

# DRAM-cache link
set_input_delay {*}$clock_arrival -max 425 [get_ports dc_req_ready]
set_input_delay {*}$clock_arrival -min 0 [get_ports dc_req_ready]
set_input_delay {*}$clock_arrival -max 395 [get_ports dc_rsp_valid]
set_input_delay {*}$clock_arrival -min 0 [get_ports dc_rsp_valid]
set_input_delay {*}$clock_arrival -max 400 [get_ports {dc_rsp_id* dc_rsp_data* dc_rsp_last}]
set_input_delay {*}$clock_arrival -min 0 [get_ports {dc_rsp_id* dc_rsp_data* dc_rsp_last}]
set_output_delay {*}$clock_arrival -max 380 [get_ports dc_req_valid]
set_output_delay {*}$clock_arrival -min 0 [get_ports dc_req_valid]
set_output_delay {*}$clock_arrival -max 375 [get_ports dc_rsp_ready]
set_output_delay {*}$clock_arrival -min 0 [get_ports dc_rsp_ready]
set_output_delay {*}$clock_arrival -max 385 [get_ports {dc_req_cmd* dc_req_set* dc_req_way* dc_req_id* dc_req_data* dc_req_mask* dc_req_last}]
set_output_delay {*}$clock_arrival -min 0 [get_ports {dc_req_cmd* dc_req_set* dc_req_way* dc_req_id* dc_req_data* dc_req_mask* dc_req_last}]

# writeback link, the worst of the four placements
set_input_delay {*}$clock_arrival -max 385 [get_ports wb_req_ready]
set_input_delay {*}$clock_arrival -min 0 [get_ports wb_req_ready]
set_input_delay {*}$clock_arrival -max 380 [get_ports wb_rsp_valid]
set_input_delay {*}$clock_arrival -min 0 [get_ports wb_rsp_valid]
set_input_delay {*}$clock_arrival -max 330 [get_ports {wb_rsp_kind* wb_rsp_line* wb_rsp_mshr* wb_rsp_data* wb_rsp_last wb_rsp_err}]
set_input_delay {*}$clock_arrival -min 0 [get_ports {wb_rsp_kind* wb_rsp_line* wb_rsp_mshr* wb_rsp_data* wb_rsp_last wb_rsp_err}]
set_input_delay {*}$clock_arrival -max 340 [get_ports wb_fm_util*]
set_input_delay {*}$clock_arrival -min 0 [get_ports wb_fm_util*]
set_output_delay {*}$clock_arrival -max 410 [get_ports wb_req_valid]
set_output_delay {*}$clock_arrival -min 0 [get_ports wb_req_valid]
set_output_delay {*}$clock_arrival -max 445 [get_ports wb_rsp_ready]
set_output_delay {*}$clock_arrival -min 0 [get_ports wb_rsp_ready]
set_output_delay {*}$clock_arrival -max 520 [get_ports {wb_req_kind* wb_req_line* wb_req_mshr* wb_req_data* wb_req_mask* wb_req_last}]
set_output_delay {*}$clock_arrival -min 0 [get_ports {wb_req_kind* wb_req_line* wb_req_mshr* wb_req_data* wb_req_mask* wb_req_last}]

# configuration ring
set_input_delay {*}$clock_arrival -max 470 [get_ports cfg_in_valid]
set_input_delay {*}$clock_arrival -min 0 [get_ports cfg_in_valid]
set_input_delay {*}$clock_arrival -max 485 [get_ports {cfg_in_write cfg_in_done cfg_in_node* cfg_in_reg* cfg_in_data*}]
set_input_delay {*}$clock_arrival -min 0 [get_ports {cfg_in_write cfg_in_done cfg_in_node* cfg_in_reg* cfg_in_data*}]
set_output_delay {*}$clock_arrival -max 530 [get_ports cfg_out_valid]
set_output_delay {*}$clock_arrival -min 0 [get_ports cfg_out_valid]
set_output_delay {*}$clock_arrival -max 575 [get_ports {cfg_out_write cfg_out_done cfg_out_node* cfg_out_reg* cfg_out_data*}]
set_output_delay {*}$clock_arrival -min 0 [get_ports {cfg_out_write cfg_out_done cfg_out_node* cfg_out_reg* cfg_out_data*}]

# scan
set_input_delay {*}$clock_arrival -max 510 [get_ports {scan_en scan_in*}]
set_input_delay {*}$clock_arrival -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$clock_arrival -max 540 [get_ports scan_out*]
set_output_delay {*}$clock_arrival -min 0 [get_ports scan_out*]
