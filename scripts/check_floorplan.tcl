# Holds a floorplanned or placed level, and the flow's settings for it, to
# the floorplan and scan targets of the implementation plan.
#   env LEVEL, DB (a .odb of the level), CONFIG_FILES (its flow settings),
#   PENDING_FILE (open items, whose rows without a colon it honours)
set level $::env(LEVEL)
set failures 0

proc pass {text} {
  puts "ok    $text"
}

proc fail {text} {
  global failures
  puts "FAIL  $text"
  incr failures
}

# open items of the project's own checks have keys without a colon
proc pending_item {item} {
  if {![info exists ::env(PENDING_FILE)]} {
    return 0
  }
  set in [open $::env(PENDING_FILE)]
  set rows [split [read $in] \n]
  close $in
  foreach line $rows {
    set key [lindex [string trim $line] 0]
    if {$key ne "" && ![string match #* $key] && [string first : $key] < 0 && [string match $key $item]} {
      return 1
    }
  }
  return 0
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlap_area {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set w [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
  set h [expr {min($ay2, $by2) - max($ay1, $by1)}]
  if {$w <= 0 || $h <= 0} {
    return 0.0
  }
  return [expr {$w * $h}]
}

# area of a union of boxes, by a sweep over the distinct x edges
proc union_area {boxes} {
  set xs {}
  foreach box $boxes {
    lappend xs [lindex $box 0] [lindex $box 2]
  }
  set xs [lsort -real -unique $xs]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x1 [lindex $xs $i]
    set x2 [lindex $xs [expr {$i + 1}]]
    set spans {}
    foreach box $boxes {
      if {[lindex $box 0] <= $x1 && [lindex $box 2] >= $x2} {
        lappend spans [list [lindex $box 1] [lindex $box 3]]
      }
    }
    set covered 0.0
    set reach -1e9
    foreach span [lsort -real -index 0 $spans] {
      lassign $span low high
      if {$high <= $reach} {
        continue
      }
      set covered [expr {$covered + $high - max($low, $reach)}]
      set reach $high
    }
    set area [expr {$area + $covered * ($x2 - $x1)}]
  }
  return $area
}

# flow settings: the last assignment of each variable in the level's files
set settings [dict create]
foreach file $::env(CONFIG_FILES) {
  set in [open $file]
  foreach line [split [read $in] \n] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} {
      dict set settings $name [string trim $value]
    }
  }
  close $in
}

proc setting {name} {
  global settings
  if {[dict exists $settings $name]} {
    return [dict get $settings $name]
  }
  return ""
}

read_db $::env(DB)
set block [ord::get_db_block]
lassign [box_um [$block getDieArea]] die_lx die_ly die_ux die_uy
lassign [box_um [$block getCoreArea]] core_lx core_ly core_ux core_uy

# targets of each level
switch $level {
  dcc_slice     { set target_util 62.0; set chains 16; set top_layer M6; set first_port 0 }
  dcc_writeback { set target_util 63.0; set chains 12; set top_layer M6; set first_port 0 }
  kelson_dcc    { set target_util "";   set chains 8;  set top_layer M7; set first_port 76 }
  default       { fail "unknown level $level"; exit 1 }
}
set partition [expr {$level ne "kelson_dcc"}]

# settings
if {[setting MAX_ROUTING_LAYER] eq $top_layer} {
  pass "routing layers: top signal layer $top_layer"
} else {
  fail "routing layers: MAX_ROUTING_LAYER is '[setting MAX_ROUTING_LAYER]', the plan has $top_layer"
}
if {[setting MIN_ROUTING_LAYER] eq "M2"} {
  pass "routing layers: signals from M2"
} else {
  fail "routing layers: MIN_ROUTING_LAYER is '[setting MIN_ROUTING_LAYER]'"
}
if {[setting SCAN_CHAINS] == $chains} {
  pass "scan: $chains chains set"
} else {
  fail "scan: SCAN_CHAINS is '[setting SCAN_CHAINS]', the plan has $chains"
}
set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
if {$halo_x ne "" && $halo_y ne "" && $halo_x >= 2 && $halo_y >= 2} {
  pass "keep-outs: rows cut $halo_x um and $halo_y um around macros"
} else {
  fail "keep-outs: MACRO_ROWS_HALO_X/Y '$halo_x' '$halo_y', at least 2 um needed"
  set halo_x 2
  set halo_y 2
}

# macros
set macros {}
set cell_area 0.0
set cell_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] eq "CORE" || [string match CORE* [$master getType]] && ![string match *WELLTAP* [$master getType]]} {
    if {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    if {[$inst isPlaced]} {
      lappend cell_boxes [list $inst [box_um [$inst getBBox]]]
    }
  }
}
set halo_boxes {}
foreach macro $macros {
  lassign [box_um [$macro getBBox]] lx ly ux uy
  set name [$macro getName]
  if {![$macro isPlaced]} {
    fail "macro $name is not placed"
    continue
  }
  if {$lx < $core_lx - 1e-6 || $ly < $core_ly - 1e-6 || $ux > $core_ux + 1e-6 || $uy > $core_uy + 1e-6} {
    fail "macro $name lies outside the core"
  }
  lappend halo_boxes [list [expr {max($core_lx, $lx - $halo_x)}] [expr {max($core_ly, $ly - $halo_y)}] \
    [expr {min($core_ux, $ux + $halo_x)}] [expr {min($core_uy, $uy + $halo_y)}]]
  foreach other $macros {
    if {$other ne $macro && [string compare [$other getName] $name] > 0
        && [overlap_area [box_um [$macro getBBox]] [box_um [$other getBBox]]] > 0} {
      fail "macro $name overlaps [$other getName]"
    }
  }
}
pass "macros: [llength $macros] placed"

# SRAM pins face at least 5 um of rows, clear of other macros
foreach macro $macros {
  set master [$macro getMaster]
  if {![string match fakeram* [$master getName]]} {
    continue
  }
  set sum_x 0.0
  set count 0
  foreach iterm [$macro getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        set sum_x [expr {$sum_x + [um $x]}]
        incr count
      }
    }
  }
  lassign [box_um [$macro getBBox]] lx ly ux uy
  set pin_x [expr {$sum_x / max($count, 1)}]
  if {abs($pin_x - $lx) < abs($pin_x - $ux)} {
    set front [list [expr {$lx - 5.0}] $ly $lx $uy]
    set side west
  } else {
    set front [list $ux $ly [expr {$ux + 5.0}] $uy]
    set side east
  }
  set blocked [expr {[lindex $front 0] < $core_lx - 1e-6 || [lindex $front 2] > $core_ux + 1e-6}]
  foreach other $macros {
    if {$other ne $macro && [overlap_area $front [box_um [$other getBBox]]] > 0} {
      set blocked 1
    }
  }
  if {$blocked} {
    fail "orientation: [$macro getName] ([$macro getOrient]) has its pins on the $side side against a macro or the edge"
  } else {
    pass "orientation: [$macro getName] [$macro getOrient], pins face the logic on the $side"
  }
}

# starting utilization, standard cells with scan flops over the core left
# by macros and halos, on the floorplan before any cell is placed
if {$target_util ne "" && [llength $cell_boxes] > 0} {
  set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
  set free [expr {$core_area - [union_area $halo_boxes]}]
  puts [format "note  utilization after placement %.1f%%" [expr {100.0 * $cell_area / $free}]]
} elseif {$target_util ne ""} {
  set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
  set free [expr {$core_area - [union_area $halo_boxes]}]
  set util [expr {100.0 * $cell_area / $free}]
  set height [expr {$core_uy - $core_ly}]
  set width_for_target [expr {($cell_area / ($target_util / 100.0) + [union_area $halo_boxes]) / $height + ($core_lx - $die_lx) + ($die_ux - $core_ux)}]
  set message [format "utilization %.1f%% (cells %.0f um2, free core %.0f um2), target %.0f%%, die width for it %.2f um" \
    $util $cell_area $free $target_util $width_for_target]
  if {abs($util - $target_util) <= 1.0} {
    pass $message
  } elseif {[pending_item "$level-utilization"]} {
    puts "note  $message, listed in signoff/pending"
  } else {
    fail $message
  }
}

# no row and no placed cell inside a halo
set row_faults 0
foreach row [$block getRows] {
  set row_box [box_um [$row getBBox]]
  foreach macro $macros {
    lassign [box_um [$macro getBBox]] lx ly ux uy
    if {[overlap_area $row_box [list [expr {$lx - $halo_x + 0.01}] [expr {$ly - $halo_y + 0.01}] \
          [expr {$ux + $halo_x - 0.01}] [expr {$uy + $halo_y - 0.01}]]] > 0} {
      incr row_faults
    }
  }
}
set cell_faults 0
foreach entry $cell_boxes {
  set cell_box [lindex $entry 1]
  foreach macro $macros {
    lassign [box_um [$macro getBBox]] lx ly ux uy
    if {[overlap_area $cell_box [list [expr {$lx - $halo_x + 0.01}] [expr {$ly - $halo_y + 0.01}] \
          [expr {$ux + $halo_x - 0.01}] [expr {$uy + $halo_y - 0.01}]]] > 0} {
      incr cell_faults
    }
  }
}
if {$row_faults == 0 && $cell_faults == 0} {
  pass "keep-outs: no row and no cell within the halos"
} else {
  fail "keep-outs: $row_faults rows and $cell_faults cells within the halos"
}

# pins: side and layer of every port
proc pin_place {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      return [list $layer [expr {[um [$box xMin]] / 2 + [um [$box xMax]] / 2}] [expr {[um [$box yMin]] / 2 + [um [$box yMax]] / 2}]]
    }
  }
  return {}
}

proc edge_of {x y} {
  global die_lx die_ly die_ux die_uy
  set distances [list north [expr {$die_uy - $y}] south [expr {$y - $die_ly}] east [expr {$die_ux - $x}] west [expr {$x - $die_lx}]]
  set best ""
  set least 1e9
  foreach {edge distance} $distances {
    if {$distance < $least} {
      set best $edge
      set least $distance
    }
  }
  return $best
}

# rules: pattern, edge, layers; the first that matches a port applies
switch $level {
  dcc_slice {
    set rules {
      dc_* south {M5}
      wb_* east {M4 M6}
      * north {M5}
    }
  }
  dcc_writeback {
    set rules {
      slice0_* west {M4 M6}
      slice1_* west {M4 M6}
      slice2_* east {M4 M6}
      slice3_* east {M4 M6}
      * north {M5}
    }
  }
  kelson_dcc {
    set rules {
      dc* south {M5}
      fm_* east {M4 M6}
      * north {M5}
    }
  }
}
set pin_faults 0
set pin_count 0
set middle [expr {($die_lx + $die_ux) / 2}]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set place [pin_place $bterm]
  if {$place eq ""} {
    fail "pins: $name is not placed"
    incr pin_faults
    continue
  }
  lassign $place layer x y
  incr pin_count
  foreach {pattern edge layers} $rules {
    if {[string match $pattern $name]} {
      break
    }
  }
  set edge_now [edge_of $x $y]
  if {$edge_now ne $edge || $layer ni $layers} {
    if {$pin_faults < 10} {
      fail "pins: $name on the $edge_now edge on $layer, the plan has $edge on $layers"
    }
    incr pin_faults
  }
  if {$partition && $layer eq "M6" && round(($y - 0.016) / 0.064) % 3 == 0} {
    fail "pins: $name lies on an M6 track kept for the top"
    incr pin_faults
  }
  if {!$partition} {
    if {[string match up0_* $name] && $x > $middle || [string match up1_* $name] && $x < $middle} {
      fail "pins: $name is on the wrong half of the north edge"
      incr pin_faults
    }
    if {[regexp {^dc([0-3])_} $name -> slice]} {
      lassign [box_um [[$block findInst u_slice$slice] getBBox]] lx ly ux uy
      if {$x < $lx || $x > $ux} {
        fail "pins: $name is not under u_slice$slice"
        incr pin_faults
      }
    }
    if {[string match fm_* $name]} {
      lassign [box_um [[$block findInst u_slice0] getBBox]] lx ly ux uy
      if {$y < $uy} {
        fail "pins: $name is below the north strip"
        incr pin_faults
      }
    }
  }
}
if {$pin_faults == 0} {
  pass "pins: $pin_count ports on their edges and layers"
} else {
  fail "pins: $pin_faults faults in all"
}

# M6 tracks kept for the top
if {$partition} {
  set kept 0
  set wrong 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M6"} {
      continue
    }
    set centre [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    if {round(($centre - 0.016) / 0.064) % 3 == 0 && [um [$box xMin]] <= $die_lx + 1e-6 && [um [$box xMax]] >= $die_ux - 1e-6} {
      incr kept
    } else {
      incr wrong
    }
  }
  set tracks [expr {int(($die_uy - $die_ly) / 0.064 / 3)}]
  if {$kept > 0.7 * $tracks && $wrong == 0} {
    pass "M6: $kept of $tracks kept tracks are blocked across the partition"
  } else {
    fail "M6: $kept of $tracks kept tracks blocked, $wrong other M6 blockages"
  }
} else {
  # partition row: order, orientation, channels and the mirrored slices' M5 pins on track
  set previous ""
  set order_ok 1
  set channels {}
  foreach {name orientation} {u_slice0 R0 u_slice1 R0 u_writeback R0 u_slice2 MY u_slice3 MY} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "partitions: no $name"
      set order_ok 0
      continue
    }
    lassign [box_um [$inst getBBox]] lx ly ux uy
    if {[$inst getOrient] ne $orientation} {
      fail "partitions: $name is [$inst getOrient], the plan has $orientation"
      set order_ok 0
    }
    set dbu [$block getDbUnitsPerMicron]
    if {$orientation eq "R0" && round($lx * $dbu) % 48 != 0} {
      fail "partitions: $name starts off the M5 pitch"
      set order_ok 0
    }
    if {$orientation eq "MY" && round($ux * $dbu) % 48 != 24} {
      fail "partitions: mirrored $name has its right edge at [expr {round($ux * $dbu) % 48}] nm modulo 48 nm"
      set order_ok 0
    }
    if {round($ly * $dbu) % 192 != 0} {
      fail "partitions: $name starts off the 0.192 um pitch of the M4 and M6 tracks"
      set order_ok 0
    }
    if {$previous ne ""} {
      set channel [expr {$lx - $previous}]
      lappend channels [format %.3f $channel]
      if {$channel < 0 || $channel > 12.0} {
        fail [format "partitions: channel west of %s is %.2f um" $name $channel]
        set order_ok 0
      }
    }
    set previous $ux
  }
  if {$order_ok} {
    pass "partitions: row order, orientations and pin tracks, channels [join $channels {, }] um, at most 12 um"
  }
}

# scan chains, once stitched
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
# the next scan flop on a chain, through the buffer trees that repair
# puts on a net, which may also drive functional loads
proc chain_next {net} {
  set nets [list $net]
  set visited [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [$iterm getInst]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return NULL
}

# whether a net reaches another through buffers alone
proc buffered_to {net target} {
  set nets [list $net]
  set visited [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq $target} {
      return 1
    }
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return 0
}

set stitched 0
set lengths {}
set bad_ends 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [expr {$first_port + $chain}]
  set scan_in [$block findBTerm "scan_in\[$port\]"]
  set scan_out [$block findBTerm "scan_out\[$port\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    fail "scan: no port scan_in or scan_out \[$port\]"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set last ""
  set seen [dict create]
  while {$net ne "NULL"} {
    set inst [chain_next $net]
    if {$inst eq "NULL" || [dict exists $seen [$inst getName]]} {
      break
    }
    dict set seen [$inst getName] 1
    incr length
    set last $inst
    set net [[$inst findITerm QN] getNet]
  }
  set ends_at_port 0
  if {$last ne ""} {
    set out_net [[$last findITerm QN] getNet]
    foreach bterm [$out_net getBTerms] {
      if {[$bterm getName] eq [$scan_out getName]} {
        set ends_at_port 1
      }
    }
    if {!$ends_at_port} {
      set ends_at_port [buffered_to $out_net [$scan_out getNet]]
    }
    set d_net [[$last findITerm D] getNet]
    foreach bterm [$d_net getBTerms] {
      if {[$bterm getName] eq "rst_n"} {
        incr bad_ends
      }
    }
  }
  if {$length > 0 && $ends_at_port} {
    incr stitched
    lappend lengths $length
  }
}
if {$stitched == 0} {
  if {[info exists ::env(STITCHED)] && $::env(STITCHED)} {
    fail "scan: no chain is stitched ($scan_flops scan flops)"
  } else {
    pass "scan: $scan_flops scan flops, chains not yet stitched"
  }
} else {
  set total [tcl::mathop::+ {*}$lengths]
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  if {$stitched == $chains && $total == $scan_flops && $spread <= 1 && $bad_ends == 0} {
    pass "scan: $chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops hold all $scan_flops scan flops"
  } else {
    fail "scan: $stitched of $chains chains stitched, $total of $scan_flops flops, lengths differ by $spread, $bad_ends end on a reset stage"
  }
}

# no signal pin above the top layer
set layer_faults 0
set top_level [[[[ord::get_db] getTech] findLayer $top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr layer_faults
      }
    }
  }
}
if {$layer_faults == 0} {
  pass "routing layers: no pin above $top_layer"
} else {
  fail "routing layers: $layer_faults pin shapes above $top_layer"
}

if {$failures > 0} {
  puts "check_floorplan $level: $failures failed"
  exit 1
}
puts "check_floorplan $level: passed"
