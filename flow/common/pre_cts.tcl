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
