# Net demand from the global route guides on a grid of bins, written as
# text for the congestion map, and the count of nets that cross the
# middle of the north strip from east to west.
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin [expr {round($::env(BIN) * $dbu)}]
set die [$block getDieArea]
set columns [expr {([$die xMax] + $bin - 1) / $bin}]
set rows [expr {([$die yMax] + $bin - 1) / $bin}]

# the cut runs north-south through the middle of the die, from 1 um above
# the partitions
set cut_x [expr {([$die xMin] + [$die xMax]) / 2}]
set cut_low [$die yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set cut_low [expr {max($cut_low, [[$inst getBBox] yMax])}]
  }
}
set cut_low [expr {$cut_low + $dbu}]
set cut_x_um [expr {$cut_x / double($dbu)}]
set cut_low_um [expr {$cut_low / double($dbu)}]

array set horizontal {}
array set vertical {}
set crossing 0
array set crossing_layer {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  array unset seen_h
  array unset seen_v
  array unset seen_layer
  set crosses 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [$guide getLayer]
    set is_horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    for {set column [expr {[$box xMin] / $bin}]} {$column <= ([$box xMax] - 1) / $bin} {incr column} {
      for {set row [expr {[$box yMin] / $bin}]} {$row <= ([$box yMax] - 1) / $bin} {incr row} {
        if {$is_horizontal} {
          set seen_h($column,$row) 1
        } else {
          set seen_v($column,$row) 1
        }
      }
    }
    if {$is_horizontal && [$box xMin] < $cut_x && [$box xMax] > $cut_x && [$box yMin] >= $cut_low} {
      set crosses 1
      set seen_layer([$layer getName]) 1
    }
  }
  foreach key [array names seen_h] {
    set horizontal($key) [expr {[info exists horizontal($key)] ? $horizontal($key) + 1 : 1}]
  }
  foreach key [array names seen_v] {
    set vertical($key) [expr {[info exists vertical($key)] ? $vertical($key) + 1 : 1}]
  }
  incr crossing $crosses
  foreach name [array names seen_layer] {
    set crossing_layer($name) [expr {[info exists crossing_layer($name)] ? $crossing_layer($name) + 1 : 1}]
  }
}

set out [open $::env(OUT) w]
puts $out "die [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}] bin $::env(BIN) columns $columns rows $rows"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out "block [$inst getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
  }
}
foreach key [array names horizontal] {
  lassign [split $key ,] column row
  puts $out "h $column $row $horizontal($key)"
}
foreach key [array names vertical] {
  lassign [split $key ,] column row
  puts $out "v $column $row $vertical($key)"
}
set layers {}
foreach name [lsort [array names crossing_layer]] {
  lappend layers "$name $crossing_layer($name)"
}
puts $out "cut $cut_x_um $cut_low_um $crossing [join $layers { }]"
close $out
puts "nets across the cut at x = $cut_x_um um above y = $cut_low_um um: $crossing ([join $layers {, }])"
