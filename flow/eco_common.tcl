# Procedures of both ECO stages: nets and pins of the patch, scan links,
# branches of buffered nets and the reroute of changed nets

proc report_stage {title} {
  puts [format "%s: setup WNS at ss %.3f ns, hold WNS at ss %.3f ns, at ff %.3f ns" $title \
    [sta::worst_slack -corner slow -max] [sta::worst_slack -corner slow -min] [sta::worst_slack -corner fast -min]]
}

proc buffer_like {inst} {
  return [regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)\w*_\d+$} [[$inst getMaster] getName]]
}

proc sinks {net} {
  set pins {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return NULL
}

# A base net of the synthesized netlist, found from its driver: repair
# buffers split nets after synthesis, and the driver's side keeps the name.
# An input port is taken behind its input and hold buffers.
proc base_net {token} {
  set block [ord::get_db_block]
  lassign $token kind name inst pin
  if {$inst eq ""} {
    set net [[$block findBTerm $pin] getNet]
    while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 1} {
      set load [[lindex [$net getITerms] 0] getInst]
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

proc driver_of_inst {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return NULL
}

# The first pin of the buffer chain that ends at a sink, so that hold and
# repair buffers in front of it stay in place. Buffers that the patch
# removes end the walk.
proc chain_start {pin} {
  global removing
  while 1 {
    set net [$pin getNet]
    if {$net eq "NULL" || [llength [sinks $net]] != 1 || [llength [$net getBTerms]] != 0} {
      return $pin
    }
    set source [driver $net]
    if {$source eq "NULL" || ![buffer_like [$source getInst]] || [dict exists $removing [[$source getInst] getName]]} {
      return $pin
    }
    set pin [[$source getInst] findITerm A]
  }
}

proc undriven_count {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [llength [$net getBTerms]]} continue
    if {[llength [sinks $net]] && [driver $net] eq "NULL"} {
      incr count
    }
  }
  return $count
}

proc patch_net {token} {
  global nets block
  set key [lrange $token 0 1]
  if {![dict exists $nets $key]} {
    if {[lindex $token 0] eq "W"} {
      if {[$block findNet [lindex $token 1]] ne "NULL"} {
        error "new net [lindex $token 1] is already in the database"
      }
      dict set nets $key [odb::dbNet_create $block [lindex $token 1]]
    } else {
      dict set nets $key [base_net $token]
    }
  }
  return [dict get $nets $key]
}

# Each new cell starts at the centroid of the old pins on its nets, and of
# the new cells placed so far, in a few rounds. Each net pulls with the same
# weight, shared among its other pins, so that a point-to-point net keeps its
# two cells together. Nets of high fanout, such as scan_en, say nothing about
# where a cell belongs and are left out.
proc pin_xy {pin} {
  set box [[$pin getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {inst x y} {
  set box [$inst getBBox]
  return [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
}

# The pin that carries a flop's output on to the next scan flop or scan_out,
# directly or through hold buffers.
proc scan_link {net depth} {
  foreach pin [sinks $net] {
    if {[[$pin getMTerm] getName] eq "SCD"} {
      return $pin
    }
  }
  foreach port [$net getBTerms] {
    if {[string match scan_out* [$port getName]]} {
      return $port
    }
  }
  if {$depth == 0} {
    return NULL
  }
  foreach pin [sinks $net] {
    set inst [$pin getInst]
    if {![buffer_like $inst]} continue
    set out [[driver_of_inst $inst] getNet]
    if {$out ne "NULL" && [scan_link $out [expr {$depth - 1}]] ne "NULL"} {
      return $pin
    }
  }
  return NULL
}

# A base net of high fanout, such as the core reset, reaches its loads
# through repair buffers. A new pin on it moves to the branch of that tree
# that passes nearest, so that it adds no long wire from the root.
proc branches {net depth} {
  set found [list $net]
  if {$depth == 0} {
    return $found
  }
  foreach pin [sinks $net] {
    set inst [$pin getInst]
    if {![buffer_like $inst]} continue
    set out [[driver_of_inst $inst] getNet]
    if {$out ne "NULL"} {
      lappend found {*}[branches $out [expr {$depth - 1}]]
    }
  }
  return $found
}

proc box_distance {net x y} {
  set box [$net getTermBBox]
  set dx [expr {max(0, [$box xMin] - $x, $x - [$box xMax])}]
  set dy [expr {max(0, [$box yMin] - $y, $y - [$box yMax])}]
  return [expr {$dx + $dy}]
}

# master and place of every cell, and the pins of every net
proc snapshot {} {
  set cells {}
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set pins [$net getName] [lsort [lmap pin [$net getITerms] {list [[$pin getInst] getName] [[$pin getMTerm] getName]}]]
  }
  return [list $cells $pins]
}

# The router keeps the wiring of every net, so each net whose pins changed,
# moved or changed size since the snapshot loses its wire and is routed again.
proc unroute_changed {before} {
  lassign $before cells pins
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set now [lsort [lmap pin [$net getITerms] {list [[$pin getInst] getName] [[$pin getMTerm] getName]}]]
    set changed [expr {![dict exists $pins $name] || [dict get $pins $name] ne $now}]
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      set inst_name [$inst getName]
      if {![dict exists $cells $inst_name] || [dict get $cells $inst_name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        set changed 1
      }
    }
    if {$changed} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr count
    }
  }
  return $count
}

proc drc_count {report} {
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

# What sign-off's frozen check must pass over: the new flops on their clock
# leaves, the start cells that the patch removed and any that it moved.
proc toml_strings {names} {
  return [join [lmap name $names {format {"%s"} [string map {\\ \\\\ \" \\\"} $name]}] ", "]
}

# Every net that the patch names, new or found in the base
proc open_patch_nets {} {
  global eco_cells eco_registers eco_reconnections eco_ports eco_redrives
  foreach entry [concat $eco_cells $eco_registers] {
    foreach {pin token} [lindex $entry end] {
      patch_net $token
    }
  }
  foreach entry [concat $eco_reconnections $eco_ports] {
    patch_net [lindex $entry end]
  }
  foreach entry $eco_redrives {
    patch_net [lindex $entry 0]
  }
}

# Endpoints, nets driven anew and output ports of the patch. Returns the
# nets that lost a pin.
proc connect_endpoints {} {
  global block nets eco_reconnections eco_redrives eco_ports
  set touched {}
  foreach entry $eco_reconnections {
    lassign $entry name pin token
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "endpoint $name is not in the database"
    }
    set iterm [chain_start [$inst findITerm $pin]]
    if {[$iterm getNet] ne "NULL"} {
      lappend touched [$iterm getNet]
    }
    $iterm disconnect
    $iterm connect [patch_net $token]
  }

  # A named net whose function changed keeps its loads, buffers and wiring
  # downstream. Its old driver lets go and the new cell drives it.
  foreach entry $eco_redrives {
    lassign $entry base_token token
    set net [patch_net $base_token]
    set old [driver $net]
    if {$old eq "NULL"} {
      error "net [$net getName] to drive anew has no driver"
    }
    $old disconnect
    set wire [patch_net $token]
    foreach pin [$wire getITerms] {
      $pin disconnect
      $pin connect $net
    }
    odb::dbNet_destroy $wire
    dict set nets [lrange $token 0 1] $net
    lappend touched $net
  }

  # An output port is driven through its output buffer, whose input moves.
  foreach entry $eco_ports {
    lassign $entry name token
    set port [$block findBTerm $name]
    set net [$port getNet]
    set source [driver $net]
    if {$source ne "NULL" && [buffer_like [$source getInst]]} {
      set iterm [chain_start [[$source getInst] findITerm A]]
      lappend touched [$iterm getNet]
      $iterm disconnect
      $iterm connect [patch_net $token]
    } else {
      lappend touched $net
      $port disconnect
      $port connect [patch_net $token]
    }
  }
  return $touched
}

# New pins on a base net of high fanout move to the branch of its buffer
# tree that passes nearest.
proc move_onto_branches {new_names} {
  global nets
  set tapped 0
  dict for {key net} $nets {
    if {[lindex $key 0] ne "N"} continue
    set tree [branches $net 8]
    if {[llength $tree] < 2} continue
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {![$pin isInputSignal] || ![dict exists $new_names [$inst getName]]} continue
      lassign [pin_xy $pin] x y
      set best $net
      set best_distance [box_distance $net $x $y]
      foreach branch $tree {
        set d [box_distance $branch $x $y]
        if {$d < $best_distance} {
          set best $branch
          set best_distance $d
        }
      }
      if {$best ne $net} {
        $pin disconnect
        $pin connect $best
        incr tapped
      }
    }
  }
  return $tapped
}

# The chain list with the new flops in place, where the base has one.
proc write_chain_list {insertions} {
  global build
  set chains_file [file join [file dirname $::env(ECO_BASE_DB)] scan_chains.txt]
  if {[file exists $chains_file]} {
    set input [open $chains_file]
    set output [open $build/scan_chains.txt w]
    set chain -1
    set position_in_chain 0
    foreach line [split [string trim [read $input]] \n] {
      regexp {^(\d+) (\d+) (.*)$} $line -> number index name
      if {$number != $chain} {
        set chain $number
        set position_in_chain 0
      }
      set names [list $name]
      while {[dict exists $insertions [lindex $names end]]} {
        lappend names [dict get $insertions [lindex $names end]]
      }
      foreach name $names {
        puts $output "$chain $position_in_chain $name"
        incr position_in_chain
      }
    }
    close $input
    close $output
  }
}

# The scan flop among the candidates nearest to a point whose chain link a
# new flop can take.
proc link_neighbour {candidates x y} {
  set block [ord::get_db_block]
  set best NULL
  set best_distance 0
  foreach candidate_name $candidates {
    set candidate [$block findInst $candidate_name]
    if {$candidate eq "NULL" || [$candidate findITerm SCD] eq "NULL"} continue
    set q [[$candidate findITerm Q] getNet]
    if {$q eq "NULL"} continue
    set link [scan_link $q 4]
    if {$link eq "NULL"} continue

    # A synchronizer's stages stay together in the chain: no flop goes
    # between a flop and the next one in the chain that it also drives.
    if {[string match *_dbITerm $link]} {
      set next [$link getInst]
      if {[$next findITerm SCD] ne "NULL" && [[$next findITerm D] getNet] eq $q} continue
    }
    set d [distance $candidate $x $y]
    if {$best eq "NULL" || $d < $best_distance} {
      set best $candidate
      set best_distance $d
    }
  }
  return $best
}
