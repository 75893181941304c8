read_db $::env(ODB)

# the soft placement blockages in front of the SRAM pins only steer the
# placer, and a DEF reader refuses them once they carry a density
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}

write_def $::env(DEF)
