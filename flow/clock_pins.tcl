# Register paths between clk and ctl_clk on a routed stage, at ss and ff
#
# The block's timing models keep only port arcs, so the skew that the chip may
# leave between the clk and ctl_clk pins is read here: the worst setup and hold
# slack of the register paths each way, at both corners, and the skew each way
# that keeps every one of them met. Written to reports/clock_pins.rpt of
# FLOW_BUILD.
#
#   FLOW_BUILD=build/eco openroad -exit flow/clock_pins.tcl

source flow/common.tcl
read_stage final
read_corners final
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_constraints

set reports $build/reports
file mkdir $reports
set corner_names {slow ss fast ff}

# Worst path into a register or macro pin captured by the other clock. Port
# endpoints are the timing models' own arcs and are left out. A pair without
# a single such path stops the report.
proc worst_path {launch capture delay corner} {
  set paths [find_timing_paths -path_delay $delay -corner $corner \
    -from [all_registers -clock $launch -clock_pins] -to [get_clocks $capture] \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set worst {}
  set count 0
  foreach path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    if {[llength [get_ports -quiet $endpoint]]} continue
    incr count
    set slack [sta::time_sta_ui [$path slack]]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] $endpoint $path]
    }
  }
  if {$count == 0} {
    error "no $delay path from $launch registers to $capture registers at the $corner corner"
  }
  return [linsert $worst 3 $count]
}

set file [open $reports/clock_pins.rpt w]
puts $file "register paths between clk and ctl_clk, func mode, propagated clocks, uncertainty 0.4 ns setup and 0.05 ns hold included"
puts $file [format "%-18s %-6s %-6s %9s %9s  %-40s %s" "launch -> capture" check corner "slack ns" endpoints startpoint endpoint]

set worst_of [dict create]
foreach {launch capture} {clk ctl_clk ctl_clk clk} {
  foreach {delay check} {max setup min hold} {
    foreach {corner corner_name} $corner_names {
      lassign [worst_path $launch $capture $delay $corner] slack startpoint endpoint count path
      puts $file [format "%-18s %-6s %-6s %9.4f %9d  %-40s %s" "$launch -> $capture" $check $corner_name $slack $count $startpoint $endpoint]
      set key "$launch $capture $check"
      if {![dict exists $worst_of $key] || $slack < [dict get $worst_of $key]} {
        dict set worst_of $key $slack
      }
    }
  }
}

# A ctl_clk pin later than clk by d adds d to the clk -> ctl_clk setup slack
# and to the ctl_clk -> clk hold slack, and takes d from the other two.
set late [expr {min([dict get $worst_of "clk ctl_clk hold"], [dict get $worst_of "ctl_clk clk setup"])}]
set early [expr {min([dict get $worst_of "ctl_clk clk hold"], [dict get $worst_of "clk ctl_clk setup"])}]
puts $file [format "ctl_clk pin later than clk pin by up to %.3f ns (clk -> ctl_clk hold, ctl_clk -> clk setup)" $late]
puts $file [format "ctl_clk pin earlier than clk pin by up to %.3f ns (ctl_clk -> clk hold, clk -> ctl_clk setup)" $early]
close $file

# the worst hold path each way at ff, in full
close [open $reports/clock_pins_paths.rpt w]
foreach {launch capture} {clk ctl_clk ctl_clk clk} {
  report_checks -path_delay min -corner fast -from [all_registers -clock $launch -clock_pins] -to [all_registers -clock $capture -data_pins] \
    -format full_clock_expanded -digits 4 >> $reports/clock_pins_paths.rpt
}
