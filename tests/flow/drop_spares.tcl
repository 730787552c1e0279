# A copy of the pool with the two XNOR spares of one blur loop cluster taken
# out: its mix and the loop's twice-the-need rule must then fail.
read_db $::env(FLOW_BUILD)/spares.odb
set block [ord::get_db_block]
foreach name {spare_loop_1_4_xnor2_2_0 spare_loop_1_4_xnor2_2_1} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no spare $name to take out"
  }
  $inst setDoNotTouch 0
  foreach pin [$inst getITerms] {
    if {[$pin getNet] ne "NULL"} {
      [$pin getNet] setDoNotTouch 0
    }
  }
  odb::dbInst_destroy $inst
}
write_db $::env(FLOW_BUILD)/spares_dropped.odb
