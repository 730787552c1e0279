set_thread_count $::env(FLOW_THREADS)
read_db $::env(VIEWS_DB)
set netlist $::env(VIEWS_DIR)/$::env(FLOW_TOP)

# Fill and tap cells have supply pins only. They stay in the netlist with
# supplies, which is the one for LVS, and are left out of the other.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $netlist.v
write_verilog -include_pwr_gnd $netlist.pg.v
