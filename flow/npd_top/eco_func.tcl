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

# Long wires that repair_design leaves
# repair_design judges a wire by its placement estimate, and in the first
# whole run of release 1.2 it left two scan outputs at 348 and 353 ps of
# slew against 320 on their extracted wires: each a BUFx16f driving one
# port buffer 171 um away. A two-pin net whose load still breaks the
# limit on the extracted parasitics gets a repeater of the driver's kind
# at the middle of the straight line between them, once.
proc split_slow_wires {} {
  tee -quiet -variable text {report_check_types -max_slew -violators}
  set count 0
  foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
      continue
    }
    set net [$::block findNet [get_full_name [get_nets -of_objects $pin]]]
    set iterms [$net getITerms]
    if {[llength $iterms] != 2 || [llength [$net getBTerms]] != 0} {
      continue
    }
    set driver ""
    set load ""
    foreach iterm $iterms {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        set load [$iterm getInst]
      }
    }
    if {$driver eq "" || $load eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    lassign [$driver getLocation] x0 y0
    lassign [$load getLocation] x1 y1
    set x [ord::dbu_to_microns [expr {($x0 + $x1) / 2}]]
    set y [ord::dbu_to_microns [expr {($y0 + $y1) / 2}]]
    set name eco_repeater_$count
    insert_buffer -net [$net getName] -buffer_cell [[$driver getMaster] getName] \
      -buffer_name $name -net_name ${name}_net -location [list $x $y]
    puts [format "eco: %s splits %s (%s to %s) at %.1f %.1f um" $name [$net getName] \
      [$driver getName] [$load getName] $x $y]
    # Both halves are estimated; every other net keeps its extraction.
    foreach half [list [$net getName] ${name}_net] {
      est::estimate_parasitic_net [sta::find_net $half]
    }
    incr count
  }
  sta::delays_invalid
  note repeaters_added $count
}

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
split_slow_wires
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
