source flow/common.tcl
source flow/eco_common.tcl
read_db $::env(ECO_BASE_DB)
source $platform/setRC.tcl
set_routing_layers -signal met1-met4 -clock met3-met4

set reports $build/reports
file mkdir $reports
set block [ord::get_db_block]
set db [ord::get_db]
set started [clock seconds]

source $::env(ECO_PATCH)

# An input port is taken behind every buffer of its chain while the chain
# has a single load at each step, hold buffers and the input buffer alike.
# The common walk stops at the first net with two cell pins, which is the
# net between a port's hold buffer and its input buffer: in trial meco-16 a
# new load there left a dlygate4sd3_1 driving 200 um (0.74 ns of slew at
# ss), and two spare buffers went on it in vain.
proc base_net {token} {
  set block [ord::get_db_block]
  lassign $token kind name inst pin
  if {$inst eq ""} {
    set net [[$block findBTerm $pin] getNet]
    while {[llength [$net getBTerms]] <= 1 && [llength [sinks $net]] == 1} {
      set load [[lindex [sinks $net] 0] getInst]
      if {![buffer_like $load]} break
      set next [[driver_of_inst $load] getNet]
      if {$next eq "NULL"} break
      set net $next
    }
    return $net
  }
  set found [$block findInst $inst]
  if {$found ne "NULL"} {
    set iterm [$found findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "base net $name driven by $inst/$pin is not in the database"
  }
  return $net
}

# A base net with a buffer tree (resets, enables, high fanout) and the
# nets of its tree. Delay cells end a branch: a hold buffer's net serves one
# path, and its weak driver takes no new wire.
proc delay_cell {inst} {
  return [regexp {__(dlygate|dlymetal|clkdlybuf)} [[$inst getMaster] getName]]
}
proc tree_nets {net} {
  set found [list $net]
  set queue [list $net]
  while {[llength $queue] && [llength $found] < 400} {
    set next {}
    foreach current $queue {
      foreach pin [sinks $current] {
        set inst [$pin getInst]
        if {![buffer_like $inst] || [delay_cell $inst] || [string match spare_* [$inst getName]]} continue
        set out [[driver_of_inst $inst] getNet]
        if {$out ne "NULL"} {
          lappend found $out
          lappend next $out
        }
      }
    }
    set queue $next
  }
  return $found
}

# The base cells' pins of a tree, as points: where a new pin can join it.
# Spares' pins are left out, so the points are the base's whenever they are
# taken; each net's are taken once.
set tree_points_cache {}
proc tree_points {net} {
  global tree_points_cache
  set name [$net getName]
  if {![dict exists $tree_points_cache $name]} {
    set points {}
    set nets [tree_nets $net]
    if {[llength $nets] > 1} {
      foreach member $nets {
        foreach pin [$member getITerms] {
          if {[string match spare_* [[$pin getInst] getName]]} continue
          lappend points [pin_xy $pin]
        }
      }
    }
    dict set tree_points_cache $name $points
  }
  return [dict get $tree_points_cache $name]
}
proc nearest_point {points x y} {
  set best {}
  foreach point $points {
    set d [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$best eq "" || $d < $best_distance} {
      set best $point
      set best_distance $d
    }
  }
  return $best
}

# cells and pins as routed
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set connected {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set connected [$net getName] [lsort [lmap pin [$net getITerms] {list [[$pin getInst] getName] [[$pin getMTerm] getName]}]]
}

# After read_db the router holds no routes, so an estimate from the
# incremental global route alone would time every unchanged net without
# wire, about 1.3 ns optimistic on the loop in run full-17. An estimate now
# makes the router load every net's saved guides first, and the stage's
# checks at global route then see the base's wires too.
estimate_parasitics -global_routing

global_route -start_incremental

# The pool is held against repair in the base. Here its cells and tie nets
# are edited, so the hold is lifted and set again on what stays unused.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 0
  }
}

# Follows a clock pin back to its port through buffers. Returns the port, or
# nothing behind a clock gate.
proc clock_source {pin} {
  set net [$pin getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set source [driver $net]
    if {$source eq "NULL"} {
      return ""
    }
    set master [[[$source getInst] getMaster] getName]
    if {![regexp {__(buf|clkbuf|clkdlybuf|dlygate|inv|clkinv)} $master]} {
      return ""
    }
    set net [[[$source getInst] findITerm A] getNet]
  }
  if {$net eq "NULL"} {
    return ""
  }
  return [[lindex [$net getBTerms] 0] getName]
}

proc input_pins {inst} {
  set pins {}
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal]} {
      lappend pins $pin
    }
  }
  return $pins
}

# free spares by kind, flops by the clock that reaches them ungated, and the
# tie net of each spare
set free {}
set tie_of {}
# A spare serves any cell of its function, whatever its drive.
proc function_of {master} {
  return [regsub {_\d+$} [string map {sky130_fd_sc_hd__ {}} $master] {}]
}

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  set master [[$inst getMaster] getName]
  if {$master eq "sky130_fd_sc_hd__conb_1"} continue
  set key [function_of $master]
  if {[$inst findITerm CLK] ne "NULL"} {
    set source [clock_source [$inst findITerm CLK]]
    if {$source eq ""} continue
    set key $key:$source
  }
  dict lappend free $key $inst
  foreach pin [input_pins $inst] {
    if {[[$pin getMTerm] getName] ne "CLK"} {
      dict set tie_of $name [$pin getNet]
      break
    }
  }
}

set removing {}
set undriven [undriven_count]

# nets of the patch
set nets {}
open_patch_nets

# A patch cell takes a spare of its kind: the spare's inputs leave their tie
# and every pin of the patch cell is connected.
set bound {}
set owner {}
set cell_pins {}
set cell_key {}
set cell_drive {}
set cell_master {}
foreach entry $eco_cells {
  lassign $entry name master pins
  dict set cell_pins $name $pins
  dict set cell_master $name $master
  dict set cell_key $name [function_of $master]
  # A cell of drive 4 or more in the patch takes a spare of at least that
  # drive; the smaller drives serve any cell of their function.
  set drive [lindex [regexp -inline {_(\d+)$} $master] 1]
  if {$drive ne "" && $drive >= 4} {
    dict set cell_drive $name $drive
  }
}
foreach entry $eco_registers {
  lassign $entry name master clock_pin clock_net pins
  regsub {^sky130_fd_sc_hd__d} $master {sky130_fd_sc_hd__sd} master
  dict set cell_pins $name $pins
  dict set cell_key $name [function_of $master]:$clock_net
}

proc take {name spare} {
  global bound free cell_key cell_pins owner
  dict set owner [$spare getName] $name
  set key [dict get $cell_key $name]
  dict set free $key [lsearch -all -inline -not -exact [dict get $free $key] $spare]
  foreach pin [dict keys [dict get $cell_pins $name]] {
    set iterm [$spare findITerm $pin]
    if {$iterm eq "NULL"} {
      error "spare [$spare getName] has no pin $pin for $name"
    }
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect [patch_net [dict get $cell_pins $name $pin]]
  }
  dict set bound $name $spare
}

# A spare that lets go goes back to its tie, outputs open.
proc release {name} {
  global bound free cell_key cell_pins tie_of owner
  set spare [dict get $bound $name]
  foreach pin [dict keys [dict get $cell_pins $name]] {
    set iterm [$spare findITerm $pin]
    set net [$iterm getNet]
    $iterm disconnect
    if {[$iterm isInputSignal]} {
      $iterm connect [dict get $tie_of [$spare getName]]
    }
  }
  dict unset bound $name
  dict unset owner [$spare getName]
  dict lappend free [dict get $cell_key $name] $spare
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest_free {key x y {drive 0}} {
  global free
  set best NULL
  set best_distance 0
  if {![dict exists $free $key]} {
    return NULL
  }
  foreach spare [dict get $free $key] {
    if {$drive && [lindex [regexp -inline {_(\d+)$} [[$spare getMaster] getName]] 1] < $drive} continue
    set d [distance $spare $x $y]
    if {$best eq "NULL" || $d < $best_distance || ($d == $best_distance && [$spare getName] < [$best getName])} {
      set best $spare
      set best_distance $d
    }
  }
  return $best
}

# Where a bound cell is pulled: the centroid of the other pins on its nets,
# each net with the same weight. Nets of high fanout are left out.
# Nets that the patch marks static (a field that changes only at frame
# start) say nothing about where a cell belongs, nor do the mending buffers'
# nets behind them.
if {![info exists eco_static]} {
  set eco_static {}
}
if {![info exists eco_taps]} {
  set eco_taps {}
}
proc static_net {name} {
  foreach static $::eco_static {
    if {$name eq $static || [string first "${static}_spare" $name] == 0} {
      return 1
    }
  }
  return 0
}

proc pull {spare} {
  set total_x 0.0
  set total_y 0.0
  set total 0.0
  foreach pin [$spare getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match spare_* [$net getName]]} continue
    if {[static_net [$net getName]]} continue
    if {[[$pin getMTerm] getName] eq "CLK"} continue
    # A base net with a buffer tree pulls to its nearest branch pin, where
    # the new pin joins it: trial meco-16 pulled the shadow field's
    # feedback gates 320 um south, towards the reset tree's root.
    if {[dict exists $::connected [$net getName]] && [llength [tree_points $net]]} {
      lassign [nearest_point [tree_points $net] {*}[centre_of $spare]] x y
      set total_x [expr {$total_x + $x}]
      set total_y [expr {$total_y + $y}]
      set total [expr {$total + 1.0}]
      continue
    }
    if {[llength [$net getITerms]] > 30} continue
    set points {}
    foreach other [$net getITerms] {
      if {[$other getInst] eq $spare} continue
      lappend points [centre_of [$other getInst]]
    }
    foreach port [$net getBTerms] {
      set box [$port getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    foreach point $points {
      lassign $point x y
      set total_x [expr {$total_x + double($x) / [llength $points]}]
      set total_y [expr {$total_y + double($y) / [llength $points]}]
      set total [expr {$total + 1.0 / [llength $points]}]
    }
  }
  if {$total == 0} {
    return [centre_of $spare]
  }
  return [list [expr {round($total_x / $total)}] [expr {round($total_y / $total)}]]
}

# the island of each unit, and its centre
proc unit_island {name} {
  set unit [lindex [split $name .] 0]
  return [dict get {u_blur loop u_csr csr u_shadow shadow} $unit]
}

proc island_centre {island} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_${island}_* [$inst getName]] || [string match spare_*_tie_* [$inst getName]]} continue
    lassign [centre_of $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {$count == 0} {
    error "the pool has no spares of the island $island"
  }
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

# The patch is placed first as if cells could go anywhere: each cell sits at
# the mean of its nets' points, a base net's point being its driver and a new
# net's the mean of its other cells and of the base pins that it reaches.
set fixed {}
foreach entry $eco_reconnections {
  lassign $entry name pin token
  dict lappend fixed [lrange $token 0 1] [centre_of [$block findInst $name]]
}
foreach entry $eco_redrives {
  lassign $entry base_token token
  set net [patch_net $base_token]
  foreach pin [sinks $net] {
    dict lappend fixed [lrange $token 0 1] [centre_of [$pin getInst]]
  }
}
foreach entry $eco_ports {
  lassign $entry name token
  set box [[$block findBTerm $name] getBBox]
  dict lappend fixed [lrange $token 0 1] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set members {}
set driver_point {}
set tree_of {}
dict for {name pins} $cell_pins {
  dict for {pin token} $pins {
    set key [lrange $token 0 1]
    if {[lindex $token 0] eq "W"} {
      dict lappend members $key $name
    } elseif {![dict exists $driver_point $key]} {
      set net [patch_net $token]
      if {[llength [tree_points $net]]} {
        dict set tree_of $key $net
      }
      set source [driver $net]
      if {$source ne "NULL"} {
        dict set driver_point $key [centre_of [$source getInst]]
      } elseif {[llength [$net getBTerms]]} {
        set box [[lindex [$net getBTerms] 0] getBBox]
        dict set driver_point $key [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
}
set virtual {}
dict for {name pins} $cell_pins {
  dict set virtual $name [island_centre [unit_island $name]]
}
# A new flop sits in its unit's island, where its unit's strong buffers
# are: in trial meco-16 the shadow field's flops went to a generic island
# 320 um south of the shadow registers, and the field's nets ran 1,100 um
# on buf_2 and buf_4 (up to 1.48 ns of slew at ss).
set register_island {}
foreach entry $eco_registers {
  set name [lindex $entry 0]
  dict set register_island $name [island_centre [unit_island $name]]
}
# So do the gates that form the next value of a field's register (a
# register whose output the patch marks static) within its unit: in trial
# meco-19 the shadow field's gates were pulled half-way to the register
# file, and both the register file's nets and the gates' nets to the
# shadow registers took spare buffers.
set net_driver {}
dict for {name pins} $cell_pins {
  if {![dict exists $cell_master $name]} continue
  set master [$db findMaster [dict get $cell_master $name]]
  dict for {pin token} $pins {
    if {[lindex $token 0] ne "W"} continue
    set term [$master findMTerm $pin]
    if {$term ne "NULL" && [$term getIoType] eq "OUTPUT"} {
      dict set net_driver [lrange $token 0 1] $name
    }
  }
}
foreach entry $eco_registers {
  lassign $entry name master clock_pin clock_net pins
  if {![static_net [lindex [dict get $pins Q] 1]]} continue
  set unit [lindex [split $name .] 0]
  set queue [list [lrange [dict get $pins D] 0 1]]
  for {set depth 0} {$depth < 4 && [llength $queue]} {incr depth} {
    set next {}
    foreach key $queue {
      if {![dict exists $net_driver $key]} continue
      set cell [dict get $net_driver $key]
      if {[lindex [split $cell .] 0] ne $unit || [dict exists $register_island $cell]} continue
      dict set register_island $cell [dict get $register_island $name]
      set master [$db findMaster [dict get $cell_master $cell]]
      dict for {pin token} [dict get $cell_pins $cell] {
        set term [$master findMTerm $pin]
        if {[lindex $token 0] eq "W" && $term ne "NULL" && [$term getIoType] eq "INPUT"} {
          lappend next [lrange $token 0 1]
        }
      }
    }
    set queue $next
  }
}
puts "cells held at their register's island: [dict size $register_island]"
for {set round 0} {$round < 30} {incr round} {
  set next {}
  dict for {name pins} $cell_pins {
    if {[dict exists $register_island $name]} {
      dict set next $name [dict get $register_island $name]
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    dict for {pin token} $pins {
      set key [lrange $token 0 1]
      set points {}
      if {[lindex $token 0] eq "W" && [static_net [lindex $token 1]]} continue
      if {[lindex $token 0] eq "W"} {
        foreach other [dict get $members $key] {
          if {$other ne $name} {
            lappend points [dict get $virtual $other]
          }
        }
        if {[dict exists $fixed $key]} {
          lappend points {*}[dict get $fixed $key]
        }
      } elseif {[dict exists $tree_of $key]} {
        # a base net with a buffer tree: its branch pin nearest to the cell
        lappend points [nearest_point [tree_points [dict get $tree_of $key]] {*}[dict get $virtual $name]]
      } elseif {[dict exists $driver_point $key]} {
        lappend points [dict get $driver_point $key]
      }
      if {![llength $points]} continue
      set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points])}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points])}]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count} {
      dict set next $name [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
    } else {
      dict set next $name [dict get $virtual $name]
    }
  }
  set virtual $next
}

# New flops stay at their island in the binding rounds.
set tap_point $register_island

# A tap sits at the driver of the base net that it isolates.
foreach name $eco_taps {
  dict for {pin token} [dict get $cell_pins $name] {
    if {[lindex $token 0] eq "N"} {
      dict set tap_point $name [dict get $driver_point [lrange $token 0 1]]
      dict set virtual $name [dict get $driver_point [lrange $token 0 1]]
    }
  }
}

# Cells that need a strong spare are bound first, then taps, then cells
# with more base nets, each to the free spare of its kind nearest to its
# place.
set order [lsort [dict keys $cell_pins]]
set ranked [lsort -integer -decreasing -index 1 [lmap name $order {
  list $name [expr {[dict exists $cell_drive $name] ? 200 : [dict exists $tap_point $name] ? 100 : [llength [lmap {pin token} [dict get $cell_pins $name] {if {[lindex $token 0] eq "N"} {set pin} else continue}]]}]
}]]
foreach item $ranked {
  set name [lindex $item 0]
  lassign [dict get $virtual $name] x y
  set spare [nearest_free [dict get $cell_key $name] $x $y [expr {[dict exists $cell_drive $name] ? [dict get $cell_drive $name] : 0}]]
  if {$spare eq "NULL"} {
    error "no free spare of kind [dict get $cell_key $name] for $name"
  }
  take $name $spare
}
puts "bound [dict size $bound] cells to spares"

# Each round, every cell moves to the free spare of its kind nearest to its
# pull, where that is closer than the spare it holds.
for {set round 1} {$round <= 12} {incr round} {
  set moves 0
  foreach name $order {
    set spare [dict get $bound $name]
    if {[dict exists $tap_point $name]} continue
    lassign [pull $spare] x y
    set better [nearest_free [dict get $cell_key $name] $x $y [expr {[dict exists $cell_drive $name] ? [dict get $cell_drive $name] : 0}]]
    if {$better eq "NULL"} continue
    if {[distance $better $x $y] + 2000 < [distance $spare $x $y]} {
      release $name
      take $name $better
      incr moves
    }
  }
  puts "binding round $round: $moves cells moved to nearer spares"
  if {$moves == 0} break
}

# Scan: each new flop follows the nearest scan flop of its clock in a chain,
# on its own leaf where one is free to take it, and shares that flop's
# branch of the scan_en tree. Its clock leaf is its own.
set insertions {}
foreach entry $eco_registers {
  lassign $entry name master clock_pin clock_net pins
  set spare [dict get $bound $name]
  lassign [centre_of $spare] x y
  set leaf [[$spare findITerm CLK] getNet]
  set candidates [dict get $eco_clock_registers $clock_net]
  set same_leaf [lmap candidate $candidates {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL" && [[$inst findITerm CLK] getNet] eq $leaf} {set candidate} else continue
  }]
  set best [link_neighbour $same_leaf $x $y]
  if {$best eq "NULL"} {
    set best [link_neighbour $candidates $x $y]
  }
  if {$best eq "NULL"} {
    error "no scan flop on clock $clock_net for $name"
  }
  foreach pin {SCE SCD} {
    [$spare findITerm $pin] disconnect
  }
  [$spare findITerm SCE] connect [[$best findITerm SCE] getNet]
  set q [[$best findITerm Q] getNet]
  set link [scan_link $q 4]
  $link disconnect
  $link connect [[$spare findITerm Q] getNet]
  [$spare findITerm SCD] connect $q
  if {[dict exists $insertions [$best getName]]} {
    dict set insertions [$spare getName] [dict get $insertions [$best getName]]
  }
  dict set insertions [$best getName] [$spare getName]
  puts "scan: $name on [$spare getName] after [$best getName], clock leaf [[[$spare findITerm CLK] getNet] getName]"
}
write_chain_list $insertions

set new_names {}
dict for {name spare} $bound {
  dict set new_names [$spare getName] 1
}
set touched [connect_endpoints]
# Cells that the patch keeps on their base nets' drivers (the loop snap's
# taps and last cells) stay there: a branch would put a repair buffer in
# front of them.
set branch_names $new_names
if {[info exists eco_on_driver]} {
  foreach name $eco_on_driver {
    dict unset branch_names [[dict get $bound $name] getName]
  }
}
# A new pin joins the branch of its base net's tree that has a base cell's
# pin nearest to it. The common rule measured each branch by its pins' box,
# the new pins included, so that a root net that had taken a far new pin
# was always the nearest: in trial meco-16 four shadow gates stayed on the
# core reset's root, 1,100 um away from them.
proc move_onto_branches_metal {new_names} {
  global nets
  set tapped 0
  dict for {key net} $nets {
    if {[lindex $key 0] ne "N"} continue
    set tree [tree_nets $net]
    if {[llength $tree] < 2} continue
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {![$pin isInputSignal] || ![dict exists $new_names [$inst getName]]} continue
      lassign [pin_xy $pin] x y
      set best NULL
      foreach branch $tree {
        foreach other [$branch getITerms] {
          if {[string match spare_* [[$other getInst] getName]]} continue
          lassign [pin_xy $other] other_x other_y
          set d [expr {abs($other_x - $x) + abs($other_y - $y)}]
          if {$best eq "NULL" || $d < $best_distance} {
            set best $branch
            set best_distance $d
          }
        }
      }
      if {$best ne "NULL" && $best ne $net} {
        $pin disconnect
        $pin connect $best
        incr tapped
      }
    }
  }
  return $tapped
}
puts "new pins moved onto buffered branches: [move_onto_branches_metal $branch_names]"

# An input that the base leaves unread has no input buffer. The patch's
# loads on it go behind the free spare buffer nearest to the port, as every
# other input meets a buffer first.
set port_buffers 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set loads [lmap pin [sinks $net] {
    if {[dict exists $new_names [[$pin getInst] getName]] && ![buffer_like [$pin getInst]]} {set pin} else continue
  }]
  if {![llength $loads]} continue
  set box [$port getBBox]
  set buffer [nearest_free buf [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$buffer eq "NULL"} {
    error "no free spare buffer for the port [$port getName]"
  }
  dict set free buf [lsearch -all -inline -not -exact [dict get $free buf] $buffer]
  set output [odb::dbNet_create $block [$net getName]_spare_input]
  foreach pin $loads {
    $pin disconnect
    $pin connect $output
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  dict set new_names [$buffer getName] 1
  incr port_buffers
  puts "spare buffer [$buffer getName] behind the port [$port getName], [llength $loads] loads"
}

# The nearest tie of the pool, for logic that the patch replaces
set ties {}
foreach inst [$block getInsts] {
  if {[string match spare_*_tie_* [$inst getName]] && [[$inst findITerm LO] getNet] ne "NULL"} {
    lappend ties $inst
  }
}
proc nearest_tie {inst} {
  global ties
  lassign [centre_of $inst] x y
  set best NULL
  foreach tie $ties {
    set d [distance $tie $x $y]
    if {$best eq "NULL" || $d < $best_distance} {
      set best $tie
      set best_distance $d
    }
  }
  return [[$best findITerm LO] getNet]
}

# Logic that the patch replaces stays in place with its inputs tied low and
# its outputs open, and so does each cell upstream that then drives nothing.
proc retire {inst} {
  set inputs {}
  set tie [nearest_tie $inst]
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$pin isInputSignal]} {
      lappend inputs $net
      $pin disconnect
      $pin connect $tie
    } elseif {[$pin isOutputSignal]} {
      $pin disconnect
      lappend inputs $net
    }
  }
  return $inputs
}

set retired {}
foreach name $eco_removed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "cell $name to replace is not in the database"
  }
  lappend touched {*}[retire $inst]
  lappend retired $name
}
set gone {}
while {[llength $touched]} {
  set next {}
  foreach net $touched {
    if {[dict exists $gone $net]} continue
    if {[llength [sinks $net]] || [llength [$net getBTerms]]} continue
    set source [driver $net]
    if {$source ne "NULL"} {
      set inst [$source getInst]
      set master [$inst getMaster]
      if {[regexp {__(s?df|s?dl|sdlclkp|dlclkp|edf)} [$master getName]] || [$master isBlock]} continue
      # A tie cell keeps its net, so that it stays in the netlist.
      if {[string match *conb* [$master getName]]} continue
      lappend next {*}[retire $inst]
      lappend retired [$inst getName]
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      dict set gone $net 1
      odb::dbNet_destroy $net
    }
  }
  set touched $next
}

# A tie whose whole group went into the patch drives nothing. It keeps its
# net, without loads, so that the cell stays in the netlist: a tie cut from
# its net leaves the netlist, and sign-off counts it as removed. The net's
# old wire goes with the other changed nets' wires.
set emptied 0
foreach inst $ties {
  set net [[$inst findITerm LO] getNet]
  if {[llength [sinks $net]] == 0} {
    incr emptied
  }
}
if {[undriven_count] != $undriven} {
  error "the patch leaves [expr {[undriven_count] - $undriven}] nets with loads and no driver"
}
puts "patch: [dict size $bound] spares bound, [llength $eco_reconnections] endpoints and\
  [llength $eco_ports] ports moved, [llength $eco_redrives] nets driven anew,\
  [llength $retired] cells retired, $emptied tie nets emptied"

set ::clock_tree_built 1
read_constraints

# The database pin of a pin named in a timing report, where brackets in
# instance names are escaped.
proc db_pin {pin_name} {
  set block [ord::get_db_block]
  set cut [string last / $pin_name]
  set inst_name [string range $pin_name 0 [expr {$cut - 1}]]
  set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $inst_name]
  }
  if {$inst eq "NULL"} {
    return NULL
  }
  return [$inst findITerm [string range $pin_name [expr {$cut + 1}] end]]
}

# Nets that the patch changed and that break the slew or capacitance limit
# on the estimate. A net that the patch left as it was is the base's own.
proc changed_violators {} {
  global connected
  tee -quiet -variable report {report_check_types -max_slew -max_capacitance -violators}
  set found {}
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
    set pin [db_pin $pin_name]
    if {$pin eq "NULL"} continue
    set net [$pin getNet]
    if {$net eq "NULL" || [dict exists $found [$net getName]]} continue
    set now [lsort [lmap term [$net getITerms] {list [[$term getInst] getName] [[$term getMTerm] getName]}]]
    if {[dict exists $connected [$net getName]] && [dict get $connected [$net getName]] eq $now} continue
    dict set found [$net getName] $net
  }
  return [dict values $found]
}

# Each such net is mended in metal. A bound driver of the smaller drive
# moves to a free spare of its function and the larger drive nearby. Else a
# free spare buffer takes the loads: one beside a new driver takes all of
# them, and one among the new loads of a base net takes those.
proc within {spare x y limit} {
  return [expr {$spare ne "NULL" && [distance $spare $x $y] <= [ord::microns_to_dbu $limit]}]
}
# The free buffer of at least a drive within a reach of the driver that
# adds the least wire between the driver and the loads' centroid.
proc on_the_way {drive driver_x driver_y load_x load_y limit} {
  global free
  set best NULL
  if {![dict exists $free buf]} {
    return NULL
  }
  foreach spare [dict get $free buf] {
    if {[drive_of [$spare getMaster]] < $drive || ![within $spare $driver_x $driver_y $limit]} continue
    set cost [expr {[distance $spare $driver_x $driver_y] + [distance $spare $load_x $load_y]}]
    if {$best eq "NULL" || $cost < $best_cost || ($cost == $best_cost && [$spare getName] < [$best getName])} {
      set best $spare
      set best_cost $cost
    }
  }
  return $best
}

# Every input of a spare other than the one named sits on a tie's low
# output.
proc tied_low {spare pin} {
  foreach term [input_pins $spare] {
    if {[[$term getMTerm] getName] eq $pin} continue
    set net [$term getNet]
    if {$net eq "NULL"} {
      return 0
    }
    set source [driver $net]
    if {$source eq "NULL" || ![string match *conb* [[[$source getInst] getMaster] getName]] || [[$source getMTerm] getName] ne "LO"} {
      return 0
    }
  }
  return 1
}

proc drive_of {master} {
  return [lindex [regexp -inline {_(\d+)$} [$master getName]] 1]
}

proc mend_nets {over} {
  global owner cell_key free new_names block buffered upsized bound eco_taps behind_taps relocated retired
  set tap_spares {}
  foreach name $eco_taps {
    dict set tap_spares [[dict get $bound $name] getName] 1
  }
  foreach net $over {
    set source [driver $net]
    if {$source eq "NULL"} continue
    set inst [$source getInst]
    lassign [centre_of $inst] driver_x driver_y
    set drive [drive_of [$inst getMaster]]
    set new_driver [dict exists $new_names [$inst getName]]
    # A base net that a tap of the snap loads: its base loads go behind the
    # tap too, so that the base driver sees one pin beside it. The taps of
    # trial meco-16 left weak adder drivers (o21ai_0) with two loads, 0.52
    # to 0.55 ns of slew at ss; the tap costs the base path one buf_2.
    if {!$new_driver} {
      set tap NULL
      foreach pin [sinks $net] {
        if {[dict exists $tap_spares [[$pin getInst] getName]]} {
          set tap [$pin getInst]
          break
        }
      }
      if {$tap ne "NULL"} {
        set output [[driver_of_inst $tap] getNet]
        set moved 0
        foreach pin [sinks $net] {
          if {[$pin getInst] eq $tap} continue
          $pin disconnect
          $pin connect $output
          incr moved
        }
        if {$moved} {
          incr behind_taps
          puts "base loads of [$net getName] behind the tap [$tap getName]: $moved"
        }
        continue
      }
    }
    # A weak base driver (drive 0 or 1) whose every load is new, and whose
    # loads lie away from it, gives its function to a free spare of that
    # function among the loads; its own inputs are tied, as a retired cell's.
    # In trial meco-16 an o21ai_0 of the register file drove a new readback
    # gate 74 um off (1.12 ns of slew at ss), and no buffer within 30 um of
    # it was free.
    set master_name [[$inst getMaster] getName]
    set function [function_of $master_name]
    if {!$new_driver && $drive ne "" && $drive <= 1 && ![buffer_like $inst] && [dict exists $free $function]
        && ![regexp {__(s?df|s?dl|sdlclkp|dlclkp|edf|conb)} $master_name]
        && [llength [lmap pin [$inst getITerms] {if {[$pin isOutputSignal]} {set pin} else continue}]] == 1
        && [llength [lmap pin [sinks $net] {if {[dict exists $new_names [[$pin getInst] getName]]} continue else {set pin}}]] == 0
        && [llength [$net getBTerms]] == 0} {
      set loads [sinks $net]
      set load_x [expr {round([tcl::mathop::+ {*}[lmap pin $loads {lindex [centre_of [$pin getInst]] 0}]] / double([llength $loads]))}]
      set load_y [expr {round([tcl::mathop::+ {*}[lmap pin $loads {lindex [centre_of [$pin getInst]] 1}]] / double([llength $loads]))}]
      set spare [nearest_free $function $load_x $load_y 1]
      if {[within $spare $load_x $load_y 60]} {
        dict set free $function [lsearch -all -inline -not -exact [dict get $free $function] $spare]
        foreach pin [input_pins $inst] {
          set term [[$pin getMTerm] getName]
          set input [$pin getNet]
          [$spare findITerm $term] disconnect
          [$spare findITerm $term] connect $input
          $pin disconnect
          $pin connect [nearest_tie $inst]
        }
        $source disconnect
        [$spare findITerm [[$source getMTerm] getName]] connect $net
        dict set new_names [$spare getName] 1
        lappend retired [$inst getName]
        incr relocated
        puts "[$inst getName] relocated to [$spare getName] beside its loads on [$net getName]"
        continue
      }
    }
    if {[dict exists $owner [$inst getName]] && $drive < 4} {
      set name [dict get $owner [$inst getName]]
      set function [dict get $cell_key $name]
      set stronger NULL
      foreach spare [dict get $free $function] {
        if {[drive_of [$spare getMaster]] <= $drive || ![within $spare $driver_x $driver_y 40]} continue
        if {$stronger eq "NULL" || [distance $spare $driver_x $driver_y] < [distance $stronger $driver_x $driver_y]} {
          set stronger $spare
        }
      }
      if {$stronger ne "NULL"} {
        # Its inputs stay on the nets that they reach now, since an earlier
        # mend may have put them behind a spare buffer or on a branch.
        set inputs {}
        foreach pin [input_pins $inst] {
          dict set inputs [[$pin getMTerm] getName] [$pin getNet]
        }
        release $name
        take $name $stronger
        dict for {pin net} $inputs {
          set iterm [$stronger findITerm $pin]
          if {[$iterm getNet] ne $net} {
            $iterm disconnect
            $iterm connect $net
          }
        }
        dict unset new_names [$inst getName]
        dict set new_names [$stronger getName] 1
        incr upsized
        puts "upsized $name from [$inst getName] to [$stronger getName]"
        continue
      }
    }
    set loads [sinks $net]
    if {![dict exists $new_names [$inst getName]]} {
      set loads [lmap pin $loads {if {[dict exists $new_names [[$pin getInst] getName]]} {set pin} else continue}]
    }
    if {![llength $loads]} continue
    # A new driver keeps the loads beside it (its scan link, its own
    # feedback gate) where others lie far off: the buffer then takes only
    # the far ones, and the long wire ends among them.
    if {$new_driver} {
      set far [lmap pin $loads {if {[distance [$pin getInst] $driver_x $driver_y] > [ord::microns_to_dbu 100]} {set pin} else continue}]
      if {[llength $far] && [llength $far] < [llength $loads]} {
        set far_x [expr {[tcl::mathop::+ {*}[lmap pin $far {lindex [centre_of [$pin getInst]] 0}]] / double([llength $far])}]
        set far_y [expr {[tcl::mathop::+ {*}[lmap pin $far {lindex [centre_of [$pin getInst]] 1}]] / double([llength $far])}]
        if {abs($far_x - $driver_x) + abs($far_y - $driver_y) > [ord::microns_to_dbu 200]} {
          set loads $far
        }
      }
    }
    set load_x [expr {[tcl::mathop::+ {*}[lmap pin $loads {lindex [centre_of [$pin getInst]] 0}]] / double([llength $loads])}]
    set load_y [expr {[tcl::mathop::+ {*}[lmap pin $loads {lindex [centre_of [$pin getInst]] 1}]] / double([llength $loads])}]
    # The buffer goes beside the driver, so that a weak base driver sees
    # only a short wire. Among the new loads it would leave the driver the
    # whole wire to them.
    set x $driver_x
    set y $driver_y
    # Of the free buffers within 100 um of the driver, the one that adds
    # the least wire on the way to the loads, and the strongest such where
    # the loads lie more than 200 um away: a buf_4 leaves 0.75 ns of slew at
    # ss on 900 um, and the nearest buffer in the wrong direction doubled a
    # net in trial meco-13.
    set reach [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]
    # A base net's buffer must lie within 30 um of its driver or of its new
    # loads: a buffer farther off leaves the base driver a longer wire than
    # the new load did (trial meco-14 put one 90 um from a loop tap).
    set limit [expr {[dict exists $new_names [$inst getName]] ? 100 : 30}]
    set buffer NULL
    # A far net that a spare buffer already drives takes its next buffer
    # among its loads, so that the strong one keeps the long wire with one
    # pin at its end; no weaker buffer goes behind a stronger one (trials
    # meco-17 and meco-18 chained a buf_4 and a buf_2 behind each buf_8 of
    # the shadow field, and the last drove the 700 um).
    set least 0
    if {$new_driver && [buffer_like $inst]} {
      set least $drive
      if {$reach > [ord::microns_to_dbu 200]} {
        set buffer [nearest_free buf [expr {round($load_x)}] [expr {round($load_y)}]]
        if {[within $buffer [expr {round($load_x)}] [expr {round($load_y)}] 100]} {
          set x [expr {round($load_x)}]
          set y [expr {round($load_y)}]
          set limit 100
        } else {
          set buffer NULL
        }
      }
    }
    if {$buffer eq "NULL"} {
      foreach drive [expr {$reach > [ord::microns_to_dbu 200] ? {8 4 0} : {0}}] {
        if {$drive < $least && $drive != 0} continue
        set buffer [on_the_way [expr {max($drive, $least)}] $driver_x $driver_y $load_x $load_y $limit]
        if {$buffer ne "NULL"} break
      }
    }
    if {$buffer eq "NULL"} {
      set buffer [nearest_free buf $x $y $least]
    }
    if {![within $buffer $x $y $limit] && ![dict exists $new_names [$inst getName]]} {
      set x [expr {round($load_x)}]
      set y [expr {round($load_y)}]
      set buffer [nearest_free buf $x $y]
    }
    set input_pin A
    set kind buf
    if {![within $buffer $x $y $limit]} {
      # With no free buffer in reach, a free mux2 or or2 serves as one: its
      # other inputs stay on their tie (low), so that X follows A0 or A. In
      # trial meco-20 a base buffer of the register file kept 0.51 ns of
      # slew with every spare buffer of its island taken.
      # Beside the driver first, then among the loads, as for a buffer.
      set buffer NULL
      foreach point [list [list $driver_x $driver_y] [list [expr {round($load_x)}] [expr {round($load_y)}]]] {
        lassign $point x y
        foreach {function pin} {mux2 A0 or2 A} {
          set candidate [nearest_free $function $x $y]
          if {[within $candidate $x $y $limit] && [tied_low $candidate $pin]} {
            set buffer $candidate
            set input_pin $pin
            set kind $function
            break
          }
        }
        if {$buffer ne "NULL"} break
      }
    }
    if {$buffer eq "NULL"} {
      puts "no free spare buffer near [$net getName]"
      continue
    }
    dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $buffer]
    set output [odb::dbNet_create $block [$net getName]_spare$buffered]
    foreach pin $loads {
      $pin disconnect
      $pin connect $output
    }
    [$buffer findITerm $input_pin] disconnect
    [$buffer findITerm $input_pin] connect $net
    [$buffer findITerm X] connect $output
    dict set new_names [$buffer getName] 1
    incr buffered
    puts "spare buffer [$buffer getName] on [$net getName], [llength $loads] loads"
  }
}

# A hold miss at a new pin takes a free spare delay cell in front of it.
proc hold_violators {} {
  set found {}
  foreach corner {fast slow} {
    tee -quiet -variable report "report_checks -path_delay min -corner $corner -group_path_count 100 -endpoint_path_count 1 -format end"
    foreach line [split $report \n] {
      if {[regexp {^(\S+)(?:\s+\(\S+\))?\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin_name slack]} {
        dict set found $pin_name 1
      }
    }
  }
  return [dict keys $found]
}

proc mend_hold {pins} {
  global free new_names block delayed
  foreach pin_name $pins {
    set pin [db_pin $pin_name]
    if {$pin eq "NULL"} {
      puts "hold miss at $pin_name, not a cell pin"
      continue
    }
    lassign [centre_of [$pin getInst]] x y
    set delay [nearest_free dlygate4sd3 $x $y]
    if {![within $delay $x $y 100]} {
      puts "no free spare delay cell near $pin_name"
      continue
    }
    dict set free dlygate4sd3 [lsearch -all -inline -not -exact [dict get $free dlygate4sd3] $delay]
    set net [$pin getNet]
    set output [odb::dbNet_create $block [$net getName]_spare_hold$delayed]
    $pin disconnect
    $pin connect $output
    [$delay findITerm A] disconnect
    [$delay findITerm A] connect $net
    [$delay findITerm X] connect $output
    dict set new_names [$delay getName] 1
    incr delayed
    puts "spare delay [$delay getName] in front of $pin_name"
  }
}

set buffered 0
set upsized 0
set delayed 0
set behind_taps 0
set relocated 0
# Slew runs on from net to net, so each round mends only the nets whose
# driver has no input on another net over the limit; the rest are judged
# again once those are mended. Mending every net at once in trial meco-19
# put spare buffers on four loop nets whose gates read the shadow field's
# still unbuffered wires, and the loop had no free buffer left for the
# nets that the extracted parasitics put over the limit.
proc first_violators {over} {
  set names {}
  foreach net $over {
    dict set names [$net getName] 1
  }
  set first {}
  foreach net $over {
    set source [driver $net]
    set behind 0
    if {$source ne "NULL"} {
      foreach pin [input_pins [$source getInst]] {
        if {[$pin getNet] ne "NULL" && [dict exists $names [[$pin getNet] getName]]} {
          set behind 1
        }
      }
    }
    if {!$behind} {
      lappend first $net
    }
  }
  return [expr {[llength $first] ? $first : $over}]
}
for {set round 1} {$round <= 8} {incr round} {
  estimate_parasitics -placement
  set over [changed_violators]
  set first [first_violators $over]
  puts "round $round: [llength $over] changed nets over the slew or capacitance limit, [llength $first] mended first"
  if {![llength $over]} break
  mend_nets $first
}
report_stage "bound, placement estimate"

set rerouted [unroute_changed [list [dict map {name value} $placed {lrange $value 0 1}] $connected]]
puts "nets rerouted $rerouted"
global_route -end_incremental -verbose
estimate_parasitics -global_routing
report_stage "global route"

proc route_changed {} {
  global reports
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
  puts "routed DRC violations [drc_count $reports/eco_drc.rpt]"

  # Antennas on the rerouted nets are mended by jumpers to a higher layer,
  # then by the pool's diodes, since no diode can be added.
  set round 0
  while {[check_antennas] && [incr round] <= 2} {
    repair_antennas -jumper_only
    detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
    puts "antenna violations after jumper round $round: [check_antennas]"
  }
  if {[check_antennas -report_file $reports/eco_antennas_before_diodes.rpt]} {
    global block free new_names diodes
    set channel [open $reports/eco_antennas_before_diodes.rpt]
    set text [read $channel]
    close $channel
    set before [snapshot]
    global_route -start_incremental
    foreach {line net_name} [regexp -all -inline -line {^\s*Net:\s*(\S+)} $text] {
      set net [$block findNet $net_name]
      if {$net eq "NULL"} continue
      set point [centre_of [[lindex [sinks $net] 0] getInst]]
      set diode [nearest_free diode {*}$point]
      if {$diode eq "NULL"} {
        puts "no free spare diode for $net_name"
        continue
      }
      dict set free diode [lsearch -all -inline -not -exact [dict get $free diode] $diode]
      [$diode findITerm DIODE] disconnect
      [$diode findITerm DIODE] connect $net
      dict set new_names [$diode getName] 1
      incr diodes
      puts "spare diode [$diode getName] on $net_name"
    }
    unroute_changed $before
    global_route -end_incremental -verbose
    detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
  }
}

set diodes 0
route_changed

# Slew, capacitance and hold once more on parasitics extracted with
# sign-off's rules. What they still miss is mended in metal as above, and
# the nets so changed are routed again.
# As at placement, the nets whose drivers have no input on another net over
# the limit are mended first, and the rest are judged again on the next
# extraction, up to three rounds; the last extraction is only judged. Trial
# meco-20 mended every net in one round and left three nets at 0.50 to
# 0.51 ns.
for {set pass 1} {$pass <= 4} {incr pass} {
  extract_routed eco_metal_routed
  report_stage "routed, round $pass"
  set over [changed_violators]
  set late [hold_violators]
  set first [first_violators $over]
  puts "routed round $pass: [llength $over] changed nets over the slew or capacitance limit, [llength $first] mended first, [llength $late] hold misses"
  if {(![llength $over] && ![llength $late]) || $pass == 4} break
  set before [snapshot]
  global_route -start_incremental
  mend_nets $first
  mend_hold $late
  set changed [unroute_changed $before]
  incr rerouted $changed
  global_route -end_incremental -verbose
  if {!$changed} break
  route_changed
}
puts "spare diodes $diodes, antenna violations [check_antennas]"
global_connect

# spares that stay unused are held again
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] && ![dict exists $new_names $name] && [$inst findITerm CLK] eq "NULL"} {
    $inst setDoNotTouch 1
  }
}

# Not one cell is added, removed, moved, resized or turned.
set changes 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name] || [dict get $placed $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr changes
  }
}
incr changes [expr {[dict size $placed] - [llength [$block getInsts]]}]
if {$changes} {
  error "$changes cells differ from the base"
}

# use of the pool, and the longest net that the patch made or changed
set use {}
dict for {name value} $new_names {
  set spare [$block findInst $name]
  set island [lindex [regexp -inline {^spare_([a-z]+(?:_\d+)*)_} $name] 1]
  dict incr use "[string map {sky130_fd_sc_hd__ {}} [[$spare getMaster] getName]] $island"
}
set longest 0
set longest_net ""
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set now [lsort [lmap pin [$net getITerms] {list [[$pin getInst] getName] [[$pin getMTerm] getName]}]]
  if {[dict exists $connected $name] && [dict get $connected $name] eq $now} continue
  set box [$net getTermBBox]
  set span [expr {[$box dx] + [$box dy]}]
  if {$span > $longest} {
    set longest $span
    set longest_net $name
  }
}
set pool [open $reports/eco_metal_pool.rpt w]
dict for {key count} [lsort -stride 2 -index 0 $use] {
  puts $pool "used $key $count"
}
puts $pool [format "longest changed net %s, half-perimeter %.1f um" $longest_net [ord::dbu_to_microns $longest]]
close $pool
puts [read [open $reports/eco_metal_pool.rpt]]

# Extraction drops the router's patches, so the database and DEF go first.
write_stage final
write_def $build/final.def
check_antennas -report_file $reports/eco_antennas.rpt

extract_corners final
read_corners final

# The frozen check passes over nothing in this revision.
set file [open $build/frozen.toml w]
puts $file "# written by flow/eco_metal.tcl"
puts $file "\[frozen\]"
puts $file "except = \[\]"
close $file

set summary [open $reports/eco_summary.rpt w]
foreach line [list \
  "spares bound [dict size $bound], upsized $upsized, spare buffers $buffered, port buffers $port_buffers, spare delay cells $delayed, spare diodes $diodes, cells retired [llength $retired], tie nets emptied $emptied" \
  "base nets behind their taps $behind_taps, weak base drivers relocated $relocated" \
  "cells added 0, moved 0, resized 0, removed 0" \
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
