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

# pool kinds, in the order of the count columns below
set kinds {
  inv_1 inv_2 nand2_1 nand2_2 nor2_1 nor2_2 a21oi_1 a21oi_2 o21ai_1 o21ai_2
  a22oi_1 o22ai_1 xor2_1 xnor2_1 mux2_1 buf_2 buf_4 dlygate4sd3_1 diode_2 sdfxtp_1
}

# Islands: where each one goes, the clock of its flops and its count of each
# kind. The first three lie at the cells that the clip snap connects to and
# hold at least twice what it needs of each function in that unit, in two
# drives. The rest take the output stage and the logic of six equal slices
# of the core's width.
set generic {4 2 4 2 4 2 2 2 2 2 2 2 2 2 2 2 2 2 2 4}
set islands [list \
  blur      clk     {u_blur.state_q* u_blur.u_clamp.* u_blur.u_adder.*} \
                    {60 34 60 34 48 26 40 20 28 14 6 6 8 6 4 12 12 6 10 4} \
  csr       ctl_clk {u_csr.*}         {8 4 6 4 6 4 10 4 12 4 2 4 2 2 2 4 4 4 4 16} \
  shadow    clk     {u_shadow.*}      {4 2 4 2 10 6 4 2 6 2 2 2 2 2 2 4 4 4 4 8} \
  output    clk     {u_stream_out.*}  $generic \
  slice_0   clk     {slice 0 6}       $generic \
  slice_1   clk     {slice 1 6}       $generic \
  slice_2   clk     {slice 2 6}       $generic \
  slice_3   clk     {slice 3 6}       $generic \
  slice_4   clk     {slice 4 6}       $generic \
  slice_5   clk     {slice 5 6}       $generic \
]

# cells within one tie group
set tie_group 10

set tie_master [$db findMaster sky130_fd_sc_hd__conb_1]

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

foreach {island clock patterns counts} $islands {
  lassign [centre $patterns] centre_x centre_y
  set clock_net [[$block findBTerm $clock] getNet]
  # Kinds are dealt out in turn, so that every part of an island holds
  # each kind and a chain of mixed kinds can stay short.
  set members {}
  set left $counts
  while {[tcl::mathop::+ {*}$left] > 0} {
    set position 0
    foreach kind $kinds count $counts {
      set remaining [lindex $left $position]
      if {$remaining > 0} {
        set master [$db findMaster sky130_fd_sc_hd__$kind]
        set index [expr {$count - $remaining}]
        lappend members [odb::dbInst_create $block $master spare_${island}_${kind}_$index]
        lset left $position [expr {$remaining - 1}]
      }
      incr position
    }
  }

  # a square of cells around the centre, for the legaliser to spread
  set side [expr {int(ceil(sqrt([llength $members])))}]
  set index 0
  foreach inst $members {
    set column [expr {$index % $side - $side / 2}]
    set row [expr {$index / $side - $side / 2}]
    $inst setLocation [expr {$centre_x + $column * 12 * $site_width}] [expr {$centre_y + $row * 2 * $row_height}]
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
  puts [format "island %-9s at %7.1f %7.1f um: %d cells" $island [um $centre_x] [um $centre_y] [llength $members]]
}

global_connect

# Ties need a site of room on each side (npc.2 beside some cells).
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

foreach {inst status} $held {
  $inst setPlacementStatus $status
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
foreach {island clock patterns counts} $islands {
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
