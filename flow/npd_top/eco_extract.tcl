# npd_top ECO: the routed database's parasitics for the repair sessions

set threads [ord::thread_count]
source [file dirname [info script]]/load.tcl
set_thread_count $threads
read_db $::env(NPD_TOP_DIR)/5_route.odb

set block [ord::get_db_block]
source [file dirname [info script]]/eco_steps.tcl
extract_to $reports/5_4_eco_routed.spef
