source flow/common.tcl
read_stage scan

set block [ord::get_db_block]
set db [ord::get_db]

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc dbu {value} {
  return [ord::microns_to_dbu $value]
}

# Kinds of the generic islands, in the order of their count columns below
set kinds {
  inv_1 inv_2 nand2_1 nand2_2 nor2_1 nor2_2 a21oi_1 a21oi_2 o21ai_1 o21ai_2
  a22oi_1 o22ai_1 xor2_1 xnor2_1 mux2_1 buf_2 buf_4 dlygate4sd3_1 diode_2 sdfxtp_1
  buf_8
}

# Islands: where each one goes, the clock of its flops and its count of each
# kind. The control and shadow islands lie at the cells that the clip snap
# connects to there and hold at least twice what it needs of each function
# in that unit, in two drives; the control unit's read-back, at the top of
# its 260 um, takes an island of its own. buf_8 drives a new field's value
# from the control and shadow registers to the core unit that reads it,
# 700 um and more. The rest take the output stage and the logic of six equal
# slices of the core's width.
set generic {4 2 4 2 4 2 2 2 2 2 2 2 2 2 2 2 2 2 2 4 0}
set islands [list \
  csr       ctl_clk {u_csr.*}         {8 4 6 4 6 4 10 4 12 4 2 4 2 2 2 4 4 4 4 16 2} \
  readback  ctl_clk {u_csr.s_axil_rdata*} {4 2 4 2 4 2 4 2 4 2 2 2 0 0 2 4 2 0 2 0 0} \
  shadow    clk     {u_shadow.*}      {4 2 4 2 10 6 4 2 6 2 2 2 2 2 2 4 4 4 4 8 4} \
  output    clk     {u_stream_out.*}  $generic \
  slice_0   clk     {slice 0 6}       $generic \
  slice_1   clk     {slice 1 6}       $generic \
  slice_2   clk     {slice 2 6}       $generic \
  slice_3   clk     {slice 3 6}       $generic \
  slice_4   clk     {slice 4 6}       $generic \
  slice_5   clk     {slice 5 6}       $generic \
]

# The blur loop's spares lie among the loop's own cells: the box of the
# loop's carry-save pair drivers, final adder, clamp, state registers and
# their data gates is cut into tiles at a fixed pitch, and each tile that
# holds loop cells takes a cluster of one mix at their centroid. One cluster
# of strong cells sits at the centroid of the ten state registers.
# The mix holds the common kinds at drives 2 and 4, so that a new net in the
# loop needs no mending buffer.
set loop_pitch 30.0
set loop_kinds {
  inv_2 1 inv_4 1 nand2_2 5 nand2_4 1 nor2_2 3 nor2_4 1 a21oi_2 2 o21ai_2 4
  xor2_2 1 xnor2_2 2 mux2_2 1 buf_2 2 buf_4 1 diode_2 1
}
set state_kinds {
  inv_4 2 nand2_4 2 nor2_4 2 a21oi_2 2 o21ai_2 4 xor2_2 2 xnor2_2 4 mux2_4 2
  buf_4 2 buf_8 2 diode_2 2
}

# cells within one tie group
set tie_group 10

set tie_master [$db findMaster sky130_fd_sc_hd__conb_1]

# Cells of the blur loop in the placed database: the final adder and the
# clamp by name, the state registers, the drivers of the carry-save pair and
# of the state registers' data pins.
proc loop_cells {} {
  set cells {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[string match u_blur.u_adder.* $name] || [string match u_blur.u_clamp.* $name]} {
      lappend cells $inst
    } elseif {[string match u_blur.state_q* $name]} {
      lappend cells $inst
      set net [[$inst findITerm D] getNet]
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
          lappend cells [$pin getInst]
        }
      }
    }
  }
  foreach net [$::block getNets] {
    if {![regexp {^u_blur\.loop_(sum|carry)} [$net getName]]} continue
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        lappend cells [$pin getInst]
      }
    }
  }
  return [lsort -unique $cells]
}

# Island centres from the placed cells: the centroid of the cells that match
# the patterns, or of the logic in one slice of the core's width.
proc centre {patterns} {
  set core [$::block getCoreArea]
  if {[lindex $patterns 0] eq "slice"} {
    lassign $patterns - slice slices
    set step [expr {double([$core dx]) / $slices}]
    set low [expr {[$core xMin] + $slice * $step}]
    set high [expr {$low + $step}]
  }
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match *tapvpwrvgnd* [$master getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {[lindex $patterns 0] eq "slice"} {
      if {$x < $low || $x >= $high} continue
    } else {
      set name [$inst getName]
      set found 0
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set found 1
          break
        }
      }
      if {!$found} continue
    }
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {$count == 0} {
    error "no placed cell for the island at $patterns"
  }
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Every cell placed so far is held while the legaliser takes the new ones.
set held {}
foreach inst [$block getInsts] {
  lappend held $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}

set site_width [dbu 0.46]
set row_height [dbu 2.72]
set created {}
set tie_count 0

# One group of spares around a centre: kinds dealt out in turn from a list
# of kinds and counts, so that every part of the group holds each kind and a
# chain of mixed kinds can stay short, started in a square of cells with a
# step of the given sites and rows for the legaliser to spread.
set groups {}
set group_centres [dict create]
proc make_group {island clock centre_x centre_y kind_counts step_sites step_rows} {
  global block db tie_master tie_group site_width row_height created tie_count
  set clock_net [[$block findBTerm $clock] getNet]
  set members {}
  set left [dict create {*}$kind_counts]
  set taken [dict create]
  while {[tcl::mathop::+ {*}[dict values $left]] > 0} {
    foreach {kind count} $kind_counts {
      set remaining [dict get $left $kind]
      if {$remaining > 0} {
        set master [$db findMaster sky130_fd_sc_hd__$kind]
        if {$master eq "NULL"} {
          error "no cell sky130_fd_sc_hd__$kind"
        }
        lappend members [odb::dbInst_create $block $master spare_${island}_${kind}_[expr {$count - $remaining}]]
        dict set left $kind [expr {$remaining - 1}]
      }
    }
  }

  set side [expr {int(ceil(sqrt([llength $members])))}]
  set index 0
  foreach inst $members {
    set column [expr {$index % $side - $side / 2}]
    set row [expr {$index / $side - $side / 2}]
    $inst setLocation [expr {$centre_x + $column * $step_sites * $site_width}] [expr {$centre_y + $row * $step_rows * $row_height}]
    $inst setPlacementStatus PLACED
    incr index
  }

  # Inputs go low through a tie cell of each group, outputs stay open. Flop
  # clocks join the island's clock ahead of the tree, which takes them as sinks.
  set members_left $members
  while {[llength $members_left]} {
    set group [lrange $members_left 0 [expr {$tie_group - 1}]]
    set members_left [lrange $members_left $tie_group end]
    set tie [odb::dbInst_create $block $tie_master spare_${island}_tie_$tie_count]
    $tie setLocation {*}[[lindex $group 0] getLocation]
    $tie setPlacementStatus PLACED
    set low [odb::dbNet_create $block spare_${island}_low_$tie_count]
    [$tie findITerm LO] connect $low
    incr tie_count
    foreach inst $group {
      foreach pin [$inst getITerms] {
        set term [$pin getMTerm]
        if {[$term getSigType] in {POWER GROUND}} continue
        if {[$term getIoType] ne "INPUT"} continue
        if {[$term getName] eq "CLK"} {
          $pin connect $clock_net
        } else {
          $pin connect $low
        }
      }
    }
    lappend members $tie
  }
  lappend created {*}$members
  lappend ::groups $island
  dict set ::group_centres $island [list $centre_x $centre_y]
  puts [format "group %-9s at %7.1f %7.1f um: %d cells" $island [um $centre_x] [um $centre_y] [llength $members]]
}

foreach {island clock patterns counts} $islands {
  lassign [centre $patterns] centre_x centre_y
  set pairs {}
  foreach kind $kinds count $counts {
    if {$count > 0} {
      lappend pairs $kind $count
    }
  }
  make_group $island $clock $centre_x $centre_y $pairs 12 2
}

# The loop's box, cut into tiles at the pitch. Each tile that holds cells of
# the loop takes one cluster, at the centroid of the loop's cells in it.
set loop [loop_cells]
set loop_points [lmap inst $loop {inst_centre $inst}]
set box_x [lsort -integer [lmap point $loop_points {lindex $point 0}]]
set box_y [lsort -integer [lmap point $loop_points {lindex $point 1}]]
set loop_x0 [lindex $box_x 0]
set loop_x1 [lindex $box_x end]
set loop_y0 [lindex $box_y 0]
set loop_y1 [lindex $box_y end]
set columns [expr {max(1, int(ceil([um [expr {$loop_x1 - $loop_x0}]] / $loop_pitch)))}]
set rows [expr {max(1, int(ceil([um [expr {$loop_y1 - $loop_y0}]] / $loop_pitch)))}]
set tile_points [dict create]
foreach point $loop_points {
  lassign $point x y
  set column [expr {min($columns - 1, int(($x - $loop_x0) * $columns / double($loop_x1 - $loop_x0)))}]
  set row [expr {min($rows - 1, int(($y - $loop_y0) * $rows / double($loop_y1 - $loop_y0)))}]
  dict lappend tile_points ${row}_$column $point
}
puts [format "blur loop: %d cells in %.1f to %.1f um by %.1f to %.1f um, %d by %d tiles, %d with loop cells" [llength $loop] \
  [um $loop_x0] [um $loop_x1] [um $loop_y0] [um $loop_y1] $columns $rows [dict size $tile_points]]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    if {![dict exists $tile_points ${row}_$column]} continue
    set points [dict get $tile_points ${row}_$column]
    set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
    make_group loop_${row}_$column clk $x $y $loop_kinds 3 1
  }
}
set state_x 0.0
set state_y 0.0
set state_registers [lmap inst [$block getInsts] {if {[string match u_blur.state_q* [$inst getName]]} {set inst} else continue}]
foreach inst $state_registers {
  lassign [inst_centre $inst] x y
  set state_x [expr {$state_x + $x}]
  set state_y [expr {$state_y + $y}]
}
make_group state clk [expr {round($state_x / [llength $state_registers])}] [expr {round($state_y / [llength $state_registers])}] $state_kinds 3 1

# Free sites of the rows in a box, as runs of site indices per row. Placed
# cells and hard blockages take their sites, and a tie cell one more on each
# side. Spares still to be legalised are left out.
proc free_rows {x0 y0 x1 y1} {
  set taken {}
  foreach inst [$::block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
    set pad [expr {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1" ? $::site_width : 0}]
    lappend taken [list [expr {[$box xMin] - $pad}] [$box yMin] [expr {[$box xMax] + $pad}] [$box yMax]]
  }
  foreach blockage [$::block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set rows {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $y0 || [$box yMax] > $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
    set origin [lindex [$row getOrigin] 0]
    set first [expr {max(0, int(ceil(double($x0 - $origin) / $::site_width)))}]
    set last [expr {min([$row getSiteCount], int(floor(double($x1 - $origin) / $::site_width)))}]
    set used {}
    foreach item $taken {
      lassign $item left bottom right top
      if {$top <= [$box yMin] || $bottom >= [$box yMax]} continue
      lappend used [list [expr {int(floor(double($left - $origin) / $::site_width))}] \
        [expr {int(ceil(double($right - $origin) / $::site_width))}]]
    }
    set runs {}
    set start $first
    foreach span [lsort -integer -index 0 $used] {
      lassign $span low high
      if {$low > $start} {
        lappend runs [list $start [expr {min($low, $last)}]]
      }
      set start [expr {max($start, $high)}]
    }
    if {$start < $last} {
      lappend runs [list $start $last]
    }
    lappend rows [list [$box yMin] [$box yMax] $origin [$row getOrient] $runs]
  }
  return $rows
}

# The loop's clusters and the state cluster go straight onto free sites. Each
# cluster in turn takes the free site nearest its own centre for its next
# cell, widest cells first, so that clusters whose centres lie close together
# share the free sites between them. Legalised together by the placer, the
# cluster beside the state cluster lost its nearest sites to it and spread to
# 43 um, past the plan's 40 um.
set cluster_groups [lsearch -all -inline -glob $groups loop_*]
lappend cluster_groups state
set margin [dbu 80.0]
set rows [free_rows [expr {$loop_x0 - $margin}] [expr {$loop_y0 - $margin}] [expr {$loop_x1 + $margin}] [expr {$loop_y1 + $margin}]]
set queues [dict create]
foreach group $cluster_groups {
  set members {}
  foreach inst $created {
    if {[string match spare_${group}_* [$inst getName]] && ![string match spare_${group}_tie_* [$inst getName]]} {
      lappend members [list $inst [[$inst getMaster] getWidth]]
    }
  }
  dict set queues $group [lmap item [lsort -integer -decreasing -index 1 $members] {lindex $item 0}]
}
set placed_spares {}
while {[dict size $queues]} {
  foreach group $cluster_groups {
    if {![dict exists $queues $group]} continue
    set queue [dict get $queues $group]
    set inst [lindex $queue 0]
    if {[llength $queue] > 1} {
      dict set queues $group [lrange $queue 1 end]
    } else {
      dict unset queues $group
    }
    lassign [dict get $group_centres $group] centre_x centre_y
    set width [expr {[[$inst getMaster] getWidth] / $site_width}]
    set best {}
    set best_distance inf
    set index 0
    foreach row $rows {
      lassign $row bottom top origin orient runs
      set distance_y [expr {abs(($bottom + $top) / 2.0 - $centre_y)}]
      if {$distance_y < $best_distance} {
        set wanted [expr {round(($centre_x - $origin) / $site_width - $width / 2.0)}]
        set run_index 0
        foreach run $runs {
          lassign $run low high
          if {$high - $low >= $width} {
            set start [expr {min(max($wanted, $low), $high - $width)}]
            set distance [expr {abs($origin + ($start + $width / 2.0) * $site_width - $centre_x) + $distance_y}]
            if {$distance < $best_distance} {
              set best_distance $distance
              set best [list $index $run_index $start]
            }
          }
          incr run_index
        }
      }
      incr index
    }
    if {![llength $best]} {
      error "no free site for [$inst getName]"
    }
    lassign $best index run_index start
    lassign [lindex $rows $index] bottom top origin orient runs
    lassign [lindex $runs $run_index] low high
    set pieces {}
    if {$start > $low} {
      lappend pieces [list $low $start]
    }
    if {$start + $width < $high} {
      lappend pieces [list [expr {$start + $width}] $high]
    }
    lset rows $index 4 [lreplace $runs $run_index $run_index {*}$pieces]
    $inst setOrient $orient
    $inst setLocation [expr {$origin + $start * $site_width}] $bottom
    $inst setPlacementStatus LOCKED
    lappend placed_spares $inst
  }
}
puts "loop and state clusters: [llength $placed_spares] spares on free sites"

global_connect

# Ties need a site of room on each side (npc.2 beside some cells).
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

foreach {inst status} $held {
  $inst setPlacementStatus $status
}
foreach inst $placed_spares {
  $inst setPlacementStatus PLACED
}

# Repair leaves the pool alone. Flops stay free, since the tree builder
# stops on a flop that is not to be touched.
foreach inst $created {
  if {![string match *sdfxtp* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# pool table
set area 0.0
set kind_count [dict create]
set moved 0.0
foreach inst $created {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  dict incr kind_count [string map {sky130_fd_sc_hd__ {}} [$master getName]]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  if {[string match spare_* [$inst getName]]} continue
  if {[string match *tapvpwrvgnd* [$master getName]]} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
file mkdir $build/reports
set report [open $build/reports/spares.rpt w]
puts $report "spare cells [llength $created], area [format %.1f $area] um2"
dict for {kind count} $kind_count {
  puts $report "kind $kind $count"
}
foreach island $groups {
  set box_x {}
  set box_y {}
  set members 0
  foreach inst $created {
    if {![string match spare_${island}_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    lappend box_x [um $x]
    lappend box_y [um $y]
    incr members
  }
  set box_x [lsort -real $box_x]
  set box_y [lsort -real $box_y]
  puts $report [format "island %s %d cells, x %.1f to %.1f um, y %.1f to %.1f um" $island $members \
    [lindex $box_x 0] [lindex $box_x end] [lindex $box_y 0] [lindex $box_y end]]
}
puts $report [format "logic cell area without the pool %.1f um2, with it %.1f um2" $cell_area [expr {$cell_area + $area}]]
close $report
puts [read [open $build/reports/spares.rpt]]

write_stage spares
