# npd_top scan clock legs balanced again on global-route parasitics at SS
# and FF

set threads [ord::thread_count]
source [file dirname [info script]]/load.tcl
set_thread_count $threads
read_db $::env(NPD_TOP_DIR)/5_1_grt.odb
stage_settings
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

set block [ord::get_db_block]
set reports $::env(NPD_TOP_DIR)/reports
file mkdir $reports
set summary [open $reports/5_2_shift_legs_summary.txt w]

proc note {name value} {
  puts $::summary "$name $value"
  puts "shift legs: $name $value"
}

# The stage has a session of its own because an SDC can't be taken out
# again once it is read, and the hold repair another: after the
# incremental routes of the balance, repair_timing in the same session
# stopped with EST-0104 (inconsistent parasitics state).
read_shift_sdc -global_routing
set shift_stage 5_2_shift_legs
source [file dirname [info script]]/shift_ends.tcl
report_shift before

# Leg balance
# The shift clock stage balances the four scan legs on placement
# estimates at SS. On the routed top of the third whole run the clk_a
# leg, which crosses the band from the east end, reached the lanes about
# 200 ps later against the registers' mean than it had there, and shift
# hold at FF on the sample inputs into the lanes then took up to 17
# buffers each, which cost functional setup. Each leg's delay chain is
# therefore set again here, on the router's parasitics, so that every
# domain's port path ends arrive with the latest leg's at both corners as
# nearly as whole buffers allow. A delay buffer goes in or comes out at
# the head of the chain, by the trunk stop, as in the shift clock stage,
# and only the changed nets are routed again before the next measurement.
# The shift clock stage keeps its cells and nets from later repair with
# dont_touch, which also bars reconnecting them. It is lifted while the
# legs change and set again on every cell of the line, new ones included.
proc scan_line_touch {value} {
  foreach inst [$::block getInsts] {
    if {[string match scan_clk_* [$inst getName]]} {
      $inst setDoNotTouch $value
      [[$inst findITerm Y] getNet] setDoNotTouch $value
    }
  }
}

proc leg_count {clock} {
  set count 0
  while {[$::block findInst scan_clk_${clock}_delay_$count] ne "NULL"} {
    incr count
  }
  return $count
}

proc leg_head {clock} {
  set count [leg_count $clock]
  if {$count > 0} {
    return [$::block findInst scan_clk_${clock}_delay_[expr {$count - 1}]]
  }
  set drive [$::block findInst scan_clk_${clock}_drive]
  if {$drive eq "NULL"} {
    error "no scan_clk_${clock}_drive: the shift clock stage has not run"
  }
  return $drive
}

proc add_leg_delay {clock} {
  set head [leg_head $clock]
  set input [$head findITerm A]
  set tap_net [$input getNet]
  set name scan_clk_${clock}_delay_[leg_count $clock]
  lassign [[driver_of $tap_net] getLocation] x y
  add_clock_buffer $name BUFx2_ASAP7_75t_L $tap_net [list $input] $x $y
}

proc remove_leg_delay {clock} {
  set head [leg_head $clock]
  set input [$head findITerm A]
  set output [[$head findITerm Y] getNet]
  set tap_net [$input getNet]
  set next [lindex [loads_of $output] 0]
  $next disconnect
  $next connect $tap_net
  odb::dbInst_destroy $head
  odb::dbNet_destroy $output
}

proc leg_means {} {
  set means {}
  foreach corner {slow fast} {
    foreach clock $::clocks {
      dict set means $corner $clock [mean [end_arrivals $clock $corner]]
    }
  }
  return $means
}

# Whole buffers that bring a leg nearest its target, judged by the larger
# miss of the two corners. A change that gains less than 4 ps is not made:
# in a scratch run the legs otherwise swung by one buffer each way from
# round to round, since SS and FF ask for different counts.
proc best_change {clock means target steps} {
  set best 0
  set best_miss {}
  set kept_miss {}
  for {set change [expr {-[leg_count $clock]}]} {$change <= 80} {incr change} {
    set miss 0.0
    foreach corner {slow fast} {
      set off [expr {[dict get $target $corner] - [dict get $means $corner $clock] \
                       - $change * [dict get $steps $clock $corner]}]
      set miss [expr {max($miss, abs($off))}]
    }
    if {$change == 0} {
      set kept_miss $miss
    }
    if {$best_miss eq "" || $miss < $best_miss} {
      set best $change
      set best_miss $miss
    }
  }
  if {$kept_miss - $best_miss < 4.0} {
    return 0
  }
  return $best
}

# The new cells' supply pins are connected while dont_touch is lifted:
# global_connect passes over dont_touch cells without a word, and in the
# fifth whole run 13 leg buffers reached sign-off with no supply.
proc reroute {changes} {
  global_route -start_incremental
  scan_line_touch 0
  uplevel #0 $changes
  join_regions
  detailed_placement -max_displacement {100 80}
  global_connect
  scan_line_touch 1
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::reports/5_2_congestion_legs.rpt
  estimate_parasitics -global_routing
}

# A BUFx2 in a leg adds about 17 ps at SS and 9.5 at FF; each round
# measures the step again.
set steps {}
foreach clock $clocks {
  dict set steps $clock {slow 17.0 fast 9.5}
}
set means [leg_means]
set latest [lindex $clocks 0]
foreach clock $clocks {
  if {[dict get $means fast $clock] > [dict get $means fast $latest]} {
    set latest $clock
  }
}
note reference_leg $latest
foreach clock $clocks {
  note "legs_before_$clock" [format "%d delay buffers, %.1f ps at SS, %.1f at FF" [leg_count $clock] \
    [dict get $means slow $clock] [dict get $means fast $clock]]
}

set settled 0
for {set round 1} {$round <= 5} {incr round} {
  set target [dict create slow [dict get $means slow $latest] fast [dict get $means fast $latest]]
  set changes {}
  set planned {}
  foreach clock $clocks {
    if {$clock eq $latest} {
      continue
    }
    set change [best_change $clock $means $target $steps]
    if {$change != 0} {
      dict set planned $clock $change
      for {set index 0} {$index < abs($change)} {incr index} {
        append changes [expr {$change > 0 ? "add_leg_delay $clock\n" : "remove_leg_delay $clock\n"}]
      }
    }
  }
  note "round_${round}_changes" [expr {[dict size $planned] ? $planned : "none"}]
  foreach clock $clocks {
    note "round_${round}_${clock}" [format "%d delay buffers, %.1f ps at SS, %.1f at FF, steps %.1f and %.1f" \
      [leg_count $clock] [dict get $means slow $clock] [dict get $means fast $clock] \
      [dict get $steps $clock slow] [dict get $steps $clock fast]]
  }
  if {![dict size $planned]} {
    set settled 1
    break
  }
  set before $means
  reroute $changes
  set means [leg_means]
  dict for {clock change} $planned {
    foreach corner {slow fast} {
      set moved [expr {([dict get $means $corner $clock] - [dict get $before $corner $clock]) / $change}]
      set nominal [expr {$corner eq "slow" ? 17.0 : 9.5}]
      dict set steps $clock $corner [expr {min(2.0 * $nominal, max(0.5 * $nominal, $moved))}]
    }
  }
}
foreach clock $clocks {
  note "legs_after_$clock" [format "%d delay buffers, %.1f ps at SS, %.1f at FF" [leg_count $clock] \
    [dict get $means slow $clock] [dict get $means fast $clock]]
}
note legs_settled $settled

# Every cell of the line has both supplies.
foreach inst [$block getInsts] {
  if {[string match scan_clk_* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      }
    }
  }
}

# The SDC is read again, so that the port budgets count from the new mean.
read_shift_sdc -global_routing
report_shift balanced
close $summary
puts [exec cat $reports/5_2_shift_legs_summary.txt]

write_db $::env(NPD_TOP_DIR)/5_2_shift_legs.odb
