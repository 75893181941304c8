# Timing on the routed wires, extracted, is repaired once more before the
# database is written. The port budgets count from the clock arrivals at
# the time the constraints are read, so the wires are extracted first.
# Read on the tree's estimated wires, the budgets stood 3 to 18 ps looser
# than in the final report, and the repair stopped short of them.
# The detailed route session never reads the dont-use list, and without it
# the repair swapped logic cells to SLVT (1.6 to 2.0% of the cells).
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
repair_routed_timing -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN)

# limits on the scan-enable tree
# Both modes hold scan_en by case analysis, and the router's timing then
# carries no slew on the nets behind it, so its repair never saw a weak
# driver there (the top's sign-off read 15 SE pins at 393 to 427 ps, against
# 320). Those nets are judged once more with scan_en free and its paths false.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set over [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "scan-enable tree: $over pins over their slew or load limit with scan_en free"
if {$over > 0} {
  repair_routed_timing -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN)
  puts "scan-enable tree: [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}] pins over after repair"
}
