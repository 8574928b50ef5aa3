# npd_lane global route, with the routed estimate of timing at SS and FF

source flow/npd_lane/settings.tcl
source flow/common/libraries.tcl
source flow/common/checks.tcl
set_thread_count $thread_count

read_db $build_dir/4_cts.odb
define_corners slow fast
source $platform_dir/liberty_suppressions.tcl
foreach corner {slow fast} {
    foreach file [liberty_files $corner $vts] {
        read_liberty -corner $corner $file
    }
}
set ::clock_tree_built 1
read_sdc_strict $func_sdc
source $platform_dir/setRC.tcl

# Global route
# A congested gcell stops the router here, so overflow never reaches
# detailed routing.
set report_dir $build_dir/reports
file mkdir $report_dir
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -congestion_report_file $report_dir/5_1_congestion.rpt -verbose

# Repair on routed parasitics
# The reset fan-out reads about 80 ps slower on the routed layers than at
# placement, so setup and hold are repaired once more here, and only the
# nets that moved are rerouted.
estimate_parasitics -global_routing
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICG*}
global_route -start_incremental
repair_design
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_repair.rpt
global_connect
check_placement -verbose

# Routed timing at both corners
estimate_parasitics -global_routing
check_constrained
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 5 \
        -format full_clock_expanded -digits 1 > $report_dir/5_1_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 5 \
        -format full_clock_expanded -digits 1 > $report_dir/5_1_hold_$corner.rpt
}

set summary [open $report_dir/5_1_summary.txt w]
foreach corner {slow fast} {
    foreach {kind delay} {setup -max hold -min} {
        puts $summary [format "%s_wns_%s_ps %.1f" $kind $corner [sta::worst_slack -corner $corner $delay]]
    }
    puts $summary [format "setup_tns_%s_ps %.1f" $corner [sta::total_negative_slack -corner $corner -max]]
}
close $summary
puts [exec cat $report_dir/5_1_summary.txt]

write_db $build_dir/5_1_grt.odb
