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

# slack at each partition's ports, by port group
source [file join [file dirname [info script]] port_groups.tcl]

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

# Shares of the worst setup path through each port group, in ps. The
# path is cut where it crosses a partition's edge. D is the driving
# level's part, from its register's clock to its last pin, W the part
# between the two levels (the top's wire and cells), and R the receiving
# level's part from its first pin, setup included. A path that starts or
# ends at a top register has the top's own part in D or R. Skew is the
# launching register's clock less the capturing one's, after CRPR, so
# that D + W + R + skew + slack is the period less the setup uncertainty.
proc owner {pin} {
  if {[regexp {^(u_slice\d|u_writeback)/} [get_full_name $pin] -> instance]} {
    return $instance
  }
  return top
}

if {$mode eq "func" && [info exists ::env(SHARES)]} {
  set shares [open $::env(SHARES) w]
  puts $shares "instance\tgroup\tport\tslack\tD\tW\tR\tskew\tlevels"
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
    foreach group [lsort [dict keys $groups]] {
      set path_end [lindex [find_timing_paths -through [dict get $groups $group] -path_delay max \
        -group_path_count 1 -endpoint_path_count 1] 0]
      if {$path_end eq ""} {
        continue
      }
      # runs of consecutive points in one level: owner, first and last arrival
      set runs {}
      foreach point [$path_end points] {
        set who [owner [$point pin]]
        set arrival [$point arrival]
        if {[llength $runs] > 0 && [lindex $runs end 0] eq $who} {
          lset runs end 2 $arrival
        } else {
          lappend runs [list $who $arrival $arrival]
        }
      }
      # the points start at the launching register's output, and the
      # driver's share counts from its clock pin
      set start [lindex $runs 0 1]
      set first [[lindex [$path_end points] 0] pin]
      if {[get_property $first direction] eq "output"} {
        set cell [get_full_name [get_cells -of_objects $first]]
        set clock_pins [get_pins -quiet $cell/* -filter "is_clock == 1"]
        if {[llength $clock_pins] == 1} {
          set start [expr {[get_property $clock_pins arrival_max_rise] * 1e-12}]
        }
      }
      set end [expr {[$path_end data_arrival_time] + [$path_end margin]}]
      # the crossing of this group's edge: the last run of the instance
      # for an output, the first one after another level for an input
      set cross -1
      for {set k 0} {$k < [llength $runs]} {incr k} {
        if {[lindex $runs $k 0] ne $instance} {
          continue
        }
        if {[string match *.out $group] && $k < [llength $runs] - 1} {
          set cross $k
        }
        if {[string match *.in $group] && $k > 0 && $cross < 0} {
          set cross [expr {$k - 1}]
          while {$cross > 0 && [lindex $runs $cross 0] eq "top"} {
            incr cross -1
          }
        }
      }
      if {$cross < 0} {
        continue
      }
      # driver: from the start to the last pin of the run before the edge;
      # receiver: from the next partition's first pin, or the top's when none
      set receive [expr {$cross + 1}]
      while {$receive < [llength $runs] - 1 && [lindex $runs $receive 0] eq "top"} {
        incr receive
      }
      set d [expr {[lindex $runs $cross 2] - $start}]
      set w [expr {[lindex $runs $receive 1] - [lindex $runs $cross 2]}]
      set r [expr {$end - [lindex $runs $receive 1]}]
      if {[lindex $runs $receive 0] eq "top"} {
        set w 0.0
        set r [expr {$end - [lindex $runs $cross 2]}]
      }
      set capture [expr {[$path_end target_clk_arrival] - [$path_end target_clk_time] + [$path_end check_crpr]}]
      set levels {}
      foreach run $runs {
        lappend levels [lindex $run 0]
      }
      puts $shares [format "%s\t%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%s" $instance $group \
        [get_name [lindex [dict get $groups $group] 0]] \
        [expr {[$path_end slack] * 1e12}] [expr {$d * 1e12}] [expr {$w * 1e12}] [expr {$r * 1e12}] \
        [expr {($start - $capture) * 1e12}] [join $levels >]]
    }
  }
  close $shares
}

finish
