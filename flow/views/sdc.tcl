source flow/common.tcl
set dir $::env(VIEWS_DIR)
set top $::env(FLOW_TOP)
set mode $::env(VIEWS_MODE)

read_db $::env(VIEWS_DB)

# Port budgets count from the register nearest the mean clock arrival at ss
# and ff, on the parasitics of the views.
read_spef -corner slow $dir/$top.ss_100C_1v60.spef
read_spef -corner fast $dir/$top.ff_n40C_1v95.spef
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_constraints

write_sdc -no_timestamp $dir/$top.$mode.sdc
