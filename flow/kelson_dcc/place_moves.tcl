# The DRAM-cache links have a slice pin straight above each port, but
# global placement spreads their port buffers out of the thin south strip,
# some of them as far as the north strip. Put each buffer, and the reset
# gate of a handshake output, back over its port before legalization.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip_y [expr {round(4.0 * $dbu)}]

proc std_cells_on {net} {
  set cells {}
  if {$net eq "NULL"} {
    return $cells
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
      lappend cells $inst
    }
  }
  return $cells
}

set moved 0
foreach bterm [$block getBTerms] {
  if {![string match dc* [$bterm getName]]} {
    continue
  }
  set port_x [[[lindex [$bterm getBPins] 0] getBBox] xMin]
  set cells [std_cells_on [$bterm getNet]]
  if {[$bterm getIoType] eq "OUTPUT"} {
    foreach buffer $cells {
      foreach iterm [$buffer getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach source [[$iterm getNet] getITerms] {
          if {[$source isOutputSignal] && ![[[$source getInst] getMaster] isBlock]} {
            lappend cells [$source getInst]
          }
        }
      }
    }
  }
  foreach inst [lsort -unique $cells] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {$port_x - $width / 2}] $strip_y
    incr moved
  }
}
puts "link port cells moved over their ports: $moved"

# every partition's reset register beside its rst_n pin
set row_top [[[$block findInst u_slice0] getBBox] yMax]
foreach {partition register} {u_slice0 {slice_rst_n\[0\]*} u_slice1 {slice_rst_n\[1\]*} u_slice2 {slice_rst_n\[2\]*}
                               u_slice3 {slice_rst_n\[3\]*} u_writeback writeback_rst_n*} {
  lassign [[[$block findInst $partition] findITerm rst_n] getAvgXY] found x y
  foreach inst [$block getInsts] {
    if {[string match $register [string map {\\ {}} [$inst getName]]]} {
      $inst setLocation $x [expr {$row_top + round(3.0 * $dbu)}]
      puts "reset register [$inst getName] beside $partition/rst_n"
    }
  }
}

source $::env(FLOW_DIR)/common/scan_stitch.tcl
