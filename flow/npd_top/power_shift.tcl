# npd_top shift figures after power recovery, against the ECO's

set threads [ord::thread_count]
source [file dirname [info script]]/load.tcl
set_thread_count $threads
read_db $::env(NPD_TOP_DIR)/5_5_power.odb
stage_settings

set block [ord::get_db_block]
set summary [open $::env(NPD_TOP_DIR)/reports/5_5_power_shift_summary.txt w]
source [file dirname [info script]]/eco_steps.tcl

# The parasitics come first, so that the SDC's port budgets are measured
# on them, as sign-off's are.
read_extracted $reports/5_5_power.spef
read_shift_sdc none
note_timing shift recovered
close $summary

# Shift hold may not end below the lower of the ECO's figure and the
# recovery's 5 ps.
set channel [open $reports/5_4_3_eco_route_summary.txt]
set eco [dict create {*}[read $channel]]
close $channel
set channel [open $reports/5_5_power_shift_summary.txt]
set recovered [dict create {*}[read $channel]]
close $channel
set misses {}
foreach corner {slow fast} {
  set floor [expr {min([dict get $eco shift_hold_wns_${corner}_ps_after], 5)}]
  set value [dict get $recovered shift_hold_wns_${corner}_ps_recovered]
  puts [format "power: shift hold at %s %.1f ps after the ECO, %.1f ps after recovery" $corner \
    [dict get $eco shift_hold_wns_${corner}_ps_after] $value]
  if {$value < $floor} {
    lappend misses "shift hold at $corner $value ps"
  }
}
if {[llength $misses] > 0} {
  error "power recovery left [join $misses {, }]"
}
