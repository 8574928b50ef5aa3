# npd_top detailed route and antenna check

set threads [ord::thread_count]
source [file dirname [info script]]/load.tcl
set_thread_count $threads
read_db $::env(NPD_TOP_DIR)/5_3_shift_hold.odb

# Detailed route
set reports $::env(NPD_TOP_DIR)/reports
file mkdir $reports
set_routing_layers -signal M2-M7 -clock M4-M7
# The router runs ten rounds (the last counts from 0). On the layout of
# the second whole run it left 14,893, 3,818, 3,102, 1,739, 1,579, 1,529,
# 1,348 and 1,344 violations after rounds 0 to 7, at about 16 minutes for
# each of the first two and 6 for each later one, so further rounds would
# cost more time than they remove. What remains is recorded for sign-off to
# judge.
detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1 -droute_end_iter 9
set violations [detailed_route_num_drvs]
set summary [open $reports/5_route_summary.txt w]
puts $summary "router_violations $violations"
close $summary
puts "router_violations $violations"

# Antennas
# ASAP7's technology LEF has no antenna rules, so the check is run for the
# record and nothing is repaired.
check_antennas -report_file $reports/5_route_antenna.rpt

write_db $::env(NPD_TOP_DIR)/5_route.odb
if {$violations > 0} {
  puts "WARNING: $violations routing violations remain, see $reports/5_route_drc.rpt"
}
