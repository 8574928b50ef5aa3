# npd_top power recovery, applying session: the planned swaps on the ECO's routed database, extraction and the report

set threads [ord::thread_count]
source [file dirname [info script]]/load.tcl
set_thread_count $threads
read_db $::env(NPD_TOP_DIR)/5_4_eco.odb
stage_settings
set ::clock_tree_built 1
read_sdc $::env(NPD_TOP_SDC)

set block [ord::get_db_block]
set summary [open $::env(NPD_TOP_DIR)/reports/5_5_power_summary.txt a]
source [file dirname [info script]]/eco_steps.tcl
source [file dirname [info script]]/../common/power_recovery.tcl

# The plan of the planning session
source $reports/5_5_power_state.tcl
set masters [cell_masters $block]

# Swaps
# The slew swaps come first, then the recovery's, whose master for a cell
# that both name is the last. Each planned master must have the old one's
# footprint, so that every wire of the routed database stays as it is.
set db [ord::get_db]
foreach {name master_name} [concat $slew_plan $plan] {
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "the plan names $name or $master_name, which is not here"
  }
  if {[footprint $master] ne [footprint [$inst getMaster]]} {
    error "$name: $master_name has another footprint than [[$inst getMaster] getName]"
  }
  $inst swapMaster $master
}
set changes [recovery_changes $block $masters]
note cells_swapped [llength [dict get $changes swapped]]
close $summary

write_db $::env(NPD_TOP_DIR)/5_5_power.odb

# Functional figures on the new extraction
extract_to $reports/5_5_power.spef
foreach corner {slow fast typical} {
  read_spef -corner $corner $reports/5_5_power.spef
}
set after [recovery_figures]

write_recovery_report $reports/5_5_power_report.txt \
  "Power recovery on the routed top by Vt swaps only, keeping $setup_margin ps of setup at SS (recovery stops at $recovery_margin ps) and $hold_margin ps of hold at SS and FF (func)" \
  $before $after $changes $masters \
  [list setup_margin_ps $setup_margin recovery_margin_ps $recovery_margin hold_margin_ps $hold_margin cells_reverted $reverted resized_not_kept $resized_not_kept nets_routed_again 0]
set misses [recovery_bounds_kept $before $after $setup_margin $hold_margin]
if {[llength $misses] > 0} {
  error "power recovery left [join $misses {, }]"
}
