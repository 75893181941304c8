source $::env(FLOW_DIR)/common/macro_util.tcl

lassign [core_box] core_lx core_ly core_ux core_uy

# Stacked SRAMs stand a little apart: a pin at the corner of one, right
# at the edge of the other, cannot be reached without an M4 spacing fault.
set stack_gap 0.96

# tag cache, two columns against the west and east edges at the north,
# pins facing the tag pipeline and MSHR file between them
set tags [macros_of_master fakeram_256x128]
lassign [master_size [lindex $tags 0]] tag_width tag_height
put_macro [lindex $tags 0] $core_lx [expr {$core_uy - $tag_height}] MY
put_macro [lindex $tags 1] $core_lx [expr {$core_uy - 2 * $tag_height - $stack_gap}] MY
# Against the east edge, the east column's pin edge fell under an M5 strap,
# and the grid's M4 to M5 vias on the SRAMs' supply pins stood 25 nm from
# the signal wires at the pins (M4 spacing at sign-off). The column stands
# 0.216 um off the edge, clear of the strap.
set tag_east [expr {$core_ux - $tag_width - 0.216}]
put_macro [lindex $tags 2] $tag_east [expr {$core_uy - $tag_height}] R0
put_macro [lindex $tags 3] $tag_east [expr {$core_uy - 2 * $tag_height - $stack_gap}] R0

# fill data, in the south corners, pins facing the DRAM-cache link logic
set fills [macros_of_master fakeram7_64x256]
lassign [master_size [lindex $fills 0]] fill_width fill_height
put_macro [lindex $fills 0] $core_lx $core_ly MY
put_macro [lindex $fills 1] [expr {$core_ux - $fill_width}] $core_ly R0


# The DRAM-cache pins under a fill SRAM reach their logic through the
# corner beside its pin face, where the response link's skid buffers also
# stand. With the link's port buffers moved to their pins, the detailed
# route ended with 36 to 75 violations in that corner, so global placement
# fills it only in part.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach fill $fills {
  set box [$fill getBBox]
  if {[$fill getOrient] eq "MY"} {
    set x1 [$box xMax]
    set x2 [expr {[$box xMax] + round(12.0 * $dbu)}]
  } else {
    set x1 [expr {[$box xMin] - round(12.0 * $dbu)}]
    set x2 [$box xMin]
  }
  set corner [odb::dbBlockage_create [ord::get_db_block] $x1 [$box yMin] $x2 [expr {[$box yMin] + round(15.0 * $dbu)}]]
  $corner setSoft
  $corner setMaxDensity 40
}
