# npd_top ECO: last slew round on the routed ECO's extraction
#
# The ECO repairs slew on placement estimates of the nets that it changes,
# and its router may also take a net that it did not change a longer way.
# On a scratch copy of run top-r13-1's routed top, the ECO's routing left
# a BUFx3 in RVT driving 10 store pins over 46.5 fF of wire (38.95 fF
# before), with up to 414 ps of slew against 320; the power recovery's Vt
# swaps then left 5 pins over. Here the driver of every net with a pin
# within 5 ps of the limit, if it is a buffer or an inverter, takes the
# next drive of its kind at least twice its own, in the same Vt, and the
# nets on its pins are routed again. The session writes the ECO's database
# and extraction again only if it changed a cell.

set threads [ord::thread_count]
source [file dirname [info script]]/load.tcl
set_thread_count $threads
read_db $::env(NPD_TOP_DIR)/5_4_eco.odb
stage_settings
set ::clock_tree_built 1
read_sdc $::env(NPD_TOP_SDC)

set block [ord::get_db_block]
set summary [open $::env(NPD_TOP_DIR)/reports/5_4_5_eco_slew_summary.txt w]
source [file dirname [info script]]/eco_steps.tcl

read_extracted $reports/5_4_eco.spef
note_electrical func before_slew_round

# Drives of each kind, smallest first
set drives {
  BUF {BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f BUFx24}
  INV {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
}
proc drive_of {name} {
  if {![regexp {^((BUF|INV)x[0-9a-z]+)_ASAP7_75t_(R|L|SL)$} $name -> drive kind vt]} {
    return {}
  }
  return [list $kind $drive $vt]
}
proc strength {drive} {
  regexp {x([0-9]+)} $drive -> value
  return $value
}

set_max_transition 315 [current_design]
tee -quiet -variable text {report_check_types -max_slew -violators}
set_max_transition 320 [current_design]
set drivers [dict create]
foreach line [split $text \n] {
  if {![regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
  }
}

set snapshot [layout_snapshot]
set resized 0
set left 0
foreach name [dict keys $drivers] {
  set inst [$block findInst $name]
  set master_name [[$inst getMaster] getName]
  set drive [drive_of $master_name]
  if {[$inst isDoNotTouch] || $drive eq ""} {
    puts "eco slew: $name ($master_name) is no buffer or inverter that may change, and stays"
    incr left
    continue
  }
  lassign $drive kind size vt
  set bigger ""
  foreach candidate [dict get $drives $kind] {
    if {[strength $candidate] >= 2 * [strength $size]} {
      set bigger [[ord::get_db] findMaster ${candidate}_ASAP7_75t_$vt]
      break
    }
  }
  if {$bigger eq "" || $bigger eq "NULL"} {
    puts "eco slew: $name ($master_name) has no drive twice its own, and stays"
    incr left
    continue
  }
  puts "eco slew: $name from $master_name to [$bigger getName]"
  $inst swapMaster $bigger
  incr resized
}
note drivers_resized $resized
note drivers_left $left

if {$resized == 0} {
  close $summary
  exit
}

global_route -start_incremental
set changed [changed_cells $snapshot]
legalise_changed $snapshot $changed {100 80}
global_connect
unwire_changed $snapshot $changed
global_route -end_incremental -allow_congestion \
  -congestion_report_file $reports/5_4_5_eco_slew_congestion.rpt
detailed_route -output_drc $reports/5_4_5_eco_slew_drc.rpt -verbose 1 -droute_end_iter 9
set violations [detailed_route_num_drvs]
note router_violations $violations
if {$violations > 0} {
  close $summary
  error "$violations routing violations remain, see $reports/5_4_5_eco_slew_drc.rpt"
}

# The database is written ahead of extraction, which drops the router's
# patches.
write_db $::env(NPD_TOP_DIR)/5_4_eco.odb
extract_to $reports/5_4_eco.spef
read_extracted $reports/5_4_eco.spef
note_electrical func after_slew_round
close $summary
puts [exec cat $reports/5_4_5_eco_slew_summary.txt]
