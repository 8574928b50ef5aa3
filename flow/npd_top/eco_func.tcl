# npd_top ECO, first session: slew, capacitance and functional hold repaired on extracted parasitics

set threads [ord::thread_count]
source [file dirname [info script]]/load.tcl
set_thread_count $threads
read_db $::env(NPD_TOP_DIR)/5_route.odb
stage_settings
set ::clock_tree_built 1
read_sdc $::env(NPD_TOP_SDC)

set block [ord::get_db_block]
set summary [open $::env(NPD_TOP_DIR)/reports/5_4_1_eco_func_summary.txt w]
source [file dirname [info script]]/eco_steps.tcl

# Routed figures
read_extracted $reports/5_4_eco_routed.spef
note_timing func routed
note_electrical func routed

# Repairs
# The global router follows every edit from here on, so each changed net
# gets new guides at the end. The test inputs' case analysis is lifted
# for the slew repair, as at global route, so that the scan enable's
# trees are repaired too. Hold takes a margin of 5 ps for the rerouted
# nets, because these parasitics are already the final ones.
set snapshot [layout_snapshot]
global_route -start_incremental

set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
repair_design -slew_margin 5 -cap_margin 5
set_case_analysis 0 $test_ports
repair_timing -hold -hold_margin 5

set changed [changed_cells $snapshot]
note_cells $snapshot $changed
legalise_changed $snapshot $changed {100 80}
global_connect
unwire_changed $snapshot $changed
global_route -end_incremental -allow_congestion \
  -congestion_report_file $reports/5_4_1_eco_congestion.rpt
note_timing func repaired
note_electrical func repaired
close $summary
puts [exec cat $reports/5_4_1_eco_func_summary.txt]

write_db $::env(NPD_TOP_DIR)/5_4_1_eco_func.odb
