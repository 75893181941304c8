source $::env(FLOW_DIR)/common/macro_util.tcl

lassign [core_box] core_lx core_ly core_ux core_uy

# Stacked SRAMs stand a little apart: a pin at the corner of one, right
# at the edge of the other, cannot be reached without an M4 spacing fault.
set stack_gap 0.96

# Both beats of the writeback buffer take data from all four slice links,
# so both macros face one logic region: they stand one above the other on
# the east edge, pins to the west, below a band for the far-memory logic.
# The region tracker sits at the south, and a full-width band between
# them lets wires cross.
set north_band 24.0
set halo 2.0
set middle [expr {($core_lx + $core_ux) / 2}]

# writeback buffer
set buffers [macros_of_master fakeram7_64x256]
lassign [master_size [lindex $buffers 0]] buffer_width buffer_height
set top [expr {$core_uy - $north_band}]
put_macro [lindex $buffers 0] [expr {$core_ux - $buffer_width}] [expr {$top - $buffer_height}] R0
put_macro [lindex $buffers 1] [expr {$core_ux - $buffer_width}] [expr {$top - 2 * $buffer_height - $stack_gap}] R0

# region tracker, two back-to-back pairs with pins facing out
set trackers [macros_of_master fakeram_256x64]
lassign [master_size [lindex $trackers 0]] tracker_width tracker_height
put_macro [lindex $trackers 2] [expr {$middle - $tracker_width}] $core_ly R0
set upper [expr {[um [[[lindex $trackers 2] getBBox] yMax]] + $stack_gap}]
put_macro [lindex $trackers 0] [expr {$middle - $tracker_width}] $upper R0

# The pairs abut exactly: a gap narrower than the M4 spacing between the
# two macros' obstructions is a router fault.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach {west east} [list [lindex $trackers 2] [lindex $trackers 3] [lindex $trackers 0] [lindex $trackers 1]] {
  $east setOrient MY
  $east setLocation [[$west getBBox] xMax] [[$west getBBox] yMin]
  $east setPlacementStatus FIRM
}

# room for the wires at the pin faces
foreach macro [concat $buffers $trackers] {
  pin_keepout $macro 8.0 50
}
