read_db $::env(FLOW_DB)

source tests/flow/checks.tcl

proc near {value target tolerance} {
  return [expr {abs($value - $target) <= $tolerance}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]

# outline
set aspect [expr {double([$die dx]) / [$die dy]}]
check aspect_ratio [expr {$aspect >= 2.48 && $aspect <= 2.52}] [format "%.4f, die %.1f x %.1f um" $aspect [um [$die dx]] [um [$die dy]]]

# Utilization counts cells, taps and macros over the core. The clock tree and
# hold repair still add about two points after placement.
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100 * $area / ([um [$core dx]] * [um [$core dy]])}]
check utilization [near $utilization 46.0 3.0] [format "%.1f%% (46 planned)" $utilization]

# macros: column by signal, north row R0 and south row MX
set columns {guide key gain offset morph}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[regexp {^u_lb_(\w+)\.u_ram_([ab])\.u_macro$} [$inst getName] -> signal row]} {
    dict set macros $signal $row $inst
  } else {
    check macro_names 0 "[$inst getName] belongs to no line buffer"
  }
}
check macro_count [expr {[dict size $macros] == 5}] "[dict size $macros] columns"

set strip 10.88
set west $core_left
set previous ""
foreach signal $columns {
  set north [dict get $macros $signal a]
  set south [dict get $macros $signal b]
  set north_box [$north getBBox]
  set south_box [$south getBBox]
  check orient_$signal [expr {[$north getOrient] eq "R0" && [$south getOrient] eq "MX"}] "[$north getOrient] over [$south getOrient]"
  check row_$signal [expr {[near [expr {$core_top - [um [$north_box yMax]]}] $strip 1.0] && [near [expr {[um [$south_box yMin]] - $core_bottom}] $strip 1.0]}] \
    [format "%.2f um below the core top, %.2f um above its bottom" [expr {$core_top - [um [$north_box yMax]]}] [expr {[um [$south_box yMin]] - $core_bottom}]]
  check column_$signal [near [um [$north_box xMin]] [um [$south_box xMin]] 0.5] [format "x %.2f and %.2f" [um [$north_box xMin]] [um [$south_box xMin]]]

  set gap [expr {[um [$north_box xMin]] - $west}]
  set planned [expr {$previous eq "" ? 60.0 : ($previous eq "gain" ? 180.0 : 60.0)}]
  check gap_$signal [near $gap $planned 2.0] [format "%.2f um west of it (%g planned)" $gap $planned]
  set west [um [$north_box xMax]]
  set previous $signal
}

# strips without rows, under a placement blockage
foreach {name y0 y1} [list north_strip [expr {$core_top - $strip}] $core_top south_strip $core_bottom [expr {$core_bottom + $strip}]] {
  set rows 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box yMax]] > $y0 + 0.01 && [um [$box yMin]] < $y1 - 0.01} {
      incr rows
    }
  }
  set blocked 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [um [$box xMin]] <= $core_left && [um [$box xMax]] >= $west && [um [$box yMin]] <= $y0 + 0.01 && [um [$box yMax]] >= $y1 - 0.01} {
      set blocked 1
    }
  }
  check $name [expr {$rows == 0 && $blocked}] "$rows rows, blockage [expr {$blocked ? "present" : "missing"}]"
}

# pins by interface side
set gain_box [[dict get $macros gain a] getBBox]
set offset_box [[dict get $macros offset a] getBBox]
set gap_left [um [$gain_box xMax]]
set gap_right [um [$offset_box xMin]]

proc side {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  return inside
}

set sides {
  west  {vin_guide_* vin_key_*}
  east  {mout_* prev_*}
  north {s_axil_* ctl_clk ctl_rst_n}
  south {clk rst_n scan_en test_mode scan_in* scan_out*}
}
set layers {}
set signals 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  incr signals
  set name [$bterm getName]
  set expected ""
  dict for {edge patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $edge
      }
    }
  }
  set actual [side $bterm]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {$actual in {north south}} {
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    if {$x < $gap_left || $x > $gap_right} {
      set actual "$actual outside the control gap"
    }
  }
  dict incr layers [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {$actual ne $expected} {
    dict lappend misplaced $name $actual
  }
}
check pin_sides [expr {![info exists misplaced]}] [expr {[info exists misplaced] ? "misplaced: [lrange $misplaced 0 7]" : "$signals signal pins on their interface sides"}]

# signals on met1 to met4
set tech [ord::get_db_tech]
set top [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set bottom [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
check routing_layers [expr {$bottom eq "met1" && $top eq "met4" && [lsort [dict keys $layers]] in {met2 met3 {met2 met3}}}] "$bottom to $top, pins on [dict keys $layers]"

# supply pins at the met5 straps' west and east ends
set ends 0
set others 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] eq "met5" && ([$box xMin] == [$die xMin] || [$box xMax] == [$die xMax])} {
        incr ends
      } else {
        incr others
      }
    }
  }
}
check supply_pins [expr {$ends > 0 && $others == 0}] "$ends on met5 strap ends, $others elsewhere"

# scan: every flop is a scan flop enabled by scan_en
set plain 0
set scan 0
set loose 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master getType] eq "BLOCK"} continue
  if {[string match *dlclkp* [$master getName]]} continue
  if {[$inst findITerm SCE] eq "NULL"} {
    incr plain
    continue
  }
  incr scan
  set net [[$inst findITerm SCE] getNet]
  if {$net eq "NULL"} {
    incr loose
  }
}
check scan_flops [expr {$plain == 0 && $scan > 0 && $loose == 0}] "$scan scan flops, $plain plain, $loose with a free scan enable"
check scan_ports [expr {[llength [get_ports scan_in*]] == 8 && [llength [get_ports scan_out*]] == 8}] "[llength [get_ports scan_in*]] in, [llength [get_ports scan_out*]] out"

if {$failures} {
  error "$failures floorplan or scan checks failed"
}
