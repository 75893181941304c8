# First stages of the reset pipeline: a flop whose D comes from rst_n
# through buffers and inverters alone. No chain ends on one.
proc from_reset_port {net depth} {
  if {$net eq "NULL" || $depth > 8} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "rst_n"} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} {
        return [from_reset_port [$input getNet] [expr {$depth + 1}]]
      }
    }
  }
  return 0
}

# a scan flop as {inst x y reset_stage}, in microns
proc scan_flop {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  return [list $inst $x $y [from_reset_port [[$inst findITerm D] getNet] 0]]
}

# south along the western half, north along the eastern half
proc snake_order {entries} {
  set entries [lsort -real -index 1 $entries]
  set middle [expr {[llength $entries] / 2}]
  set down [lsort -real -decreasing -index 2 [lrange $entries 0 [expr {$middle - 1}]]]
  set up [lsort -real -increasing -index 2 [lrange $entries $middle end]]
  return [concat $down $up]
}

# the last flop that is no reset stage goes to the end of the chain
proc reset_off_tail {order} {
  set tail [llength $order]
  while {$tail > 1 && [lindex $order [expr {$tail - 1}] 3]} {
    incr tail -1
  }
  if {$tail < [llength $order]} {
    set order [concat [lrange $order 0 [expr {$tail - 2}]] [lrange $order $tail end] [list [lindex $order [expr {$tail - 1}]]]]
  }
  return $order
}

# each flop's SI from the previous QN, the first from head_net; returns
# the last flop's QN net
proc link_chain {head_net order} {
  set block [ord::get_db_block]
  set previous $head_net
  foreach entry $order {
    set inst [lindex $entry 0]
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set qn_net [[$inst findITerm QN] getNet]
    if {$qn_net eq "NULL"} {
      set qn_net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $qn_net
    }
    set previous $qn_net
  }
  return $previous
}
