source flow/common.tcl
read_stage route_clean

set reports $build/reports
file mkdir $reports

# fill and supplies
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

# Extraction drops the router's patches, so the database and DEF go first.
write_stage final
write_def $build/final.def

check_antennas -report_file $reports/final_antennas.rpt

extract_corners final
