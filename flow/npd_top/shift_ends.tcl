# npd_top shift mode: the root muxes' scan legs, each domain's sinks and
# port path ends, and the figures that balance the legs
#
# Sourced by the stages that balance the scan clock legs, after the shift
# SDC is read. It expects $block, $reports, the proc note and the name of
# the stage's reports in shift_stage.

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Root muxes
# Each functional clock pin drives the A1 leg of its npd_clock_mux, and the
# B1 leg takes scan_clk.
set clocks {clk_a clk_b clk_adp hclk}
foreach clock $clocks {
  set mux NULL
  foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "A1" && [string match *${clock}_mux/* [$inst getName]]} {
      set mux $inst
    }
  }
  if {$mux eq "NULL"} {
    error "no npd_clock_mux takes $clock on its A1 pin"
  }
  set root_mux($clock) $mux
  set scan_leg($clock) [$mux findITerm B1]
}

# Clock sinks of a functional root, through buffers, inverters and gates
proc shift_domain_sinks {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend queue [[$inst findITerm GCLK] getNet]
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

foreach clock $clocks {
  set sinks 0
  foreach iterm [shift_domain_sinks [[$root_mux($clock) findITerm Y] getNet]] {
    set pin [sta_pin $iterm]
    set inst [$iterm getInst]
    dict set domain_of [get_full_name [$pin instance]] [list $clock $pin [[$inst getMaster] getName]]
    lappend domain_cells($clock) [$pin instance]
    incr sinks
  }
  note "sinks_$clock" $sinks
}

# Lane clock latency
# Lane registers clock later than the lane's clk pin by the lane's own tree,
# which its timing views give as the clock tree path.
proc lane_latency {liberty} {
  set file [open $liberty]
  set text [read $file]
  close $file
  set times {}
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
    if {![regexp $pattern $text -> time]} {
      error "$liberty gives no $kind clock tree path"
    }
    lappend times $time
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
}
set tree_latency(slow) [lane_latency $::env(NPD_LANE_LIB)]
set tree_latency(fast) [lane_latency $::env(NPD_LANE_FAST_LIB)]
note lane_tree_latency_slow_ps [format %.1f $tree_latency(slow)]
note lane_tree_latency_fast_ps [format %.1f $tree_latency(fast)]

# Port path ends
# Every register or lane pin where a shift-mode port path starts or ends,
# except the reset pins, which have no hold check. A lane pin counts at
# its clk pin plus the lane's tree. Domains are balanced on these ends,
# not on all their registers, because the port budgets are what the line
# can fix.
set quiet_inputs {scan_clk test_mode scan_en rst_a_n rst_b_n rst_adp_n hresetn}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni [concat $clocks $quiet_inputs]} {
    lappend data_inputs $port
  }
}
set port_ends {}
set unclocked 0
foreach pin [concat [get_fanout -from $data_inputs -endpoints_only -flat -trace_arcs enabled] \
               [get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs enabled]] {
  if {[catch {get_full_name [$pin instance]} inst]} {
    continue
  }
  if {![dict exists $domain_of $inst]} {
    incr unclocked
    continue
  }
  lassign [dict get $domain_of $inst] clock clock_pin master
  dict lappend port_ends $clock [list $clock_pin [expr {$master eq "npd_lane"}]]
}
note port_ends_without_clock $unclocked
foreach clock $clocks {
  if {![dict exists $port_ends $clock]} {
    error "no port path ends on $clock"
  }
  note "port_ends_$clock" [llength [dict get $port_ends $clock]]
}

# Clock arrival at a pin, midway between early and late, in ps
proc clock_arrival {pin corner} {
  set early {}
  set late {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 1] ne $corner} {
        continue
      }
      set time [$path arrival]
      if {$side eq "min"} {
        set early [expr {$early eq "" ? $time : min($early, $time)}]
      } else {
        set late [expr {$late eq "" ? $time : max($late, $time)}]
      }
    }
    $paths finish
  }
  if {$early eq "" || $late eq ""} {
    error "[get_full_name $pin] sees no rising scan_clk at $corner"
  }
  return [expr {($early + $late) / 2 * 1e12}]
}

proc end_arrivals {clock corner} {
  sta::find_timing
  set times {}
  foreach end [dict get $::port_ends $clock] {
    lassign $end pin lane
    lappend times [expr {[clock_arrival $pin $corner] + ($lane ? $::tree_latency($corner) : 0)}]
  }
  return $times
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Worst hold slack of the given paths, from a report that is kept
proc hold_slack {report corner args} {
  report_checks {*}$args -path_delay min -corner $corner -format end > $report
  set file [open $report]
  set text [read $file]
  close $file
  set found [regexp -all -inline {\s(-?[0-9.]+) \((?:VIOLATED|MET)\)} $text]
  if {[llength $found] == 0} {
    error "no hold path in $report"
  }
  return [tcl::mathfunc::min {*}[lmap {line slack} $found {set slack}]]
}

# Figures of one state: each domain's port-end and register arrivals, then
# the slacks of the whole design and of the port paths
proc report_shift {state} {
  foreach corner {slow fast} {
    set ends {}
    foreach clock $::clocks {
      set times [end_arrivals $clock $corner]
      lappend ends {*}$times
      note "${state}_${clock}_port_ends_${corner}_ps" [format "%.1f to %.1f, mean %.1f" \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean $times]]
    }
    set overall [mean $ends]
    set worst 0
    foreach clock $::clocks {
      set worst [expr {max($worst, abs([mean [end_arrivals $clock $corner]] - $overall))}]
    }
    note "${state}_port_mean_spread_${corner}_ps" [format %.1f $worst]
    set registers {}
    dict for {inst info} $::domain_of {
      lassign $info clock pin master
      if {$master ni {npd_lane fakeregfile_128x64}} {
        dict lappend registers $clock [clock_arrival $pin $corner]
      }
    }
    dict for {clock times} $registers {
      note "${state}_${clock}_registers_${corner}_ps" [format "%.1f to %.1f, mean %.1f" \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean $times]]
    }
    note "${state}_mean_arrival_${corner}_ps" [format %.1f [mean_clock_arrival scan_clk $corner]]
    note "${state}_setup_wns_${corner}_ps" [format %.1f [sta::worst_slack -corner $corner -max]]
    note "${state}_hold_wns_${corner}_ps" [format %.1f [sta::worst_slack -corner $corner -min]]
    foreach clock $::clocks {
      set cells $::domain_cells($clock)
      set prefix $::reports/${::shift_stage}_${state}_${clock}_$corner
      note "${state}_${clock}_input_hold_${corner}_ps" [hold_slack ${prefix}_in.rpt $corner -from $::data_inputs -to $cells]
      note "${state}_${clock}_output_hold_${corner}_ps" [hold_slack ${prefix}_out.rpt $corner -from $cells -to [all_outputs]]
    }
  }
}
