source flow/common.tcl
read_stage pdn
read_constraints
check_endpoints

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# Trial fences from the plan's unit regions, off unless PLACE_REGIONS names
# them: "plan" puts the moment unit between the guide and key columns, the
# coefficient unit between key and gain, apply between gain and offset, and
# shrink/grow, blur and temporal east of the last column; "east" keeps only
# the last. Both placed worse than the free placement (run place-4).
set fences {}
if {[info exists ::env(PLACE_REGIONS)] && $::env(PLACE_REGIONS) ne ""} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set halo 5.0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    regexp {^u_lb_(\w+)\.u_ram_([ab])\.} [$inst getName] -> signal row
    set box [$inst getBBox]
    dict set centre $signal [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    dict set right $signal [um [$box xMax]]
    if {$row eq "a"} {
      set channel_top [expr {[um [$box yMin]] - $halo}]
    } else {
      set channel_bottom [expr {[um [$box yMax]] + $halo}]
    }
  }
  set east [list [expr {[dict get $right morph] + $halo}] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
  dict set fences east [list $east {u_morph u_blur u_temporal u_stream_out}]
  if {$::env(PLACE_REGIONS) eq "plan"} {
    foreach {name west east units} {moment guide key u_moment coef key gain u_coef apply gain offset u_apply} {
      dict set fences $name [list [list [dict get $centre $west] $channel_bottom [dict get $centre $east] $channel_top] $units]
    }
  }
  dict for {name fence} $fences {
    lassign $fence box units
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
    set group [odb::dbGroup_create $region $name]
    foreach inst [$block getInsts] {
      if {[lindex [split [$inst getName] .] 0] in $units && ![[$inst getMaster] isBlock]} {
        $group addInst $inst
      }
    }
    puts [format "fence %s (%.0f, %.0f)-(%.0f, %.0f): %d cells" $name {*}$box [llength [$group getInsts]]]
  }
}

# The logic fills under a tenth of the free core. At a target density of 0.5
# each unit stays compact and the blur unit below 60%; 0.35 moved no unit
# towards its SRAMs and cost 0.17 ns at this stage (run place-4).
global_placement -timing_driven -density 0.5

write_stage global_place
