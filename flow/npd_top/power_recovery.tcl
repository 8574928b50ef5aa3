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

# Detailed route of the changed nets, as in the ECO's router session
set violations 0
if {[llength $nets] > 0} {
  detailed_route -output_drc $reports/5_5_power_drc.rpt -verbose 1 -droute_end_iter 9
  set violations [detailed_route_num_drvs]
}
note router_violations $violations
close $summary

# The database is written ahead of extraction, which drops the router's
# patches.
write_db $::env(NPD_TOP_DIR)/5_5_power.odb
if {$violations > 0} {
  error "$violations routing violations remain, see $reports/5_5_power_drc.rpt"
}

# Functional figures after routing
extract_to $reports/5_5_power.spef
foreach corner {slow fast typical} {
  read_spef -corner $corner $reports/5_5_power.spef
}
set after [recovery_figures]

write_recovery_report $reports/5_5_power_report.txt \
  "Power recovery on the routed top, keeping $setup_margin ps of setup at SS (recovery stops at $recovery_margin ps) and $hold_margin ps of hold at SS and FF (func)" \
  $before $after $changes $masters \
  [list setup_margin_ps $setup_margin recovery_margin_ps $recovery_margin hold_margin_ps $hold_margin cells_reverted $reverted nets_routed_again [llength $nets] router_violations $violations]
set misses [recovery_bounds_kept $before $after $setup_margin $hold_margin]
if {[llength $misses] > 0} {
  error "power recovery left [join $misses {, }]"
}
