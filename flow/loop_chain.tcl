# The blur loop's chain after the final adder, cell by cell, on a routed and
# extracted stage: the worst setup path at ss through the final adder
# (u_blur.u_adder) into the state registers, from the adder's last pin on
# it to the register's data pin. For each hop: the cell, its drive, the net it
# drives, that net's pins, routed wire and half-perimeter, the hop's delay
# (wire and cell, from the previous cell's output to this cell's output)
# and the arrival. Written to reports/loop_chain.rpt of FLOW_BUILD, with the
# path itself in reports/loop_chain_path.rpt.
#
#   FLOW_BUILD=build/meco openroad -exit flow/loop_chain.tcl

source flow/common.tcl
source flow/eco_common.tcl
read_stage final
read_corners final
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]

# routed length of a net's wire, in um
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set total 0
  set previous {}
  while 1 {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [$decoder getPoint]
      if {[llength $previous]} {
        incr total [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
      }
      set previous [lrange $point 0 1]
    } elseif {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
              || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set previous {}
    }
  }
  return [ord::dbu_to_microns $total]
}

set loop_registers [get_cells u_blur.state_q*]
set state_pins [get_pins -of_objects $loop_registers -filter "direction == input"]
set adder_outputs [get_pins -of_objects [get_cells u_blur.u_adder.*] -filter "direction == output"]
report_checks -path_delay max -corner slow -through $adder_outputs -to $state_pins \
  -fields {slew cap fanout input_pin} -digits 3 -format full > $build/reports/loop_chain_path.rpt
set channel [open $build/reports/loop_chain_path.rpt]
set text [read $channel]
close $channel

# pin lines: [fanout] [cap] slew delay time edge pin (cell)
set hops {}
set adder_index -1
set started 0
foreach line [split $text \n] {
  if {[regexp {^\s*Startpoint:\s*(\S+)} $line -> startpoint]} continue
  if {[regexp {^\s*Endpoint:\s*(\S+)} $line -> endpoint]} continue
  if {[regexp {^\s*data arrival time} $line]} break
  if {[regexp {^\s*(?:[0-9]+\s+)?(?:[0-9.]+\s+)?([0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)\s*$} $line -> slew delay time pin cell]} {
    lappend hops [list $pin $cell $slew $delay $time]
    if {[string match u_blur.u_adder.* $pin]} {
      set adder_index [expr {[llength $hops] - 1}]
    }
  }
}
if {$adder_index < 0} {
  error "the worst path into the state registers does not pass the final adder"
}

set file [open $build/reports/loop_chain.rpt w]
puts $file "worst path at ss through the final adder into the state registers: $startpoint to $endpoint"
puts $file [format "%-44s %-28s %-30s %4s %8s %6s %7s %8s" cell master "output net" pins "wire um" "hpwl" "hop ns" "arrival"]
set previous_time ""
set count 0
set wire_total 0.0
for {set i $adder_index} {$i < [llength $hops]} {incr i} {
  lassign [lindex $hops $i] pin cell slew delay time
  set cut [string last / $pin]
  set name [string range $pin 0 [expr {$cut - 1}]]
  set term_name [string range $pin [expr {$cut + 1}] end]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "no instance for $pin"
  }
  set term [$inst findITerm $term_name]
  # only output pins and the endpoint's data pin make a hop
  if {[$term isInputSignal] && $i != [llength $hops] - 1} continue
  if {[$term isInputSignal]} {
    puts $file [format "%-44s %-28s %-30s %4s %8s %6s %7.3f %8.3f" $pin $cell - - - - [expr {$time - $previous_time}] $time]
    break
  }
  set net [$term getNet]
  set box [$net getTermBBox]
  set length [wire_length $net]
  set wire_total [expr {$wire_total + $length}]
  set hop [expr {$previous_time eq "" ? 0.0 : $time - $previous_time}]
  puts $file [format "%-44s %-28s %-30s %4d %8.1f %6.1f %7.3f %8.3f" $name $cell [$net getName] \
    [llength [$net getITerms]] $length [expr {([$box dx] + [$box dy]) / double([$db getDbuPerMicron])}] $hop $time]
  set previous_time $time
  if {$i != $adder_index} {
    incr count
  }
}
puts $file [format "cells after the final adder %d, routed wire %.1f um" $count $wire_total]
set path [lindex [find_timing_paths -path_delay max -corner slow -through $adder_outputs -to $state_pins] 0]
puts $file [format "slack at ss %.3f ns" [sta::time_sta_ui [$path slack]]]
close $file
puts [read [open $build/reports/loop_chain.rpt]]
