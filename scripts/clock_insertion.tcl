# Clock insertion delay of a partition from its clk pin, at one corner and
# in one mode, on its final netlist and extracted parasitics: the clock's
# arrival at every register and SRAM clock pin, and at the registers that
# capture its inputs or launch its outputs (the port registers).
#   env LEVEL, CORNER, MODE, LIB_FILES, NETLIST, SPEF, SDC, TABLE
foreach file [concat $::env(LIB_FILES) $::env(NETLIST) $::env(SPEF) $::env(SDC)] {
  if {![file exists $file]} {
    puts "FAIL  clock_insertion: missing input $file"
    exit 1
  }
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_spef $::env(SPEF)

# no driver on clk, so that the figures start at the pin
set ::timing_views 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

proc arrivals {pins} {
  set values {}
  foreach pin $pins {
    set rise [get_property $pin arrival_max_rise]
    if {[string is double -strict $rise] && abs($rise) < 1e6} {
      lappend values $rise
    }
  }
  return $values
}

proc summary {name values} {
  if {[llength $values] == 0} {
    puts "FAIL  clock_insertion $name: no clock arrival found"
    exit 1
  }
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set mean [expr {$sum / [llength $values]}]
  return [list [llength $values] [lindex $values 0] $mean [lindex $values end]]
}

# every clock pin of a register or SRAM
set clock_pins [get_pins -hierarchical -filter "is_clock == 1"]
set registers {}
foreach pin $clock_pins {
  set cell [get_cells -of_objects $pin]
  if {[get_property [get_lib_cells -of_objects $cell] is_sequential] || [string match fakeram* [get_property $cell ref_name]]} {
    lappend registers $pin
  }
}
set all [summary all [arrivals $registers]]

# port registers, the first and last stage at every port; scan_en reaches
# every scan flop and is left out
set port_cells {}
foreach port [get_ports -filter "direction == input"] {
  if {[get_name $port] in {clk scan_en}} {
    continue
  }
  lappend port_cells {*}[get_fanout -from $port -endpoints_only -only_cells]
}
foreach port [get_ports -filter "direction == output"] {
  lappend port_cells {*}[get_fanin -to $port -startpoints_only -only_cells]
}
set port_clock_pins {}
foreach cell [lsort -unique $port_cells] {
  if {[get_full_name $cell] eq ""} {
    continue
  }
  foreach pin [get_pins -quiet [get_full_name $cell]/* -filter "is_clock == 1"] {
    lappend port_clock_pins $pin
  }
}
set ports [summary ports [arrivals $port_clock_pins]]

set table [open $::env(TABLE) a]
foreach {group figures} [list registers $all "port registers" $ports] {
  lassign $figures count low mean high
  puts $table [format "%s\t%s\t%s\t%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f" $::env(LEVEL) $::env(MODE) $::env(CORNER) \
    $group $count $low $mean $high [expr {$high - $low}]]
}
close $table
puts "clock_insertion $::env(LEVEL) $::env(MODE) $::env(CORNER): [lindex $all 0] clock pins, [lindex $ports 0] at ports"
