# The soft placement blockages in front of the SRAM pins only steer the
# placer. A DEF reader refuses them once they carry a density, so they are
# removed before the final database and DEF are written.
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
puts "soft placement blockages removed: $removed"
