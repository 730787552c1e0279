set dir $::env(VIEWS_DIR)
set top $::env(FLOW_TOP)
set kit_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8

# The netlist gives the ports that each model must have. It is linked before
# the models are read, so that its top is not taken for the model's cell.
read_liberty $kit_lib/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty $::env(FLOW_BUILD)/kit/$sram_master.lib
if {[catch {
  read_verilog $dir/$top.v
  link_design $top
}]} {
  foreach corner $::env(VIEWS_CORNERS) {
    puts "view $top.$corner.lib: not read without the netlist"
  }
  exit 1
}

# ports that an arc starts or ends on, and clocks with an insertion delay
proc model_figures {library} {
  set models [sta::find_liberty $library]
  if {$models eq "NULL"} {
    error "no library $library"
  }
  set cell [$models find_liberty_cell $::top]
  if {$cell eq "NULL"} {
    error "no cell $::top in $library"
  }
  set missing {}
  foreach port [get_ports *] {
    if {[$cell find_liberty_port [get_name $port]] eq "NULL"} {
      lappend missing [get_name $port]
    }
  }
  if {[llength $missing]} {
    error "no pin for [llength $missing] ports, among them [lrange $missing 0 4]"
  }

  set timed {}
  set inserted {}
  set arcs 0
  foreach arc_set [$cell timing_arc_sets] {
    set from [$arc_set from]
    set to [[$arc_set to] name]
    if {$from ne "NULL"} {
      dict set timed [$from name] 1
    }
    dict set timed $to 1
    if {[string match "*clock tree path" [$arc_set role]]} {
      dict set inserted $to 1
    }
    incr arcs
  }
  foreach clock {clk ctl_clk} {
    if {![dict exists $inserted $clock]} {
      error "no insertion delay on $clock"
    }
  }
  return [list $arcs [lsort [dict keys $timed]]]
}

# Every corner of a mode must time the same ports. One session reads one
# mode: the reader checks each library against the first one read with the
# same cell, which holds between corners of a mode, while the modes time
# different arcs (the func model's hold check on prev_tlast, for one, is
# not in the shift model).
set failures 0
set mode $::env(VIEWS_MODE)
set prefix [expr {$mode eq "func" ? "" : "$mode."}]
set first {}
foreach corner $::env(VIEWS_CORNERS) {
  set name $top.$prefix$corner.lib
  set library [expr {$mode eq "func" ? "${top}_$corner" : "${top}_${mode}_$corner"}]
  if {![file isfile $dir/$name]} {
    puts "view $name: missing"
    incr failures
    continue
  }
  sta::redirect_string_begin
  set failed [catch {read_liberty $dir/$name} result]
  set messages [sta::redirect_string_end]
  if {!$failed && [regexp -line {^(Warning|Error).*} $messages result]} {
    set failed 1
  }
  if {!$failed} {
    set failed [catch {model_figures $library} result]
  }
  if {!$failed} {
    lassign $result arcs timed
    if {$first eq ""} {
      set first $timed
    }
    if {$timed ne $first} {
      set failed 1
      set result "times other ports than $top.$prefix[lindex $::env(VIEWS_CORNERS) 0].lib"
    }
  }
  if {$failed} {
    puts "view $name: FAILED, $result"
    incr failures
    continue
  }
  puts "view $name: read, $arcs arcs, [llength $timed] of [llength [get_ports *]] ports timed, clk and ctl_clk with insertion delay"
}

if {$failures} {
  exit 1
}
