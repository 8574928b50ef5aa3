# npd_lane detailed route and antenna check

source flow/npd_lane/settings.tcl
set_thread_count $thread_count

read_db $build_dir/5_1_grt.odb

# Detailed route
set report_dir $build_dir/reports
file mkdir $report_dir
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
detailed_route -output_drc $report_dir/5_route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "router_violations $violations"

# Antennas
# ASAP7's technology LEF has no antenna rules, so the check is run for the
# record and nothing is repaired.
check_antennas -report_file $report_dir/5_route_antenna.rpt

write_db $build_dir/5_route.odb

if {$violations > 0} {
    error "$violations routing violations remain, see $report_dir/5_route_drc.rpt"
}
