# the routed database extracted as the sign-off extracts, in a session of its own: the extraction
# drops the router's patches from the database, so the ECO sessions read only its SPEF
set_thread_count $::env(THREADS)
read_db $::env(INPUT)
source $::env(FLOW_DIR)/corner_parasitics.tcl
write_corner_parasitics $::env(BUILD_DIR)/eco_start_
