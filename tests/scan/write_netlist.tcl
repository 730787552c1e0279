# the stitched database, or another stage's (the revision's routed one)
set stage scan
if {[info exists ::env(SCAN_STAGE)]} {
  set stage $::env(SCAN_STAGE)
}
read_db $::env(FLOW_BUILD)/$stage.odb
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
