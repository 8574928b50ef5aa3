# npd_lane routed parasitics for the power recovery stage

source flow/npd_lane/settings.tcl
source flow/common/libraries.tcl
set_thread_count $thread_count

read_db $build_dir/5_route.odb

# Extraction drops the router's patches from the database, so it has a
# session of its own, which writes no database.
set report_dir $build_dir/reports
file mkdir $report_dir
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $report_dir/5_5_power_routed.spef
