source flow/common.tcl
source flow/repair_rules.tcl
read_stage cts
set ::clock_tree_built 1
read_constraints

set reports $build/reports
file mkdir $reports

proc report_stage {title} {
  puts [format "%s: setup WNS at ss %.3f ns, TNS %.3f ns, hold WNS at ss %.3f ns, at ff %.3f ns" $title \
    [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] \
    [sta::worst_slack -corner slow -min] [sta::worst_slack -corner fast -min]]
}

# conb_1 beside some cells breaks the npc.2 rule
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Capacity held back on each layer, most on met1 and met2, which the cells'
# pins and rails crowd, so that the detailed router finds room there.
set_global_routing_layer_adjustment met1 0.6
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.15

pin_access
global_route -congestion_iterations 50 -verbose -congestion_report_file $reports/route_global_congestion.rpt
estimate_parasitics -global_routing
report_stage "global route"

# slew, capacitance and fanout with the routed wires, with buffers only
set_dont_use [delay_cells]
repair_design
unset_dont_use [delay_cells]
global_route -start_incremental
detailed_placement
global_route -end_incremental -verbose -congestion_report_file $reports/route_global_congestion_design.rpt

# setup and hold at the slow and fast corners
estimate_parasitics -global_routing
with_state_margin {repair_timing -setup -repair_tns 100}
repair_timing -hold -hold_margin 0.05
global_route -start_incremental
detailed_placement
global_route -end_incremental -verbose -congestion_report_file $reports/route_global_congestion_timing.rpt

# Antenna diodes, with a margin for the SRAM inputs, whose gate area is an
# estimate in the run-time LEF.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas

estimate_parasitics -global_routing
report_stage "after repair"

# Detailed routing starts only close to timing. A setup miss of more than
# 0.7 ns at ss needs placement or RTL work first.
if {[sta::worst_slack -corner slow -max] < -0.7} {
  report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3
  write_db $build/route_global.failed.odb
  error "setup at ss is more than 0.7 ns short at global route"
}

write_stage route_global
