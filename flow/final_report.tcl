source flow/common.tcl
read_stage final

set reports $build/reports
file mkdir $reports

# parasitics that finish.tcl extracted
read_corners final

# Each mode is timed in a session of its own, as sign-off times it. The
# flow's own mode leaves scan_en free and so times the scan ports at the
# functional clock with their 10 ns shift budgets, which sign-off never does
# (run full-13 read -0.019 ns on scan_in[0] that way).
set mode func
if {[info exists ::env(REPORT_MODE)]} {
  set mode $::env(REPORT_MODE)
}
set ::env(SIGNOFF_MODE) $mode
set suffix [expr {$mode eq "func" ? "" : ".$mode"}]

# The constraints count port budgets from the mean register arrival, which
# needs the wires, so they follow the parasitics.
set ::clock_tree_built 1
read_constraints

# The blur recursion runs from its state register back to itself.
set loop_registers [get_cells u_blur.state_q*]
report_checks -path_delay max -corner slow -from $loop_registers -to $loop_registers \
  -fields {slew cap fanout} -digits 3 > $reports/final_blur_loop${suffix}.rpt
set loop_path [lindex [find_timing_paths -path_delay max -corner slow -from $loop_registers -to $loop_registers] 0]
set loop_slack [sta::time_sta_ui [$loop_path slack]]
# The state registers from every start point, where the plan keeps the
# metal-only reserve: the weight register's paths through the product end
# in the same cells after the final adder as the loop's.
set state_path [lindex [find_timing_paths -path_delay max -corner slow -to [get_pins -of_objects $loop_registers -filter "direction == input"]] 0]
set state_slack [sta::time_sta_ui [$state_path slack]]
set state_start [get_full_name [get_property $state_path startpoint]]

report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/final_setup${suffix}.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -format end >> $reports/final_setup${suffix}.rpt
report_checks -path_delay min -corner slow -group_path_count 10 -digits 3 > $reports/final_hold_slow${suffix}.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 > $reports/final_hold_fast${suffix}.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical${suffix}.rpt

# Insertion delay and skew over every register and SRAM clock pin at both
# corners. Sign-off's clock figures count the registers of one level only.
set clock_lines {}
dict for {clock pins} [::clock_arrival::latencies] {
  foreach corner {slow fast} {
    set times {}
    foreach corners [dict values $pins] {
      lappend times [expr {[dict get $corners $corner] * 1e9}]
    }
    set times [lsort -real $times]
    lappend clock_lines [format "%-8s insertion at %s  %.3f to %.3f ns, skew %.3f ns over %d clock pins" \
      $clock [dict get {slow ss fast ff} $corner] [lindex $times 0] [lindex $times end] \
      [expr {[lindex $times end] - [lindex $times 0]}] [llength $times]]
  }
}

# utilization: standard cells, taps and SRAMs over the core, fill left out
proc um2 {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set areas [dict create cells 0.0 taps 0.0 macros 0.0]
set spare_area 0.0
set spare_count 0
set spare_used 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + [um2 $master]}]
    incr spare_count
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [llength [[$pin getNet] getITerms]] > 1} {
        incr spare_used
      }
    }
  }
  if {[$master isBlock]} {
    dict set areas macros [expr {[dict get $areas macros] + [um2 $master]}]
  } elseif {[string match *tapvpwrvgnd* $name]} {
    dict set areas taps [expr {[dict get $areas taps] + [um2 $master]}]
  } elseif {![string match *__fill_* $name]} {
    dict set areas cells [expr {[dict get $areas cells] + [um2 $master]}]
  }
}
set used [tcl::mathop::+ {*}[dict values $areas]]

# clock network cells by master: tree buffers, delay cells and clock gates
set clock_cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sky130_fd_sc_hd__(clkbuf_\d+|clkdlybuf\w+|sdlclkp_\d+)$} $master -> short]} {
    dict incr clock_cells $short
  }
}

# worst hold path at ff, over every path group
tee -quiet -variable hold_text "report_checks -path_delay min -corner fast -digits 4"
set hold_line ""
set hold_worst ""
foreach block [lrange [split [regsub -all {(^|\n)Startpoint: } $hold_text "\x01"] "\x01"] 1 end] {
  if {![regexp {^(\S+).*?\nEndpoint: (\S+).*?\n\s*(-?[0-9.]+)\s+slack \(} $block -> hold_start hold_end hold_slack]} continue
  if {$hold_worst eq "" || $hold_slack < $hold_worst} {
    set hold_worst $hold_slack
    set hold_line [format "worst hold at ff  %8.3f ns  %s to %s" $hold_slack $hold_start $hold_end]
  }
}
if {$hold_line eq ""} {
  error "no hold path found in the timing report"
}

set worst_lines {}
foreach path [worst_setup_paths 3] {
  lassign $path start end slack launch capture
  set line [format "worst setup at ss %8.3f ns  %s to %s" $slack $start $end]
  if {$launch ne "" && $capture ne ""} {
    append line [format ", launch clock %.3f ns, capture clock %.3f ns (%+.3f ns)" $launch $capture [expr {$launch - $capture}]]
  }
  lappend worst_lines $line
}

set file [open $reports/final_summary${suffix}.rpt w]
puts $file "mode                   $mode"
puts $file [format "setup WNS at ss        %8.3f ns" [sta::worst_slack -corner slow -max]]
puts $file [format "setup TNS at ss        %8.3f ns" [sta::total_negative_slack -corner slow -max]]
puts $file [format "setup WNS at ff        %8.3f ns" [sta::worst_slack -corner fast -max]]
puts $file [format "hold WNS at ss         %8.3f ns" [sta::worst_slack -corner slow -min]]
puts $file [format "hold WNS at ff         %8.3f ns" [sta::worst_slack -corner fast -min]]
puts $file [format "hold TNS at ff         %8.3f ns" [sta::total_negative_slack -corner fast -min]]
puts $file [format "blur loop slack at ss  %8.3f ns (%d registers)" $loop_slack [llength $loop_registers]]
puts $file [format "blur state slack at ss %8.3f ns (every start point, worst from %s)" $state_slack $state_start]
puts $file [format "clk mean arrival       %8.3f ns at ss, %.3f ns at ff" [mean_clock_arrival clk slow] [mean_clock_arrival clk fast]]
puts $file [format "ctl_clk mean arrival   %8.3f ns at ss, %.3f ns at ff" [mean_clock_arrival ctl_clk slow] [mean_clock_arrival ctl_clk fast]]
puts $file [format "antenna violations     %8d nets" [check_antennas]]
foreach line $worst_lines {
  puts $file $line
}
foreach line $clock_lines {
  puts $file $line
}
puts $file [format "standard cells %.0f um2, taps %.0f um2, SRAMs %.0f um2, core %.0f um2" \
  [dict get $areas cells] [dict get $areas taps] [dict get $areas macros] $core_area]
puts $file [format "utilization            %8.1f %%" [expr {100 * $used / $core_area}]]
puts $file [format "spare pool             %d cells, %.0f um2, %d driving a load; utilization without it %.2f %%, with it %.2f %%" \
  $spare_count $spare_area $spare_used [expr {100 * ($used - $spare_area) / $core_area}] [expr {100 * $used / $core_area}]]
puts $file $hold_line
puts $file "clock network cells    [lsort -stride 2 $clock_cells]"
lassign [clock_tree_cells] tree_counts tree_gates
puts $file "clock tree cells       [tcl::mathop::+ {*}[dict values $tree_counts]]: [lsort -stride 2 $tree_counts]"
puts $file "clock gates            [tcl::mathop::+ {*}[dict values $tree_gates]]: [lsort -stride 2 $tree_gates]"
close $file
puts [exec cat $reports/final_summary${suffix}.rpt]
