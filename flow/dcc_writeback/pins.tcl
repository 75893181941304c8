source $::env(FLOW_DIR)/common/pins.tcl

lassign [die_box] die_lx die_ly die_ux die_uy

# Each side interleaves its two slice links in the order of the slices'
# own pins, so that every wire crosses the channel at about its height.
proc link_ports {slice} {
  return [group_ports [list ${slice}_rsp_* ${slice}_fm_util* ${slice}_req_*]]
}

proc interleave {first second} {
  set names {}
  foreach a $first b $second {
    lappend names {*}[concat $a $b]
  }
  return $names
}

# west: slices 0 and 1
place_edge_pins [interleave [link_ports slice1] [link_ports slice0]] west {M4 M6} \
  [expr {$die_ly + 1.0}] [expr {$die_uy - 1.0}] 0.096

# east: slices 2 and 3
place_edge_pins [interleave [link_ports slice2] [link_ports slice3]] east {M4 M6} \
  [expr {$die_ly + 1.0}] [expr {$die_uy - 1.0}] 0.096

# north: far memory, ring, clock, reset and scan
set north [with_scan_pairs [group_ports {fm_* rst_n node_id* clk scan_en cfg_* init_done}]]
place_edge_pins $north north M5 [expr {$die_lx + 1.0}] [expr {$die_ux - 1.0}] 0.048

reserve_top_tracks
