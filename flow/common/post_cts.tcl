# chains stitched again leaf by leaf, ahead of the hold repair
if {[env_var_equals SCAN_STITCH_BY_LEAF 1]} {
  source $::env(FLOW_DIR)/common/scan_leaves.tcl
}

# each SRAM clock pin joins the leaf net of the nearest flop
set block [ord::get_db_block]
set flops {}
# whether a clock net comes from the clock port through buffers alone
proc on_free_clock {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
          return 0
        }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            set next [$input getNet]
          }
        }
      }
    }
    if {$next eq ""} {
      return 0
    }
    set net $next
  }
  return 0
}
set free_nets [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] || [string match DFF* [[$inst getMaster] getName]]} {
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
      continue
    }
    if {![dict exists $free_nets [$clock_net getName]]} {
      dict set free_nets [$clock_net getName] [on_free_clock $clock_net]
    }
    if {[dict get $free_nets [$clock_net getName]]} {
      lappend flops $inst
    }
  }
}
if {![info exists ::sram_clock_pins]} {
  set ::sram_clock_pins {}
}
foreach clock_pin $::sram_clock_pins {
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e18
  foreach flop $flops {
    lassign [[$flop findITerm CLK] getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  $clock_pin connect [[$best findITerm CLK] getNet]
  puts "sram [[$clock_pin getInst] getName] clocked from [[[$best findITerm CLK] getNet] getName]"
}

# Port budgets count from the built tree, so the constraints are read
# again with the tree in place before the repair that the stage skipped.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
if {[info exists ::env(MOVED_OUTPUTS)]} {
  source $::env(FLOW_DIR)/common/port_restore.tcl
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
