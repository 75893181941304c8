# Checks of a level at the last stage that it reached, for the flow in CI:
# unconstrained endpoints, unconnected supplies, illegal macros, unrouted
# nets and negative slack that signoff/pending does not list. Objects
# that the constraints name but do not find are counted from this log.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage $::env(AUDIT_STAGE)
set level $::env(DESIGN_NAME)
set failures 0

proc fail {text} {
  global failures
  puts "FAIL  $text"
  incr failures
}

read_db $::env(RESULTS_DIR)/$stage.odb
set block [ord::get_db_block]
set tree_built [expr {![string match {[123]_*} $stage]}]

# The port budgets take their reference register from the clock arrivals
# when the constraints are read, so the wires come first. Read on
# unextracted wires, the slice's reference stood behind a clock gate and
# the audit read 17 ps less setup slack than the final report.
source $::env(LAYER_PARASITICS_FILE)
if {$stage eq "5_2_route"} {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
} elseif {[string match 5_* $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built $tree_built
read_sdc $::env(FLOW_SDC)
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# unconstrained endpoints
set report $::env(LOG_DIR)/audit_setup.txt
check_setup -unconstrained_endpoints -verbose > $report
set in [open $report]
set text [read $in]
close $in
# pins held by tie cells, also through buffers, carry a constant, not a path
proc tied {pin_name} {
  set block [ord::get_db_block]
  set slash [string last / $pin_name]
  if {$slash < 0} {
    set bterm [$block findBTerm $pin_name]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  } else {
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      return 0
    }
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
  }
  for {set depth 0} {$depth < 6} {incr depth} {
    if {$net eq "NULL"} {
      return 1
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match TIE* $master]} {
        return 1
      }
      if {[regexp {^(BUF|INV|HB)} $master]} {
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal]} {
            set next [$input getNet]
          }
        }
      }
    }
    if {$next eq "NULL"} {
      return 0
    }
    set net $next
  }
  return 0
}
set open_ends {}
foreach line [split $text \n] {
  if {[regexp {^\s+(\S+)$} $line -> pin_name] && ![tied $pin_name]} {
    lappend open_ends $pin_name
  }
}
if {[llength $open_ends] > 0} {
  fail "[llength $open_ends] unconstrained endpoints, such as [lrange $open_ends 0 2]"
} else {
  puts "ok    no unconstrained endpoint but pins tied to a constant"
}

# supplies
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supply
    }
  }
}
if {$open_supply > 0} {
  fail "$open_supply supply pins are on no net"
} else {
  puts "ok    every supply pin is on a net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "supply $net: $message"
  } else {
    puts "ok    supply $net passes the grid check"
  }
}

# macros
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isPlaced] || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro [$inst getName] is not placed inside the die"
  }
}
if {[catch {check_placement -verbose} message]} {
  fail "placement: $message"
} else {
  puts "ok    placement is legal"
}

# nets without routes: guides after global routing, wires after detailed
if {[string match 5_* $stage]} {
  set detailed [expr {$stage ne "5_1_grt"}]
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {$detailed ? [$net getWire] eq "NULL" : [llength [$net getGuides]] == 0} {
      incr unrouted
      if {$unrouted <= 5} {
        puts "      unrouted: [$net getName]"
      }
    }
  }
  if {$unrouted > 0} {
    fail "$unrouted nets are not routed"
  } else {
    puts "ok    every net is routed"
  }
}

set pending {}
if {[file exists $::env(PENDING_FILE)]} {
  set in [open $::env(PENDING_FILE)]
  foreach line [split [read $in] \n] {
    set key [lindex [string trim $line] 0]
    if {$key ne "" && ![string match #* $key]} {
      lappend pending $key
    }
  }
  close $in
}

# router violations against the open items
proc listed_check {level check} {
  global pending
  foreach key $pending {
    set parts [split $key :]
    if {[llength $parts] >= 2 && [string match [lindex $parts 0] $level] && [lindex $parts 1] eq $check} {
      return 1
    }
  }
  return 0
}
if {[string match 5_2* $stage]} {
  set violations 0
  set drc $::env(REPORTS_DIR)/5_route_drc.rpt
  if {[file exists $drc]} {
    set in [open $drc]
    set violations [regexp -all {violation type:} [read $in]]
    close $in
  }
  if {$violations == 0} {
    puts "ok    no router violation"
  } elseif {[listed_check $level routing]} {
    puts "note  $violations router violations, listed in signoff/pending"
  } else {
    fail "$violations router violations that signoff/pending does not list, in $drc"
  }
}

# slack against the open items
proc listed {level item} {
  global pending
  foreach key $pending {
    set parts [split $key :]
    if {[llength $parts] < 2 || ![string match [lindex $parts 0] $level] || [lindex $parts 1] ne "slack"} {
      continue
    }
    if {[llength $parts] == 2 || [string match [lindex $parts 2] $item]} {
      return 1
    }
  }
  return 0
}

set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
set total [expr {[sta::total_negative_slack_cmd max] * 1e12}]
puts [format "      worst setup slack %.1f ps (total %.0f ps), worst hold slack %.1f ps at %s" $setup $total $hold $stage]
foreach {kind slack} [list setup $setup hold $hold] {
  if {$slack >= 0} {
    puts "ok    no negative $kind slack"
  } elseif {[listed $level "$kind/func/slow"] || [listed $level "$kind/func/fast"] || [listed $level "$kind/func/*"]} {
    puts "note  negative $kind slack is listed in signoff/pending"
  } else {
    fail [format "negative %s slack %.1f ps that signoff/pending does not list" $kind $slack]
  }
}

if {$failures > 0} {
  puts "audit $level at $stage: $failures failed"
  exit 1
}
puts "audit $level at $stage: passed"
