source flow/common.tcl
read_stage route_detail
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
}

# Parasitics from the platform's extraction rules, read at both corners.
# Detours around crowded logic made routed nets longer than the global
# route's estimate, so the repair before routing missed their slew.
# Extraction rewrites the router's patches as wires that the router then
# rejects (DRT-1010), so the wiring of each net is copied ahead of it and
# put back after.
proc extract {name} {
  set block [ord::get_db_block]
  set copies {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set copy [odb::dbWire_create $block]
    $copy append $wire
    lappend copies $net $copy
  }

  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::build/$name.spef
  read_spef -corner slow $::build/$name.spef
  read_spef -corner fast $::build/$name.spef

  foreach {net copy} $copies {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $copy attach $net
  }
}

extract route_repair.before
report_stage "routed" $reports/route_repair_before.rpt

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

# Clock nets whose extracted slew is over the mark get a second driver of
# the same size beside the first, which takes the loads of the far half. The
# last level of the clock tree drives its leaf buffers across 800 by 600 um,
# up to 0.4 pF on one clkbuf_16, and a few gated leaf nets span 400 um.
# Since the new driver is in parallel, no branch gains a stage. A leaf net
# gets it at the centre of its far half, where the wire itself is slow.
proc pin_xy {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list $x $y]
}

proc worst_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc share_clock_net {net leaf} {
  set block [ord::get_db_block]
  set driver [get_pins -of_objects $net -filter direction==output]
  set inst [sta::sta_to_db_inst [$driver instance]]
  lassign [pin_xy $driver] driver_x driver_y

  # far half along the longer side of the loads' box
  set points {}
  foreach pin [get_pins -of_objects $net -filter direction==input] {
    lappend points [list [sta::sta_to_db_pin $pin] {*}[pin_xy $pin]]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] > [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set points [lsort -integer -index $axis $points]
  set middle [expr {[llength $points] / 2}]
  set low [lrange $points 0 [expr {$middle - 1}]]
  set high [lrange $points $middle end]
  set centre [expr {$axis == 1 ? $driver_x : $driver_y}]
  set low_mean [expr {[tcl::mathop::+ {*}[lmap point $low {lindex $point $axis}]] / double([llength $low])}]
  set high_mean [expr {[tcl::mathop::+ {*}[lmap point $high {lindex $point $axis}]] / double([llength $high])}]
  set far [expr {abs($low_mean - $centre) > abs($high_mean - $centre) ? $low : $high}]

  set name [$inst getName]_share
  set twin [odb::dbInst_create $block [$inst getMaster] $name]
  set shared [odb::dbNet_create $block [$inst getName]_shared]
  $shared setSigType CLOCK
  [$twin findITerm A] connect [[$inst findITerm A] getNet]
  [$twin findITerm X] connect $shared
  foreach point $far {
    set pin [lindex $point 0]
    $pin disconnect
    $pin connect $shared
  }
  if {$leaf} {
    set x [expr {[tcl::mathop::+ {*}[lmap point $far {lindex $point 1}]] / [llength $far]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $far {lindex $point 2}]] / [llength $far]}]
  } else {
    set x $driver_x
    set y $driver_y
  }
  $twin setLocation $x $y
  $twin setPlacementStatus PLACED
  puts [format "%s shares %d of %d loads with %s" [$inst getName] [llength $far] [llength $points] $name]
}

# Marks at ss on the platform's rules, which read the tree's slews as
# sign-off does: 0.47 ns into a buffer against the 0.5 ns limit, and 0.2 ns
# at a register, about 130 ps at tt against 150. Trunks within the limit
# keep the delays that the levelling at the tree stage balanced.
set slow {}
foreach driver [get_pins -of_objects [get_cells {clkbuf_* clock_delay*}] -filter direction==output] {
  set net [$driver net]
  set loads [get_pins -of_objects $net -filter direction==input]
  set leaf 1
  foreach pin $loads {
    if {[string match {clkbuf_*} [get_name [$pin instance]]] || [string match {clock_delay*} [get_name [$pin instance]]]} {
      set leaf 0
    }
  }
  set worst [worst_slew $loads]
  set input [worst_slew [get_pins -of_objects [$driver instance] -filter direction==input]]
  if {$worst > 0.47 || ($leaf && $worst > 0.2 && $input < 0.3)} {
    lappend slow [list $net $leaf]
  }
}
foreach entry $slow {
  share_clock_net {*}$entry
}

# Nets that the repair changes have no extracted parasitics. Without an
# estimate for them the resizer sized its new buffers for no wire at all
# (EST-0027), down to clkbuf_1 in front of 600 um. The placement estimate
# now serves the changed nets alone, since a full estimate would replace the
# extracted parasitics of every net.
est::set_parasitics_src placement

# Slew and capacitance with a margin, since extraction at sign-off reads
# about 7% more slew than the platform's rules and the rerouted nets can
# detour again (20% left four pins at 0.52 ns). Clock nets are left alone.
repair_design -slew_margin 30 -cap_margin 20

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

global_route -end_incremental -verbose -congestion_report_file $reports/route_repair_congestion.rpt
detailed_route -output_drc $reports/route_repair_drc.rpt -verbose 1

# Rerouted long nets can break the antenna rule again.
set round 0
while {[check_antennas] && [incr round] <= 3} {
  repair_antennas sky130_fd_sc_hd__diode_2
  detailed_route -output_drc $reports/route_repair_drc.rpt -verbose 1
}
check_antennas -report_file $reports/route_repair_antennas.rpt

write_stage route_repair

extract route_repair.after
report_stage "repaired" $reports/route_repair_after.rpt
