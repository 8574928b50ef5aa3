# npd_top power recovery after the ECO: cells with setup to spare take a higher Vt or a smaller drive

set threads [ord::thread_count]
source [file dirname [info script]]/load.tcl
set_thread_count $threads
read_db $::env(NPD_TOP_DIR)/5_4_eco.odb
stage_settings
set ::clock_tree_built 1
read_sdc $::env(NPD_TOP_SDC)

set block [ord::get_db_block]
set summary [open $::env(NPD_TOP_DIR)/reports/5_5_power_summary.txt w]
source [file dirname [info script]]/eco_steps.tcl
source [file dirname [info script]]/../common/power_recovery.tcl

# Figures after the ECO
# Every net has its wires again after the ECO's router, so the ECO's SPEF
# covers the whole top.
foreach corner {slow fast typical} {
  read_spef -corner $corner $reports/5_4_eco.spef
}
set before [recovery_figures]

# Recovery
# Every path keeps at least 50 ps of setup at SS, and hold at SS and FF
# stays at the ECO's 5 ps. The resized cells' nets are timed on their old
# wires until they are routed again, so recovery itself stops at 65 ps.
# Cells go to a higher Vt or a smaller drive, never to SLVT, and the kit's
# fractional drives stay barred as in every other stage. No change may
# leave a pin over the kit's slew limit of 320 ps.
set setup_margin 50
set recovery_margin 65
set slew_limit 320
set hold_margin 5
set snapshot [layout_snapshot]
set masters [cell_masters $block]
global_route -start_incremental
repair_timing -recover_power 100 -setup_margin $recovery_margin
set reverted [revert_below $block $masters $recovery_margin $slew_limit]
set changes [recovery_changes $block $masters]

# Legal placement and the changed nets
# A swapped cell keeps its wires. A resized cell alone may move, and the
# nets on it lose their wires and take new guides.
set resized [dict get $changes resized]
if {[llength $resized] > 0} {
  legalise_changed $snapshot $resized {100 80}
}
global_connect
set nets [unwire_changed $snapshot $resized]
global_route -end_incremental -allow_congestion \
  -congestion_report_file $reports/5_5_power_congestion.rpt

# State for the router's sessions
# The router's session starts from this database and reads the figures
# before recovery, the old masters (by name) and the counts from this file.
write_db $::env(NPD_TOP_DIR)/5_5_1_power_placed.odb
set master_names {}
dict for {name master} $masters {
  lappend master_names $name [$master getName]
}
set state [open $reports/5_5_power_state.tcl w]
puts $state "# written by flow/npd_top/power_recovery.tcl for flow/npd_top/power_route.tcl"
puts $state [list set before $before]
puts $state [list set master_names $master_names]
puts $state [list set reverted $reverted]
puts $state [list set nets_count [llength $nets]]
puts $state [list set setup_margin $setup_margin]
puts $state [list set recovery_margin $recovery_margin]
puts $state [list set hold_margin $hold_margin]
close $state
close $summary

# Detailed route of the changed nets, in sessions of their own as in the
# ECO. On a copy of the first whole run's ECO database the router stopped
# with DRT-1231 (no access point on the scan input of
# u_engine/u_store/g_row[1].words[183], a net that recovery had not
# touched) in its third round, after 56 minutes of the stage. A try that
# stops so lists the nets of the pins it names, and the next try takes
# their wires off too.
set access_nets $reports/5_5_power_access_nets.txt
file delete $access_nets
proc listed {} {
  if {![file exists $::access_nets]} {
    return 0
  }
  return [llength [split [string trim [exec cat $::access_nets]] \n]]
}
set route_script [file join [file dirname [info script]] power_route.tcl]
for {set try 1} {1} {incr try} {
  set listed_before [listed]
  puts "power: router try $try, $listed_before nets listed for pin access"
  if {![catch {exec openroad -no_init -exit -threads $threads $route_script >@ stdout 2>@ stderr}]} {
    break
  }
  if {[listed] == $listed_before || $try == 3} {
    error "the router's session $try failed, see the log above"
  }
}
