source $::env(FLOW_DIR)/common/macro_util.tcl

# Slice row, west to east: u_slice0, u_slice1, u_writeback, u_slice2,
# u_slice3, between the south strip and the north strip.
#
# The partitions' M4 and M6 tracks and the M6 tracks kept for the top
# repeat every 0.192 um in y, so the row starts on that pitch. An R0
# partition starts on the M5 pitch of 0.048 um. A mirrored slice puts
# its right edge at 24 nm modulo 48 nm, where its mirrored M5 pins meet
# the top's M5 tracks.
set block [ord::get_db_block]
set west_margin 5.376
set channel 10.8
set row_y 8.64

set x $west_margin
foreach {name orientation} {u_slice0 R0 u_slice1 R0 u_writeback R0 u_slice2 MY u_slice3 MY} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 930 "no partition $name"
  }
  lassign [master_size $inst] width height
  if {$orientation eq "R0"} {
    set x [expr {ceil($x / 0.048 - 1e-6) * 0.048}]
  } else {
    set right [expr {ceil(($x + $width - 0.024) / 0.048 - 1e-6) * 0.048 + 0.024}]
    set x [expr {$right - $width}]
  }
  set dbu [$block getDbUnitsPerMicron]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($row_y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "partition %s at %.3f %.3f %s, right edge %.3f" $name $x $row_y $orientation [expr {$x + $width}]]
  set x [expr {$x + $width + $channel}]
}

# Nets from partition to partition cross at most one slice on the kept M6
# tracks, where no repeater can stand. Left to repair, their buffers would
# be legalized into the strips, hundreds of microns away, so the
# partitions' own port cells drive them unbuffered. The ring hops are the
# exception. Their pins all stand on the partitions' north edges, so they
# run along the north strip, and the hops from u_slice1 and u_slice3 are
# over 180 um long. Repair puts their repeaters in the strip.
set direct 0
set ring 0
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if {[llength $iterms] < 2 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set between_partitions 1
  set on_north_edges 1
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
      set between_partitions 0
      break
    }
    lassign [$iterm getAvgXY] found x y
    if {[[$inst getBBox] yMax] - $y > $dbu} {
      set on_north_edges 0
    }
  }
  if {!$between_partitions} {
    continue
  }
  if {$on_north_edges} {
    incr ring
  } else {
    $net setDoNotTouch 1
    incr direct
  }
}
puts "nets between partitions kept unbuffered: $direct, ring hops left to repair: $ring"

# Global placement puts no cells in the east strip beside the slice row:
# the far-memory stage belongs beside the north strip, where its ports
# are. The blockage is soft, so the row-end and tap cells there stay legal.
set row_top [um [[[$block findInst u_slice3] getBBox] yMax]]
set slice3_east [um [[[$block findInst u_slice3] getBBox] xMax]]
set dbu [$block getDbUnitsPerMicron]
set east_strip [odb::dbBlockage_create $block [expr {round($slice3_east * $dbu)}] [expr {round($row_y * $dbu)}] \
  [[$block getDieArea] xMax] [expr {round($row_top * $dbu)}]]
$east_strip setSoft
