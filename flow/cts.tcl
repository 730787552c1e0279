source flow/common.tcl
read_stage [file rootname [file tail $::env(BACKEND_START)]]
read_constraints

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# insertion delay and spread of the register clock pins, by clock and corner
proc clock_report {title} {
  puts "clock tree $title"
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  dict for {clock pins} $latencies {
    foreach corner {slow fast} {
      set times {}
      dict for {pin corners} $pins {
        lappend times [expr {[dict get $corners $corner] * 1e9}]
      }
      set times [lsort -real $times]
      set first [lindex $times 0]
      set last [lindex $times end]
      puts [format "  %-8s %s: %4d registers, insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
        $clock $corner [llength $times] $first $last [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [expr {$last - $first}]]
    }
  }
}

set block [ord::get_db_block]

# conb_1 beside some cells breaks the npc.2 rule
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the registers around them. Their clock pins come off the root
# now and join the register tree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk0]
  dict set sram_clocks $pin [[lindex [[$pin getNet] getBTerms] 0] getName]
  $pin disconnect
}

# A clock gate drives the root of its own branch, and at its smallest size
# that took over 1 ns at ss.
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

# Each clock port drives its tree through a strong buffer right behind the
# pin. The port's driver is weak, and its long wire to the tree's root cost
# about 2.5 ns at ss. The buffer is not one of the tree's own cells, since
# the tree builder skips a net that already holds one of those.
foreach port {clk ctl_clk} {
  set box [[$block findBTerm $port] getBBox]
  insert_buffer -net $port -buffer_cell sky130_fd_sc_hd__buf_16 \
    -location [list [um [$box xCenter]] [um [$box yCenter]]] \
    -buffer_name ${port}_input -net_name ${port}_root
}

# One tree for each clock, with the clock gates as its sinks beside the free
# registers. The builder's separate tree for the gates, balanced by its own
# delay estimate, spread the registers over 2 ns at ss, so the branches are
# levelled below instead. Sink clustering is left off: with it, the H-tree's
# last level drove up to twelve leaf buffers across 1,000 x 900 um, 0.95 ns at
# ss on the placement estimate (0.69 ns routed in run full-6); without it the
# worst tree input was 0.49 ns.
clock_tree_synthesis -repair_clock_nets -no_insertion_delay \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -root_buf sky130_fd_sc_hd__clkbuf_16

# The root buffer sits among the sinks, about 900 um from the port buffer at
# the pin, so the wire between them gets a buffer half way.
foreach port {clk ctl_clk} {
  set port_buffer [lindex [[[$block findBTerm $port] getNet] getITerms] 0]
  set root [[[$port_buffer getInst] findITerm X] getNet]
  set loads [lmap pin [$root getITerms] {if {[$pin isOutputSignal]} continue; set pin}]
  lassign [$port_buffer getAvgXY] found x0 y0
  lassign [[lindex $loads 0] getAvgXY] found x1 y1
  if {[llength $loads] == 1 && [um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]] > 400} {
    set pin [lindex $loads 0]
    insert_buffer -load_pins [get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"] \
      -buffer_cell sky130_fd_sc_hd__clkbuf_16 -location [list [um [expr {($x0 + $x1) / 2}]] [um [expr {($y0 + $y1) / 2}]]] \
      -buffer_name ${port}_trunk -net_name ${port}_trunk
  }
}

# The clock port that reaches a net through the tree's buffers alone, empty
# behind a clock gate.
proc clock_port {net} {
  global clock_ports
  if {[info exists clock_ports($net)]} {
    return $clock_ports($net)
  }
  set result ""
  foreach port [$net getBTerms] {
    set result [$port getName]
  }
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal]} continue
    set inst [$pin getInst]
    set input [$inst findITerm A]
    if {[regexp {^sky130_fd_sc_hd__(clk)?buf_} [[$inst getMaster] getName]] && $input ne "NULL"} {
      set result [clock_port [$input getNet]]
    }
  }
  set clock_ports($net) $result
  return $result
}

# Each SRAM clock pin joins the leaf net of the nearest register that its own
# clock reaches without a gate.
set registers {}
foreach inst [$block getInsts] {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || [string match *dlclkp* [[$inst getMaster] getName]]} continue
  set net [$pin getNet]
  if {$net ne "NULL"} {
    dict lappend registers [clock_port $net] $pin
  }
}
dict for {pin port} $sram_clocks {
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e12
  foreach register [dict get $registers $port] {
    lassign [$register getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $register
      set best_distance $distance
    }
  }
  set net [$best getNet]
  $pin connect $net
  puts [format "%s/clk0 on %s beside %s, %.1f um apart" [[$pin getInst] getName] [$net getName] [[$best getInst] getName] [um $best_distance]]
}

# The blur state registers launch and capture the loop. The tree split them
# over several leaf nets whose arrivals differed by 0.44 ns at ss, all of it
# taken from the loop (runs full-7 and full-8), so they share one leaf net.
set loop_pins {}
foreach inst [$block getInsts] {
  if {[string match {u_blur.state_q\\\[*} [$inst getName]]} {
    lappend loop_pins [$inst findITerm CLK]
  }
}
set loop_net [[lindex $loop_pins 0] getNet]
foreach pin $loop_pins {
  if {[$pin getNet] ne $loop_net} {
    $pin disconnect
    $pin connect $loop_net
  }
}
puts "[llength $loop_pins] blur state registers on [$loop_net getName]"

# propagated clocks on the built tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
clock_report "as built"

proc sta_pin {pin} {
  return [get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
}

# Without sink clustering a few leaf nets reach registers far from the rest,
# such as the reset synchronizers at the south edge (0.42 ns at ss). The
# sinks of a leaf net that see more than 0.18 ns at ss on the placement
# estimate get a buffer for each group of them within 150 um, ahead of the
# levelling. Routed, such a pin read 0.77 times its estimate at tt (0.250 ns
# estimated, 192.9 ps at tt in run full-8), so 0.18 ns keeps it within 150 ps.
set sinks [get_pins -of_objects [get_cells -filter "ref_name == $sram_master"] -filter "name == clk0"]
foreach pin [all_registers -clock [all_clocks] -edge_triggered -clock_pins] {
  if {![string match *dlclkp* [get_property [$pin instance] ref_name]]} {
    lappend sinks $pin
  }
}
set slow_sinks {}
foreach pin $sinks {
  if {[get_property $pin slew_max] > 0.18} {
    dict lappend slow_sinks [get_full_name [$pin net]] $pin
  }
}
set leaf_buffers 0
dict for {name pins} $slow_sinks {
  set groups {}
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set index 0
    foreach group $groups {
      lassign $group seed_x seed_y members
      if {[um [expr {abs($x - $seed_x) + abs($y - $seed_y)}]] < 150} break
      incr index
    }
    if {$index == [llength $groups]} {
      lappend groups [list $x $y {}]
    }
    lset groups $index 2 [concat [lindex $groups $index 2] [list [list $pin $x $y]]]
  }
  foreach group $groups {
    set members [lindex $group 2]
    set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
    insert_buffer -load_pins [lmap member $members {lindex $member 0}] -buffer_cell sky130_fd_sc_hd__clkbuf_8 \
      -location [list [um $x] [um $y]] -buffer_name clock_leaf -net_name clock_leaf
    incr leaf_buffers
  }
}
puts "$leaf_buffers buffers among the sinks over 0.18 ns at ss of [dict size $slow_sinks] leaf nets"
estimate_parasitics -placement

# Both clocks are synchronous, and the small ctl_clk tree arrives about 3 ns
# before clk at ss, so ctl_clk gets one string of delay cells at its root.
# Branches behind a clock gate arrive about 1 ns after the free registers,
# so each early leaf net then gets delay cells in front of its driver until
# it reaches the latest quarter of the arrivals. Where the driver also feeds
# clock gates, whose branches are late, the registers and SRAMs get a driver
# of their own first.
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set sinks [get_pins -of_objects [get_cells -filter "ref_name == $sram_master"] -filter "name == clk0"]
foreach pin [all_registers -clock [all_clocks] -edge_triggered -clock_pins] {
  if {![string match *dlclkp* [get_property [$pin instance] ref_name]]} {
    lappend sinks $pin
  }
}
set arrivals [lsort -real [lmap pin $sinks {get_property $pin arrival_max_rise}]]
set target [lindex $arrivals [expr {int(0.75 * [llength $arrivals])}]]
set tolerance 0.1

set control_sinks [all_registers -clock [get_clocks ctl_clk] -edge_triggered -clock_pins]
set control_port [[$block findBTerm ctl_clk] getNet]
set control_root [[[[lindex [$control_port getITerms] 0] getInst] findITerm X] getNet]
set control_loads [lmap pin [$control_root getITerms] {if {[$pin isOutputSignal]} continue; sta_pin $pin}]
set root_delays 0
while {[mean_arrival $control_sinks] < $target - 0.45 && $root_delays < 12} {
  insert_buffer -load_pins $control_loads -buffer_cell sky130_fd_sc_hd__clkdlybuf4s50_2 \
    -buffer_name ctl_clk_delay -net_name ctl_clk_delayed
  incr root_delays
}

set leaves {}
foreach pin $sinks {
  dict lappend leaves [get_full_name [$pin net]] $pin
}
set leaf_delays 0
dict for {name pins} $leaves {
  if {[mean_arrival $pins] > $target - $tolerance} continue
  set loads [get_pins -of_objects [get_nets $name] -filter "direction == input"]
  if {[llength $loads] > [llength $pins]} {
    insert_buffer -load_pins $pins -buffer_cell sky130_fd_sc_hd__clkbuf_16 -buffer_name clock_delay -net_name delayed_clock
    incr leaf_delays
  }
  set driver [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == output"]
  set input [get_pins -of_objects [$driver instance] -filter "direction == input && name != GATE && name != SCE"]
  set count 0
  while {[set gap [expr {$target - [mean_arrival $pins]}]] > $tolerance && [incr count] <= 8} {
    if {$gap > 0.9} {
      set cell sky130_fd_sc_hd__clkdlybuf4s50_2
    } elseif {$gap > 0.45} {
      set cell sky130_fd_sc_hd__clkdlybuf4s25_2
    } else {
      set cell sky130_fd_sc_hd__clkbuf_4
    }
    insert_buffer -load_pins $input -buffer_cell $cell -buffer_name clock_delay -net_name delayed_clock
    incr leaf_delays
  }
}
puts [format "levelled to %.3f ns at ss: %d delay cells at the ctl_clk root, %d on %d leaf nets" \
  $target $root_delays $leaf_delays [dict size $leaves]]

# insert_buffer can give a new net the name of a new buffer, which a netlist
# reader rejects, so such nets are renamed.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename "${name}_net"
    incr renamed
  }
}
puts "renamed $renamed nets that shared a buffer's name"

# The levelling buffers load the leaf drivers, so the clock nets and the
# rest are repaired for slew and capacitance again.
estimate_parasitics -placement
repair_clock_nets
repair_design

# Timing now follows the levelled tree: the port budgets count from the mean
# register arrival, so the constraints are read again.
estimate_parasitics -placement
read_constraints
clock_report "levelled"

# setup and hold at the slow and fast corners
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.05

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
clock_report "after repair"
puts [format "setup WNS at ss %.3f ns, TNS %.3f ns" [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max]]
puts [format "hold WNS at ss %.3f ns, at ff %.3f ns" [sta::worst_slack -corner slow -min] [sta::worst_slack -corner fast -min]]

write_stage cts
