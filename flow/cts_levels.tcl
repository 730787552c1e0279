source flow/common.tcl
read_stage [file rootname [file tail $::env(BACKEND_START)]]
read_constraints

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc sta_pin {pin} {
  return [get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
}

# insertion delay and spread of the register clock pins, by clock and corner
proc clock_report {title} {
  puts "clock tree $title"
  set latencies [::clock_arrival::latencies]
  dict for {clock pins} $latencies {
    foreach corner {slow fast} {
      set times {}
      dict for {pin corners} $pins {
        lappend times [expr {[dict get $corners $corner] * 1e9}]
      }
      set times [lsort -real $times]
      set first [lindex $times 0]
      set last [lindex $times end]
      puts [format "  %-8s %s: %4d clock pins, insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
        $clock $corner [llength $times] $first $last [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [expr {$last - $first}]]
    }
  }
}

# cells of both clock trees by master, found from the ports down to the sinks
proc tree_cells {} {
  set block [ord::get_db_block]
  set counts {}
  set nets [list [[$block findBTerm clk] getNet] [[$block findBTerm ctl_clk] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} continue
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sky130_fd_sc_hd__((clk)?buf_\d+|clkinv_\d+|inv_\d+|clkdlybuf\w+|sdlclkp_\d+)$} $master -> short]} {
        dict incr counts $short
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [lsort -stride 2 $counts]
}

set block [ord::get_db_block]

# conb_1 beside some cells breaks the npc.2 rule
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Each clock port drives its tree through a strong buffer right behind the
# pin. The port's driver is weak, and its long wire to the tree's root cost
# about 2.5 ns at ss.
foreach port {clk ctl_clk} {
  set box [[$block findBTerm $port] getBBox]
  insert_buffer -net $port -buffer_cell sky130_fd_sc_hd__buf_16 \
    -location [list [um [$box xCenter]] [um [$box yCenter]]] \
    -buffer_name ${port}_input -net_name ${port}_root
}

proc driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return NULL
}

proc loads {net} {
  return [lmap pin [$net getITerms] {if {[$pin isOutputSignal]} continue; set pin}]
}

proc root_net {port} {
  set port_net [[[ord::get_db_block] findBTerm $port] getNet]
  return [[[[lindex [loads $port_net] 0] getInst] findITerm X] getNet]
}

# Groups by recursive bisection. A group that holds more than $count members
# or spans more than $span um (half perimeter) is cut across its longer side,
# so that both parts get a fair share of the groups that it will make.
proc bisect {members count span} {
  set xs [lsort -real [lmap member $members {lindex $member 1}]]
  set ys [lsort -real [lmap member $members {lindex $member 2}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  set size [llength $members]
  if {$size == 1 || ($size <= $count && $width + $height <= $span)} {
    return [list $members]
  }
  set parts [expr {max(2, ($size + $count - 1) / $count)}]
  set cut [expr {max(1, min($size - 1, round(double($size) * ($parts / 2) / $parts)))}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $members]
  return [concat [bisect [lrange $sorted 0 [expr {$cut - 1}]] $count $span] \
    [bisect [lrange $sorted $cut end] $count $span]]
}

proc members {pins} {
  return [lmap pin $pins {lassign [$pin getAvgXY] found x y; list $pin [um $x] [um $y]}]
}

proc centre {group} {
  set size [llength $group]
  set x [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 1}]] / $size}]
  set y [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 2}]] / $size}]
  return [list $x $y]
}

# A buffer starts at the size for its load, estimated from its pins and the
# half perimeter of their box (about 0.3 fF an um of Steiner wire on met3),
# strong enough for the latest paths. The levelling below weakens the rest.
proc load_cell {group} {
  set load 0.0
  foreach member $group {
    set inst [[lindex $member 0] getInst]
    set load [expr {$load + ([[$inst getMaster] isBlock] ? 7.0 : 2.0)}]
  }
  set xs [lsort -real [lmap member $group {lindex $member 1}]]
  set ys [lsort -real [lmap member $group {lindex $member 2}]]
  set load [expr {$load + 0.3 * ([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0])}]
  if {$load <= 35} {
    return sky130_fd_sc_hd__clkbuf_8
  }
  return sky130_fd_sc_hd__clkbuf_16
}

# One level of the tree: each group gets a buffer at its centre, which takes
# over the group's pins from their net. The new buffers' inputs are returned.
proc add_level {groups name cell} {
  set inputs {}
  foreach group $groups {
    set master [expr {[string match sky130_* $cell] ? $cell : [$cell $group]}]
    insert_buffer -load_pins [lmap member $group {sta_pin [lindex $member 0]}] -buffer_cell $master \
      -location [centre $group] -buffer_name $name -net_name ${name}_net
    lappend inputs [[[driver [[lindex $group 0 0] getNet]] getInst] findITerm A]
  }
  return $inputs
}

# clock gates and their branches
set gates {}
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

# Leaf level: the sinks of every branch, that is each clock gate's registers
# and each clock's free registers and SRAMs, in groups of at most 28 within
# 250 um. A leaf of 28 free registers over 315 um reached 157.7 ps at tt on
# the routed layout (run full-19), past the 150 ps limit. The blur
# state registers launch and capture the recursion, so they form one group
# of their own and share one leaf.
proc leaf_groups {pins span} {
  set loop {}
  set rest {}
  foreach pin $pins {
    if {[string match {u_blur.state_q\\\[*} [[$pin getInst] getName]]} {
      lappend loop $pin
    } else {
      lappend rest $pin
    }
  }
  set groups [bisect [members $rest] 28 $span]
  if {[llength $loop]} {
    lappend groups [members $loop]
  }
  return $groups
}

# A gate drives one strong buffer at the centre of its leaves, which drives
# the leaves. Driving them itself, a gate whose registers lie on both SRAM
# rows or over 300 um took 0.9 ns at ss with 0.8 ns of slew (run tree-3).
set gate_inputs {}
foreach gate $gates {
  set leaves [add_level [leaf_groups [loads [[$gate findITerm GCLK] getNet]] 250] clock_leaf load_cell]
  lassign [centre [members $leaves]] x y
  add_level [list [members $leaves]] clock_gate_buffer load_cell

  # The gate moves next to its buffer and takes the largest size.
  $gate swapMaster $gate_master
  set master [$gate getMaster]
  $gate setLocation [expr {[ord::microns_to_dbu $x] - [$master getWidth] / 2}] \
    [expr {[ord::microns_to_dbu $y] - [$master getHeight] / 2}]
  lappend gate_inputs [$gate findITerm CLK]
}
puts "[llength $gates] clock gates at the centres of their leaves"

foreach port {clk ctl_clk} {
  set net [root_net $port]
  set free [lmap pin [loads $net] {if {$pin in $gate_inputs} continue; set pin}]
  set leaves [add_level [leaf_groups $free 250] ${port}_leaf load_cell]

  # Gate level: the free registers' leaves get two buffers in series where
  # the gated registers have their gate and its buffer, so that both pass the
  # same number of cells.
  set buffers [add_level [bisect [members $leaves] 10 900] ${port}_free load_cell]
  add_level [lmap input $buffers {members [list $input]}] ${port}_free_top sky130_fd_sc_hd__clkbuf_8
}

# Branch and trunk levels above the gates group the level below by place:
# a branch takes at most six gate-level cells within 600 um, a trunk at most
# four branches within 1,000 um.
foreach {level count span} {branch 6 600 trunk 4 1000} {
  set net [root_net clk]
  add_level [bisect [members [loads $net]] $count $span] clk_$level sky130_fd_sc_hd__clkbuf_16
}

# Each trunk is fed from the centre by two buffers in series, a head at the
# centre and a feed, so that no buffer drives more than about 850 um and every
# trunk sees the same number of cells. The centre is the middle of the
# trunks' box, which keeps the farthest trunk as near as it can be. Every
# chain is given the wire length of the longest: the feed of a nearer trunk
# is placed off the straight line, north or south in the channel, so that
# head to feed and feed to trunk are each half that length.
set net [root_net clk]
set trunks [loads $net]
set xs [lsort -real [lmap member [members $trunks] {lindex $member 1}]]
set ys [lsort -real [lmap member [members $trunks] {lindex $member 2}]]
set centre_x [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
set centre_y [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
set longest 0.0
foreach member [members $trunks] {
  lassign $member pin x y
  set longest [expr {max($longest, abs($x - $centre_x) + abs($y - $centre_y))}]
}
set channel_low 460.0
set channel_high 1240.0
foreach member [members $trunks] {
  lassign $member trunk x y
  set half [expr {$longest / 2}]
  set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]

  # The feed lies half way along x, and off the line by the detour that the
  # chain needs, on whichever side of the channel has room for it.
  set feed_x [expr {($x + $centre_x) / 2}]
  set detour [expr {($longest - $distance) / 2}]
  set base_y [expr {($y + $centre_y) / 2}]
  if {$base_y + $detour <= $channel_high} {
    set feed_y [expr {$base_y + $detour}]
  } elseif {$base_y - $detour >= $channel_low} {
    set feed_y [expr {$base_y - $detour}]
  } else {
    set feed_y [expr {$base_y > ($channel_low + $channel_high) / 2 ? $channel_low : $channel_high}]
  }
  insert_buffer -load_pins [sta_pin $trunk] -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
    -location [list $feed_x $feed_y] -buffer_name clk_feed -net_name clk_feed
  set feed [[[driver [$trunk getNet]] getInst] findITerm A]
  insert_buffer -load_pins [sta_pin $feed] -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
    -location [list $centre_x $centre_y] -buffer_name clk_head -net_name clk_head
  puts [format "trunk at %.0f, %.0f: %.0f um from the centre, feed at %.0f, %.0f" $x $y $distance $feed_x $feed_y]
}
set port_buffer [lindex [loads [[$block findBTerm clk] getNet]] 0]
lassign [$port_buffer getAvgXY] found x y
insert_buffer -load_pins [lmap pin [loads $net] {sta_pin $pin}] -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
  -location [list [expr {([um $x] + $centre_x) / 2}] [expr {([um $y] + $centre_y) / 2}]] -buffer_name clk_spine -net_name clk_spine
puts [format "clk: %d trunks fed from %.0f, %.0f, longest chain %.0f um" [llength $trunks] $centre_x $centre_y $longest]

# ctl_clk's registers lie together in the north gap, so their gate-level
# buffer hangs on the port buffer.

# The tree's cells are legalised before they are levelled, since the
# legaliser moves buffers placed among dense logic.
detailed_placement

# Propagated clocks on the built tree. The estimate follows them, since it
# leaves out the nets of an ideal clock.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc clock_sinks {clock} {
  set pins [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins]
  set pins [lmap pin $pins {if {[string match *dlclkp* [get_property [$pin instance] ref_name]]} continue; set pin}]
  if {$clock eq "clk"} {
    lappend pins {*}[get_pins -of_objects [get_cells -filter "ref_name == $::sram_master"] -filter "name == clk0"]
  }
  return [lmap pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
    set pin
  }]
}

proc spread {title} {
  foreach clock {clk ctl_clk} {
    set times [lsort -real [lmap pin [clock_sinks $clock] {get_property $pin arrival_max_rise}]]
    puts [format "%s: %-8s %4d sinks, insertion %.3f to %.3f ns at ss, mean %.3f ns" $title $clock [llength $times] \
      [lindex $times 0] [lindex $times end] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  }
}
spread "as built"

# Levelling by size, on the sinks. The heads and feeds give every trunk the
# same wire, but loads below them differ, so each gate buffer (or free
# registers' buffer) and then each leaf whose sinks are reached more than
# 50 ps before the latest sink steps to the next slower cell of its kind,
# one step a round, and steps back where its sinks pass the latest or the
# slew at the pins it drives passes 0.19 ns at ss on the estimate. A leaf
# estimated at 0.210 ns at ss reached 154 ps at tt once routed (run pool-5),
# past the 150 ps limit, so the estimate is read with about 10% to spare.
# A lightly loaded buffer is no slower when weaker, so the steps go on to
# the kit's delay buffers, which take the buffer's place and add no cell.
proc sink_arrival {cell} {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set sinks {}
  set pins [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
  while {[llength $pins]} {
    set pin [lindex $pins end]
    set pins [lrange $pins 0 end-1]
    set load [$pin instance]
    if {[regexp {clkbuf|clkdlybuf} [get_property $load ref_name]]} {
      lappend pins {*}[get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $load -filter "direction == output"]] -filter "direction == input"]
    } else {
      lappend sinks $pin
    }
  }
  return [mean_arrival $sinks]
}

# the worst slew at the pins that a cell drives, which the far end of a
# long wire makes worse than the slew at the cell's own output
proc load_slew {cell} {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
  }
  return $worst
}

proc level_by_size {title cells target} {
  set order {
    sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2
    sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s25_2
    sky130_fd_sc_hd__clkdlybuf4s50_2
  }
  set frozen {}
  for {set round 0} {$round < 8} {incr round} {
    set changed 0
    foreach cell $cells {
      if {$cell in $frozen} continue
      set inst [sta::sta_to_db_inst $cell]
      set index [lsearch $order [get_property $cell ref_name]]
      set arrival [sink_arrival $cell]
      set slew [load_slew $cell]
      if {$index > 0 && ($slew > 0.19 || $arrival > $target + 0.02)} {
        $inst swapMaster [[ord::get_db] findMaster [lindex $order [expr {$index - 1}]]]
        lappend frozen $cell
        incr changed
      } elseif {$arrival < $target - 0.05 && $index >= 0 && $index < [llength $order] - 1} {
        $inst swapMaster [[ord::get_db] findMaster [lindex $order [expr {$index + 1}]]]
        incr changed
      }
    }

    # A swap drops the estimate of the wires around the cell, so the next
    # round reads timing on a new estimate.
    estimate_parasitics -placement
    if {!$changed} break
  }

  # A cell that stepped past the latest steps back, frozen or not.
  for {set back 0} {$back < 3} {incr back} {
    set changed 0
    foreach cell $cells {
      set index [lsearch $order [get_property $cell ref_name]]
      if {$index > 0 && [sink_arrival $cell] > $target + 0.02} {
        [sta::sta_to_db_inst $cell] swapMaster [[ord::get_db] findMaster [lindex $order [expr {$index - 1}]]]
        incr changed
      }
    }
    estimate_parasitics -placement
    if {!$changed} break
  }
  set arrivals [lsort -real [lmap cell $cells {sink_arrival $cell}]]
  puts [format "%s: %d cells, sinks reached at %.3f to %.3f ns after %d rounds" $title [llength $cells] \
    [lindex $arrivals 0] [lindex $arrivals end] [expr {$round + 1}]]
}

set leaves [get_cells {clock_leaf* clk_leaf*}]
set target [tcl::mathfunc::max {*}[lmap cell $leaves {sink_arrival $cell}]]
puts [format "latest leaf reaches its sinks at %.3f ns" $target]
level_by_size "gate buffers" [concat [get_cells clock_gate_buffer*] \
  [lmap cell [get_cells clk_free*] {if {[string match clk_free_top* [get_full_name $cell]]} continue; set cell}]] $target
level_by_size "leaves" $leaves $target

# Port registers stay near the mean arrival of their clock, since the port
# budgets count from it. A leaf levelled to the latest sink put one port
# register 0.413 ns after the mean on the estimate and 0.501 ns after it at
# sign-off (run pool-5, limit 0.5 ns), so a leaf that drives a port register
# steps back towards the mean until its port registers are within 0.3 ns of
# it on the estimate. The port registers are the clk registers that an input
# port reaches or that reach an output port, apart from the clocks, the
# resets and the scan ports.
proc port_register_pins {clock} {
  set skip {clk ctl_clk rst_n ctl_rst_n scan_en test_mode}
  set inputs [lmap port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $skip || [string match scan_in* $name]} continue
    set port
  }]
  set outputs [lmap port [all_outputs] {if {[string match scan_out* [get_full_name $port]]} continue; set port}]
  set cells {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
    if {[get_property $pin is_port]} continue
    dict set cells [get_full_name [$pin instance]] 1
  }
  return [lmap pin [clock_sinks $clock] {
    if {![dict exists $cells [get_full_name [$pin instance]]]} continue
    set pin
  }]
}

proc leaf_sinks {cell} {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  return [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
}

proc hold_port_leaves {leaves ports window} {
  set order {
    sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2
    sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s25_2
    sky130_fd_sc_hd__clkdlybuf4s50_2
  }
  set names [lmap pin $ports {get_full_name $pin}]
  set held {}
  foreach cell $leaves {
    set own [lmap pin [leaf_sinks $cell] {if {[get_full_name $pin] ni $names} continue; set pin}]
    if {[llength $own]} {
      lappend held $cell $own
    }
  }
  set mean [mean_arrival [clock_sinks clk]]
  for {set round 0} {$round < 8} {incr round} {
    set changed 0
    foreach {cell own} $held {
      set times [lmap pin $own {get_property $pin arrival_max_rise}]
      set late [tcl::mathfunc::max {*}$times]
      set early [tcl::mathfunc::min {*}$times]
      set index [lsearch $order [get_property $cell ref_name]]
      if {$late > $mean + $window && $index > 0} {
        set step -1
      } elseif {$early < $mean - $window && $index >= 0 && $index < [llength $order] - 1
                && [load_slew $cell] <= 0.19} {
        set step 1
      } else {
        continue
      }
      [sta::sta_to_db_inst $cell] swapMaster [[ord::get_db] findMaster [lindex $order [expr {$index + $step}]]]
      incr changed
    }
    estimate_parasitics -placement
    if {!$changed} break
    set mean [mean_arrival [clock_sinks clk]]
  }
  set worst 0.0
  foreach {cell own} $held {
    foreach pin $own {
      set worst [expr {max($worst, abs([get_property $pin arrival_max_rise] - $mean))}]
    }
  }
  puts [format "port registers: %d on %d leaves, at most %.3f ns from the mean %.3f ns after %d rounds" \
    [llength $ports] [expr {[llength $held] / 2}] $worst $mean [expr {$round + 1}]]
}

hold_port_leaves [get_cells {clock_leaf* clk_leaf*}] [port_register_pins clk] 0.3
spread "levelled"

# ctl_clk is aligned with clk, since the two are synchronous: delay cells
# at its root take its registers to the mean arrival of clk. The estimate is
# made again first, since inserting a buffer after the sizes were swapped
# stops with EST-0104.
estimate_parasitics -placement
set target [mean_arrival [clock_sinks clk]]
set control_sinks [clock_sinks ctl_clk]
set control_root [get_pins -of_objects [get_nets [[root_net ctl_clk] getName]] -filter "direction == input"]
set root_delays 0
while {[set gap [expr {$target - [mean_arrival $control_sinks]}]] > 0.1 && $root_delays < 8} {
  if {$gap > 0.9} {
    set cell sky130_fd_sc_hd__clkdlybuf4s50_2
  } elseif {$gap > 0.45} {
    set cell sky130_fd_sc_hd__clkdlybuf4s25_2
  } else {
    set cell sky130_fd_sc_hd__clkbuf_4
  }
  insert_buffer -load_pins $control_root -buffer_cell $cell -buffer_name ctl_clk_delay -net_name ctl_clk_delayed
  set control_root [get_pins -of_objects [get_nets [[root_net ctl_clk] getName]] -filter "direction == input"]
  incr root_delays
}
puts "$root_delays delay cells at the ctl_clk root"
spread "aligned"
clock_report "as built"
puts "tree cells as built: [tree_cells]"

# insert_buffer can give a new net the name of a new buffer, which a netlist
# reader rejects, so such nets are renamed.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename "${name}_net"
    incr renamed
  }
}
puts "renamed $renamed nets that shared a buffer's name"

write_db $build/cts_tree.odb

# The data nets are repaired for slew and capacitance with the tree in place.
estimate_parasitics -placement
repair_design

# Timing now follows the tree: the port budgets count from the mean
# register arrival, so the constraints are read again.
estimate_parasitics -placement
read_constraints
clock_report "before repair"

# setup and hold at the slow and fast corners
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.05

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
clock_report "after repair"
puts "tree cells after repair: [tree_cells]"
puts [format "setup WNS at ss %.3f ns, TNS %.3f ns" [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max]]
puts [format "hold WNS at ss %.3f ns, at ff %.3f ns" [sta::worst_slack -corner slow -min] [sta::worst_slack -corner fast -min]]

write_stage cts

# the worst setup paths as sign-off times them, in func
set ::env(SIGNOFF_MODE) func
read_constraints
report_worst_setup "func at ss" 5
