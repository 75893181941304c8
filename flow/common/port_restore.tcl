# Sign-off asks for a buffer at every port that switches. Timing-driven
# global placement rebuilt the slice's dc_req_ready input buffer as an
# inverter pair, and the repair after the tree folded the rsp_valid
# output buffer into the AND gate ahead of it, both before or despite the
# setting that keeps port buffers. A port without one gets a buffer again,
# at its pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set restored {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] eq "CLOCK" || [$bterm getName] in {clk scan_en}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      continue
    }
  } elseif {[$bterm getIoType] eq "OUTPUT"} {
    set buffered 0
    foreach iterm $iterms {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set buffered 1
      }
    }
    if {$buffered} {
      continue
    }
  } else {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] \
    -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
    -buffer_name port_restored -net_name port_restored
  lappend restored [$bterm getName]
}
puts "port buffers restored: [llength $restored] [lrange $restored 0 9]"
