create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAMs have a typical view only, so they take 10% in place of 5%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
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
# The far links run unrepeated over the neighbouring slice: 124 um of M6
# at 0.176 fF/um and the slice's input pin, 3.4 fF on average.
set_load 25 [get_ports -filter "direction == output" {slice0_* slice3_*}]

# the ring's last hop, from the middle of the slice row to the top
set_load 25 [get_ports -filter "direction == output" {cfg_out_*}]

# port budgets, from flat timing of the routed levels (Kelson-DCC port
# budgets, Rebudget from flat timing)
source /opt/signoff/sdc.tcl
set clock_arrival [at_mean_arrival clk]

# clock, reset and straps
set_input_delay {*}$clock_arrival -max 100 [get_ports {rst_n node_id*}]
set_input_delay {*}$clock_arrival -min 0 [get_ports {rst_n node_id*}]
set_output_delay {*}$clock_arrival -max 490 [get_ports init_done]
set_output_delay {*}$clock_arrival -min 0 [get_ports init_done]

# slice links, far (u_slice0, u_slice3) then near (u_slice1, u_slice2),
# each from its own placement in flat timing
foreach {link handshake_in payload_in handshake_out payload_out} {
  slice0 425 340 420 460
  slice3 435 355 415 470
  slice1 395 305 385 400
  slice2 380 300 370 405
} {
  set handshake [get_ports "${link}_req_valid ${link}_rsp_ready"]
  set_input_delay {*}$clock_arrival -max $handshake_in $handshake
  set_input_delay {*}$clock_arrival -min 0 $handshake
  set payload [get_ports "${link}_req_kind* ${link}_req_line* ${link}_req_mshr* ${link}_req_data* ${link}_req_mask* ${link}_req_last"]
  set_input_delay {*}$clock_arrival -max $payload_in $payload
  set_input_delay {*}$clock_arrival -min 0 $payload
  set handshake [get_ports "${link}_req_ready ${link}_rsp_valid"]
  set_output_delay {*}$clock_arrival -max $handshake_out $handshake
  set_output_delay {*}$clock_arrival -min 0 $handshake
  set payload [get_ports "${link}_rsp_kind* ${link}_rsp_line* ${link}_rsp_mshr* ${link}_rsp_data* ${link}_rsp_last ${link}_rsp_err ${link}_fm_util*"]
  set_output_delay {*}$clock_arrival -max $payload_out $payload
  set_output_delay {*}$clock_arrival -min 0 $payload
}

# far-memory link to the register stage in the top
foreach {port budget} {fm_arready 450 fm_awready 465 fm_wready 420 fm_bvalid 505 fm_rvalid 380} {
  set_input_delay {*}$clock_arrival -max $budget [get_ports $port]
  set_input_delay {*}$clock_arrival -min 0 [get_ports $port]
}
set_input_delay {*}$clock_arrival -max 415 [get_ports {fm_bid* fm_bresp* fm_rid* fm_rdata* fm_rresp* fm_rlast}]
set_input_delay {*}$clock_arrival -min 0 [get_ports {fm_bid* fm_bresp* fm_rid* fm_rdata* fm_rresp* fm_rlast}]
foreach {port budget} {fm_awvalid 510 fm_wvalid 470 fm_arvalid 500 fm_bready 500 fm_rready 495} {
  set_output_delay {*}$clock_arrival -max $budget [get_ports $port]
  set_output_delay {*}$clock_arrival -min 0 [get_ports $port]
}
set_output_delay {*}$clock_arrival -max 590 [get_ports {fm_awid* fm_awaddr* fm_awlen* fm_awsize* fm_awburst* fm_wdata* fm_wstrb* fm_wlast fm_arid* fm_araddr* fm_arlen* fm_arsize* fm_arburst*}]
set_output_delay {*}$clock_arrival -min 0 [get_ports {fm_awid* fm_awaddr* fm_awlen* fm_awsize* fm_awburst* fm_wdata* fm_wstrb* fm_wlast fm_arid* fm_araddr* fm_arlen* fm_arsize* fm_arburst*}]

# configuration ring
set_input_delay {*}$clock_arrival -max 465 [get_ports cfg_in_valid]
set_input_delay {*}$clock_arrival -min 0 [get_ports cfg_in_valid]
set_input_delay {*}$clock_arrival -max 490 [get_ports {cfg_in_write cfg_in_done cfg_in_node* cfg_in_reg* cfg_in_data*}]
set_input_delay {*}$clock_arrival -min 0 [get_ports {cfg_in_write cfg_in_done cfg_in_node* cfg_in_reg* cfg_in_data*}]
set_output_delay {*}$clock_arrival -max 410 [get_ports cfg_out_valid]
set_output_delay {*}$clock_arrival -min 0 [get_ports cfg_out_valid]
set_output_delay {*}$clock_arrival -max 445 [get_ports {cfg_out_write cfg_out_done cfg_out_node* cfg_out_reg* cfg_out_data*}]
set_output_delay {*}$clock_arrival -min 0 [get_ports {cfg_out_write cfg_out_done cfg_out_node* cfg_out_reg* cfg_out_data*}]

# scan
set_input_delay {*}$clock_arrival -max 500 [get_ports {scan_en scan_in*}]
set_input_delay {*}$clock_arrival -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$clock_arrival -max 525 [get_ports scan_out*]
set_output_delay {*}$clock_arrival -min 0 [get_ports scan_out*]
