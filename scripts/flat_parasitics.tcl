# A level's netlist and the parasitics of its wires for flat timing, from
# its last database: extracted when it is routed in detail, and estimated
# from a global route when ESTIMATE is 1.
#   env PARASITICS_STAGE, ESTIMATE, SPEF, NETLIST and the flow's own
source $::env(SCRIPTS_DIR)/load.tcl

# The layers' resistance and capacitance are read in the units of the
# first library, so one corner is loaded. With several, the estimate
# would be written as one file a corner.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(PARASITICS_STAGE).odb
set block [ord::get_db_block]

if {$::env(ESTIMATE) eq "1"} {
  # the top's global route still overflows, so the overflow is let stand
  source $::env(FASTROUTE_TCL)
  global_route -allow_congestion -congestion_iterations 10
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -global_routing -spef_file $::env(SPEF)
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  write_spef $::env(SPEF)
}

# taps and fill have no timing view
set physical 0
foreach inst [$block getInsts] {
  set signal 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
      break
    }
  }
  if {!$signal} {
    odb::dbInst_destroy $inst
    incr physical
  }
}
puts "netlist: $physical cells without signal pins left out"
write_verilog $::env(NETLIST)
