# Worst setup slack at a partition's ports, by port group, on its own
# netlist and extracted parasitics against its functional constraints at
# the slow corner.
#   env LEVEL, LIB_FILES, NETLIST, SPEF, SDC, TABLE
source [file join [file dirname [info script]] port_groups.tcl]

foreach file [concat $::env(LIB_FILES) $::env(NETLIST) $::env(SPEF) $::env(SDC)] {
  if {![file exists $file]} {
    puts "FAIL  port_slack: missing input $file"
    exit 1
  }
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set groups [dict create]
foreach port [get_ports *] {
  set name [get_name $port]
  if {[string match clk* $name]} {
    continue
  }
  set direction [expr {[get_property $port direction] eq "input" ? "in" : "out"}]
  dict lappend groups [port_group $name].$direction $port
}
set table [open $::env(TABLE) w]
puts $table "level\tgroup\tport\tslack"
foreach group [lsort [dict keys $groups]] {
  set ports [dict get $groups $group]
  set path_end [lindex [find_timing_paths -through $ports -path_delay max -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path_end eq ""} {
    puts "note  port_slack $group: no constrained path through [llength $ports] ports"
    continue
  }
  puts $table [format "%s\t%s\t%s\t%.1f" $::env(LEVEL) $group [get_name [lindex $ports 0]] [expr {[$path_end slack] * 1e12}]]
}
close $table
puts "port_slack $::env(LEVEL): [dict size $groups] groups"
