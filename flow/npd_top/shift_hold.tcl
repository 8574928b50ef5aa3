# npd_top shift hold repair on global-route parasitics at SS and FF

source [file dirname [info script]]/load.tcl
set_thread_count 8
read_db $::env(NPD_TOP_DIR)/5_1_grt.odb
stage_settings
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Shift hold
# The tree stage repairs shift hold on placement estimates only. On the
# routed top of the second whole run the port paths into the lanes then
# missed by up to 52.7 ps at FF, so the repair is run again here on the
# router's estimates, with the functional repair's margin. The stage has
# a session of its own because an SDC can't be taken out again once it is
# read.
set reports $::env(NPD_TOP_DIR)/reports
set summary [open $reports/5_2_shift_hold_summary.txt w]
read_shift_sdc -global_routing
foreach corner {slow fast} {
  puts $summary [format "before_hold_wns_%s_ps %.1f" $corner [sta::worst_slack -corner $corner -min]]
}

set before_repair [lmap inst [[ord::get_db_block] getInsts] {$inst getName}]
repair_timing -hold -hold_margin 15
puts $summary "hold_buffers [move_new_buffers $before_repair]"
join_regions

# Only the new buffers' nets are routed again.
global_route -start_incremental
detailed_placement -max_displacement {300 100}
global_route -end_incremental -allow_congestion \
  -congestion_report_file $reports/5_2_congestion.rpt
global_connect

estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts $summary [format "after_hold_wns_%s_ps %.1f" $corner [sta::worst_slack -corner $corner -min]]
  puts $summary [format "after_setup_wns_%s_ps %.1f" $corner [sta::worst_slack -corner $corner -max]]
}
close $summary
puts [exec cat $reports/5_2_shift_hold_summary.txt]

write_db $::env(NPD_TOP_DIR)/5_2_shift_hold.odb
