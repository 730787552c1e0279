# the stitched database, or another stage's (the revision's routed one)
set stage scan
if {[info exists ::env(SCAN_STAGE)]} {
  set stage $::env(SCAN_STAGE)
}
read_db $::env(FLOW_BUILD)/$stage.odb

# The shift runs without delays, so a clock tree would let a register's
# clock arrive some steps after its neighbour's and take the new bit instead
# of the old one. Behind a routed database's clock ports every buffer and
# delay cell of the tree is taken out, as before the tree was built, and the
# clock gates stay. The tree's dummy loads drive nothing and stay too. Its
# timing is signed off by static timing.
proc bypass_tree {net} {
  set removed 0
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach pin [$net getITerms] {
      if {[[$pin getMTerm] getIoType] ne "INPUT"} continue
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {__(clkbuf|buf)_\d+$|__(clkdlybuf4s|dlygate4sd|dlymetal6s)} $master]} {
        set output [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
          foreach sink [$output getITerms] {
            set sink_inst [$sink getInst]
            set sink_pin [[$sink getMTerm] getName]
            $sink disconnect
            [$sink_inst findITerm $sink_pin] connect $net
          }
          odb::dbNet_destroy $output
        }
        incr removed
        lappend pending $net
        break
      } elseif {[regexp {__s?dlclkp} $master]} {
        set output [[$inst findITerm GCLK] getNet]
        if {$output ne "NULL" && [lsearch -exact $pending $output] < 0} {
          lappend pending $output
        }
      }
    }
  }
  return $removed
}

if {$stage ne "scan"} {
  set block [ord::get_db_block]
  foreach port {clk ctl_clk} {
    puts "clock tree behind $port: [bypass_tree [[$block findBTerm $port] getNet]] cells taken out"
  }
}
write_verilog $::env(SCAN_BUILD)/kmr_scan.v

# chain lengths for the bench
set lengths [dict create]
set list_file [open $::env(FLOW_BUILD)/scan_chains.txt]
while {[gets $list_file line] >= 0} {
  dict incr lengths [lindex [split $line " "] 0]
}
close $list_file

set arguments {}
dict for {chain length} $lengths {
  lappend arguments "+length$chain=$length"
}
set args_file [open $::env(SCAN_BUILD)/chains.args w]
puts $args_file [join $arguments " "]
close $args_file
