# A quarter of every layer's tracks is kept back for the detailed router,
# as on the platform. Over a partition, though, M6 is open only on the
# tracks that the partition keeps free for the top, and no partition wire
# comes near them, so there the detailed router can fill all of them.
# The quarter is kept back on M6 only outside the partitions, which stand
# in their places by now.
set_global_routing_layer_adjustment M6 0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_box [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
lassign $die_box die_lx die_ly die_ux die_uy

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend partitions [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
set partitions [lsort -real -index 0 $partitions]
set row_low [lindex $partitions 0 1]
set row_high [lindex $partitions 0 3]

# strips above and below the slice row, and the row's gaps from west to east
set regions [list [list $die_lx $row_high $die_ux $die_uy] [list $die_lx $die_ly $die_ux $row_low]]
set x $die_lx
foreach box $partitions {
  if {[lindex $box 0] > $x} {
    lappend regions [list $x $row_low [lindex $box 0] $row_high]
  }
  set x [lindex $box 2]
}
if {$x < $die_ux} {
  lappend regions [list $x $row_low $die_ux $row_high]
}
foreach region $regions {
  set_global_routing_region_adjustment $region -layer M6 -adjustment 0.25
}
puts "M6 kept back by a quarter in [llength $regions] regions outside the partitions"


# nets between partitions, by the router's own limits where it has them
if {[info exists ::env(LINK_ROUTING_TCL)]} {
  source $::env(LINK_ROUTING_TCL)
}
