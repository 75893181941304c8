create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# scan_en is held high in shift mode, so the flops take scan_in and the clock gates stay open
set_case_analysis 1 [get_ports scan_en]

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets, every port at 45% of the period
source /opt/signoff/sdc.tcl
set clock_arrival [at_mean_arrival clk]
set_input_delay {*}$clock_arrival -max 2250 [all_inputs -no_clocks]
set_input_delay {*}$clock_arrival -min 0 [all_inputs -no_clocks]
set_output_delay {*}$clock_arrival -max 2250 [all_outputs]
set_output_delay {*}$clock_arrival -min 0 [all_outputs]
