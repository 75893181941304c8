source $::env(FLOW_DIR)/common/pins.tcl

lassign [die_box] die_lx die_ly die_ux die_uy
set block [ord::get_db_block]
set middle [expr {($die_lx + $die_ux) / 2}]

# north: port 0 on the west half, port 1 on the east half, and clock,
# reset and scan between them
place_edge_pins [group_ports {up0_*}] north M5 [expr {$die_lx + 2.0}] [expr {$middle - 24.0}]
place_edge_pins [group_ports {clk rst_n scan_en scan_in* scan_out*}] north M5 \
  [expr {$middle - 22.0}] [expr {$middle + 22.0}]
place_edge_pins [group_ports {up1_*}] north M5 [expr {$middle + 24.0}] [expr {$die_ux - 2.0}]

# south: each DRAM-cache link straight under the slice's pin of the same
# name, on its M5 track, which also holds for the mirrored slices
set dbu [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
  if {![regexp {^dc([0-3])_(.*)$} [$bterm getName] -> slice signal]} {
    continue
  }
  set iterm [[$block findInst u_slice$slice] findITerm dc_$signal]
  if {$iterm eq "NULL"} {
    utl::error FLW 931 "u_slice$slice has no pin dc_$signal"
  }
  lassign [$iterm getAvgXY] found x_dbu y_dbu
  set x [expr {$x_dbu / double($dbu)}]
  place_pin -pin_name [$bterm getName] -layer M5 -location [list $x [expr {$die_ly + 0.2}]] -pin_size {0.024 0.4}
}

# east: far memory on the part beside the north strip
set row_top [um [[[$block findInst u_slice0] getBBox] yMax]]
place_edge_pins [group_ports {fm_*}] east {M4 M6} [expr {$row_top + 1.0}] [expr {$die_uy - 2.0}]
