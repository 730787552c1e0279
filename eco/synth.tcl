# Synthesis of the clip-snap revision: the base's script as it is, with the
# snap's own modules mapped for drive as well as delay.
#
# The base script maps each module of FLOW_ABC_FAST first, by a call to abc
# that ends with the module's selection. This abc, defined ahead of the
# script's 'yosys -import' (which leaves an existing command alone), adds to
# those calls only the cell kinds listed in ECO_WEAK_CELLS, whose largest size
# misses the transition limit into the reference load at ss, and the
# module's output load from ECO_ABC_LOAD (module:pF). The snap's two outputs
# each select all ten bits of the clamp, so ABC sizes their drivers for that
# load. Every other module maps exactly as in the base.
set ::weak_cells {}
set channel [open $::env(ECO_WEAK_CELLS)]
foreach line [split [read $channel] \n] {
  if {[string trim $line] ne ""} {
    lappend ::weak_cells [string trim $line]
  }
}
close $channel
if {![llength $::weak_cells]} {
  error "$::env(ECO_WEAK_CELLS) lists no cells"
}

proc abc {args} {
  set selection [lindex $args end]
  if {![regexp {^(\w+)\$\*$} $selection -> module]} {
    return [yosys abc {*}$args]
  }
  set extra {}
  foreach cell $::weak_cells {
    lappend extra -dont_use $cell
  }
  foreach entry $::env(ECO_ABC_LOAD) {
    lassign [split $entry :] name load
    if {$name ne $module} continue
    set constraints $::env(FLOW_BUILD)/abc.$module.constr
    set file [open $constraints w]
    puts $file "set_driving_cell sky130_fd_sc_hd__buf_2"
    puts $file "set_load $load"
    close $file
    set position [lsearch -exact $args -constr]
    if {$position < 0} {
      error "abc call for $module has no -constr"
    }
    set args [lreplace $args [expr {$position + 1}] [expr {$position + 1}] $constraints]
  }
  puts "clip-snap mapping of $module: [llength $::weak_cells] weak cells left out"
  return [yosys abc {*}[linsert $args end-1 {*}$extra]]
}

source flow/synth.tcl
