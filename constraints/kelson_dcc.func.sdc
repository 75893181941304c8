create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# scan_en is held low in functional mode; it reaches the scan flops, the clock gates' test enable and the partitions
set_case_analysis 0 [get_ports scan_en]

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set clock_arrival [at_mean_arrival clk]

# reset and scan
set_input_delay {*}$clock_arrival -max 292 [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$clock_arrival -min 0 [get_ports {rst_n scan_en scan_in*}]
set_output_delay {*}$clock_arrival -max 292 [get_ports scan_out*]
set_output_delay {*}$clock_arrival -min 0 [get_ports scan_out*]

# upstream AXI4 slave ports
set_input_delay {*}$clock_arrival -max 375 [get_ports -filter "direction == input" {up0_* up1_*}]
set_input_delay {*}$clock_arrival -min 0 [get_ports -filter "direction == input" {up0_* up1_*}]
set_output_delay {*}$clock_arrival -max 375 [get_ports -filter "direction == output" {up0_* up1_*}]
set_output_delay {*}$clock_arrival -min 0 [get_ports -filter "direction == output" {up0_* up1_*}]

# DRAM-cache links
set_input_delay {*}$clock_arrival -max 292 [get_ports -filter "direction == input" {dc0_* dc1_* dc2_* dc3_*}]
set_input_delay {*}$clock_arrival -min 0 [get_ports -filter "direction == input" {dc0_* dc1_* dc2_* dc3_*}]
set_output_delay {*}$clock_arrival -max 292 [get_ports -filter "direction == output" {dc0_* dc1_* dc2_* dc3_*}]
set_output_delay {*}$clock_arrival -min 0 [get_ports -filter "direction == output" {dc0_* dc1_* dc2_* dc3_*}]

# far-memory AXI4 master
set_input_delay {*}$clock_arrival -max 460 [get_ports -filter "direction == input" fm_*]
set_input_delay {*}$clock_arrival -min 0 [get_ports -filter "direction == input" fm_*]
set_output_delay {*}$clock_arrival -max 460 [get_ports -filter "direction == output" fm_*]
set_output_delay {*}$clock_arrival -min 0 [get_ports -filter "direction == output" fm_*]
