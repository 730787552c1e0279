# Timing estimate of the loop's snap netlist (eco/snap_spares.v) at ss, alone:
# its inputs arrive when the base's nets do in run full-17 (typed in from
# that run's final database at ss, the latest of rise and fall, on the worst
# path into each net), every net carries 6 fF of wire (about 30 um), the
# cells take the 5% late derate, and each output is required when the base's
# inverter output was, 16.06 ns (the data pin's 16.14 ns less the data gate).
# The slack is the estimate at the state registers' data pins; load that the
# snap adds to the base's nets, and the routed wires, are not in it.
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_verilog eco/snap_spares.v
link_design kmr_snap_spares
create_clock -name v -period 13.333
set_load 0.006 [get_nets *]
set_timing_derate -late 1.05 -cell_delay
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 [all_inputs]

# bits 18:8 of the carry-save pair and of the final adder, in ns
set sum   {10.351 10.937 10.205 10.764 10.245 10.283 9.582 8.762 8.642 8.153 7.769}
set carry {11.052 10.305 10.889 10.189 10.407 10.373 10.195 9.410 8.767 8.559 8.013}
set total {13.789 14.019 13.999 14.207 14.029 14.294 14.271 14.393 14.434 14.722 14.486}
for {set k 0} {$k < 11} {incr k} {
  set_input_delay [lindex $sum $k] -clock v [get_ports "sum\[$k\]"]
  set_input_delay [lindex $carry $k] -clock v [get_ports "carry\[$k\]"]
  set_input_delay [lindex $total $k] -clock v [get_ports "total\[$k\]"]
}
set_input_delay 12.986 -clock v [get_ports c8_n]
set_input_delay 0 -clock v [get_ports field*]
set_output_delay [expr {13.333 - 16.06}] -clock v [all_outputs]
set_load 0.004 [all_outputs]

report_checks -path_delay max -format full -fields {fanout cap} -digits 3
report_checks -path_delay max -through [get_pins sel_high/X] -format end
report_checks -path_delay max -through [get_pins sel_nsl_0/X] -format end
report_checks -path_delay max -from [get_ports "total\[10\]"] -format end
report_checks -path_delay max -from [get_ports c8_n] -format end
check_setup -verbose -unconstrained_endpoints
puts [format "snap estimate: worst slack at ss %.3f ns over %d endpoints" [sta::worst_slack -max] [llength [all_outputs]]]
