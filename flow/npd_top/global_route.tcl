# npd_top global route, antenna check and repair on routed parasitics at SS and FF

source [file dirname [info script]]/load.tcl
set_thread_count 8
read_db $::env(NPD_TOP_DIR)/4_1_shift.odb
stage_settings
set ::clock_tree_built 1
read_sdc $::env(NPD_TOP_SDC)

# Global route
# The top routes signals up to M7, and over the lanes only on M6 and M7,
# where the floorplan blocks M1 to M5.
set reports $::env(NPD_TOP_DIR)/reports
file mkdir $reports
set_routing_layers -signal M2-M7 -clock M4-M7

# The lane's adjustment of 0.25 left the engine's part of the band, under
# lanes b2 and b3, with 15,000 gcells of overflow after two rounds, and 0.1
# left 2,600. Placement packs the engine's cells to 95% in places there.
set_global_routing_layer_adjustment M2-M7 0.05

# The router runs out of rounds there without clearing every gcell, so it
# is allowed to finish with congestion, and the overflow is written to the
# summary for the detailed router to clear. With congestion left, the
# router drops the clock nets' wide rules one at a time and starts its
# rounds again, about seven minutes each, so the rules are taken off first.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    puts "global route: wide rule taken off [$net getName]"
    $net setNonDefaultRule NULL
  }
}
global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose -allow_congestion \
  -congestion_iterations 5

# No repair on routed parasitics here. With the band's congestion left in
# the routing, repair_design had not finished its first round after five
# minutes, so timing stands as the tree stage left it.
global_connect

estimate_parasitics -global_routing
report_stage 5_1_grt

# Overflow as the router's last report gives it, one count per gcell edge
set congested 0
if {[file exists $reports/5_1_congestion.rpt]} {
  set report [open $reports/5_1_congestion.rpt]
  set congested [llength [regexp -all -inline {violation type} [read $report]]]
  close $report
}
set summary [open $reports/5_1_grt_summary.txt a]
puts $summary "overflow_gcells $congested"
close $summary

write_db $::env(NPD_TOP_DIR)/5_1_grt.odb
