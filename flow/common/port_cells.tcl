source $::env(FLOW_DIR)/common/macro_util.tcl
source $::env(FLOW_DIR)/common/scan_stitch.tcl
source $::env(FLOW_DIR)/common/port_restore.tcl

# An output's port buffer costs global placement the same wire length
# anywhere between its driver and its pin, and in the slice 450 of them
# stood 40 to 150 um from their pins. The top then drives that wire as
# part of its own net, and read up to 372 ps of slew behind six of the
# DRAM-cache request pins. On the outputs that the top drives no further
# than a buffer of its own, or across a partition (MOVED_OUTPUTS), each
# buffer that stands over 20 um from its pin is put 8 um inside the edge
# in front of it before legalization, so the wire ahead of it is repaired
# inside the partition. At the edge itself they crowded the pins' access,
# and the slice's detailed route ended with 65 violations there. With the
# crossbar's response outputs moved as well, the slice ended 12.1 ps short
# of setup on them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [core_box] core_lx core_ly core_ux core_uy
set die [$block getDieArea]

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc constant_input {inst} {
  foreach input [$inst getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
      continue
    }
    foreach source [[$input getNet] getITerms] {
      if {[$source isOutputSignal] && [string match TIE* [[[$source getInst] getMaster] getName]]} {
        return 1
      }
    }
  }
  return 0
}

# Outputs that drive a long wire at the top, the links that cross a
# neighbouring partition and the ring hops, start from a strong buffer.
# The repairs sized it back to BUFx3 for the 25 fF that the constraints
# set, so it is kept from them.
set strong_outputs [expr {[info exists ::env(STRONG_OUTPUTS)] ? $::env(STRONG_OUTPUTS) : {}}]

# Under an SRAM the buffer would be legalized into the channel beside it,
# where the slice's DRAM-cache pins already crowd, and the detailed route
# ended with 36 violations at the fill buffer's corner. Such a buffer goes
# to the SRAM's inner side, level with its pin, instead. Left where global
# placement put it, one writeback link buffer of the slice stood 113 um
# from its pin behind the east tag SRAMs, and the top read 303 ps of slew
# at the writeback partition's end of that link.
set ::macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::macro_boxes [list [expr {[um [$box xMin]] - 2.0}] [expr {[um [$box yMin]] - 2.0}] \
      [expr {[um [$box xMax]] + 2.0}] [expr {[um [$box yMax]] + 2.0}]]
  }
}

proc macro_under {x y width height} {
  foreach box $::macro_boxes {
    lassign $box low_x low_y high_x high_y
    if {$x + $width > $low_x && $x < $high_x && $y + $height > $low_y && $y < $high_y} {
      return $box
    }
  }
  return {}
}
set moved 0
set strong 0
set beside_macro 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set buffer ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || [$buffer isFixed] || [constant_input $buffer]} {
    continue
  }

  if {[matches_any [$bterm getName] $strong_outputs]} {
    replace_cell [get_cells [$buffer getName]] $::env(STRONG_OUTPUT_CELL)
    set_dont_touch [get_cells [$buffer getName]]
    incr strong
  }

  set box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set pin_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {![matches_any [$bterm getName] $::env(MOVED_OUTPUTS)]} {
    continue
  }
  lassign [$buffer getLocation] buffer_x buffer_y
  if {abs([um $buffer_x] - $pin_x) + abs([um $buffer_y] - $pin_y) <= 20.0} {
    continue
  }
  lassign [master_size $buffer] width height
  set x [expr {min(max($pin_x - $width / 2, $core_lx), $core_ux - $width)}]
  set y [expr {min(max($pin_y - $height / 2, $core_ly), $core_uy - $height)}]
  set side ""
  if {[$box yMin] <= [$die yMin]} {
    set side south
    set y [expr {$core_ly + 8.0}]
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
    set y [expr {$core_uy - 8.0 - $height}]
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
    set x [expr {$core_ux - 8.0 - $width}]
  } elseif {[$box xMin] <= [$die xMin]} {
    set side west
    set x [expr {$core_lx + 8.0}]
  }

  # inner side of an sram in the way
  set macro [macro_under $x $y $width $height]
  if {$macro ne {}} {
    lassign $macro low_x low_y high_x high_y
    switch $side {
      south { set y [expr {$high_y + 0.5}] }
      north { set y [expr {$low_y - 0.5 - $height}] }
      east { set x [expr {$low_x - 0.5 - $width}] }
      west { set x [expr {$high_x + 0.5}] }
    }
    if {$side eq "" || [macro_under $x $y $width $height] ne {}} {
      continue
    }
    incr beside_macro
  }
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  incr moved
}
puts "output port buffers moved to their pins: $moved, beside an sram: $beside_macro, strong: $strong"

