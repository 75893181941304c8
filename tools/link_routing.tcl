# Nets from partition to partition run over the slice between them on the
# kept M6 tracks. The router is held to M6 and M7 for them, and to their
# straight length with a little room, so that none is led round through
# the north strip. Nets whose pins all stand on the partitions' north
# edges, the configuration ring, are left free: they run through the
# north strip, where the top can repeat them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set held 0
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if {[llength $iterms] < 2 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set between_partitions 1
  set on_north_edges 1
  set xs {}
  set ys {}
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
      set between_partitions 0
      break
    }
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
    if {[[$inst getBBox] yMax] - $y > $dbu} {
      set on_north_edges 0
    }
  }
  if {!$between_partitions || $on_north_edges} {
    continue
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set span [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
  set_net_routing -layers M6-M7 -max_length [expr {1.1 * $span + 10.0}] [get_nets [$net getName]]
  incr held
}
puts "nets between partitions held to M6 and M7: $held"
