# Pin placement on tracks, clear of the supply straps and, on M6, of every
# third track, which the top keeps for its own wires over the partition.

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc die_box {} {
  set die [[ord::get_db_block] getDieArea]
  return [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
}

# track coordinates of a layer across its preferred direction
proc layer_tracks {layer_name} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set coords [$grid getGridY]
  } else {
    set coords [$grid getGridX]
  }
  set tracks {}
  foreach coord $coords {
    lappend tracks [um $coord]
  }
  return $tracks
}

# The M6 tracks count from the die origin, and the top places every
# partition at a multiple of three M6 pitches, so the index is global.
proc reserved_track {layer_name track} {
  if {$layer_name ne "M6"} {
    return 0
  }
  set index [expr {round(($track - 0.016) / 0.064)}]
  return [expr {$index % 3 == 0}]
}

# spans of supply shapes on a layer, across its direction, with clearance
proc strap_spans {layer_name clearance} {
  set block [ord::get_db_block]
  set spans {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
          continue
        }
        if {[[$box getTechLayer] getDirection] eq "HORIZONTAL"} {
          lappend spans [list [expr {[um [$box yMin]] - $clearance}] [expr {[um [$box yMax]] + $clearance}]]
        } else {
          lappend spans [list [expr {[um [$box xMin]] - $clearance}] [expr {[um [$box xMax]] + $clearance}]]
        }
      }
    }
  }
  return $spans
}

# spans along an edge that a macro within 3 um of it closes to M1 to M4
proc macro_spans {edge} {
  lassign [die_box] die_lx die_ly die_ux die_uy
  set spans {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] lx ly ux uy
    switch $edge {
      north { set near [expr {$die_uy - $uy < 3}]; set span [list $lx $ux] }
      south { set near [expr {$ly - $die_ly < 3}]; set span [list $lx $ux] }
      east  { set near [expr {$die_ux - $ux < 3}]; set span [list $ly $uy] }
      west  { set near [expr {$lx - $die_lx < 3}]; set span [list $ly $uy] }
    }
    if {$near} {
      lappend spans [list [expr {[lindex $span 0] - 2.0}] [expr {[lindex $span 1] + 2.0}]]
    }
  }
  return $spans
}

proc free_tracks {layer_name edge low high} {
  set spans [strap_spans $layer_name 0.05]
  if {$layer_name in {M1 M2 M3 M4}} {
    lappend spans {*}[macro_spans $edge]
  }
  set free {}
  foreach track [layer_tracks $layer_name] {
    if {$track < $low || $track > $high || [reserved_track $layer_name $track]} {
      continue
    }
    set clear 1
    foreach span $spans {
      if {$track > [lindex $span 0] && $track < [lindex $span 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $track
    }
  }
  return $free
}

# Ports of a group in a fixed order: buses by bit, then scalars.
proc group_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    foreach name [lsort -dictionary $matched] {
      if {[lsearch -exact $names $name] < 0} {
        lappend names $name
      }
    }
  }
  return $names
}

# Spread the ports evenly over the free tracks of the layers between low
# and high along one edge, at least spacing um apart on each layer.
proc place_edge_pins {names edge layers low high {spacing 0.096}} {
  lassign [die_box] die_lx die_ly die_ux die_uy
  set slots {}
  foreach layer $layers {
    set last -1e9
    foreach track [free_tracks $layer $edge $low $high] {
      if {$track - $last < $spacing - 0.001} {
        continue
      }
      lappend slots [list $track $layer]
      set last $track
    }
  }
  set slots [lsort -real -index 0 $slots]
  set count [llength $names]
  if {$count == 0} {
    return
  }
  if {[llength $slots] < $count} {
    utl::error FLW 910 "$count pins on the $edge edge, $low to $high um, but only [llength $slots] places"
  }
  # Each pin takes the free place nearest to its share of the edge's
  # length, in order, so that the two ends of a link between partitions
  # stand at the same height whatever blocks tracks on either side.
  set places [llength $slots]
  set pitch [expr {double($high - $low) / $count}]
  set next 0
  for {set i 0} {$i < $count} {incr i} {
    set target [expr {$low + ($i + 0.5) * $pitch}]
    set last_choice [expr {$places - ($count - $i)}]
    set choice $next
    while {$choice < $last_choice && abs([lindex $slots [expr {$choice + 1}] 0] - $target) <= abs([lindex $slots $choice 0] - $target)} {
      incr choice
    }
    set next [expr {$choice + 1}]
    lassign [lindex $slots $choice] track layer
    set width [expr {$layer eq "M6" ? 0.032 : 0.024}]
    switch $edge {
      north { set location [list $track [expr {$die_uy - 0.2}]]; set size [list $width 0.4] }
      south { set location [list $track [expr {$die_ly + 0.2}]]; set size [list $width 0.4] }
      east  { set location [list [expr {$die_ux - 0.2}] $track]; set size [list 0.4 $width] }
      west  { set location [list [expr {$die_lx + 0.2}] $track]; set size [list 0.4 $width] }
    }
    place_pin -pin_name [lindex $names $i] -layer $layer -location $location -pin_size $size
  }
  puts "pins: $count on the $edge edge ($layers), $low to $high um, [llength $slots] places"
}

# Routing blockages on the M6 tracks that the top keeps, where no strap lies.
proc reserve_top_tracks {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[[ord::get_db] getTech] findLayer M6]
  lassign [die_box] die_lx die_ly die_ux die_uy
  set spans [strap_spans M6 0.032]
  set count 0
  foreach track [layer_tracks M6] {
    if {![reserved_track M6 $track]} {
      continue
    }
    set clear 1
    foreach span $spans {
      if {$track > [lindex $span 0] && $track < [lindex $span 1]} {
        set clear 0
        break
      }
    }
    if {!$clear} {
      continue
    }
    odb::dbObstruction_create $block $layer [expr {round($die_lx * $dbu)}] \
      [expr {round(($track - 0.016) * $dbu)}] [expr {round($die_ux * $dbu)}] [expr {round(($track + 0.016) * $dbu)}]
    incr count
  }
  puts "reserved M6 tracks for the top: $count"
}

# Put each chain's scan_in and scan_out side by side, spread among the
# other ports, so that every chain starts and ends in its own stretch.
proc with_scan_pairs {others} {
  set chains [llength [group_ports {scan_in*}]]
  set per [expr {int(ceil(double([llength $others]) / $chains))}]
  set names {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
    lappend names {*}[lrange $others [expr {$chain * $per}] [expr {($chain + 1) * $per - 1}]]
  }
  return $names
}
