read_db $::env(FLOW_DB)

source tests/flow/checks.tcl

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# The plan's pool: kinds, and each island's count of each kind
set kinds {
  inv_1 inv_2 nand2_1 nand2_2 nor2_1 nor2_2 a21oi_1 a21oi_2 o21ai_1 o21ai_2
  a22oi_1 o22ai_1 xor2_1 xnor2_1 mux2_1 buf_2 buf_4 dlygate4sd3_1 diode_2 sdfxtp_1
}
set generic {4 2 4 2 4 2 2 2 2 2 2 2 2 2 2 2 2 2 2 4}
set plan [dict create \
  blur     {60 34 60 34 48 26 40 20 28 14 6 6 8 6 4 12 12 6 10 4} \
  csr      {8 4 6 4 6 4 10 4 12 4 2 4 2 2 2 4 4 4 4 16} \
  shadow   {4 2 4 2 10 6 4 2 6 2 2 2 2 2 2 4 4 4 4 8} \
  output   $generic \
  slice_0  $generic \
  slice_1  $generic \
  slice_2  $generic \
  slice_3  $generic \
  slice_4  $generic \
  slice_5  $generic]

# The clip snap's need of each function in the units that it changes, mapped
# cell by cell to the spare kinds, and the cells that place each island
set need [dict create \
  blur   {a21oi 30 a22oi 2 inv 47 nand2 47 nor2 37 o21ai 21 o22ai 2 xor2 3} \
  csr    {a21oi 7 inv 6 nand2 4 nor2 5 o21ai 8 o22ai 2 sdfxtp 5} \
  shadow {nor2 8 o21ai 4 sdfxtp 4}]
set anchors [dict create \
  blur   {u_blur.state_q* u_blur.u_clamp.* u_blur.u_adder.*} \
  csr    {u_csr.*} \
  shadow {u_shadow.*} \
  output {u_stream_out.*}]
set clock_of [dict create csr ctl_clk]

# reach of an island from the cells that it serves, in um
set reach 150.0

# spares by island and kind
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
  if {![regexp {^spare_(.+)_(\w+?_\d+|dlygate4sd3_1)_\d+$} $name -> island named_kind] || $named_kind ne $kind} {
    lappend strangers $name
    continue
  }
  set members {}
  if {[dict exists $found $island $kind]} {
    set members [dict get $found $island $kind]
  }
  dict set found $island $kind [lappend members $inst]
  lappend spares $inst
}

# kinds and counts
set wrong_kind {}
dict for {island members} $found {
  if {![dict exists $plan $island]} {
    lappend wrong_kind "$island (no such island)"
    continue
  }
}
foreach inst $spares {
  set kind [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]]
  if {$kind ni $kinds} {
    lappend wrong_kind [$inst getName]
  }
}
check pool_kinds [expr {![llength $wrong_kind] && ![llength $strangers]}] \
  "[llength $spares] spares and [llength $ties] ties; not of a planned kind: [concat $wrong_kind $strangers]"

set miscounted {}
dict for {island counts} $plan {
  foreach kind $kinds count $counts {
    set have 0
    if {[dict exists $found $island $kind]} {
      set have [llength [dict get $found $island $kind]]
    }
    if {$have != $count} {
      lappend miscounted "$island $kind $have of $count"
    }
  }
}
check pool_counts [expr {![llength $miscounted]}] "[dict size $plan] islands; off the plan: $miscounted"

# islands: each one compact, and those placed by unit lie at their cells
set spread {}
set centres [dict create]
dict for {island by_kind} $found {
  set points {}
  dict for {kind members} $by_kind {
    foreach inst $members {
      lappend points [centre_of $inst]
    }
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  dict set centres $island [list $x $y]
  foreach point $points {
    lassign $point px py
    if {abs($px - $x) + abs($py - $y) > $reach} {
      lappend spread $island
      break
    }
  }
}
check pool_islands_compact [expr {![llength $spread]}] "every spare within $reach um of its island's centre; not: $spread"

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
check pool_islands_placed [expr {![llength $far]}] "unit islands at the centroid of their unit's cells; off: $far"

# twice the snap's need of each kind within reach of the cells it changes
set short {}
dict for {island wants} $need {
  lassign [dict get $anchor_centres $island] x y
  dict for {kind count} $wants {
    set within 0
    foreach inst $spares {
      if {[regsub {_\d+$} [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]] {}] ne $kind} continue
      lassign [centre_of $inst] px py
      if {abs($px - $x) + abs($py - $y) <= $reach} {
        incr within
      }
    }
    if {$within < 2 * $count} {
      lappend short "$island $kind $within for $count"
    }
  }
}
check pool_reach [expr {![llength $short]}] "twice the snap's need of each function within $reach um of its cells; short: $short"

# tie-off: inputs on a pool tie, outputs open, flop clocks on their clock
set loose {}
foreach inst $spares {
  set island [lindex [regexp -inline {^spare_(.+)_(\w+?_\d+|dlygate4sd3_1)_\d+$} [$inst getName]] 1]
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
      if {[dict exists $clock_of $island]} {
        set clock [dict get $clock_of $island]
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
