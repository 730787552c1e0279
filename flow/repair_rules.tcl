# Rules of the routed stages' repairs, sourced after flow/common.tcl

# Delay cells are not buffers for slew, capacitance or long wires: the
# resizer took dlymetal6s2s_1 and clkdlybuf4s18_1 as wire buffers, and one on
# the final adder of the blur loop cost it 0.3 ns (trial pool-2). Slew and
# capacitance repair runs without them; hold repair takes them back.
proc delay_cells {} {
  return [get_lib_cells {*/sky130_fd_sc_hd__dlymetal6s* */sky130_fd_sc_hd__clkdlybuf4s* */sky130_fd_sc_hd__dlygate4sd*}]
}

# The blur state registers, where the plan keeps the metal-only reserve at
# the data pins from every start point. Setup repair sees them with the
# reserve and the loss that routing adds as more uncertainty, so that it
# works on their paths beyond zero slack; sign-off's constraints are not
# changed, and the margin is taken off again after the repair.
set state_margin 0.5
proc state_clock_pins {} {
  return [get_pins -of_objects [get_cells u_blur.state_q*] -filter "name == CLK"]
}
proc with_state_margin {script} {
  set pins [state_clock_pins]
  # 0.4 ns is the constraints' setup uncertainty
  set_clock_uncertainty -setup [expr {0.4 + $::state_margin}] $pins
  uplevel 1 $script
  unset_clock_uncertainty -setup $pins
}
