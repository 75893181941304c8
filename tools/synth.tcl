lassign $argv level out threads file_list
if {$file_list eq ""} {
  set file_list rtl/files.f
}
set started [clock milliseconds]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# slow corner, RVT first since the first library sets the units
foreach vt {RVT LVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
  }
}

# memories last
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram_256x64} {
  read_liberty $lib_dir/$macro.lib
}

# every flop must have an SDFH twin for the scan swap, which DFFHQx4 and the falling and asynchronous flops lack
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASRHQN* SDF* ICG*}
unset_dont_use ICGx1_ASAP7_75t_*

# sources
set list [open $file_list]
set sources {}
foreach line [split [read $list] \n] {
  if {[string trim $line] ne ""} {
    lappend sources [string trim $line]
  }
}
close $list

# the partitions are black boxes at the top
if {$level eq "kelson_dcc"} {
  read_rtl -top $level -blackbox dcc_slice -blackbox dcc_writeback $sources
} else {
  read_rtl -top $level $sources
}

# registers as written, for the rtl check and equivalence
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_thread_count $threads
read_sdc -read_dir /opt/signoff constraints/$level.func.sdc

# the clock is ideal at every register, because the port budgets count from the registers'
# mean clock arrival and an estimated tree would shift every port delay by its depth
set_propagated_clock [all_clocks]

# clock gates stay even where their enable is constant
set gates [get_cells -hierarchical *u_icg]
if {[llength $gates]} {
  set_dont_touch $gates
}
puts "clock gates kept: [llength $gates]"

file delete -force $out/synth_stages
synthesize -stages $out/synth_stages
write_netlist $out/synth.v

# reports
report_results > $out/synth_results.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_cell_usage -flat > $out/synth_usage.txt
report_checks -path_count 20 > $out/synth_paths.txt

# cell counts by type and threshold
set total 0
set flops 0
set macros 0
set gate_count 0
array set by_type {}
array set by_vt {}
foreach cell [get_cells -hierarchical *] {
  set type [get_property $cell ref_name]
  incr total
  incr by_type($type)
  if {[get_property $cell is_macro]} {
    incr macros
    continue
  }
  if {[regexp {^(DFF|SDF|DHL|DLL)} $type]} {
    incr flops
  }
  if {[string match ICG* $type]} {
    incr gate_count
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $type -> vt]} {
    incr by_vt($vt)
  }
}
set cells [expr {$total - $macros}]
set counts [open $out/synth_cells.txt w]
puts $counts "level $level"
puts $counts "cells $cells"
puts $counts "flops $flops"
puts $counts "clock_gates $gate_count"
puts $counts "macros $macros"
foreach vt {R L SL} {
  set count [expr {[info exists by_vt($vt)] ? $by_vt($vt) : 0}]
  puts $counts [format "vt_%s %d %.1f%%" $vt $count [expr {$cells ? 100.0 * $count / $cells : 0}]]
}
puts $counts [format "seconds %.1f" [expr {([clock milliseconds] - $started) / 1000.0}]]
puts $counts ""
foreach type [lsort [array names by_type]] {
  puts $counts [format "%-32s %d" $type $by_type($type)]
}
close $counts
