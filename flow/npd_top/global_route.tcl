# npd_top global route, antenna check and repair on routed parasitics at SS and FF

set threads [ord::thread_count]
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/trunk_routes.tcl
set_thread_count $threads
read_db $::env(NPD_TOP_DIR)/4_2_balance.odb
stage_settings
set ::clock_tree_built 1
read_sdc $::env(NPD_TOP_SDC)

# Global route
# The top routes signals up to M7, and over the lanes only on M6 and M7,
# where the floorplan blocks M1 to M5. The engine trunks run on M6 and M7.
set reports $::env(NPD_TOP_DIR)/reports
file mkdir $reports
set_routing_layers -signal M2-M7 -clock M4-M7

# The kit flow's adjustment of 0.25, as in the lane. A lower value hid the
# engine's crowded rows from the global router, and detailed routing
# then stalled there.
set_global_routing_layer_adjustment M2-M7 0.25

route_with_trunks -congestion_report_file $reports/5_1_congestion.rpt -verbose -allow_congestion \
  -congestion_iterations 5

global_connect

# Hold repair
# Functional hold at FF is repaired on the routed estimates, both corners
# loaded, with a margin for the difference from extracted parasitics. A
# margin of 30 ps took 9,298 endpoints into the repair, against 1,341 at
# 15 ps in the build of 559d0a1, so the margin stays at 15 ps. The new
# buffers are legalised and only their nets are routed again.
estimate_parasitics -global_routing

# Slew and capacitance repair
# The tree stage repairs on placement estimates. On the routed top of the
# third whole run 187 pins were over the 320 ps slew limit at SS: the scan
# enable's leaf nets of up to 59 flops, scan stitches of 100 um from a
# flop's QN, and weak drivers of 80 um nets in the engine. They are
# repaired again here on the router's estimates, with the test inputs'
# case analysis lifted so that their trees are repaired too, and with a
# margin for the difference from extraction.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
repair_design -slew_margin 15 -cap_margin 10
set_case_analysis 0 $test_ports

repair_timing -hold -hold_margin 15
join_regions
global_route -start_incremental
detailed_placement -max_displacement {100 80}
global_route -end_incremental -allow_congestion \
  -congestion_report_file $reports/5_1_congestion_repair.rpt
global_connect

estimate_parasitics -global_routing
report_stage 5_1_grt

# Overflow as the router's last report gives it, one count per gcell edge
set congested 0
foreach file [list $reports/5_1_congestion.rpt $reports/5_1_congestion_repair.rpt] {
  if {[file exists $file]} {
    set report [open $file]
    set congested [expr {max($congested, [llength [regexp -all -inline {violation type} [read $report]]])}]
    close $report
  }
}
set summary [open $reports/5_1_grt_summary.txt a]
puts $summary "overflow_gcells $congested"
close $summary

write_db $::env(NPD_TOP_DIR)/5_1_grt.odb
