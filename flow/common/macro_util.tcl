proc macros_of_master {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
}

proc master_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Keep the tracks of the M4 pins: a macro's y must be a whole number of M4
# pitches from the die origin.
proc on_pitch {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

proc put_macro {inst x y orientation} {
  lassign [core_box] core_lx core_ly core_ux core_uy
  set y [on_pitch $y 0.048]
  if {$y < $core_ly} {
    set y [expr {$y + 0.048}]
  }
  set x [on_pitch $x 0.054]
  if {$x < $core_lx} {
    set x [expr {$x + 0.054}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts "macro [$inst getName] [[$inst getMaster] getName] at $x $y $orientation"
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# A band in front of an SRAM's pin face where global placement fills only
# part of the rows, so that the pins' wires and their hold buffers find
# room. It starts 3 um out, past the halo and the row-end cells beside the
# macro, and is soft, so that the taps in it stay legal.
proc pin_keepout {inst depth density} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [$inst getBBox]
  set pins_east [expr {[$inst getOrient] in {MY R180}}]
  set gap [expr {round(3.0 * $dbu)}]
  if {$pins_east} {
    set x1 [expr {[$box xMax] + $gap}]
    set x2 [expr {[$box xMax] + $gap + round($depth * $dbu)}]
  } else {
    set x1 [expr {[$box xMin] - $gap - round($depth * $dbu)}]
    set x2 [expr {[$box xMin] - $gap}]
  }
  set blockage [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
  $blockage setSoft
  $blockage setMaxDensity $density
}
