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

# The repairs from here on place the cells again, and in the slice they
# took the strong link buffers that stand beside the east tag SRAMs back
# up to 48 um from their pins. They are legal now, so they stay put.
set held 0
set strong_outputs [expr {[info exists ::env(STRONG_OUTPUTS)] ? $::env(STRONG_OUTPUTS) : {}}]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set strong 0
  foreach pattern $strong_outputs {
    if {[string match $pattern [$bterm getName]]} {
      set strong 1
    }
  }
  if {!$strong} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]] && ![$inst isFixed]} {
      $inst setPlacementStatus FIRM
      incr held
    }
  }
}
puts "strong output buffers held in place: $held"
