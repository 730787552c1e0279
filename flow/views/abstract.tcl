set_thread_count $::env(FLOW_THREADS)
read_db $::env(VIEWS_DB)

# Every used layer is blocked over the whole block, so that the abstract stays
# small. The supply pins are the met5 strap ends on the west and east edges.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(FLOW_TOP).lef
