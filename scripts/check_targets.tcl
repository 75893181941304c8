# Targets of the implementation plan that sign-off does not measure, on a
# level's final database: the share of SLVT cells and the routing layers.
#   env LEVEL, DB (the level's last .odb), STAGE (its name, for the report),
#   FLOW_DIR
set level $::env(LEVEL)
set stage $::env(STAGE)
set failures 0

proc pass {text} {
  puts "ok    $text"
}

proc fail {text} {
  global failures
  puts "FAIL  $text"
  incr failures
}

source $::env(FLOW_DIR)/common/pins.tcl

switch $level {
  dcc_slice -
  dcc_writeback { set top_layer M6; set partition 1 }
  kelson_dcc    { set top_layer M7; set partition 0 }
  default       { fail "unknown level $level"; exit 1 }
}

if {![file exists $::env(DB)]} {
  fail "$level has no database at $stage ($::env(DB))"
  puts "check_targets $level: $failures failed"
  exit 1
}
read_db $::env(DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# threshold voltage mix
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match CORE* [$master getType]]} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  fail "vt: no standard cell in $level at $stage"
} else {
  set share [expr {100.0 * $slvt / $cells}]
  set message [format "vt: %d of %d cells SLVT (%.1f%%) at %s, at most 25%%" $slvt $cells $share $stage]
  if {$share <= 25.0} {
    pass $message
  } else {
    fail $message
  }
}

# standard cells by origin, and scan links padded for hold
set origins [dict create hold 0 clock 0 repair 0 logic 0]
set scan_inputs 0
set padded 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match CORE* [$master getType]] ||
      [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set name [$inst getName]
  if {[string match hold* $name]} {
    dict incr origins hold
  } elseif {[regexp {^(clkbuf|clkload|clknet)} $name]} {
    dict incr origins clock
  } elseif {[regexp {^(rebuffer|split|wire|input|output|load_slew|max_cap|max_length|place|gate_clone)} $name]} {
    dict incr origins repair
  } else {
    dict incr origins logic
  }
  set scan_input [$inst findITerm SI]
  if {$scan_input ne "NULL" && [$scan_input getNet] ne "NULL"} {
    incr scan_inputs
    foreach iterm [[$scan_input getNet] getITerms] {
      if {[$iterm isOutputSignal] && ![string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        incr padded
      }
    }
  }
}
puts [format "note  cells: %d standard cells without fill and taps at %s: %d logic, %d clock tree, %d hold buffers, %d other repair cells" \
  $cells $stage [dict get $origins logic] [dict get $origins clock] [dict get $origins hold] [dict get $origins repair]]
puts [format "note  scan: %d of %d SI pins driven through a buffer or inverter at %s" $padded $scan_inputs $stage]

# routing layers of the signal wires
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set m6 [$tech findLayer M6]

# The M6 tracks that the top gets are the kept ones clear of the
# partition's straps, as the abstract leaves them open. A kept track under
# a strap is closed to the top, so a jog on it beyond the strap's end is
# no fault.
set free_tracks [dict create]
if {$partition} {
  set spans [strap_spans M6 0.032]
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
    if {$clear} {
      dict set free_tracks [expr {round(($track - 0.016) / 0.064)}] $track
    }
  }
  if {[dict size $free_tracks] == 0} {
    fail "routing layers: no M6 track is left for the top"
  }
}

set routed 0
set high_shapes 0
set high_nets 0
set kept_shapes 0
set kept_nets 0
set kept_examples {}
set wire_layers [dict create]
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed
  set high 0
  set kept 0
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layers {}
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] eq "ROUTING"} {
          lappend layers $layer
        }
      }
    } else {
      set layers [list [$shape getTechLayer]]
    }
    foreach layer $layers {
      set routing_level [$layer getRoutingLevel]
      dict incr wire_layers [$layer getName]
      if {$routing_level > $top_level} {
        incr high
      }
      # an M6 shape across the centre line of a track that the top gets
      if {$partition && $layer eq $m6} {
        set low [um [$shape yMin]]
        set high_y [um [$shape yMax]]
        set first [expr {int(ceil(($low - 0.016) / 0.064 + 1e-6))}]
        set last [expr {int(floor(($high_y - 0.016) / 0.064 - 1e-6))}]
        for {set index $first} {$index <= $last} {incr index} {
          if {[dict exists $free_tracks $index]} {
            incr kept
            if {[llength $kept_examples] < 3} {
              lappend kept_examples [format "%s at y %.3f" [$net getName] [dict get $free_tracks $index]]
            }
            break
          }
        }
      }
    }
  }
  if {$high > 0} {
    incr high_shapes $high
    incr high_nets
  }
  if {$kept > 0} {
    incr kept_shapes $kept
    incr kept_nets
  }
}
set used [lsort [dict keys $wire_layers]]
if {$routed == 0} {
  fail "routing layers: $level has no signal wire at $stage, so the layers can't be checked"
} elseif {$high_nets == 0} {
  pass "routing layers: $routed signal nets routed on [join $used {, }], none above $top_layer"
} else {
  fail "routing layers: $high_nets nets have $high_shapes shapes above $top_layer"
}
if {$partition && $routed > 0} {
  if {$kept_nets == 0} {
    pass "routing layers: no signal shape on the [dict size $free_tracks] M6 tracks kept for the top"
  } else {
    fail "routing layers: $kept_nets nets have $kept_shapes M6 shapes on tracks kept for the top, such as [join $kept_examples {, }]"
  }
}

# the top's supply straps on M8 and M9
if {!$partition} {
  set straps [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          dict lappend straps [[$box getTechLayer] getName] [$net getName]
        }
      }
    }
  }
  foreach layer {M8 M9} {
    set nets [expr {[dict exists $straps $layer] ? [lsort -unique [dict get $straps $layer]] : {}}]
    if {"VDD" in $nets && "VSS" in $nets} {
      pass "supply: VDD and VSS straps on $layer ([llength [dict get $straps $layer]] shapes)"
    } else {
      fail "supply: $layer carries [expr {[llength $nets] ? [join $nets { and }] : {no supply}}], VDD and VSS needed"
    }
  }
}

if {$failures > 0} {
  puts "check_targets $level at $stage: $failures failed"
  exit 1
}
puts "check_targets $level at $stage: passed"
