read_db $::env(FLOW_DB)

source tests/flow/checks.tcl

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc function_of {kind} {
  return [regsub {_\d+$} $kind {}]
}

# The plan's pool (block plan, Spare cells): the generic islands' kinds and
# counts, the blur loop's cluster mix and tile pitch, and the state cluster.
set kinds {
  inv_1 inv_2 nand2_1 nand2_2 nor2_1 nor2_2 a21oi_1 a21oi_2 o21ai_1 o21ai_2
  a22oi_1 o22ai_1 xor2_1 xnor2_1 mux2_1 buf_2 buf_4 dlygate4sd3_1 diode_2 sdfxtp_1
  buf_8
}
set generic {4 2 4 2 4 2 2 2 2 2 2 2 2 2 2 2 2 2 2 4 0}
set plan [dict create]
foreach {island counts} [list \
  csr      {8 4 6 4 6 4 10 4 12 4 2 4 2 2 2 4 4 4 4 16 2} \
  readback {4 2 4 2 4 2 4 2 4 2 2 2 0 0 2 4 2 0 2 0 0} \
  shadow   {4 2 4 2 10 6 4 2 6 2 2 2 2 2 2 4 4 4 4 8 4} \
  output   $generic \
  slice_0  $generic \
  slice_1  $generic \
  slice_2  $generic \
  slice_3  $generic \
  slice_4  $generic \
  slice_5  $generic] {
  set mix [dict create]
  foreach kind $kinds count $counts {
    if {$count} {
      dict set mix $kind $count
    }
  }
  dict set plan $island $mix
}
set loop_pitch 30.0
set loop_mix [dict create \
  inv_2 1 inv_4 1 nand2_2 5 nand2_4 1 nor2_2 3 nor2_4 1 a21oi_2 2 o21ai_2 4 \
  xor2_2 1 xnor2_2 2 mux2_2 1 buf_2 2 buf_4 1 diode_2 1]
set state_mix [dict create \
  inv_4 2 nand2_4 2 nor2_4 2 a21oi_2 2 o21ai_2 4 xor2_2 2 xnor2_2 4 mux2_4 2 \
  buf_4 2 buf_8 2 diode_2 2]
dict set plan state $state_mix

# The snap's need of each function in the control and shadow units, mapped
# cell by cell from the cell revision, and in the blur loop, read from the
# loop's gate netlist.
set need [dict create \
  csr    {a21oi 7 inv 6 nand2 4 nor2 5 o21ai 8 o22ai 2 sdfxtp 5} \
  shadow {nor2 8 o21ai 4 sdfxtp 4}]
set netlist [open eco/snap_spares.v]
set loop_need [dict create]
foreach line [split [read $netlist] \n] {
  if {[regexp {^\s*sky130_fd_sc_hd__(\w+)\s+\w+\s*\(} $line -> kind]} {
    dict incr loop_need [function_of $kind]
  }
}
close $netlist
if {![dict size $loop_need]} {
  error "no cells read from eco/snap_spares.v"
}
dict set need loop $loop_need
set anchors [dict create \
  csr    {u_csr.*} \
  readback {u_csr.s_axil_rdata*} \
  shadow {u_shadow.*} \
  output {u_stream_out.*}]
set clock_of [dict create csr ctl_clk readback ctl_clk]

# reach of an island from the cells that it serves, and of a loop cluster
# from its tile's centre, in um
set reach 150.0
set cluster_reach 40.0
set tile_offset 20.0
# the farthest that a cell of the loop may lie from the nearest cluster
set loop_hop 40.0

# The loop's cells, as the plan defines the box that the clusters tile: the
# final adder, the clamp, the state registers, their data gates and the
# drivers of the carry-save pair.
set loop {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_blur.u_adder.* $name] || [string match u_blur.u_clamp.* $name]} {
    lappend loop $inst
  } elseif {[string match u_blur.state_q* $name]} {
    lappend loop $inst
    foreach pin [[[$inst findITerm D] getNet] getITerms] {
      if {[$pin isOutputSignal]} {
        lappend loop [$pin getInst]
      }
    }
  }
}
foreach net [$block getNets] {
  if {![regexp {^u_blur\.loop_(sum|carry)} [$net getName]]} continue
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      lappend loop [$pin getInst]
    }
  }
}
set loop [lsort -unique $loop]
set loop_points [lmap inst $loop {centre_of $inst}]
set xs [lsort -real [lmap point $loop_points {lindex $point 0}]]
set ys [lsort -real [lmap point $loop_points {lindex $point 1}]]
set x0 [lindex $xs 0]
set x1 [lindex $xs end]
set y0 [lindex $ys 0]
set y1 [lindex $ys end]
set columns [expr {max(1, int(ceil(($x1 - $x0) / $loop_pitch)))}]
set rows [expr {max(1, int(ceil(($y1 - $y0) / $loop_pitch)))}]
set tile_points [dict create]
foreach point $loop_points {
  lassign $point x y
  set column [expr {min($columns - 1, int(($x - $x0) * $columns / ($x1 - $x0)))}]
  set row [expr {min($rows - 1, int(($y - $y0) * $rows / ($y1 - $y0)))}]
  dict lappend tile_points loop_${row}_$column $point
}
# each tile that holds loop cells has a cluster at their centroid
set tiles [dict create]
dict for {tile points} $tile_points {
  dict set plan $tile $loop_mix
  dict set tiles $tile [list \
    [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
}
puts [format "blur loop: %d cells in %.1f to %.1f um by %.1f to %.1f um, %d by %d tiles of the %.0f um pitch, %d with loop cells" \
  [llength $loop] $x0 $x1 $y0 $y1 $columns $rows $loop_pitch [dict size $tiles]]

# spares by group and kind
set found [dict create]
set spares {}
set ties {}
set strangers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  set kind [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]]
  if {$kind eq "conb_1"} {
    lappend ties $inst
    continue
  }
  if {![regexp {^spare_([a-z]+(?:_\d+)*)_([a-z0-9]+_\d+)_\d+$} $name -> group named_kind] || $named_kind ne $kind} {
    lappend strangers $name
    continue
  }
  dict lappend found $group $inst
  lappend spares $inst
}

# kinds and counts against the plan
set wrong_group {}
dict for {group members} $found {
  if {![dict exists $plan $group]} {
    lappend wrong_group $group
  }
}
check pool_kinds [expr {![llength $wrong_group] && ![llength $strangers]}] \
  "[llength $spares] spares and [llength $ties] ties in [dict size $found] groups; not in the plan: [concat $wrong_group $strangers]"

set miscounted {}
dict for {group mix} $plan {
  set have [dict create]
  if {[dict exists $found $group]} {
    foreach inst [dict get $found $group] {
      dict incr have [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]]
    }
  }
  foreach kind [lsort -unique [concat [dict keys $mix] [dict keys $have]]] {
    set want [expr {[dict exists $mix $kind] ? [dict get $mix $kind] : 0}]
    set got [expr {[dict exists $have $kind] ? [dict get $have $kind] : 0}]
    if {$want != $got} {
      lappend miscounted "$group $kind $got of $want"
    }
  }
}
check pool_counts [expr {![llength $miscounted]}] "[dict size $plan] groups; off the plan: [lrange $miscounted 0 9]"

# each group compact around its centre
set centres [dict create]
set spread {}
dict for {group members} $found {
  set points [lmap inst $members {centre_of $inst}]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  dict set centres $group [list $x $y]
  dict set spreads $group [tcl::mathfunc::max {*}[lmap point $points {expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}}]]
  set limit [expr {[string match loop_* $group] || $group eq "state" ? $cluster_reach : $reach}]
  foreach point $points {
    lassign $point px py
    if {abs($px - $x) + abs($py - $y) > $limit} {
      lappend spread $group
      break
    }
  }
}
check pool_groups_compact [expr {![llength $spread]}] \
  "every spare within $reach um of its island's centre and $cluster_reach um of its cluster's; not: $spread"

# unit islands at their cells, loop clusters at their tiles
set far {}
dict for {island patterns} $anchors {
  set points {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend points [centre_of $inst]
        break
      }
    }
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  dict set anchor_centres $island [list $x $y]
  if {![dict exists $centres $island]} {
    lappend far "$island (missing)"
    continue
  }
  lassign [dict get $centres $island] ix iy
  if {abs($ix - $x) + abs($iy - $y) > $reach / 2} {
    lappend far [format "%s %.0f um off" $island [expr {abs($ix - $x) + abs($iy - $y)}]]
  }
}
dict for {tile point} $tiles {
  lassign $point tx ty
  if {![dict exists $centres $tile]} {
    lappend far "$tile (missing)"
    continue
  }
  lassign [dict get $centres $tile] cx cy
  if {abs($cx - $tx) + abs($cy - $ty) > $tile_offset} {
    lappend far [format "%s %.0f um off its tile's loop cells" $tile [expr {abs($cx - $tx) + abs($cy - $ty)}]]
  }
}
set state_points [lmap inst [$block getInsts] {if {[string match u_blur.state_q* [$inst getName]]} {centre_of $inst} else continue}]
set sx [expr {[tcl::mathop::+ {*}[lmap point $state_points {lindex $point 0}]] / [llength $state_points]}]
set sy [expr {[tcl::mathop::+ {*}[lmap point $state_points {lindex $point 1}]] / [llength $state_points]}]
if {![dict exists $centres state]} {
  lappend far "state (missing)"
} else {
  lassign [dict get $centres state] cx cy
  if {abs($cx - $sx) + abs($cy - $sy) > $tile_offset} {
    lappend far [format "state %.0f um off the state registers" [expr {abs($cx - $sx) + abs($cy - $sy)}]]
  }
}
check pool_groups_placed [expr {![llength $far]}] \
  "unit islands at their unit's cells, loop clusters within $tile_offset um of the centroid of their tile's loop cells and the state cluster of the state registers'; off: $far"

# every cell of the loop within one hop of a cluster, and each cluster's
# distance to the loop cells that lie nearest to it
set loop_groups [lsort [lmap group [dict keys $centres] {if {[string match loop_* $group] || $group eq "state"} {set group} else continue}]]
set served [dict create]
set stranded {}
foreach inst $loop point $loop_points {
  lassign $point px py
  set best ""
  foreach group $loop_groups {
    lassign [dict get $centres $group] cx cy
    set d [expr {abs($px - $cx) + abs($py - $cy)}]
    if {$best eq "" || $d < $best_distance} {
      set best $group
      set best_distance $d
    }
  }
  if {$best eq "" || $best_distance > $loop_hop} {
    lappend stranded [$inst getName]
    continue
  }
  dict lappend served $best $best_distance
}
foreach group $loop_groups {
  lassign [dict get $centres $group] cx cy
  set distances {}
  if {[dict exists $served $group]} {
    set distances [dict get $served $group]
  }
  set mean [expr {[llength $distances] ? [tcl::mathop::+ {*}$distances] / [llength $distances] : 0}]
  set worst [expr {[llength $distances] ? [tcl::mathfunc::max {*}$distances] : 0}]
  puts [format "cluster %-9s at %7.1f %7.1f um, %2d spares within %4.1f um, nearest to %2d loop cells at %4.1f um mean, %4.1f um at most" \
    $group $cx $cy [llength [dict get $found $group]] [dict get $spreads $group] [llength $distances] $mean $worst]
}
check pool_loop_hop [expr {![llength $stranded]}] \
  "every loop cell within $loop_hop um of a loop cluster; farther: [llength $stranded] [lrange $stranded 0 4]"

# twice the snap's need of each function within reach: the unit islands'
# within reach of their unit's cells, the loop's in the loop's clusters
set short {}
dict for {island wants} $need {
  dict for {function count} $wants {
    set within 0
    if {$island eq "loop"} {
      foreach group $loop_groups {
        foreach inst [dict get $found $group] {
          if {[function_of [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]]] eq $function} {
            incr within
          }
        }
      }
    } else {
      lassign [dict get $anchor_centres $island] x y
      foreach inst $spares {
        if {[function_of [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]]] ne $function} continue
        lassign [centre_of $inst] px py
        if {abs($px - $x) + abs($py - $y) <= $reach} {
          incr within
        }
      }
    }
    if {$within < 2 * $count} {
      lappend short "$island $function $within for $count"
    }
  }
}
check pool_need [expr {![llength $short]}] \
  "twice the snap's need of each function (loop: [join [lmap {f c} $loop_need {string cat $f : $c}] { }]); short: $short"

# tie-off: inputs on a pool tie, outputs open, flop clocks on their clock
set loose {}
foreach inst $spares {
  set group [lindex [regexp -inline {^spare_([a-z]+(?:_\d+)*)_} [$inst getName]] 1]
  foreach pin [$inst getITerms] {
    set term [$pin getMTerm]
    if {[$term getSigType] in {POWER GROUND}} continue
    set net [$pin getNet]
    if {[$term getIoType] eq "OUTPUT"} {
      if {$net ne "NULL"} {
        lappend loose "[$inst getName]/[$term getName] connected"
      }
      continue
    }
    if {$net eq "NULL"} {
      lappend loose "[$inst getName]/[$term getName] open"
      continue
    }
    if {[$term getName] eq "CLK"} {
      set clock clk
      if {[dict exists $clock_of $group]} {
        set clock [dict get $clock_of $group]
      }
      if {[$net getName] ne $clock} {
        lappend loose "[$inst getName]/CLK on [$net getName]"
      }
      continue
    }
    set source ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set source [$other getInst]
      }
    }
    if {$source eq "" || [$source getMaster] ne [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1] || ![string match spare_* [$source getName]]} {
      lappend loose "[$inst getName]/[$term getName] on [$net getName]"
    }
  }
}
check pool_tied [expr {![llength $loose]}] "[llength $loose] pins off their tie: [lrange $loose 0 4]"

if {$failures} {
  error "$failures spare pool checks failed"
}
