# a copy of the pool with two of the blur island's XOR spares taken out
read_db $::env(FLOW_BUILD)/spares.odb
set block [ord::get_db_block]
foreach name {spare_blur_xor2_1_0 spare_blur_xor2_1_1} {
  set inst [$block findInst $name]
  $inst setDoNotTouch 0
  foreach pin [$inst getITerms] {
    if {[$pin getNet] ne "NULL"} {
      [$pin getNet] setDoNotTouch 0
    }
  }
  odb::dbInst_destroy $inst
}
write_db $::env(FLOW_BUILD)/spares_dropped.odb
