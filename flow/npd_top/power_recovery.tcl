# npd_top power recovery after the ECO, planning session: cells with setup to spare take a higher Vt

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
# stays at the ECO's 5 ps. Recovery itself stops at 65 ps. Cells go to a
# higher Vt or a smaller drive, never to SLVT, and the kit's fractional
# drives stay barred as in every other stage. No change may leave a pin
# over the kit's slew limit of 320 ps.
#
# At the top only the changes that keep a cell's footprint (a higher Vt)
# are kept, and this session only plans them: the next session swaps them
# into the ECO's routed database, where every wire stays as it is. On a
# copy of the first whole run's ECO database this session's own database
# had lost the wires of every changed cell's nets (2,713), and routing them
# again stopped with DRT-1231 after 56 minutes, in the third round. On a
# copy of release 1.0's routed top the resizes (996 cells, mostly large
# buffers to BUFx2) and swaps together saved 0.6% of OpenSTA's estimate of
# the top's own power and cost 37 minutes of routing (run top-r12-power-1,
# not merged). The lane's stage still resizes.
set setup_margin 50
set recovery_margin 65
set slew_limit 320
set hold_margin 5

# Slew by Vt
# The ECO repairs slew on placement estimates of the nets that it changes,
# and on a scratch copy of run top-r13-1's routed top its routing left 5
# store pins up to 29.8 ps over the limit (a BUFx3 in RVT driving 10 loads
# over 39 fF of wire), with a repair margin of 15 ps. Here, on the ECO's
# extraction, the driver of every net with a pin within 5 ps of the limit
# takes the next faster Vt of its own footprint (RVT to LVT to SLVT), which
# needs no new wire, until none is left or no faster Vt remains. These
# swaps come ahead of the recovery, which may take none of them back.
set slew_plan {}
set slew_stuck {}
# The SDC's limit is lowered by the 5 ps for the search and set back to
# the kit's after it.
set_max_transition [expr {$slew_limit - 5}] [current_design]
for {set round 0} {$round < 3} {incr round} {
  set drivers [dict create]
  tee -quiet -variable text {report_check_types -max_slew -violators}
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
  if {[dict size $drivers] == 0} {
    break
  }
  foreach name [dict keys $drivers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst isDoNotTouch]} {
      continue
    }
    set master [$inst getMaster]
    set faster ""
    foreach {from to} {_R _L _L _SL} {
      if {[string match *$from [$master getName]]} {
        set faster [[ord::get_db] findMaster [regsub "${from}\$" [$master getName] $to]]
        break
      }
    }
    if {$faster eq "" || $faster eq "NULL" || [footprint $faster] ne [footprint $master]} {
      dict set slew_stuck $name 1
      continue
    }
    $inst swapMaster $faster
    dict set slew_plan_map $name [$faster getName]
  }
}
set_max_transition $slew_limit [current_design]
if {[info exists slew_plan_map]} {
  set slew_plan [dict get $slew_plan_map]
}
note slew_drivers_swapped [expr {[llength $slew_plan] / 2}]
note slew_drivers_without_faster_vt [dict size $slew_stuck]
set masters [cell_masters $block]

# Spare flops keep the primary Vt of their group, so the plan leaves them
# out. They are dont_touch for this session alone, as the other spares are
# throughout.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
  }
}
global_route -start_incremental
repair_timing -recover_power 100 -setup_margin $recovery_margin
set reverted [revert_below $block $masters $recovery_margin $slew_limit]
set changes [recovery_changes $block $masters]
set resized [dict get $changes resized]
foreach inst $resized {
  $inst swapMaster [dict get $masters [$inst getName]]
}
set changes [recovery_changes $block $masters]
if {[llength [dict get $changes resized]] > 0 || [llength [dict get $changes added]] > 0} {
  error "the plan still holds resized or added cells"
}
note cells_resized_not_kept [llength $resized]

# Plan for the next session: the figures before, the swaps by name
set plan {}
foreach inst [dict get $changes swapped] {
  lappend plan [$inst getName] [[$inst getMaster] getName]
}
set state [open $reports/5_5_power_state.tcl w]
puts $state "# written by flow/npd_top/power_recovery.tcl for flow/npd_top/power_apply.tcl"
puts $state [list set before $before]
puts $state [list set slew_plan $slew_plan]
puts $state [list set plan $plan]
puts $state [list set reverted $reverted]
puts $state [list set resized_not_kept [llength $resized]]
puts $state [list set setup_margin $setup_margin]
puts $state [list set recovery_margin $recovery_margin]
puts $state [list set hold_margin $hold_margin]
close $state
close $summary

set apply_script [file join [file dirname [info script]] power_apply.tcl]
if {[catch {exec openroad -no_init -exit -threads $threads $apply_script >@ stdout 2>@ stderr}]} {
  error "the apply session failed, see the log above"
}
