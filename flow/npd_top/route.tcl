# npd_top detailed route and antenna check

source [file dirname [info script]]/load.tcl
set_thread_count 8
read_db $::env(NPD_TOP_DIR)/5_1_grt.odb

# Detailed route
set reports $::env(NPD_TOP_DIR)/reports
file mkdir $reports
set_routing_layers -signal M2-M7 -clock M4-M7
# The router does not converge on this layout: 33,476, 17,711, 16,370 and
# about 15,400 violations after its first four rounds, at 10 to 25 minutes
# a round. Until the cause is found it stops after rounds 0 and 1 (the last
# round counts from 0), and what remains is recorded for sign-off to judge.
detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1 -droute_end_iter 1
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
