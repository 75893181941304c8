source $::env(FLOW_DIR)/common/pins.tcl
source $::env(FLOW_DIR)/common/macro_util.tcl

lassign [die_box] die_lx die_ly die_ux die_uy

# north: crossbar, ring, clock, reset and scan, between the tag columns
set tag_right 0
set tag_left $die_ux
foreach tag [macros_of_master fakeram_256x128] {
  set box [$tag getBBox]
  if {[um [$box xMax]] < $die_ux / 2} {
    set tag_right [expr {max($tag_right, [um [$box xMax]])}]
  } else {
    set tag_left [expr {min($tag_left, [um [$box xMin]])}]
  }
}
set north [with_scan_pairs [group_ports {req_* rst_n node_id* clk scan_en cfg_* init_done rsp_*}]]
# The span between the tag columns has room only with a pin on every
# free M5 track, so the north pins go one pitch apart.
place_edge_pins $north north M5 [expr {$tag_right + 1.0}] [expr {$tag_left - 1.0}] 0.048

# south: DRAM-cache link
set south [group_ports {dc_req_* dc_rsp_*}]
place_edge_pins $south south M5 [expr {$die_lx + 1.0}] [expr {$die_ux - 1.0}]

# east: writeback link on M4 and M6, M4 clear of the macros
# The handshakes go last, at the north end, nearest the rst_n pin that
# forces them low.
set handshakes {wb_rsp_valid wb_rsp_ready wb_req_valid wb_req_ready}
set east {}
foreach name [group_ports {wb_rsp_* wb_fm_util* wb_req_*}] {
  if {$name ni $handshakes} {
    lappend east $name
  }
}
lappend east {*}$handshakes
place_edge_pins $east east {M4 M6} [expr {$die_ly + 1.0}] [expr {$die_uy - 1.0}]

reserve_top_tracks
