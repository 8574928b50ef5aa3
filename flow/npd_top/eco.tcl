# npd_top ECO, second session: shift hold repaired on extracted parasitics, then the router's sessions

set threads [ord::thread_count]
source [file dirname [info script]]/load.tcl
set_thread_count $threads
read_db $::env(NPD_TOP_DIR)/5_4_1_eco_func.odb
stage_settings

set block [ord::get_db_block]
set summary [open $::env(NPD_TOP_DIR)/reports/5_4_2_eco_shift_summary.txt w]
source [file dirname [info script]]/eco_steps.tcl

# Shift figures
# The nets that the first session changed have no wires yet and are
# timed on placement estimates here.
# The parasitics come first, so that the SDC's port budgets are measured
# on them, as sign-off's are.
# The first session's list of the delay buffers it took off
set listing [open $reports/5_4_eco_gone.txt r]
set gone [split [string trim [read $listing]] \n]
close $listing
read_extracted $reports/5_4_eco_routed.spef $gone
read_shift_sdc none
note_timing shift before
note_electrical shift before

# Repair
# The hold margin is 15 ps here, against 5 in the first session. The
# repair times its own new buffers' nets on placement estimates, and after
# routing they read worse: in top-signoff-7 the 23 buffers that this
# session added took shift hold at SS from -27.5 to +5.8 ps on the
# estimates, and one endpoint (ahb_hwdata[5] to u_regs/skip[5]) then read
# -2.5 ps in sign-off. Shift setup keeps about 1 ns.
set snapshot [layout_snapshot]
global_route -start_incremental
repair_timing -hold -hold_margin 15
set changed [changed_cells $snapshot]
note_cells $snapshot $changed
legalise_changed $snapshot $changed {100 80}
global_connect
unwire_changed $snapshot $changed
global_route -end_incremental -allow_congestion \
  -congestion_report_file $reports/5_4_2_eco_congestion.rpt

write_db $::env(NPD_TOP_DIR)/5_4_2_eco_shift.odb
close $summary

# Detailed route
# Each try has a session of its own, started from this one, which stays
# at about 3 GB beside it. An ECO's router can stop with DRT-1231 on a pin
# of a net that neither session changed (SE of u_engine/u_store/rows[6][440]
# on the fifth whole run's layout, 40% into the first round). The try then
# lists that net, and the next one takes its wires off too.
set access_nets $reports/5_4_eco_access_nets.txt
file delete $access_nets
proc listed {} {
  if {![file exists $::access_nets]} {
    return 0
  }
  return [llength [split [string trim [exec cat $::access_nets]] \n]]
}

set route_script [file join [file dirname [info script]] eco_route.tcl]
for {set try 1} {1} {incr try} {
  set before [listed]
  puts "eco: router try $try, $before nets listed for pin access"
  if {![catch {exec openroad -no_init -exit -threads $threads $route_script >@ stdout 2>@ stderr}]} {
    break
  }
  if {[listed] == $before || $try == 3} {
    error "the router's session $try failed, see the log above"
  }
}
