# Timing on the routed wires, extracted, is repaired once more before the
# database is written. The port budgets count from the built tree, so the
# constraints are read again first.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
repair_routed_timing -extract_args [list -ext_model_file $::env(RCX_RULES)] -hold_margin $::env(ROUTED_HOLD_MARGIN)
