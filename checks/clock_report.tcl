# Clock arrivals, insertion, skew and gate enables of the flat top at one corner
source [file dirname [info script]]/flat_design.tcl

if {$level ne "flat" || $mode ne "func"} {
  error "the clock report needs the flat top in func"
}
set column [dict get {slow SS fast FF} $corner]
set lane_spread_limit [setting NPD_LANE_SPREAD_LIMIT]
set insertion_limits [setting NPD_INSERTION_LIMITS]
set skew_limits [setting NPD_SKEW_LIMITS]

note "Arrivals are the late arrival of the rising clock edge at SS or FF, with the SDC's 5% derate. A lane pin has no timing node, so its arrival is taken at the lane's first clock cell on that net."
note "Spread is the latest minus the earliest lane pin of a port. Insertion is the latest arrival at any register clock pin of the clock, the lanes' flops and the SRAMs' clock pins included and the gates left out."
note "Skew is the larger of two spreads over every register clock pin of the clock, related or not: latest minus earliest late arrival, and latest minus earliest early arrival."
note "A gate enable's slack is that of the worst path into the ICG's ENA pin, with no exception."

proc ps {value} {
  return [format %.1f $value]
}

# In func every clock pin has exactly one clock
proc clock_at {pin} {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    error "[get_full_name $pin] has [llength $clocks] clocks"
  }
  return [get_name [lindex $clocks 0]]
}

# Early and late latency of the clock's rising edge at a pin, in ps
proc latency {pin} {
  set clock [sta::find_clock [clock_at $pin]]
  set edge [sta::time_sta_ui [$clock time rise]]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![finite $early] || ![finite $late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [list [expr {$early - $edge}] [expr {$late - $edge}]]
}

# Regional and engine gates
if {![llength $clock_gates]} {
  error "no integrated clock gate in the design"
}
foreach gate $clock_gates {
  set name [get_full_name $gate]
  set gate_clock_pin($name) [get_pins $name/CLK]
  set gate_enable_pin($name) [get_pins $name/ENA]
  set gate_by_output([get_full_name [get_pins $name/GCLK]]) $name
}

# Lane clock pins
# A lane's clock pin is the input whose net reaches a clock pin inside the
# lane. The pin itself has no timing node, so its arrival is taken at the
# lane's first clock cells on that net, a few um inside the edge.
foreach lane $lanes {
  foreach pin [get_pins $lane/*] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set net [[$pin net] highest_connected_net]
    set inside {}
    foreach load [sta::net_load_pins $net] {
      if {[string match $lane/* [get_full_name $load]] && [sta::is_clock $load]} {
        lappend inside $load
      }
    }
    if {[llength $inside]} {
      lappend lane_clock_pins($lane) [get_full_name $pin]
      set lane_clock_loads($lane) $inside
      set lane_clock_net($lane) $net
    }
  }
  if {![info exists lane_clock_pins($lane)] || [llength $lane_clock_pins($lane)] != 1} {
    error "$lane has no single clock pin"
  }
}

# Gate of each lane, back through the buffers of its clock net
foreach lane $lanes {
  set net $lane_clock_net($lane)
  set found ""
  while {$found eq ""} {
    set drivers [sta::net_driver_pins $net]
    if {[llength $drivers] != 1} {
      error "the clock of $lane has [llength $drivers] drivers"
    }
    set driver [lindex $drivers 0]
    set name [get_full_name $driver]
    if {[info exists gate_by_output($name)]} {
      set found $gate_by_output($name)
      break
    }
    set cell [[$driver instance] liberty_cell]
    if {$cell eq "NULL" || !([$cell is_buffer] || [$cell is_inverter])} {
      error "the clock of $lane reaches no gate: $name drives it"
    }
    set input ""
    set pins [[$driver instance] pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[$pin is_load]} {
        set input $pin
      }
    }
    $pins finish
    set net [[$input net] highest_connected_net]
  }
  set lane_gate($lane) $found
  set gate_lane($found) $lane
}

# Taps and lane pins
set details [open $out_dir/clock_pins.txt w]
puts $details [format "%-40s %-8s %-10s %10s %10s" pin clock lane early late]
foreach gate [lsort [array names gate_clock_pin]] {
  set pin $gate_clock_pin($gate)
  set clock [clock_at $pin]
  lassign [latency $pin] early late
  set lane [expr {[info exists gate_lane($gate)] ? $gate_lane($gate) : "none"}]
  puts $details [format "%-40s %-8s %-10s %10.1f %10.1f" [get_full_name $pin] $clock $lane $early $late]
  set label [expr {$lane eq "none" ? $gate : $lane}]
  row "$clock at the tap of $label (ps)" [ps $late]
}

foreach lane [lsort $lanes] {
  set earliest {}
  set latest {}
  foreach load $lane_clock_loads($lane) {
    set clock [clock_at $load]
    lassign [latency $load] early late
    lappend earliest $early
    lappend latest $late
    puts $details [format "%-40s %-8s %-10s %10.1f %10.1f" [get_full_name $load] $clock $lane $early $late]
  }
  set late [tcl::mathfunc::max {*}$latest]
  row "$clock at the clock pin of $lane (ps)" [ps $late]
  lappend lane_pin_arrivals($clock) $late
}

foreach clock [lsort [array names lane_pin_arrivals]] {
  set arrivals $lane_pin_arrivals($clock)
  set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  row "$clock spread of [llength $arrivals] lane pins (ps)" [ps $spread] "max $lane_spread_limit"
}

# Registers, gates left out
foreach pin [all_registers -clock_pins] {
  set instance [get_full_name [$pin instance]]
  if {[info exists gate_clock_pin($instance)]} {
    continue
  }
  set clock [clock_at $pin]
  lassign [latency $pin] early late
  lappend register_early($clock) $early
  lappend register_late($clock) $late
  if {![info exists latest_pin($clock)] || $late > $latest_late($clock)} {
    set latest_pin($clock) [get_full_name $pin]
    set latest_late($clock) $late
  }
}
puts $details ""
puts $details [format "%-8s %9s %12s %12s %12s %12s  %s" clock registers "early min" "early max" "late min" "late max" "latest pin"]
foreach clock [lsort [array names register_late]] {
  set early_min [tcl::mathfunc::min {*}$register_early($clock)]
  set early_max [tcl::mathfunc::max {*}$register_early($clock)]
  set late_min [tcl::mathfunc::min {*}$register_late($clock)]
  set late_max [tcl::mathfunc::max {*}$register_late($clock)]
  puts $details [format "%-8s %9d %12.1f %12.1f %12.1f %12.1f  %s" $clock [llength $register_late($clock)] \
    $early_min $early_max $late_min $late_max $latest_pin($clock)]
  if {![dict exists $insertion_limits $clock] || ![dict exists $skew_limits $clock]} {
    fail "$clock has no insertion or skew limit"
    continue
  }
  row "$clock insertion (ps)" [ps $late_max] "max [dict get $insertion_limits $clock]"
  set skew [expr {max($late_max - $late_min, $early_max - $early_min)}]
  row "$clock skew (ps)" [ps $skew] "max [dict get $skew_limits $clock]"
}
foreach clock [dict keys $insertion_limits] {
  if {![info exists register_late($clock)]} {
    fail "$clock reaches no register"
  }
}
close $details

# Gate enables
set enables [open $out_dir/enables.rpt w]
foreach gate [lsort [array names gate_enable_pin]] {
  set label [expr {[info exists gate_lane($gate)] ? "$gate_lane($gate) gate" : $gate}]
  foreach {check min_max} {setup max hold min} {
    set path [worst $min_max -to $gate_enable_pin($gate)]
    if {$path eq ""} {
      fail "no $check path reaches the enable of $gate"
      row "$label enable $check slack (ps)" none "min 0" text
      continue
    }
    set slack [lindex $path 0]
    row "$label enable $check slack (ps)" [ps $slack] "min 0" text
    if {![info exists worst_enable($check)] || $slack < $worst_enable($check)} {
      set worst_enable($check) $slack
    }
    puts $enables [captured report_checks -path_delay $min_max -to $gate_enable_pin($gate) \
      -format full_clock_expanded -fields {slew cap} -digits 1]
  }
}
close $enables
foreach check {setup hold} {
  if {[info exists worst_enable($check)]} {
    row "worst $check slack of the [llength $clock_gates] gate enables (ps)" [ps $worst_enable($check)] "min 0"
  }
}

# OpenSTA's latency report, for reference
report_clock_latency -digits 1 > $out_dir/clock_latency.rpt

finish "CLOCK REPORT SESSION PASS"
