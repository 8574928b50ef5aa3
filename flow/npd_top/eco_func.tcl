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

# clk_adp balanced again on the extracted parasitics
# The tree and balance stages aim at estimated arrivals; in run top-r13-1
# the trunk's far end came about 27 ps later than they had planned, and
# clk_adp's skew was 83.9 ps on the final top against 80. Here each
# branch is brought to at most one buffer's delay under the latest branch
# that has no delay buffers, less clk_adp_lag, by adding or taking off
# small buffers in front of it, as the balance stage does. A branch that is
# early takes as many buffers as fit below the target, never one more:
# on a scratch copy of run top-r13-1's routed top, a delay buffer took
# 16.0 to 17.3 ps on the extraction after routing, not the 14 ps that the
# balance stage counts, and rounded to the nearest count the store's rows
# ended up to 25 ps past the target, at 340.6 ps. The SRAM gates, whose
# pins are no registers, keep their branches: there one buffer took 28 ps.
set clk_adp_lag 15.0
set step_ps 16.5
set measured {}
set latest 0.0
foreach {name clock} [clock_branches] {
  if {$clock ne "clk_adp"} {
    continue
  }
  set registers [clock_sinks [[clock_output [$block findInst $name]] getNet] 1]
  if {[llength $registers] == 0} {
    continue
  }
  set mean [mean_arrival [clock_sinks [[clock_output [$block findInst $name]] getNet]]]
  set count [delay_count $name]
  dict set measured $name [list $mean $count]
  if {$count == 0} {
    set latest [expr {max($latest, [mean_arrival $registers])}]
  }
}
set target [expr {$latest - $clk_adp_lag}]
note clk_adp_balance_target_ps [format %.1f $target]
set added 0
set taken 0
set touched {}
set gone {}
dict for {name figures} $measured {
  lassign $figures mean count
  set inst [$block findInst $name]
  set chain [chain_name $name]
  set steps [expr {($target - $mean) / $step_ps}]
  set change [expr {$steps > 0 ? int(floor($steps)) : max(-$count, int(round($steps)))}]
  if {$change == 0} {
    continue
  }
  puts [format "eco: %s arrives at %.1f ps against %.1f, %d delay buffers %+d" $name $mean $target $count $change]
  for {set step 0} {$step < $change} {incr step} {
    set input [clock_input $inst]
    lappend touched [[$input getNet] getName]
    set new [add_clock_buffer ${chain}_delay_$count BUFx2_ASAP7_75t_SL [$input getNet] [list $input] \
      {*}[$inst getLocation]]
    lappend touched [$new getName]
    incr count
    incr added
  }
  for {set step 0} {$step < -$change} {incr step} {
    incr count -1
    set last [$block findInst ${chain}_delay_$count]
    set input [clock_input $inst]
    set output [$input getNet]
    set feed [[$last findITerm A] getNet]
    $input disconnect
    $input connect $feed
    lappend gone [$last getName] [$output getName]
    odb::dbInst_destroy $last
    odb::dbNet_destroy $output
    lappend touched [$feed getName]
    incr taken
  }
}
note clk_adp_delay_buffers_added $added
note clk_adp_delay_buffers_taken_off $taken
# The buffers taken off and their output nets, for the sessions that read
# the routed extraction again
set listing [open $reports/5_4_eco_gone.txt w]
puts $listing [join $gone \n]
close $listing
# The nets whose pins changed lose their wires, which the ECO's router
# gives them again, and the parasitics are read again: every net with
# wires keeps its extraction and the others are estimated. Estimated one
# net at a time instead, the repair below stopped with EST-0104
# (inconsistent parasitics state).
if {$added + $taken > 0} {
  foreach net $touched {
    set net [$block findNet $net]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  read_extracted $reports/5_4_eco_routed.spef $gone
}

# Clock tree slew held under release 1.2's figures
# The clock report holds each tree's worst slew at SS and TT to release
# 1.2's figures. In run top-r13-4 two pins missed them after routing: the
# hclk tree's root buffer clkbuf_0_hclk_root, 77 um from its root mux
# (an AO22x2 in RVT, the kit's largest AO22), read 106.3 ps at SS against
# 103.7, and the first delay buffer in front of pair b1's write gate read
# 69.5 ps at TT against clk_b's 63.6. This session times SS and FF only,
# so each tree has a target at SS below both of its figures, with the
# ratio of TT to SS that its drivers have (about 0.7 for the RVT root
# muxes, 0.95 for the LVT and SLVT buffers). Each net of the top's own
# trees, from the root mux through buffers, inverters and gates to the
# registers, SRAMs and lanes, whose worst load slew at SS is above its
# tree's target is mended once:
# - behind a root mux with a single load, that load (the tree's root
#   buffer) moves next to the mux, so that the buffer drives the long
#   wire in place of the mux;
# - behind a buffer, the buffer takes the next size of its kind and Vt.
# Any other net over its target is counted and left.
set tree_slew_targets {clk_a 74.0 clk_b 60.0 clk_adp 84.0 hclk 98.0}
set buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
proc worst_load_slew {net} {
  set worst 0.0
  foreach iterm [loads_of $net] {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    foreach property {slew_max_rise slew_max_fall} {
      set worst [expr {max($worst, [get_property $pin $property])}]
    }
  }
  return $worst
}
proc tree_nets {root} {
  set nets {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
        set output [[clock_output $inst] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return $nets
}
set slew_cells {}
set slew_nets {}
set slew_left 0
foreach clock {clk_a clk_b clk_adp hclk} {
  set mux [$block findInst u_clock_root/u_${clock}_mux/u_mux]
  set target [dict get $tree_slew_targets $clock]
  foreach net [tree_nets [[$mux findITerm Y] getNet]] {
    set slew [worst_load_slew $net]
    if {$slew <= $target} {
      continue
    }
    set driver [driver_of $net]
    set master [[$driver getMaster] getName]
    set loads [loads_of $net]
    if {$driver eq $mux && [llength $loads] == 1} {
      set load [[lindex $loads 0] getInst]
      lassign [$mux getLocation] x y
      set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
      set core [$block getCoreArea]
      set y [expr {$y + ($y + 2 * $row_height <= [$core yMax] ? $row_height : -$row_height)}]
      puts [format "eco: %s at %.1f ps against %.1f: %s moves next to %s" [$net getName] $slew $target \
        [$load getName] [$driver getName]]
      $load setLocation $x $y
      lappend slew_cells $load
    } elseif {[regexp {^(BUFx[0-9]+f?)_(ASAP7_75t_\S+)$} $master -> size vt] && \
              [set index [lsearch -exact $buffer_sizes $size]] >= 0 && \
              $index + 1 < [llength $buffer_sizes]} {
      set bigger [lindex $buffer_sizes [expr {$index + 1}]]_$vt
      puts [format "eco: %s at %.1f ps against %.1f: %s from %s to %s" [$net getName] $slew $target \
        [$driver getName] $master $bigger]
      replace_cell [$driver getName] $bigger
      lappend slew_cells $driver
    } else {
      puts [format "eco: %s at %.1f ps against %.1f, driven by %s (%s), left" [$net getName] $slew $target \
        [$driver getName] $master]
      incr slew_left
      continue
    }
    foreach iterm [[lindex $slew_cells end] getITerms] {
      set other [$iterm getNet]
      if {$other ne "NULL" && ![$other isSpecial]} {
        lappend slew_nets [$other getName]
      }
    }
  }
}
note clock_slew_cells_mended [llength $slew_cells]
note clock_slew_nets_left $slew_left
# The mended cells are legalised with the repairs' cells below; fixed by
# the tree stage, they are placed again so that legalisation may move them.
foreach inst $slew_cells {
  $inst setPlacementStatus PLACED
}
if {[llength $slew_cells] > 0} {
  foreach net [lsort -unique $slew_nets] {
    set net [$block findNet $net]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  read_extracted $reports/5_4_eco_routed.spef $gone
}

set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
# The slew margin is 15 ps: in run top-r13-1 the repair left no pin over
# the limit on its estimates, and 8 store pins (the turn decode's loads,
# on nets of several loads) came out up to 6.4 ps over after this ECO's
# routing. The slew repair takes no RVT cell. On a copy of that run's
# routed top it took a store driver from BUFx2 in LVT to BUFx3 in RVT on
# the net's placement estimate, and routed again the net's 10 pins read
# up to 414 ps. Hold repair may still take RVT.
set rvt [get_lib_cells *_ASAP7_75t_R]
set_dont_use $rvt
repair_design -slew_margin 15 -cap_margin 5
split_slow_wires
unset_dont_use $rvt
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_case_analysis 0 $test_ports
repair_timing -hold -hold_margin 5

# The moved root buffers keep their masters, so they are added by name.
set changed [changed_cells $snapshot]
foreach inst $slew_cells {
  if {[lsearch -exact $changed $inst] < 0} {
    lappend changed $inst
  }
}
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
