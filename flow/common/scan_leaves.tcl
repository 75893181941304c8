# Placement stitches the chains before the tree exists, and a link between
# two clock leaves carries their skew and the derate of both branches into
# shift-mode hold, so the flops are stitched again by leaf once the tree is
# built. The leaves are sorted west to east by their centre and cut into
# chains of the placed lengths, each run south on its western half and
# north on its eastern half.
source $::env(FLOW_DIR)/common/scan_util.tcl

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set first_port [expr {[info exists ::env(SCAN_FIRST_PORT)] ? $::env(SCAN_FIRST_PORT) : 0}]

# the SI pin that a net reaches through buffers
proc scan_next_input {net} {
  set nets [list $net]
  set visited [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return NULL
}

proc scan_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# flops with their centre, as {flops x y}
proc with_centre {flops} {
  set x 0.0
  set y 0.0
  foreach flop $flops {
    set x [expr {$x + [lindex $flop 1]}]
    set y [expr {$y + [lindex $flop 2]}]
  }
  return [list $flops [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]]
}

# from the point x y, each flop next the nearest to the one before
proc nearest_order {flops x y} {
  set order {}
  while {[llength $flops] > 0} {
    set best 0
    set best_distance 1e18
    set index 0
    foreach flop $flops {
      set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    lappend order $flop
    set flops [lreplace $flops $best $best]
    lassign $flop inst x y
  }
  return $order
}

# placed chains: lengths, the net on each first SI, the pin that takes
# each last QN toward scan_out
set lengths {}
set heads {}
set tails {}
set old_nets {}
set flops {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [expr {$first_port + $chain}]
  set si [scan_next_input [[$block findBTerm "scan_in\[$port\]"] getNet]]
  if {$si eq "NULL"} {
    utl::error FLW 922 "chain $chain is not stitched"
  }
  lappend heads [$si getNet]
  set length 0
  while {$si ne "NULL"} {
    set inst [$si getInst]
    lappend old_nets [[$si getNet] getName]
    lappend flops [concat [scan_flop $inst] [list [[$inst findITerm CLK] getNet]]]
    incr length
    set si [scan_next_input [[$inst findITerm QN] getNet]]
  }
  lappend lengths $length

  # The buffers between the last QN and the port buffer can also feed
  # logic (repair shares them), so the new end of the chain is joined at
  # the port buffer's own input and never at one of theirs.
  set tail NULL
  set reached 0
  set net [[$block findBTerm "scan_out\[$port\]"] getNet]
  while {!$reached && $net ne "NULL"} {
    set driver [scan_net_driver $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net NULL
    foreach input [[$driver getInst] getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      if {$tail eq "NULL"} {
        set tail $input
      }
      set net [$input getNet]
      set source [scan_net_driver $net]
      if {$source ne "NULL" && [$source getInst] eq $inst} {
        set reached 1
      }
    }
  }
  if {!$reached} {
    utl::error FLW 923 "chain $chain does not reach scan_out\[$port\]"
  }
  lappend tails $tail
  lappend old_nets [[$tail getNet] getName]
}

# flops grouped by the net on CLK, each leaf with its centre
set leaves [dict create]
foreach flop $flops {
  dict lappend leaves [[lindex $flop 4] getName] $flop
}
set groups {}
dict for {name members} $leaves {
  lappend groups [with_centre [lsort -real -index 1 $members]]
}
set sequence {}
foreach group [lsort -real -index 1 $groups] {
  lappend sequence {*}[lindex $group 0]
}

set dbu [$block getDbUnitsPerMicron]
set first 0
set same_leaf 0
set links 0
set wire 0.0
for {set chain 0} {$chain < $chains} {incr chain} {
  set last [expr {$first + [lindex $lengths $chain]}]
  set members [lrange $sequence $first [expr {$last - 1}]]
  set first $last

  # a leaf cut by the chain's ends counts as a piece of its own
  set pieces [dict create]
  foreach flop $members {
    dict lappend pieces [[lindex $flop 4] getName] $flop
  }
  set entries {}
  dict for {name piece} $pieces {
    lappend entries [with_centre $piece]
  }
  set entries [snake_order $entries]
  set port [expr {$first_port + $chain}]
  set box [[lindex [[$block findBTerm "scan_in\[$port\]"] getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set order {}
  foreach entry $entries {
    foreach flop [nearest_order [lindex $entry 0] $x $y] {
      lappend order $flop
      lassign $flop inst x y
    }
  }
  set order [reset_off_tail $order]

  set previous [link_chain [lindex $heads $chain] $order]
  # the port buffer at scan_out is kept from every repair
  set tail [lindex $tails $chain]
  set buffer [$tail getInst]
  set kept [$buffer isDoNotTouch]
  $buffer setDoNotTouch 0
  $tail disconnect
  $tail connect $previous
  $buffer setDoNotTouch $kept

  for {set index 1} {$index < [llength $order]} {incr index} {
    lassign [lindex $order [expr {$index - 1}]] inst x y reset leaf
    lassign [lindex $order $index] inst next_x next_y reset next_leaf
    if {$leaf eq $next_leaf} {
      incr same_leaf
    }
    set wire [expr {$wire + abs($next_x - $x) + abs($next_y - $y)}]
    incr links
  }
  puts "scan chain $chain: [llength $order] flops on [dict size $pieces] clock leaves"
}
puts "scan links within one clock leaf: $same_leaf of $links, [format %.0f $wire] um from flop to flop"

# buffers that drove only a scan input before, and flop outputs that fed
# only the old chain, are left without a load
set removed 0
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set driver [lindex [$net getITerms] 0]
    if {![$driver isOutputSignal]} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        $driver disconnect
        odb::dbNet_destroy $net
      }
      break
    }
    set next NULL
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set next [$input getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $next
  }
}
puts "scan buffers left without a load and removed: $removed"
