set dir $::env(VIEWS_DIR)
set top $::env(FLOW_TOP)
set platform $::env(FLOW_HOME)/platforms/sky130hd
set kit_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8

set_thread_count $::env(FLOW_THREADS)

# A view passes when it is there, its read raises no error and prints no
# warning, and the figures taken from it afterwards can be found.
set failures 0
proc read_view {name script figures} {
  if {![file isfile $::dir/$name]} {
    puts "view $name: missing"
    incr ::failures
    return 0
  }
  set messages ""
  set failed [catch {tee -quiet -variable messages [list uplevel #0 $script]} result]
  foreach line [split $messages \n] {
    if {$failed || ![regexp {\[(WARNING|ERROR) [A-Z]+-\d+\]} $line]} continue
    # Fill and tap cells have no timing view and need none.
    if {[regexp {\[WARNING ORD-2011\] LEF master (\S+) has no liberty cell} $line -> master] &&
        [supplies_only $master]} continue
    set failed 1
    set result $line
  }
  if {$failed} {
    regexp -line {\[ERROR [A-Z]+-\d+\].*} $messages result
  } else {
    set failed [catch {uplevel #0 $figures} result]
  }
  if {$failed} {
    puts "view $name: FAILED, $result"
    incr ::failures
    return 0
  }
  puts "view $name: read, $result"
  return 1
}

# Unused SRAM outputs, tie cells and clock tree dummy loads drive no wire.
# Count the unannotated drivers that have a load, and those that have none.
proc unannotated {name} {
  tee -quiet -variable report [list report_parasitic_annotation -name $name -report_unannotated]
  if {![regexp {Found 0 partially unannotated drivers} $report]} {
    error "partially annotated drivers"
  }
  set loaded 0
  set idle 0
  set listed 0
  foreach line [split $report \n] {
    if {[regexp {^Found} $line]} {
      set listed [regexp {^Found \d+ unannotated} $line]
      continue
    }
    if {!$listed || ![regexp {^\s+(\S+)} $line -> name]} continue
    # a port drives the net of its own name
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
      set net [$driver net]
    } else {
      set net [get_nets -quiet $name]
    }
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
        [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
      incr loaded
    } else {
      incr idle
    }
  }
  return [list $loaded $idle]
}

proc supplies_only {name} {
  set master [[ord::get_db] findMaster $name]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 0
    }
  }
  return 1
}

proc read_kit {} {
  read_lef $::platform/lef/sky130_fd_sc_hd.tlef
  read_lef $::platform/lef/sky130_fd_sc_hd_merged.lef
  read_lef $::env(FLOW_BUILD)/kit/$::sram_master.lef
}

proc read_netlist {name} {
  return [read_view $name "read_verilog $::dir/$name\nlink_design $::top" {
    format "%d instances, %d ports" [llength [get_cells *]] [llength [get_ports *]]
  }]
}

switch $::env(VIEWS_CHECK) {
  abstract {
    read_kit
    read_view $top.lef [list read_lef $dir/$top.lef] {
      set master [[ord::get_db] findMaster $top]
      set supplies {}
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
          lappend supplies [$mterm getName]
        }
      }
      if {[llength $supplies] < 2} {
        error "supply pins [list $supplies]"
      }
      format "%s %s, %.2f x %.2f um, %d pins, supplies %s" [$master getType] $top \
        [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] \
        [llength [$master getMTerms]] [join $supplies]
    }
  }
  netlist {
    # each corner's parasitics onto the netlist, at that corner
    read_kit
    define_corners {*}$::env(VIEWS_CORNERS)
    foreach corner $::env(VIEWS_CORNERS) {
      read_liberty -corner $corner $kit_lib/sky130_fd_sc_hd__$corner.lib
      read_liberty -corner $corner $::env(FLOW_BUILD)/kit/$sram_master.lib
    }
    set linked [read_netlist $top.v]
    foreach corner $::env(VIEWS_CORNERS) {
      if {!$linked} {
        puts "view $top.$corner.spef: not read without the netlist"
        incr failures
      } else {
        read_view $top.$corner.spef [list read_spef -name $corner -corner $corner $dir/$top.$corner.spef] {
          lassign [unannotated $corner] loaded idle
          if {$loaded} {
            error "$loaded drivers with loads unannotated"
          }
          format "%d nets, every driver with a load annotated, %d without one" [llength [get_nets *]] $idle
        }
      }
    }
  }
  power {
    read_kit
    read_liberty $kit_lib/sky130_fd_sc_hd__tt_025C_1v80.lib
    read_liberty $::env(FLOW_BUILD)/kit/$sram_master.lib
    read_netlist $top.pg.v
  }
  sdc {
    read_kit
    read_liberty $kit_lib/sky130_fd_sc_hd__tt_025C_1v80.lib
    read_liberty $::env(FLOW_BUILD)/kit/$sram_master.lib
    if {[catch {
      read_verilog $dir/$top.v
      link_design $top
    }]} {
      puts "view $top.$::env(VIEWS_MODE).sdc: not read without the netlist"
      exit 1
    }
    read_view $top.$::env(VIEWS_MODE).sdc [list read_sdc $dir/$top.$::env(VIEWS_MODE).sdc] {
      set clocks {}
      foreach clock [all_clocks] {
        lappend clocks [format "%s %.3f ns" [get_name $clock] [get_property $clock period]]
      }
      format "clocks %s" [join $clocks ", "]
    }
  }
}

if {$failures} {
  exit 1
}
