# npd_lane port buffers, clock tree and repair at SS and FF

source flow/npd_lane/settings.tcl
source flow/common/libraries.tcl
source flow/common/checks.tcl
set_thread_count $thread_count

read_db $build_dir/3_place.odb
define_corners slow fast
source $platform_dir/liberty_suppressions.tcl
foreach corner {slow fast} {
    foreach file [liberty_files $corner $vts] {
        read_liberty -corner $corner $file
    }
}
read_sdc_strict $func_sdc

# Parasitic estimates
# The platform's clock wire is 51 ohm/um. The tree runs on M4 and M5, so it
# is estimated with M5's 19 ohm/um.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
estimate_parasitics -placement

# Port buffers
# buffer_ports leaves scan_en alone because it is under case analysis, so it
# gets its own buffer. The case is lifted for one repair_design, which then
# builds the tree to the 1,985 scan enables.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICG*}
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
set scan_enable [get_ports scan_en]
set port_box [[[ord::get_db_block] findBTerm scan_en] getBBox]
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_L -buffer_name scan_en_port_buffer \
    -location [list [ord::dbu_to_microns [$port_box xCenter]] [ord::dbu_to_microns [$port_box yCenter]]]
unset_case_analysis $scan_enable
repair_design
set_case_analysis 0 $scan_enable
detailed_placement

# Clock tree
# The tree builder finds no layout for its balancing load (CTS-0118) with two
# corners loaded, so the sinks are balanced without one.
# It builds a tree below each local gate and feeds the gates as macros from
# the root, so a gated flop sees the gate's feed, the gate and its own tree.
# The five gates lie within 35 um and go in one macro cluster, and every tree
# takes leaf clusters of up to 20 flops within 50 um, which release 1.1's
# ungated tree had chosen for itself. With its own choice of ten flops the
# shadow set's tree took a level more, and the lane's latest flop came
# 13 ps later at SS.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -dont_use_dummy_load \
    -macro_clustering_size 5 -sink_clustering_size 20 -sink_clustering_max_diameter 50
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# Port budgets from the built tree
# The SDC measures every port delay from the mean clock arrival, so it is
# read again once the tree exists, before any repair sees the ports.
set ::clock_tree_built 1
read_sdc_strict $func_sdc
estimate_parasitics -placement

# Repair at both corners
# Hold keeps 10 ps beyond the SDC's uncertainty, because a lane inside the
# top reads 4 to 6 ps less hold than alone.
repair_design
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 10
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies
check_constrained

# Tree and timing reports
set report_dir $build_dir/reports
file mkdir $report_dir
estimate_parasitics -placement
foreach corner {slow fast} {
    report_clock_skew -corner $corner -digits 1 > $report_dir/4_cts_skew_$corner.rpt
    report_clock_latency -scenes $corner -digits 1 > $report_dir/4_cts_latency_$corner.rpt
    report_checks -corner $corner -path_delay max -group_path_count 5 \
        -format full_clock_expanded -digits 1 > $report_dir/4_cts_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 5 \
        -format full_clock_expanded -digits 1 > $report_dir/4_cts_hold_$corner.rpt
}

set summary [open $report_dir/4_cts_summary.txt w]
foreach corner {slow fast} {
    foreach {kind delay} {setup -max hold -min} {
        puts $summary [format "%s_wns_%s_ps %.1f" $kind $corner [sta::worst_slack -corner $corner $delay]]
    }
    puts $summary [format "setup_tns_%s_ps %.1f" $corner [sta::total_negative_slack -corner $corner -max]]
}
close $summary
puts [exec cat $report_dir/4_cts_summary.txt]
report_design_area

write_db $build_dir/4_cts.odb
