# npd_top shift hold repaired on global-route parasitics at SS and FF

set threads [ord::thread_count]
source [file dirname [info script]]/load.tcl
set_thread_count $threads
read_db $::env(NPD_TOP_DIR)/5_2_shift_legs.odb
stage_settings
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

set block [ord::get_db_block]
set reports $::env(NPD_TOP_DIR)/reports
file mkdir $reports
set summary [open $reports/5_3_shift_hold_summary.txt w]

proc note {name value} {
  puts $::summary "$name $value"
  puts "shift hold: $name $value"
}

# Shift hold
# The tree stage no longer repairs shift hold, since its legs are set
# again on the router's parasitics in the stage before this one. Here the
# repair runs on the router's estimates with the functional repair's
# margin, and only the new buffers' nets are routed again. The stage has
# a session of its own because an SDC can't be taken out again once it is
# read.
read_shift_sdc -global_routing
set shift_stage 5_3_shift_hold
source [file dirname [info script]]/shift_ends.tcl
report_shift before

set before_repair [lmap inst [$block getInsts] {$inst getName}]
repair_timing -hold -hold_margin 15
note hold_buffers [move_new_buffers $before_repair]
join_regions
global_route -start_incremental
detailed_placement -max_displacement {300 100}
global_route -end_incremental -allow_congestion \
  -congestion_report_file $reports/5_3_congestion.rpt
global_connect
estimate_parasitics -global_routing
report_shift repaired
close $summary
puts [exec cat $reports/5_3_shift_hold_summary.txt]

write_db $::env(NPD_TOP_DIR)/5_3_shift_hold.odb
