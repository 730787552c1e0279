source flow/common.tcl
source flow/eco_common.tcl
read_db $::env(ECO_BASE_DB)
source $platform/setRC.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe_p_8 */sky130_fd_sc_hd__probec_p_8 */sky130_fd_sc_hd__lpflow_*}]

set reports $build/reports
file mkdir $reports
set block [ord::get_db_block]
set db [ord::get_db]
set started [clock seconds]

# The change limit of the specification, reported by the stage and judged
# by sign-off's goal
set cell_limit 250

source $::env(ECO_PATCH)

remove_fillers

# cells and pins as routed
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set connected {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set connected [$net getName] [lsort [lmap pin [$net getITerms] {list [[$pin getInst] getName] [[$pin getMTerm] getName]}]]
}

global_route -start_incremental

# The cell revision takes a new set of every mask, so it has no use for the
# spare pool. The pool gives back its room, which the plan keeps beside the
# blur loop for the patch. Trial eco-17 kept it and missed setup by 0.68 ns.
set spares_removed 0
set pool_nets {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  $inst setDoNotTouch 0
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
      if {![string match spare_* [$net getName]]} {
        dict set pool_nets $net 1
      }
    }
  }
  odb::dbInst_destroy $inst
  incr spares_removed
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]] && [llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Clock leaves that served spare flops alone go with them.
set pool_leaves {}
set pending [dict keys $pool_nets]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[llength [sinks $net]] || [llength [$net getBTerms]]} continue
  set source [driver $net]
  if {$source eq "NULL" || ![buffer_like [$source getInst]]} continue
  set inst [$source getInst]
  set input [[$inst findITerm A] getNet]
  lappend pool_leaves [$inst getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  if {$input ne "NULL"} {
    lappend pending $input
  }
}
puts "spare pool removed: $spares_removed cells, and [llength $pool_leaves] clock buffers that drove only spare flops"

set removing {}
foreach name $eco_removed {
  dict set removing $name 1
}

set undriven [undriven_count]

# nets of the patch
set nets {}
open_patch_nets

# new cells
set added {}
foreach entry $eco_cells {
  lassign $entry name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name for $name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "$name is already in the database"
  }
  foreach {pin token} $pins {
    [$inst findITerm $pin] connect [patch_net $token]
  }
  lappend added $inst
}

# New registers are the scan twins of the synthesized flops, as in the base.
set new_registers {}
foreach entry $eco_registers {
  lassign $entry name master_name clock_pin clock_net pins
  regsub {^sky130_fd_sc_hd__d} $master_name {sky130_fd_sc_hd__sd} scan_name
  set master [$db findMaster $scan_name]
  if {$master eq "NULL"} {
    error "no scan twin $scan_name for $name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "$name is already in the database"
  }
  foreach {pin token} $pins {
    [$inst findITerm $pin] connect [patch_net $token]
  }
  lappend added $inst
  lappend new_registers [list $inst $clock_pin $clock_net]
}

set touched [connect_endpoints]

# Removed cells, then the repair buffers and ties that drove only them.
set removed 0
foreach name $eco_removed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "cell $name to remove is not in the database"
  }
  foreach pin [$inst getITerms] {
    if {[$pin getNet] ne "NULL"} {
      lappend touched [$pin getNet]
    }
  }
  odb::dbInst_destroy $inst
  incr removed
}
# A net can come up again after it was destroyed, so destroyed handles are
# remembered and passed over.
set swept 0
set swept_names {}
set gone {}
while {[llength $touched]} {
  set next {}
  set seen {}
  foreach net $touched {
    if {[dict exists $seen $net] || [dict exists $gone $net]} continue
    dict set seen $net 1
    if {[llength [sinks $net]] || [llength [$net getBTerms]]} continue
    set source [driver $net]
    if {$source ne "NULL"} {
      set inst [$source getInst]
      if {[regexp {__(s?df|s?dl|sdlclkp|dlclkp|edf)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} continue
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          lappend next [$pin getNet]
        }
      }
      lappend swept_names [$inst getName]
      odb::dbInst_destroy $inst
      incr swept
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      dict set gone $net 1
      odb::dbNet_destroy $net
    }
  }
  set touched $next
}
if {[undriven_count] != $undriven} {
  error "the patch leaves [expr {[undriven_count] - $undriven}] nets with loads and no driver"
}
puts "patch: [llength $eco_cells] cells and [llength $eco_registers] registers added,\
  [llength $eco_reconnections] endpoints and [llength $eco_ports] ports moved,\
  [llength $eco_redrives] nets driven anew, $removed cells removed,\
  $swept unloaded buffers and ties removed"
if {[llength $eco_unproven]} {
  puts "endpoints kept on simulation alone: [llength $eco_unproven]"
}

proc centroids {movable rounds {only_pin ""}} {
  global position new_names
  for {set round 0} {$round < $rounds} {incr round} {
    foreach inst $movable {
      set total_x 0.0
      set total_y 0.0
      set total 0.0
      foreach pin [$inst getITerms] {
        if {$only_pin ne "" && [[$pin getMTerm] getName] ne $only_pin} continue
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 30} continue
        set points {}
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          set name [$neighbour getName]
          if {$neighbour eq $inst} continue
          if {[dict exists $new_names $name]} {
            if {![dict exists $position $name]} continue
            lappend points [dict get $position $name]
          } else {
            lappend points [pin_xy $other]
          }
        }
        foreach port [$net getBTerms] {
          set box [$port getBBox]
          lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        set others [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        foreach point $points {
          lassign $point x y
          set total_x [expr {$total_x + double($x) / $others}]
          set total_y [expr {$total_y + double($y) / $others}]
          set total [expr {$total + 1.0 / $others}]
        }
      }
      if {$total > 0} {
        dict set position [$inst getName] [list [expr {round($total_x / $total)}] [expr {round($total_y / $total)}]]
      }
    }
  }
}

set new_names {}
foreach inst $added {
  dict set new_names [$inst getName] 1
}
# The logic settles first on the old pins alone, then each register takes
# the centroid of the logic on its D input, and the logic settles again. A
# register stays with the logic that loads it, so that the one long hop of a
# field that crosses the die is its output, which a larger flop drives.
set position {}
set registers [lmap entry $new_registers {lindex $entry 0}]
set logic {}
foreach inst $added {
  if {$inst ni $registers} {
    lappend logic $inst
  }
}
centroids $logic 8
centroids $registers 1 D

# A new flop goes beside the scan flop nearest to its centroid among those
# that shared its clock net in synthesis, since the clock tree is frozen and
# the flop takes that flop's clock leaf. The new logic then settles around it.
set core [$block getCoreArea]
set neighbours {}
proc place_registers {} {
  global new_registers position eco_clock_registers block core neighbours
  foreach entry $new_registers {
    lassign $entry inst clock_pin clock_net
    set name [$inst getName]
    if {![dict exists $position $name]} {
      dict set position $name [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
    }
    lassign [dict get $position $name] x y
    set best [link_neighbour [dict get $eco_clock_registers $clock_net] $x $y]
    if {$best eq "NULL"} {
      error "no scan flop on clock $clock_net for $name"
    }
    dict set neighbours $name $best
    lassign [pin_xy [$best findITerm CLK]] x y
    dict set position $name [list $x $y]
  }
}
place_registers
centroids $logic 8

# A second round, once the logic has settled around the first choice, lets
# a register move to a leaf beside the logic that loads it.
centroids $registers 1 D
place_registers
centroids $logic 8

foreach inst $added {
  set name [$inst getName]
  if {![dict exists $position $name]} {
    dict set position $name [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
  }
  lassign [dict get $position $name] x y
  set master [$inst getMaster]
  $inst setOrient R0
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Clock leaf, scan enable and scan link: the new flop follows its neighbour
# in the chain and shares its branch of the scan_en tree.
set insertions {}
foreach entry $new_registers {
  lassign $entry inst clock_pin clock_net
  set best [dict get $neighbours [$inst getName]]
  [$inst findITerm $clock_pin] connect [[$best findITerm CLK] getNet]
  [$inst findITerm SCE] connect [[$best findITerm SCE] getNet]
  set q [[$best findITerm Q] getNet]
  set link [scan_link $q 4]
  set own [[$inst findITerm Q] getNet]
  $link disconnect
  $link connect $own
  [$inst findITerm SCD] connect $q
  if {[dict exists $insertions [$best getName]]} {
    dict set insertions [$inst getName] [dict get $insertions [$best getName]]
  }
  dict set insertions [$best getName] [$inst getName]
  puts "scan: [$inst getName] after [$best getName], clock leaf [[[$best findITerm CLK] getNet] getName]"
}

write_chain_list $insertions

puts "new pins moved onto buffered branches: [move_onto_branches $new_names]"

# The patch comes as synthesized, in the smallest cells. Slew and
# capacitance are repaired on the placement estimate, without the weakest
# buffers. Nets that the patch left alone are held. Buffers that the repair
# adds count against the limit. The edits above run before timing is loaded,
# since destroying nets under loaded parasitics corrupted memory, and old
# load cells stay free because a held load stops buffering (RSZ-3006).
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch]} continue
  set name [$net getName]
  set pins [lsort [lmap pin [$net getITerms] {list [[$pin getInst] getName] [[$pin getMTerm] getName]}]]
  if {[dict exists $connected $name] && [dict get $connected $name] eq $pins} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__clkbuf_1 */sky130_fd_sc_hd__buf_1}]
report_stage "patched"

# Slew and capacitance by sizing first, since a resized cell that keeps its
# place costs nothing against the limit and a buffer costs one. Each round,
# the driver of every net over a limit takes the next drive strength of its
# kind. A new cell may take any size, since only new cells move in the
# legalisation that follows. A base cell grows only in place, to its right,
# and only where the larger cell fits among its neighbours as they stand and
# as they stood in the base, since a base cell that moves counts against the
# limit. A base driver without room grows all the same and is released to
# move, one cell against the limit like a buffer, but with no stage added,
# while the count stays cell_reserve under the limit: room for the repair's
# buffers before routing, a small margin after.
# Drivers that can't grow are left to buffering and listed.
set released {}
set buffered_drivers {}
set cell_reserve 25
# A net that the change leaves as the base built it is the base's own, and
# sign-off passed it there. It may read over a limit on an estimate.
proc changed_net {net} {
  global placed
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    set name [$inst getName]
    if {![dict exists $placed $name] || [dict exists $::released $name]
        || [lindex [dict get $placed $name] 0] ne [[$inst getMaster] getName]} {
      return 1
    }
  }
  return 0
}

proc violating_drivers {} {
  set block [ord::get_db_block]
  tee -quiet -variable report {report_check_types -max_slew -max_capacitance -violators}
  set drivers {}
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $report] {
    set term [$block findITerm $pin]
    if {$term eq "NULL"} {
      set term [$block findITerm [string map {[ \\[ ] \\]} $pin]]
    }
    if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
    set source [driver [$term getNet]]
    if {$source eq "NULL" || ![changed_net [$term getNet]]} continue
    dict set drivers [[$source getInst] getName] [$source getInst]
  }
  return [lmap name [lsort [dict keys $drivers]] {dict get $drivers $name}]
}

# Cell extents by row, of every cell that stays where it is: the base cells
# at their base place and size and at their present one, and the new cells
# unless they are about to be legalised.
proc row_extents {movable} {
  global placed
  set block [ord::get_db_block]
  set rows {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $movable $name]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $name]
    if {[dict exists $placed $name]} {
      lassign [dict get $placed $name] master_name location
      set master [[ord::get_db] findMaster $master_name]
      lassign $location x y
      dict lappend rows $y [list $x [expr {$x + [$master getWidth]}] $name]
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMin] >= [$box yMax] || [$row_box yMax] <= [$box yMin]} continue
      dict lappend rows [$row_box yMin] [list [$box xMin] [$box xMax] blockage]
    }
  }
  return $rows
}

proc fits_in_place {inst master rows_name} {
  upvar 1 $rows_name rows
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [expr {$x0 + [$master getWidth]}]
  if {[$master getHeight] != [[$inst getMaster] getHeight]} {
    return 0
  }
  set inside 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] == $y0 && [$row_box xMin] <= $x0 && $x1 <= [$row_box xMax]} {
      set inside 1
      break
    }
  }
  if {!$inside || ![dict exists $rows $y0]} {
    return $inside
  }
  set name [$inst getName]
  foreach extent [dict get $rows $y0] {
    lassign $extent left right other
    if {$other eq $name} continue
    if {$left < $x1 && $x0 < $right} {
      return 0
    }
  }
  return 1
}

proc next_size {master} {
  if {![regexp {^(.*)_(\d+)$} [$master getName] -> kind strength]} {
    return NULL
  }
  foreach size {1 2 3 4 6 8 12 16} {
    if {$size <= $strength} continue
    set bigger [[ord::get_db] findMaster ${kind}_$size]
    if {$bigger ne "NULL"} {
      return $bigger
    }
  }
  return NULL
}

# Sizes for slew; movable names the new cells that a legalisation follows.
# With keep_parasitics, the cell is swapped in the database alone, so that
# the nets keep their extracted parasitics.
proc added_now {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $::placed [$inst getName]]} {
      incr count
    }
  }
  return $count
}

# A driver at its largest size keeps its base loads, and its new loads move
# behind a buffer that starts beside it.
proc buffer_new_loads {inst} {
  global placed
  set block [ord::get_db_block]
  set net [[driver_of_inst $inst] getNet]
  set loads {}
  foreach pin [sinks $net] {
    if {![dict exists $placed [[$pin getInst] getName]]} {
      lappend loads $pin
    }
  }
  if {![llength $loads]} {
    return 0
  }
  set name "[$inst getName]_eco_slew"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4] $name]
  set output [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  foreach pin $loads {
    $pin disconnect
    $pin connect $output
  }
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  return 1
}

proc size_for_slew {title movable {keep_parasitics 0}} {
  global placed
  set rows [row_extents $movable]
  set grown 0
  set sized 0
  set released 0
  set buffered 0
  for {set step 0} {$step < 4} {incr step} {
    set changed 0
    set stuck {}
    foreach inst [violating_drivers] {
      set name [$inst getName]
      set master [$inst getMaster]
      if {[$master isBlock] || [$inst isDoNotTouch]} {
        lappend stuck "$name [$master getName] held"
        continue
      }
      set bigger [next_size $master]
      if {$bigger eq "NULL"} {
        if {$keep_parasitics && ![dict exists $::buffered_drivers $name]
            && [added_now] + [dict size $::released] + $::cell_reserve < $::cell_limit
            && [buffer_new_loads $inst]} {
          dict set ::buffered_drivers $name 1
          incr buffered
          incr changed
          continue
        }
        lappend stuck "$name [$master getName] at its largest size"
        continue
      }
      if {![dict exists $movable $name] && ![dict exists $::released $name]} {
        if {[fits_in_place $inst $bigger rows]} {
          set box [$inst getBBox]
          dict lappend rows [$box yMin] [list [$box xMin] [expr {[$box xMin] + [$bigger getWidth]}] $name]
          incr grown
        } elseif {[added_now] + [dict size $::released] + $::cell_reserve < $::cell_limit} {
          dict set ::released $name 1
          incr released
        } else {
          lappend stuck "$name [$master getName] without room to grow"
          continue
        }
      } else {
        incr sized
      }
      if {$keep_parasitics} {
        $inst swapMaster $bigger
      } else {
        replace_cell $name [$bigger getName]
      }
      incr changed
    }
    if {$changed == 0} break
  }
  puts "$title: $sized new cells upsized, $grown base cells grown in place, $released grown and released to move,\
    $buffered new loads buffered, [llength $stuck] drivers left"
  foreach line $stuck {
    puts "  left: $line"
  }
}

# Setup by sizing on extracted parasitics, where repair_timing stops on read
# parasitics (EST-0104). Register-to-register paths only: the port budgets
# count from the mean clock arrival when the constraints were read, on the
# placement estimate, and sign-off sets them anew on its own parasitics.
# Trial eco-23 found a port path through wire buffers as the worst, which
# sizing could not mend. Each step, every cell that drives a stage of the
# worst func path at ss tries its next size, swapped in the database alone
# so that the nets keep their parasitics, and the one that gains the most
# keeps it: worst slack first, then total negative slack with the worst slack
# no lower. A base cell grows only where it fits in place, so that it counts
# as resized, not moved. New cells are legalised after. Flops, clock cells
# and held cells keep their size.
proc setup_figures {} {
  set ends [find_timing_paths -path_delay max -corner slow -from $::setup_registers -to $::setup_registers \
    -sort_by_slack -group_path_count 20 -endpoint_path_count 1]
  if {![llength $ends]} {
    error "no register-to-register path at ss"
  }
  set worst [sta::time_sta_ui [[lindex $ends 0] slack]]
  set total 0.0
  foreach end $ends {
    set slack [sta::time_sta_ui [$end slack]]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  return [list $worst $total]
}

proc size_for_setup {title movable target} {
  set ::setup_registers [all_registers]
  set block [ord::get_db_block]
  set rows [row_extents $movable]
  set grown 0
  set sized 0
  for {set step 0} {$step < 20} {incr step} {
    lassign [setup_figures] worst total
    if {$worst >= $target} break
    # the worst path's data stages, from its endpoint back to the launching
    # register's clock pin
    set end [lindex [find_timing_paths -path_delay max -corner slow -from $::setup_registers -to $::setup_registers \
      -sort_by_slack -group_path_count 1] 0]
    set path_pins {}
    foreach pin [[$end path] pins] {
      set pin_name [get_full_name $pin]
      if {[string match */CLK $pin_name] && [llength $path_pins]} break
      lappend path_pins $pin_name
    }
    set candidates {}
    foreach pin $path_pins {
      set term [$block findITerm $pin]
      if {$term eq "NULL"} {
        set term [$block findITerm [string map {[ \\[ ] \\]} $pin]]
      }
      if {$term eq "NULL" || ![$term isOutputSignal]} continue
      set inst [$term getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$inst isDoNotTouch] || [$inst findITerm CLK] ne "NULL"
          || [regexp {__(clk|dly)} [$master getName]]} continue
      set bigger [next_size $master]
      if {$bigger eq "NULL"} continue
      set name [$inst getName]
      if {![dict exists $movable $name] && ![fits_in_place $inst $bigger rows]} continue
      dict set candidates $name [list $inst $master $bigger]
    }
    if {$step == 0} {
      puts "$title: [llength $path_pins] path pins, [dict size $candidates] cells to try"
    }
    set best ""
    set best_figures [list $worst $total]
    dict for {name entry} $candidates {
      lassign $entry inst master bigger
      $inst swapMaster $bigger
      set figures [setup_figures]
      $inst swapMaster $master
      lassign $figures new_worst new_total
      if {$step == 0} {
        puts [format "  %s %s: setup WNS %.4f ns, TNS %.4f ns" $name [$bigger getName] $new_worst $new_total]
      }
      lassign $best_figures best_worst best_total
      if {$new_worst > $best_worst + 0.0005 || ($new_worst >= $best_worst - 0.0005 && $new_worst >= $worst && $new_total > $best_total + 0.0005)} {
        set best $name
        set best_figures $figures
      }
    }
    if {$best eq ""} break
    lassign [dict get $candidates $best] inst master bigger
    $inst swapMaster $bigger
    if {[dict exists $movable $best]} {
      incr sized
    } else {
      set box [$inst getBBox]
      dict lappend rows [$box yMin] [list [$box xMin] [expr {[$box xMin] + [$bigger getWidth]}] $best]
      incr grown
    }
    puts [format "%s: %s to %s, setup WNS %.3f ns, TNS %.3f ns" $title $best [$bigger getName] {*}$best_figures]
  }
  lassign [setup_figures] worst total
  puts [format "%s: %d new cells and %d base cells upsized, setup WNS at ss in func %.3f ns, TNS %.3f ns" \
    $title $sized $grown $worst $total]
}

# A base cell that repair resized and that no longer fits where it stands
# goes back to its largest size that does, at least its base size.
proc keep_base_in_place {title movable} {
  global placed
  set block [ord::get_db_block]
  set db [ord::get_db]
  set rows [row_extents $movable]
  set reverted 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name] || [dict exists $::released $name]} continue
    lassign [dict get $placed $name] base_master location
    set master [$inst getMaster]
    if {[$master getName] eq $base_master || $location ne [$inst getLocation]} continue
    if {[fits_in_place $inst $master rows]} continue
    set choice [$db findMaster $base_master]
    set bigger [next_size $choice]
    while {$bigger ne "NULL" && [$bigger getWidth] < [$master getWidth] && [fits_in_place $inst $bigger rows]} {
      set choice $bigger
      set bigger [next_size $choice]
    }
    replace_cell $name [$choice getName]
    incr reverted
  }
  puts "$title: $reverted resized base cells kept in place"
}

# Only new cells move: every base cell is locked where the base placed it
# around the legalisation, and set back to placed after it.
proc legalize_new_cells {} {
  global placed
  set block [ord::get_db_block]
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $placed $name] || [dict exists $::released $name]} continue
    if {[lindex [dict get $placed $name] 1] ne [$inst getLocation]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  check_placement -verbose
}

# Long-wire buffering is left out: a long new net that meets the limits
# needs no buffer, and each buffer counts against the change limit.
size_for_slew "placement estimate" $new_names
estimate_parasitics -placement
repair_design -max_wire_length 10000
if {[sta::worst_slack -corner fast -min] < 0.05 || [sta::worst_slack -corner slow -min] < 0.05} {
  repair_timing -hold -hold_margin 0.05
}
foreach object $held {
  $object setDoNotTouch 0
}
report_stage "repaired"

# Setup by sizing alone, since buffers would count against the limit. The
# flow's constraints leave scan_en free, so shift paths are timed at the core
# clock here. Sign-off times them in the shift mode at 40 ns, so the repair
# holds the func mode's values and works on its paths alone.
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 0.15 -skip_buffering -skip_gate_cloning -skip_buffer_removal
unset_case_analysis [get_ports {scan_en test_mode}]
report_stage "sized"

set movable {}
foreach inst [$block getInsts] {
  if {![dict exists $placed [$inst getName]]} {
    dict set movable [$inst getName] 1
  }
}
keep_base_in_place "sized" $movable
report_stage "kept in place"
legalize_new_cells

# counts against the change limit
proc count_changes {} {
  global block placed moved moved_names added_count moved_count resized removed_count cell_limit
  set moved {}
  set moved_names {}
  set added_count 0
  set moved_count 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name]} {
      dict set moved $name 1
      incr added_count
      continue
    }
    lassign [dict get $placed $name] master location
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
      dict set moved $name 1
    }
    if {$location ne [$inst getLocation]} {
      incr moved_count
      lappend moved_names $name
      dict set moved $name 1
    }
  }
  set removed_count [expr {[dict size $placed] - [llength [$block getInsts]] + $added_count}]
  puts "cells added $added_count, moved $moved_count, resized $resized, removed $removed_count"
  # The stage goes on over the limit, so that sign-off's goal reports it.
  if {$added_count + $moved_count > $cell_limit} {
    puts "over the limit: $added_count cells added and $moved_count moved, limit $cell_limit"
  }
}
count_changes

set rerouted [unroute_changed [list $placed $connected]]
puts "nets rerouted $rerouted"
global_route -end_incremental -verbose

# Slew on global-route parasitics, judged and sized before the detailed route.
# The new nets' routes run longer than the placement estimate.
estimate_parasitics -global_routing
report_stage "global route"
set before [snapshot]
global_route -start_incremental
set cell_reserve 3
size_for_slew "global route" $movable
legalize_new_cells
set rerouted_again [unroute_changed $before]
puts "nets rerouted after sizing at global route $rerouted_again"
global_route -end_incremental -verbose
estimate_parasitics -global_routing
report_stage "global route, sized"
tee -quiet -variable slew_report {report_check_types -max_slew -max_capacitance -violators}
puts "slew and capacitance violators at global route: [regexp -all -line {\(VIOLATED\)} $slew_report]"

detailed_route -output_drc $reports/eco_drc.rpt -verbose 1

puts "routed DRC violations [drc_count $reports/eco_drc.rpt]"

# Rerouted long nets can break the antenna rule again.
set round 0
while {[check_antennas] && [incr round] <= 3} {
  repair_antennas sky130_fd_sc_hd__diode_2
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
  puts "routed DRC violations after antenna round $round [drc_count $reports/eco_drc.rpt]"
}

# Slew once more on parasitics extracted with sign-off's rules, by sizing
# alone. Cells are swapped in the database, so that each net keeps its
# extracted parasitics while the drivers are chosen. Resized new cells are
# legalised, and every net on a changed cell is routed again.
# Two rounds: the second one sees the nets that the first round's moves and
# buffers routed again, and runs only where a net is still over the limit.
foreach pass {1 2} {
  extract_routed eco_routed_$pass
  report_stage "routed, round $pass"
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set func_slack [sta::worst_slack -corner slow -max]
  unset_case_analysis [get_ports {scan_en test_mode}]
  puts [format "routed, round %d: setup WNS at ss in func %.3f ns" $pass $func_slack]
  set over [llength [violating_drivers]]
  puts "routed, round $pass: $over drivers of changed nets over a limit"
  if {$pass > 1 && $over == 0 && $func_slack >= 0} break
  set before [snapshot]
  global_route -start_incremental

  # The sizing aims 50 ps under the limit, since released cells move and
  # their nets route again.
  set_max_transition 0.45 [current_design]
  size_for_slew "extracted, round $pass" $movable 1
  set_max_transition 0.5 [current_design]
  report_stage "routed, round $pass, sized for slew"

  # Setup by sizing on the extracted parasitics. On the base with the spare
  # pool, the pool's removal changes the routing around the blur unit, and
  # the routed revision read 0.10 ns under its setup target here after the
  # placement-estimate sizing above had met it (trial eco-19). The margin
  # covers the routing of the resized cells' nets.
  if {$func_slack < 0.05} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    size_for_setup "extracted, round $pass, setup" $movable 0.05
    unset_case_analysis [get_ports {scan_en test_mode}]
    report_stage "routed, round $pass, sized for setup"
  }
  legalize_new_cells
  set resized_again [unroute_changed $before]
  puts "nets rerouted after sizing on extracted parasitics $resized_again"
  global_route -end_incremental -verbose
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
  set round 0
  while {[check_antennas] && [incr round] <= 3} {
    repair_antennas sky130_fd_sc_hd__diode_2
    detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
  }
}
count_changes

# fill and supplies
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

# Extraction drops the router's patches, so the database and DEF go first.
write_stage final
write_def $build/final.def
check_antennas -report_file $reports/eco_antennas.rpt

extract_corners final
read_corners final

# Antenna repair adds diodes after the count above.
set physical {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tap* sky130_fd_sc_hd__decap_*}
set final_added 0
foreach inst [$block getInsts] {
  if {[dict exists $placed [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {![llength [lmap pattern $physical {if {[string match $pattern $master]} {set pattern} else continue}]]} {
    incr final_added
  }
}

set file [open $build/frozen.toml w]
puts $file "# written by flow/eco.tcl from the patch"
puts $file "\[frozen\]"
set registers [lmap entry $new_registers {[lindex $entry 0] getName}]
puts $file "except = \[[toml_strings [concat $registers $eco_removed $swept_names $moved_names $pool_leaves {spare_*}]]\]"
close $file

set summary [open $reports/eco_summary.rpt w]
foreach line [list \
  "cells added $added_count, moved $moved_count, resized $resized, removed $removed_count" \
  "cells added after antenna repair $final_added, fill and taps left out" \
  "nets rerouted $rerouted" \
  "routed DRC violations [drc_count $reports/eco_drc.rpt]" \
  "antenna violations [check_antennas]" \
  [format "setup WNS at ss %.3f ns, hold WNS at ss %.3f ns, at ff %.3f ns" \
    [sta::worst_slack -corner slow -max] [sta::worst_slack -corner slow -min] [sta::worst_slack -corner fast -min]] \
  "stage time [expr {[clock seconds] - $started}] s"] {
  puts $line
  puts $summary $line
}
close $summary
