# npd_top power recovery, router's session: detailed route of the resized cells' nets, extraction and the report

set threads [ord::thread_count]
source [file dirname [info script]]/load.tcl
set_thread_count $threads
read_db $::env(NPD_TOP_DIR)/5_5_1_power_placed.odb
stage_settings
set ::clock_tree_built 1
read_sdc $::env(NPD_TOP_SDC)

set block [ord::get_db_block]
set summary [open $::env(NPD_TOP_DIR)/reports/5_5_power_summary.txt a]
source [file dirname [info script]]/eco_steps.tcl
source [file dirname [info script]]/../common/power_recovery.tcl

# State of the recovery session
source $reports/5_5_power_state.tcl
set db [ord::get_db]
set masters [dict create]
foreach {name master_name} $master_names {
  if {![info exists master_of($master_name)]} {
    set master_of($master_name) [$db findMaster $master_name]
    if {$master_of($master_name) eq "NULL"} {
      error "no master $master_name in the libraries"
    }
  }
  dict set masters $name $master_of($master_name)
}
set changes [recovery_changes $block $masters]

# Nets that an earlier try's router stopped on
set access_nets $reports/5_5_power_access_nets.txt
set unwired 0
if {[file exists $access_nets]} {
  foreach name [split [string trim [exec cat $access_nets]] \n] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unwired
    }
  }
}
note access_wires_taken_off $unwired

# Detailed route
# A pin that the router finds without access point is written down for
# the next try, by its net.
set violations 0
if {$nets_count > 0 || $unwired > 0} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $reports/5_5_power_drc.rpt -verbose 1 -droute_end_iter 9} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    set listing [open $access_nets a]
    foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] {
      set slash [string last / $pin]
      set iterm [[$block findInst [string range $pin 0 [expr {$slash - 1}]]] findITerm [string range $pin [expr {$slash + 1}] end]]
      puts $listing [[$iterm getNet] getName]
    }
    close $listing
    close $summary
    error $message
  }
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
  [list setup_margin_ps $setup_margin recovery_margin_ps $recovery_margin hold_margin_ps $hold_margin cells_reverted $reverted nets_routed_again $nets_count access_wires_taken_off $unwired router_violations $violations]
set misses [recovery_bounds_kept $before $after $setup_margin $hold_margin]
if {[llength $misses] > 0} {
  error "power recovery left [join $misses {, }]"
}
