# The top's repair after detailed routing, with repeaters on the links
# between partitions.
#
# A net from one partition's output straight to another's input has no
# cell of the top, so the repair can neither size its driver nor buffer
# it: the channels between the partitions hold no cells. Where the slew at
# the input pin is over the limit that the partition's timing view gives
# it, a buffer is put in the free rows south of the partitions, between
# the two pins, and only the changed nets are placed and routed again.
# The slice's input wb_rsp_data[61] of u_slice2 read 248.5 ps at SS in
# sign-off against its limit of 247.5 ps (250.6 ps in the router), since
# that pin inside the slice reaches its port buffer over 23.4 fF.
source [file join [file dirname [info script]] routed_repair.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set south_row_y [expr {[$core yMin] / double($dbu) + 2.0}]

# input pins of the partitions whose slew is over their limit
sta::redirect_string_begin
report_check_types -max_slew -violators -verbose
set report [sta::redirect_string_end]
set over {}
foreach line [split $report "\n"] {
  if {[regexp {^Pin (\S+) [\^v]} $line -> pin] && [lsearch -exact $over $pin] < 0} {
    lappend over $pin
  }
}

set links {}
foreach pin_name $over {
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL" || ![[[$iterm getInst] getMaster] isBlock] || ![$iterm isInputSignal]} {
    continue
  }
  set net [$iterm getNet]
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set driver {}
  set top_cells 0
  foreach other [$net getITerms] {
    if {![[[$other getInst] getMaster] isBlock]} {
      incr top_cells
    } elseif {[$other isOutputSignal]} {
      set driver $other
    }
  }
  if {$top_cells > 0 || $driver eq {}} {
    continue
  }
  lassign [$driver getAvgXY] found dx dy
  lassign [$iterm getAvgXY] found lx ly
  lappend links [list $pin_name [$net getName] [expr {($dx + $lx) / 2.0 / $dbu}]]
}

# the changed cells and nets are placed and routed in one incremental session
set repeated {}
if {[llength $links] > 0} {
  follow_edits
  foreach link $links {
    lassign $link pin_name net_name x
    # the link's net is kept from the repairs, which cannot mend it
    unset_dont_touch [get_nets $net_name]
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins [get_pins $pin_name] \
      -location [list $x $south_row_y] -buffer_name link_repeater -net_name link_repeater
    lappend repeated $pin_name
  }
}
puts "link repeaters: [llength $repeated] of [llength $over] pins over their slew limit: $repeated"

if {[llength $repeated] > 0} {
  set result [follow_edits -detailed -extract_args [list -ext_model_file $::env(RCX_RULES)]]
  puts "link repeaters placed and routed: $result"
  puts "link repeaters: [sta::max_slew_violation_count] pins over their slew limit after"
}
