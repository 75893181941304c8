# Chains are cut from the placed scan flops by location: the flops are
# sorted west to east and cut into equal groups, one a chain, and each
# group runs south along its western half and back north along its eastern
# half, so that it starts and ends near its scan pins on the north edge.
source $::env(FLOW_DIR)/common/scan_util.tcl

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set first_port [expr {[info exists ::env(SCAN_FIRST_PORT)] ? $::env(SCAN_FIRST_PORT) : 0}]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [scan_flop $inst]
  }
}
set flops [lsort -real -index 1 $flops]
set total [llength $flops]
if {$total < $chains} {
  utl::error FLW 920 "$total scan flops for $chains chains"
}

set first 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set last [expr {($chain + 1) * $total / $chains}]
  set group [lrange $flops $first [expr {$last - 1}]]
  set first $last

  set order [reset_off_tail [snake_order $group]]

  set port [expr {$first_port + $chain}]
  set scan_in [$block findBTerm "scan_in\[$port\]"]
  set scan_out [$block findBTerm "scan_out\[$port\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 921 "chain $chain has no scan_in or scan_out port"
  }
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$port\]"]
    $scan_in connect $in_net
  }
  set previous [link_chain $in_net $order]

  # The RTL ties scan_out low until now, through a port buffer that is
  # kept from removal. The tie goes, and the buffer, still kept, then
  # drives the port from the chain's last flop, whose QN also feeds logic.
  set out_net [$scan_out getNet]
  set port_buffer ""
  if {$out_net ne "NULL"} {
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set port_buffer [$iterm getInst]
      }
    }
  }
  if {$port_buffer ne ""} {
    $port_buffer setDoNotTouch 0
    foreach input [$port_buffer getITerms] {
      set tie_net [$input getNet]
      if {![$input isInputSignal] || $tie_net eq "NULL"} {
        continue
      }
      $input disconnect
      foreach tie_pin [$tie_net getITerms] {
        set tie [$tie_pin getInst]
        if {[string match TIE* [[$tie getMaster] getName]] && [llength [$tie_net getITerms]] == 1} {
          odb::dbInst_destroy $tie
        }
      }
      if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
        odb::dbNet_destroy $tie_net
      }
      $input connect $previous
    }
    $port_buffer setDoNotTouch 1
  } else {
    if {$out_net ne "NULL"} {
      foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      $scan_out disconnect
      if {[llength [$out_net getITerms]] == 0 && [llength [$out_net getBTerms]] == 0} {
        odb::dbNet_destroy $out_net
      }
    }
    $scan_out connect $previous
  }
  puts "scan chain $chain: [llength $order] flops, scan_in\[$port\] to scan_out\[$port\]"
}
