# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the flops. Take their clock pins off now and hang each on
# the register tree after it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  lappend ::sram_clock_pins $clock_pin
  $clock_pin disconnect
}
puts "sram clock pins off the tree: [llength $::sram_clock_pins]"

# Outputs that drive a long wire at the top, such as a link that crosses
# a neighbouring partition, start from a strong port buffer. The resizer
# left them at BUFx3 with 28 fF and a 125 ps slew.
if {[info exists ::env(STRONG_OUTPUTS)]} {
  set strong 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set matched 0
    foreach pattern $::env(STRONG_OUTPUTS) {
      if {[string match $pattern [$bterm getName]]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      set buffer [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match BUF* [[$buffer getMaster] getName]]} {
        replace_cell [get_cells [$buffer getName]] $::env(STRONG_OUTPUT_CELL)
        incr strong
      }
    }
  }
  puts "strong port buffers: $strong"
}
