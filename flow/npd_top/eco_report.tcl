# npd_top ECO, last session: functional figures after routing and the ECO's report

set threads [ord::thread_count]
source [file dirname [info script]]/load.tcl
set_thread_count $threads
read_db $::env(NPD_TOP_DIR)/5_4_eco.odb
stage_settings
set ::clock_tree_built 1
read_sdc $::env(NPD_TOP_SDC)

set block [ord::get_db_block]
set summary [open $::env(NPD_TOP_DIR)/reports/5_4_4_eco_after_summary.txt w]
source [file dirname [info script]]/eco_steps.tcl

read_extracted $reports/5_4_eco.spef
note_timing func after
note_electrical func after
close $summary

# Report
# Figures of the sessions, the slack as a table by mode and corner
set figures [dict create]
foreach file {5_4_1_eco_func 5_4_2_eco_shift 5_4_3_eco_route 5_4_4_eco_after} {
  set channel [open $reports/${file}_summary.txt]
  foreach line [split [string trim [read $channel]] \n] {
    if {[llength $line] != 2} {
      error "$file: unparsed line '$line'"
    }
    dict set figures $file {*}$line
  }
  close $channel
}

proc figure {file name} {
  if {![dict exists $::figures $file $name]} {
    error "$file: no figure $name"
  }
  return [dict get $::figures $file $name]
}

set report [open $reports/5_4_eco_report.txt w]
puts $report "ECO on the routed top (5_route.odb to 5_4_eco.odb)"
puts $report ""
puts $report [format "%-32s %10s %10s" "" functional shift]
foreach {label name} {
  "cells added" cells_added
  "cells resized" cells_resized
  "cells removed" cells_removed
  "nets changed" nets_changed
  "wires taken off" wires_taken_off
} {
  puts $report [format "%-32s %10s %10s" $label [figure 5_4_1_eco_func $name] [figure 5_4_2_eco_shift $name]]
}
puts $report [format "%-32s %10s" "nets routed again" [figure 5_4_3_eco_route nets_to_route]]
puts $report [format "%-32s %10s" "other nets rewired" [figure 5_4_3_eco_route other_nets_rewired]]
puts $report [format "%-32s %10s" "router violations" [figure 5_4_3_eco_route router_violations]]
puts $report ""
puts $report [format "%-6s %-5s %-6s %10s %10s" mode check corner before after]
foreach corner {slow fast} {
  foreach kind {setup hold} {
    puts $report [format "%-6s %-5s %-6s %10s %10s" func $kind $corner \
      [figure 5_4_1_eco_func func_${kind}_wns_${corner}_ps_routed] \
      [figure 5_4_4_eco_after func_${kind}_wns_${corner}_ps_after]]
  }
}
foreach corner {slow fast} {
  foreach kind {setup hold} {
    puts $report [format "%-6s %-5s %-6s %10s %10s" shift $kind $corner \
      [figure 5_4_2_eco_shift shift_${kind}_wns_${corner}_ps_before] \
      [figure 5_4_3_eco_route shift_${kind}_wns_${corner}_ps_after]]
  }
}
foreach {mode file when} {func 5_4_1_eco_func routed shift 5_4_2_eco_shift before} {
  set after_file [expr {$mode eq "func" ? "5_4_4_eco_after" : "5_4_3_eco_route"}]
  foreach check {slew cap} {
    puts $report [format "%-6s %-5s %-6s %10s %10s" $mode $check pins \
      [figure $file ${mode}_${check}_pins_$when] [figure $after_file ${mode}_${check}_pins_after]]
  }
}
puts $report ""
puts $report "Slack in ps, worst over the mode's endpoints. The shift figures before"
puts $report "the repair include the functional session's cells, whose nets were then"
puts $report "timed on placement estimates."
close $report
puts [exec cat $reports/5_4_eco_report.txt]
