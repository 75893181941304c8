# Flat timing of the top with its partitions' netlists and parasitics, at
# one corner and in one mode, against the top's constraints.
#   env CORNER, MODE, LIB_FILES, NETLISTS, SDC, SPEF_LEVEL, ESTIMATE,
#   PENDING_FILE, TABLE and PATHS (reports written here)
set corner $::env(CORNER)
set mode $::env(MODE)
set estimate [expr {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE) eq "1"}]
set tag [expr {$estimate ? ", estimate" : ""}]
set failures 0

proc fail {text} {
  global failures
  puts "FAIL  $text"
  incr failures
}

proc finish {} {
  global failures mode corner
  if {$failures > 0} {
    puts "flat_timing $mode $corner: $failures failed"
    exit 1
  }
  puts "flat_timing $mode $corner: passed"
  exit 0
}

set partitions {u_slice0 dcc_slice u_slice1 dcc_slice u_slice2 dcc_slice u_slice3 dcc_slice u_writeback dcc_writeback}

# inputs
set inputs [concat $::env(LIB_FILES) $::env(NETLISTS) $::env(SDC) $::env(PENDING_FILE)]
foreach level {dcc_slice dcc_writeback kelson_dcc} {
  if {![info exists ::env(SPEF_$level)]} {
    fail "no parasitics given for $level"
    continue
  }
  lappend inputs $::env(SPEF_$level)
}
foreach file $inputs {
  if {![file exists $file]} {
    fail "missing input $file"
  }
}
if {$failures > 0} {
  finish
}

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design kelson_dcc
foreach {instance level} $partitions {
  if {[get_cells -quiet $instance] eq ""} {
    fail "no instance $instance in the top"
  } elseif {[get_property [get_cells $instance] is_hierarchical] ne "1"} {
    fail "$instance is linked as a leaf cell, not as the netlist of $level"
  }
}
if {$failures > 0} {
  finish
}

proc read_parasitics {} {
  global partitions
  foreach {instance level} $partitions {
    read_spef -path $instance $::env(SPEF_$level)
  }
  read_spef $::env(SPEF_kelson_dcc)
}

# The port budgets take their reference pin from the clock arrivals, so
# the parasitics come first. They are read again after the constraints,
# because a load set later is timed wrongly until then.
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The top's constraints name no SRAM. The SRAMs have a typical view only,
# so they take 10% where the other cells take 5%.
foreach sram {fakeram_256x128 fakeram7_64x256 fakeram_256x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$sram]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$sram]
}
read_parasitics

# every driver with a load must have parasitics; outputs left open (the
# adders' unused carries, unread ports) have no wire to extract
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
  fail "parasitics: the annotation report could not be read"
  set count 0
}
set open_ends 0
set missing {}
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set object [expr {[string first / $name] < 0 ? [get_ports -quiet $name] : [get_pins -quiet $name]}]
  set net [get_nets -quiet -of_objects $object]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
      [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} {
    incr open_ends
  } else {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  fail "parasitics: [llength $missing] drivers of loaded nets without parasitics, such as [lrange $missing 0 4]"
} elseif {$count > 0 && $open_ends != $count} {
  fail "parasitics: $count drivers reported without parasitics, $open_ends of them found open"
} else {
  puts "ok    parasitics: every driver of a loaded net annotated ($open_ends open outputs have none)$tag"
}

# open items of the project's own checks have keys without a colon
set pending {}
set in [open $::env(PENDING_FILE)]
foreach line [split [read $in] \n] {
  set key [lindex [string trim $line] 0]
  if {$key ne "" && ![string match #* $key] && [string first : $key] < 0} {
    lappend pending $key
  }
}
close $in

proc judge {item slack text} {
  global pending tag
  set line [format "%-44s %s%s" $item $text $tag]
  if {$slack eq ""} {
    fail "$line: no figure"
    return
  }
  if {$slack >= 0} {
    puts "ok    $line"
    return
  }
  foreach key $pending {
    if {[string match $key $item]} {
      puts "note  $line, listed in signoff/pending"
      return
    }
  }
  fail "$line, not listed in signoff/pending"
}

set table [open $::env(TABLE) w]
close [open $::env(PATHS) a]

# slack of the paths that end inside each partition
set ends [dict create]
foreach vertex [sta::endpoints] {
  set pin [$vertex pin]
  set name [get_full_name $pin]
  set slash [string first / $name]
  if {$slash > 0} {
    dict lappend ends [string range $name 0 [expr {$slash - 1}]] $pin
  }
}
foreach {instance level} $partitions {
  if {![dict exists $ends $instance]} {
    fail "flat_timing $instance: no endpoint found"
    continue
  }
  set pins [dict get $ends $instance]
  foreach {kind side} {setup max hold min} {
    set worst ""
    set total 0.0
    set failing 0
    foreach pin $pins {
      set slack [get_property $pin slack_$side]
      if {![string is double -strict $slack] || abs($slack) > 1e6} {
        continue
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_pin $pin
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    set item flat_timing/$kind/$instance/$mode/$corner
    if {$worst eq ""} {
      judge $item "" "no constrained endpoint among [llength $pins]"
      continue
    }
    judge $item $worst [format "WNS %8.1f ps  TNS %10.1f ps  %6d of %d ends failing" $worst $total $failing [llength $pins]]
    report_checks -to $worst_pin -path_delay $side -format full_clock -fields {fanout cap slew} -digits 1 >> $::env(PATHS)
    puts $table [format "%s\t%s\t%s\t%s\t%s\t%.1f\t%.1f\t%d" $kind $instance all $mode $corner $worst $total $failing]
  }
}

# slack at each partition's ports, a group for each interface and
# direction, with every valid and ready port a group of its own
proc port_group {name} {
  regsub {\[\d+\]$} $name {} stem
  if {[regexp {(valid|ready)$} $stem]} {
    return $stem
  }
  if {[regexp {^(slice\d_(req|rsp|fm)|dc_(req|rsp)|wb_(req|rsp|fm)|req|rsp|cfg_in|cfg_out|fm)_} $stem -> prefix]} {
    return $prefix
  }
  return $stem
}

foreach {instance level} $partitions {
  set groups [dict create]
  foreach pin [get_pins $instance/*] {
    set port [get_name $pin]
    if {[string match clk* $port]} {
      continue
    }
    set direction [expr {[get_property $pin direction] eq "input" ? "in" : "out"}]
    dict lappend groups [port_group $port].$direction $pin
  }
  if {[dict size $groups] == 0} {
    fail "flat_timing $instance: no ports found"
    continue
  }
  foreach group [lsort [dict keys $groups]] {
    set pins [dict get $groups $group]
    foreach {kind side} {setup max hold min} {
      set worst ""
      foreach path [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      set item flat_timing/$kind/$instance/$group/$mode/$corner
      if {$worst eq ""} {
        puts [format "note  %-44s no constrained path through %d pins%s" $item [llength $pins] $tag]
        continue
      }
      judge $item $worst [format "WNS %8.1f ps  %d ports" $worst [llength $pins]]
      puts $table [format "%s\t%s\t%s\t%s\t%s\t%.1f\t\t" $kind $instance $group $mode $corner $worst]
    }
  }
}
close $table

finish
