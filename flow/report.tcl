source flow/common.tcl
read_stage detail_place
read_constraints
estimate_parasitics -placement

set reports $build/reports
file mkdir $reports

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# timing at the slow corner
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/setup.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -format end >> $reports/setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format end > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

# The blur recursion runs from its state register back to itself.
set loop_pattern {*u_blur*state*}
set loop_registers {}
foreach register [all_registers -edge_triggered -cells] {
  if {[string match $loop_pattern [get_full_name $register]]} {
    lappend loop_registers $register
  }
}
set file [open $reports/blur_loop.rpt w]
foreach register $loop_registers {
  puts $file [get_full_name $register]
}
close $file
report_checks -path_delay max -corner slow -from $loop_registers -to $loop_registers -fields {slew cap fanout} -digits 3 >> $reports/blur_loop.rpt
set loop_path [lindex [find_timing_paths -path_delay max -corner slow -from $loop_registers -to $loop_registers] 0]
set loop_slack [sta::time_sta_ui [$loop_path slack]]

# area and utilization: cells, taps and macros over the core
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set units {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    set unit [lindex [split [$inst getName] .] 0]
    if {$unit eq [$inst getName]} {
      set unit top
    }
    dict incr units $unit
  }
}

# Local density around the blur unit, in 40 um bins (about the size that the
# clip-snap change needs) that hold any of its cells
set bin 40.0
set bins {}
set blur_bins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set key [expr {int([um [$box xMin]] / $bin)}],[expr {int([um [$box yMin]] / $bin)}]
  set area [expr {[um [$box getDX]] * [um [$box getDY]]}]
  dict set bins $key [expr {([dict exists $bins $key] ? [dict get $bins $key] : 0.0) + $area}]
  if {[string match u_blur.* [$inst getName]]} {
    dict set blur_bins $key 1
  }
}
set blur_area 0.0
set peak 0.0
foreach key [dict keys $blur_bins] {
  set blur_area [expr {$blur_area + [dict get $bins $key]}]
  set peak [expr {max($peak, [dict get $bins $key] / ($bin * $bin))}]
}
set blur_mean [expr {$blur_area / ([dict size $blur_bins] * $bin * $bin)}]

# Each unit's placed box (5% to 95% of its cells in x and in y) and centre,
# and where the centre lies among the SRAM columns
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_lb_(\w+)\.u_ram_a\.} [$inst getName] -> signal]} {
    set box [$inst getBBox]
    lappend columns [list [um [$box xMin]] [um [$box xMax]] $signal]
  }
}
set columns [lsort -real -index 0 $columns]

proc column_place {x columns} {
  set west "west edge"
  foreach column $columns {
    lassign $column left right signal
    if {$x < $left} {
      return "between $west and $signal"
    }
    if {$x <= $right} {
      return "within $signal"
    }
    set west $signal
  }
  return "east of $west"
}

set positions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set unit [lindex [split [$inst getName] .] 0]
  if {$unit eq [$inst getName]} {
    set unit top
  }
  set box [$inst getBBox]
  dict lappend positions $unit [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set file [open $reports/units.rpt w]
puts $file [format "%-14s %6s  %-13s  %-27s  %s" unit cells centre "box (5% to 95%)" "centre among the SRAM columns"]
foreach unit [lsort [dict keys $positions]] {
  set points [dict get $positions $unit]
  set xs [lsort -real [lmap point $points {lindex $point 0}]]
  set ys [lsort -real [lmap point $points {lindex $point 1}]]
  set count [llength $points]
  set low [expr {int(0.05 * $count)}]
  set high [expr {int(0.95 * $count)}]
  set x [expr {[tcl::mathop::+ {*}$xs] / $count}]
  set y [expr {[tcl::mathop::+ {*}$ys] / $count}]
  puts $file [format "%-14s %6d  (%4.0f, %4.0f)   (%4.0f, %4.0f)-(%4.0f, %4.0f)   %s" $unit $count $x $y \
    [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high] [column_place $x $columns]]
}

# ten longest signal nets by half perimeter
set lengths {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set xs {}
  set ys {}
  foreach pin [$net getITerms] {
    lassign [$pin getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach port [$net getBTerms] {
    set box [$port getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  if {[llength $xs] < 2} continue
  lappend lengths [list [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]] [$net getName]]
}
puts $file "\nlongest signal nets (half perimeter, um)"
foreach entry [lrange [lsort -real -decreasing -index 0 $lengths] 0 9] {
  puts $file [format "  %7.0f  %s" {*}$entry]
}
close $file

set file [open $reports/summary.rpt w]
puts $file [format "setup WNS at ss        %8.3f ns" [sta::worst_slack -corner slow -max]]
puts $file [format "setup TNS at ss        %8.3f ns" [sta::total_negative_slack -corner slow -max]]
puts $file [format "hold WNS at ff         %8.3f ns" [sta::worst_slack -corner fast -min]]
puts $file [format "blur loop slack at ss  %8.3f ns (%d registers)" $loop_slack [llength $loop_registers]]
puts $file [format "core                   %8.1f x %.1f um" [um [$core dx]] [um [$core dy]]]
puts $file [format "cells                  %8.0f um2" $cell_area]
puts $file [format "taps                   %8.0f um2" $tap_area]
puts $file [format "macros                 %8.0f um2" $macro_area]
puts $file [format "utilization            %8.1f %%" [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts $file [format "blur unit density       %7.1f %% mean, %.1f %% peak in %g um bins" [expr {100 * $blur_mean}] [expr {100 * $peak}] $bin]
puts $file "cells by unit"
foreach unit [lsort [dict keys $units]] {
  puts $file [format "  %-20s %6d" $unit [dict get $units $unit]]
}
close $file
puts [exec cat $reports/summary.rpt]
puts [exec cat $reports/units.rpt]
report_design_area
