# Timing view of one corner, or the LEF abstract, of a partition from its
# globally routed or its final database. Each corner runs in a session of
# its own, since with both loaded the fast view takes the slow
# clock-to-output.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/common/pins.tcl

set stage $::env(VIEW_STAGE)
set out $::env(VIEW_DIR)
file mkdir $out
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb

# The partition's own V5 cuts stand on its M5 pins at the edge, where the
# top's router put its own 10 nm from them (V5 spacing at sign-off). The
# abstract closes V5 over the whole partition, so the top reaches those
# pins on M5 from outside.
#
# The abstract closes M6 over the whole partition. Open it again on the
# tracks that the top keeps, leaving the partition's own wires and straps
# closed. Between two kept tracks the obstruction is a 32 nm strip that
# touches the wires of both tracks in between, so the top's detailed
# router cannot use them. Wider strips, which stopped 56 or 64 nm short
# of each kept track, left the global router no capacity there, and it
# led the far slices' links round through the north strip.
proc open_top_tracks {full_lef lef} {
  lassign [die_box] die_lx die_ly die_ux die_uy
  set spans [strap_spans M6 0.032]
  set kept {}
  foreach track [layer_tracks M6] {
    if {![reserved_track M6 $track]} {
      continue
    }
    set clear 1
    foreach span $spans {
      if {$track > [lindex $span 0] && $track < [lindex $span 1]} {
        set clear 0
      }
    }
    if {$clear} {
      lappend kept $track
    }
  }
  set strips {}
  set low $die_ly
  foreach track $kept {
    set high [expr {$track - 0.080}]
    if {$high > $low} {
      lappend strips [format "      RECT %.3f %.3f %.3f %.3f ;" $die_lx $low $die_ux $high]
    }
    set low [expr {$track + 0.080}]
  }
  if {$die_uy > $low} {
    lappend strips [format "      RECT %.3f %.3f %.3f %.3f ;" $die_lx $low $die_ux $die_uy]
  }

  set in [open $full_lef]
  set text [read $in]
  close $in
  set lines {}
  set in_obs 0
  set skip 0
  foreach line [split $text \n] {
    set word [lindex [string trim $line] 0]
    if {$word eq "OBS"} {
      set in_obs 1
    } elseif {$in_obs && $word eq "END"} {
      lappend lines "    LAYER M6 ;" {*}$strips
      lappend lines "    LAYER V5 ;" [format "      RECT %.3f %.3f %.3f %.3f ;" $die_lx $die_ly $die_ux $die_uy]
      set in_obs 0
      set skip 0
    } elseif {$in_obs && $word eq "LAYER"} {
      set skip [expr {[lindex [string trim $line] 1] eq "M6"}]
    }
    if {!$skip} {
      lappend lines $line
    }
  }
  set outfile [open $lef w]
  puts -nonewline $outfile [join $lines \n]
  close $outfile
  puts "abstract: M6 open on [llength $kept] tracks for the top"
}

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_NAME).full.lef
  open_top_tracks $out/$::env(DESIGN_NAME).full.lef $out/$::env(DESIGN_NAME).lef
  exit
}

# A driving cell on clk would count into every arc, so the constraints
# are read without port drivers.
set ::timing_views 1
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
if {$stage eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} elseif {[string match 5_* $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]
write_timing_model -corner $::env(VIEW) $out/$::env(DESIGN_NAME)_$::env(VIEW).lib
