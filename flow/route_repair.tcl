source flow/common.tcl
source flow/repair_rules.tcl

# The stage runs three times: once on the detailed route and twice more on
# its own result, since rerouting the repaired nets can make some of them
# long again (16 pins up to 0.61 ns at ss after one round in run full-8, and
# 4 pins at 0.64 ns after two in run full-10).
set from $::env(REPAIR_FROM)
set to $::env(REPAIR_TO)
read_stage $from
set ::clock_tree_built 1
read_constraints

set reports $build/reports
file mkdir $reports

proc report_stage {title report} {
  puts [format "%s: setup WNS at ss %.3f ns, hold WNS at ss %.3f ns, at ff %.3f ns" $title \
    [sta::worst_slack -corner slow -max] [sta::worst_slack -corner slow -min] [sta::worst_slack -corner fast -min]]
  report_check_types -max_slew -max_capacitance -violators > $report
  set channel [open $report]
  set violations [regexp -all {VIOLATED} [read $channel]]
  close $channel
  puts "$title: $violations slew and capacitance violations"
  set ::violations $violations
}

# Parasitics at both corners. Detours around crowded logic made routed nets
# longer than the global route's estimate, so the repair before routing
# missed their slew.
extract_routed $to.before
report_stage "routed" $reports/${to}_before.rpt

# nothing to repair
if {$violations == 0 && [sta::worst_slack -corner fast -min] >= 0.05 && [sta::worst_slack -corner slow -min] >= 0.05} {
  puts "nothing to repair"
  write_stage $to
  exit
}

# cells and pins as routed
set block [ord::get_db_block]
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set connected {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set connected [$net getName] [lsort [lmap pin [$net getITerms] {list [[$pin getInst] getName] [[$pin getMTerm] getName]}]]
}

remove_fillers
global_route -start_incremental


# Nets that the repair changes have no extracted parasitics. Without an
# estimate for them the resizer sized its new buffers for no wire at all
# (EST-0027), down to clkbuf_1 in front of 600 um. The placement estimate
# now serves the changed nets alone, since a full estimate would replace the
# extracted parasitics of every net.
est::set_parasitics_src placement

# Slew and capacitance with a margin for the nets that are routed again.
# Clock nets are left alone.
# The weakest buffers are barred: with them the long-wire repair strung up
# to 19 clkbuf_1 cells behind one gate (run full-4).
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__clkbuf_1 */sky130_fd_sc_hd__buf_1}]
set_dont_use [delay_cells]
repair_design -slew_margin 20 -cap_margin 20
unset_dont_use [delay_cells]

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $placed [$inst getName]]} {
    dict incr added [[$inst getMaster] getName]
  }
}
puts "new cells by master: $added"

# Hold with the margin of the earlier stages. Setup is left to sign-off,
# since the flow's worst paths here are scan shifts timed at the core clock.
if {[sta::worst_slack -corner fast -min] < 0.05 || [sta::worst_slack -corner slow -min] < 0.05} {
  repair_timing -hold -hold_margin 0.05
}

# Only new and resized cells move. The rest are locked around the
# legalisation and set back to placed after it.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $placed $name]} continue
  if {[lindex [dict get $placed $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose

# The router keeps the wiring of every net, so each net whose pins changed
# or moved loses its wire and is routed again.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name] || [dict get $placed $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    dict set moved $name 1
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set pins [lsort [lmap pin [$net getITerms] {list [[$pin getInst] getName] [[$pin getMTerm] getName]}]]
  set changed [expr {![dict exists $connected $name] || [dict get $connected $name] ne $pins}]
  foreach pin [$net getITerms] {
    if {[dict exists $moved [[$pin getInst] getName]]} {
      set changed 1
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted $changed
}
puts "[dict size $moved] cells new, resized or moved, $rerouted nets to route again"

global_route -end_incremental -verbose -congestion_report_file $reports/${to}_congestion.rpt
detailed_route -output_drc $reports/${to}_drc.rpt -verbose 1

# Rerouted long nets can break the antenna rule again.
set round 0
while {[check_antennas] && [incr round] <= 3} {
  repair_antennas sky130_fd_sc_hd__diode_2
  detailed_route -output_drc $reports/${to}_drc.rpt -verbose 1
}
check_antennas -report_file $reports/${to}_antennas.rpt

write_stage $to

extract_routed $to.after
report_stage "repaired" $reports/${to}_after.rpt
