set_thread_count $::env(FLOW_THREADS)
read_db $::env(VIEWS_DB)

# one rule set per corner, as sign-off extracts
define_process_corner -ext_model_index 0 $::env(VIEWS_CORNER)
extract_parasitics -ext_model_file $::env(VIEWS_RULES)
write_spef $::env(VIEWS_DIR)/$::env(FLOW_TOP).$::env(VIEWS_CORNER).spef
