# Outputs that synthesis ties to a constant reach their port through a
# buffer. Removing buffers before global placement would leave those
# ports on a net with no driver, so the buffers are kept.
set block [ord::get_db_block]
set kept 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set buffer [$iterm getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      continue
    }
    foreach input [$buffer getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      foreach source [[$input getNet] getITerms] {
        if {[$source isOutputSignal] && [string match TIE* [[[$source getInst] getMaster] getName]]} {
          $buffer setDoNotTouch 1
          incr kept
        }
      }
    }
  }
}
puts "buffers of constant outputs kept: $kept"

# the router's own setting that keeps every port's buffer through repairs
if {[info exists ::env(PORT_BUFFERS_TCL)]} {
  source $::env(PORT_BUFFERS_TCL)
}
