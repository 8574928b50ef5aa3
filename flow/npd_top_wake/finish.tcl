# Wake marker ECO, last session: the scratch route spliced in, fill, the
# final database and netlist, and extracted timing in func at SS and FF

set threads [ord::thread_count]
source $::env(NPD_ROOT)/flow/npd_top/load.tcl
set_thread_count $threads
set wake_dir $::env(NPD_TOP_DIR)
read_db $wake_dir/7_1_edit.odb
stage_settings
set ::clock_tree_built 1

set block [ord::get_db_block]
set summary [open $wake_dir/reports/7_3_finish_summary.txt w]
source $::env(NPD_ROOT)/flow/npd_top/eco_steps.tcl
source [file dirname [info script]]/splice_routes.tcl

# Routing of the changed nets
# Released nets whose wires crossed a new cell were routed again too, so
# their old wires go first.
set handle [open $wake_dir/7_2_nets_to_route.txt]
set rewired 0
foreach name [split [string trim [read $handle]] \n] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
close $handle
note released_nets_rerouted_around_new_cells $rewired
note nets_spliced [splice_routes $block $wake_dir/7_2_routes.json]
set handle [open $wake_dir/7_2_nets_to_route.txt]
set unrouted 0
foreach name [split [string trim [read $handle]] \n] {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    puts "finish: $name has no wires"
    incr unrouted
  }
}
close $handle
note nets_left_unrouted $unrouted
if {$unrouted > 0} {
  error "$unrouted changed nets have no wires"
}

# Fill, as in the release's final stage
set fillers {}
foreach suffix {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$suffix FILLERxp5_ASAP7_75t_$suffix
}
filler_placement $fillers
global_connect
check_placement -verbose

# Final views
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $wake_dir/6_final.odb
write_def $wake_dir/6_final.def
write_verilog $wake_dir/6_final.v

# Extraction and functional timing
extract_to $wake_dir/6_final.spef
read_sdc $::env(NPD_TOP_SDC)
read_extracted $wake_dir/6_final.spef
note_timing func final
note_electrical func final
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -through [get_nets {dec_a_wake dec_b_wake}] \
    -format full_clock_expanded -digits 1 > $wake_dir/reports/7_3_wake_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -through [get_nets {dec_a_wake dec_b_wake}] \
    -format full_clock_expanded -digits 1 > $wake_dir/reports/7_3_wake_hold_$corner.rpt
  foreach port {dec_a_wake dec_b_wake} {
    foreach {kind delay} {setup max hold min} {
      set path [lindex [find_timing_paths -to [get_ports $port] -corner $corner -path_delay $delay] 0]
      note ${port}_${kind}_${corner}_ps [format %.1f [get_property $path slack]]
    }
  }
}
close $summary
report_stage 7_final
puts [exec cat $wake_dir/reports/7_3_finish_summary.txt]
