source $::env(FLOW_DIR)/common/pins.tcl
source $::env(FLOW_DIR)/common/macro_util.tcl

lassign [die_box] die_lx die_ly die_ux die_uy

# Each side interleaves its two slice links in the order of the slices'
# own pins, so that every wire crosses the channel at about its height.
proc link_ports {slice} {
  set handshakes [list ${slice}_rsp_valid ${slice}_rsp_ready ${slice}_req_valid ${slice}_req_ready]
  set names {}
  foreach name [group_ports [list ${slice}_rsp_* ${slice}_fm_util* ${slice}_req_*]] {
    if {$name ni $handshakes} {
      lappend names $name
    }
  }
  return [concat $names $handshakes]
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
# The far-memory valid and ready outputs stand beside rst_n, which forces
# them low within the cycle.
set fm_handshakes {fm_awvalid fm_wvalid fm_arvalid fm_bready fm_rready}
set fm_payload {}
foreach name [group_ports fm_*] {
  if {$name ni $fm_handshakes} {
    lappend fm_payload $name
  }
}
set north [with_scan_pairs [concat $fm_payload $fm_handshakes [group_ports {rst_n node_id* clk scan_en cfg_* init_done}]]]
place_edge_pins $north north M5 [expr {$die_lx + 1.0}] [expr {$die_ux - 1.0}] 0.048

# port registers under their pins
proc pin_span {patterns} {
  set low 1e9
  set high -1e9
  foreach name [group_ports $patterns] {
    foreach pin [[[ord::get_db_block] findBTerm $name] getBPins] {
      foreach box [$pin getBoxes] {
        set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        set low [expr {min($low, $x)}]
        set high [expr {max($high, $x)}]
      }
    }
  }
  return [list $low $high]
}

proc region_under_pins {name pins depth members} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [core_box] core_lx core_ly core_ux core_uy
  lassign [pin_span $pins] low high
  set margin [expr {max(1.0, (8.0 - ($high - $low)) / 2)}]
  set low [expr {max($core_lx, min($low - $margin, $core_ux - 8.0))}]
  set high [expr {min($core_ux, max($high + $margin, $core_lx + 8.0))}]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($low * $dbu)}] [expr {round(($core_uy - $depth) * $dbu)}] \
    [expr {round($high * $dbu)}] [expr {round($core_uy * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    foreach pattern $members {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  puts [format "region %s: %d cells, x %.1f to %.1f, %.1f um deep" $name $count $low $high $depth]
}

# Global placement drew the head of the write data queue toward the SRAMs,
# up to 125 um from its pins, and its clock gates with it.
region_under_pins write_data {fm_wdata* fm_wstrb* fm_wlast fm_wready} 12.0 \
  {u_engine.u_data_queue.g_entry??0??.* u_engine.u_data_queue.g_entry*u_gate* u_engine.u_data_queue.count* u_engine.u_data_queue.out_valid*}
region_under_pins init_done init_done 6.0 {u_tracker.init_done*}

reserve_top_tracks
