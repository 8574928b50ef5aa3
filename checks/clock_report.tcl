# Clock arrivals, insertion, skew and gate enables of the flat top at one corner and mode
source [file dirname [info script]]/flat_design.tcl

if {$level ne "flat"} {
  error "the clock report needs the flat top"
}
set column "$mode [dict get {slow SS typical TT fast FF} $corner]"
set lane_spread_limit [setting NPD_LANE_SPREAD_LIMIT]
set insertion_limits [setting NPD_INSERTION_LIMITS]
set skew_limits [setting NPD_SKEW_LIMITS]
set tap_pattern [setting NPD_TAP_PATTERN]
set trunk_domains [setting NPD_TRUNK_DOMAINS]
set tree_slew_limits [setting NPD_TREE_SLEW_LIMITS]
set pin_slew_limit [setting NPD_PIN_SLEW_LIMIT]
set domains [dict keys $insertion_limits]
set sram_file [open $out_dir/sram.txt w]

note "Arrivals are the late arrival of the rising clock edge at SS, TT or FF, with the SDC's 5% derate, from the edge at the clock's own pin. A lane pin has no timing node, so its arrival is taken at the lane's first clock cell on that net."
note "A domain is the part of the tree behind one clock pin's root mux (clk_a, clk_b, clk_adp, hclk). In shift every domain carries scan_clk through its mux."
note "Spread is the latest minus the earliest lane pin of a port. Insertion is the latest arrival at any register clock pin of the domain, the lanes' flops and the SRAMs' clock pins included and the gates left out."
note "The mean register arrival is the mean over the domain's register clock pins of the midpoint between early and late arrival. The port budgets of the SDC count from it."
note "Skew is the larger of two spreads over every register clock pin of the domain, related or not: latest minus earliest late arrival, and latest minus earliest early arrival."
note "A gate enable's slack is that of the worst path into the ICG's ENA pin, checked against the gate's own early clock, with no exception."
note "Limits are judged in func only. In shift every gate is held open by its test enable, so its enable is reported and not judged, and the plan sets no insertion or skew limit for scan_clk. The slew rows below are the exception."
note "A tree's slew is the worst rising or falling slew at SS, TT or FF over every pin of the domain's tree: the root mux's clock inputs and output, every buffer, inverter and gate pin on the way, the lanes' own trees and every register and SRAM clock pin. At SS and TT, in func and in shift, it may not exceed release 1.2's figure for that tree, mode and corner. The clock pin slew is the worst over the register and SRAM clock pins of the top, the lanes' own flops left out as sign-off leaves them out, and at TT it may not exceed 55 ps in either mode."

proc ps {value} {
  return [format %.1f $value]
}

# A limit holds in func only
proc judged {limit} {
  return [expr {$::mode eq "func" ? $limit : ""}]
}

# A figure that rests on the SRAM's typical-only view
proc on_sram {name} {
  puts $::sram_file [list $name $::column]
}

# Every clock pin has exactly one clock in either mode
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

proc driven_net {instance} {
  set pins [$instance pin_iterator]
  set net ""
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_driver]} {
      set net [$pin net]
    }
  }
  $pins finish
  if {$net eq "" || $net eq "NULL"} {
    error "[get_full_name $instance] drives no net"
  }
  return [$net highest_connected_net]
}

# SRAMs, gates and registers
set sram_pins {}
foreach cell [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"] {
  foreach pin [get_pins -of_objects $cell] {
    dict set sram_pins [get_full_name $pin] 1
  }
}
if {![dict size $sram_pins]} {
  error "no fakeregfile_128x64 in the design"
}
if {![llength $clock_gates]} {
  error "no integrated clock gate in the design"
}
foreach gate $clock_gates {
  set name [get_full_name $gate]
  set gate_clock_pin($name) [get_pins $name/CLK]
  set gate_enable_pin($name) [get_pins $name/ENA]
  set gate_by_output([get_full_name [get_pins $name/GCLK]]) $name
}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {![info exists gate_clock_pin([get_full_name [$pin instance]])]} {
    set register_pin($name) $pin
  }
}

# Domains
# Each clock pin drives its root mux, and the walk follows the mux output
# through buffers, inverters and gates to every register clock pin. Trunk
# taps are the buffers on the way whose names match the tap pattern.
foreach domain $domains {
  set roots {}
  foreach load [sta::net_load_pins [lindex [get_nets $domain] 0]] {
    lappend roots [driven_net [$load instance]]
  }
  if {[llength $roots] != 1} {
    error "clock pin $domain drives [llength $roots] cells, not one root mux"
  }
  set tree_pins($domain) [sta::net_load_pins [lindex [get_nets $domain] 0]]
  set queue [lmap net $roots {list $net 0}]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net depth
    set net_name [get_full_name $net]
    if {[info exists walked($net_name)]} {
      error "the clock net $net_name is reached twice, from $walked($net_name) and $domain"
    }
    set walked($net_name) $domain
    lappend tree_pins($domain) {*}[sta::net_driver_pins $net]
    foreach load [sta::net_load_pins $net] {
      set name [get_full_name $load]
      set instance [$load instance]
      set cell [$instance liberty_cell]
      if {$cell eq "NULL"} {
        continue
      }
      lappend tree_pins($domain) $load
      set instance_name [get_full_name $instance]
      if {[info exists gate_clock_pin($instance_name)]} {
        if {$name eq "$instance_name/CLK"} {
          set gate_domain($instance_name) $domain
          set gate_depth($instance_name) $depth
          lappend queue [list [[[get_pins $instance_name/GCLK] net] highest_connected_net] [expr {$depth + 1}]]
        }
      } elseif {[info exists register_pin($name)]} {
        set domain_of($name) $domain
      } elseif {[$cell is_buffer] || [$cell is_inverter]} {
        if {[regexp $tap_pattern [get_name $instance]]} {
          lappend taps($domain) $load
        }
        lappend queue [list [driven_net $instance] $depth]
      }
    }
  }
}
set unreached {}
foreach name [array names register_pin] {
  if {![info exists domain_of($name)]} {
    lappend unreached $name
  }
}
if {[llength $unreached]} {
  fail "[llength $unreached] register clock pins lie behind no clock pin's root: [first [lsort $unreached]]"
}
foreach domain $trunk_domains {
  if {![info exists taps($domain)]} {
    fail "no buffer of $domain matches the tap pattern $tap_pattern"
  }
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

# Gate labels
# A regional gate takes its clock from a root, a local gate from another
# gate. A regional gate is named after its lane, and a local gate in front
# of an SRAM clock pin after the SRAM and its pin.
foreach gate [array names gate_clock_pin] {
  if {![info exists gate_depth($gate)]} {
    continue
  }
  if {$gate_depth($gate) == 0} {
    set gate_label($gate) [expr {[info exists gate_lane($gate)] ? $gate_lane($gate) : $gate}]
    continue
  }
  set label $gate
  foreach load [sta::net_load_pins [[[get_pins $gate/GCLK] net] highest_connected_net]] {
    if {[dict exists $sram_pins [get_full_name $load]]} {
      set label [get_full_name $load]
    }
  }
  set gate_label($gate) "local gate $label"
}
set regional 0
set local_count 0
foreach {gate depth} [array get gate_depth] {
  incr [expr {$depth == 0 ? "regional" : "local_count"}]
}
note "A regional gate takes its clock from a clock root, and a local gate from the output of another gate. A local gate in front of an SRAM clock pin is named after that pin. The design has $regional regional and $local_count local gates."

# Taps, gates and lane pins
set details [open $out_dir/clock_pins.txt w]
puts $details [format "%-44s %-8s %-8s %-10s %10s %10s" pin domain clock lane early late]
foreach domain $domains {
  if {![info exists taps($domain)]} {
    continue
  }
  foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $taps($domain)] {
    lassign [latency $pin] early late
    set instance [get_name [$pin instance]]
    puts $details [format "%-44s %-8s %-8s %-10s %10.1f %10.1f" [get_full_name $pin] $domain [clock_at $pin] none $early $late]
    row "$domain at trunk tap $instance (ps)" [ps $late]
  }
}

foreach gate [lsort [array names gate_clock_pin]] {
  set pin $gate_clock_pin($gate)
  if {![info exists gate_domain($gate)]} {
    fail "the gate $gate lies behind no clock pin's root"
    continue
  }
  set domain $gate_domain($gate)
  lassign [latency $pin] early late
  set lane [expr {[info exists gate_lane($gate)] ? $gate_lane($gate) : "none"}]
  puts $details [format "%-44s %-8s %-8s %-10s %10.1f %10.1f" [get_full_name $pin] $domain [clock_at $pin] $lane $early $late]
  if {$gate_depth($gate) == 0} {
    row "$domain at the gate of $gate_label($gate) (ps)" [ps $late]
  } else {
    row "$domain at the $gate_label($gate) (ps)" [ps $late]
  }
}

foreach lane [lsort $lanes] {
  set domain $gate_domain($lane_gate($lane))
  set latest {}
  foreach load $lane_clock_loads($lane) {
    lassign [latency $load] early late
    lappend latest $late
    puts $details [format "%-44s %-8s %-8s %-10s %10.1f %10.1f" [get_full_name $load] $domain [clock_at $load] $lane $early $late]
  }
  set late [tcl::mathfunc::max {*}$latest]
  row "$domain at the clock pin of $lane (ps)" [ps $late]
  lappend lane_pin_arrivals($domain) $late
}

foreach domain [lsort [array names lane_pin_arrivals]] {
  set arrivals $lane_pin_arrivals($domain)
  set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  row "$domain spread of [llength $arrivals] lane pins (ps)" [ps $spread] [judged "max $lane_spread_limit"]
}

# Registers by domain, gates left out
# In func the walk must agree with the clock that OpenSTA propagates.
foreach name [lsort [array names domain_of]] {
  set pin $register_pin($name)
  set domain $domain_of($name)
  if {$mode eq "func" && [clock_at $pin] ne $domain} {
    fail "$name lies behind the root of $domain but is clocked by [clock_at $pin]"
  }
  lappend registers($domain) [list $name {*}[latency $pin]]
}

# Pin and value of the lowest or highest arrival, early (1) or late (2)
proc extreme {entries index order} {
  set entry [lindex [lsort -real -index $index -$order $entries] 0]
  return [list [lindex $entry 0] [lindex $entry $index]]
}

puts $details ""
puts $details [format "%-8s %9s %12s %12s %12s %12s  %s" domain registers "early min" "early max" "late min" "late max" "latest and earliest pins"]
foreach domain $domains {
  if {![info exists registers($domain)]} {
    fail "$domain reaches no register"
    continue
  }
  set entries $registers($domain)
  lassign [extreme $entries 1 increasing] early_min_pin early_min
  lassign [extreme $entries 1 decreasing] early_max_pin early_max
  lassign [extreme $entries 2 increasing] late_min_pin late_min
  lassign [extreme $entries 2 decreasing] late_max_pin late_max
  puts $details [format "%-8s %9d %12.1f %12.1f %12.1f %12.1f  %s %s" $domain [llength $entries] \
    $early_min $early_max $late_min $late_max $late_max_pin $late_min_pin]

  set sum 0.0
  foreach entry $entries {
    set sum [expr {$sum + ([lindex $entry 1] + [lindex $entry 2]) / 2.0}]
  }
  row "$domain mean register arrival (ps)" [ps [expr {$sum / [llength $entries]}]]

  set name "$domain insertion (ps)"
  row $name [ps $late_max] [judged "max [dict get $insertion_limits $domain]"]
  if {[dict exists $sram_pins $late_max_pin]} {
    on_sram $name
  }
  set name "$domain skew (ps)"
  if {$late_max - $late_min >= $early_max - $early_min} {
    set skew [expr {$late_max - $late_min}]
    set ends [list $late_max_pin $late_min_pin]
  } else {
    set skew [expr {$early_max - $early_min}]
    set ends [list $early_max_pin $early_min_pin]
  }
  row $name [ps $skew] [judged "max [dict get $skew_limits $domain]"]
  if {[dict exists $sram_pins [lindex $ends 0]] || [dict exists $sram_pins [lindex $ends 1]]} {
    on_sram $name
  }
}
close $details

# Slew
# The limits of a tree are release 1.2's figures at SS and TT, and FF is
# reported only.
proc slew {pin} {
  set worst 0.0
  foreach property {slew_max_rise slew_max_fall} {
    set value [get_property $pin $property]
    if {![finite $value]} {
      error "no slew at [get_full_name $pin]"
    }
    set worst [expr {max($worst, $value)}]
  }
  return $worst
}

set corner_tag [dict get {slow SS typical TT fast FF} $corner]
set slews [open $out_dir/slews.txt w]
puts $slews [format "%-8s %-6s %10s  %s" domain kind slew_ps pin]
foreach domain $domains {
  set tree_worst {}
  set pin_worst {}
  foreach pin [lsort -unique $tree_pins($domain)] {
    set name [get_full_name $pin]
    set entry [list [slew $pin] $name]
    lappend tree_worst $entry
    if {[info exists register_pin($name)]} {
      set inside_lane 0
      foreach lane $lanes {
        if {[string match $lane/* $name]} {
          set inside_lane 1
        }
      }
      if {!$inside_lane} {
        lappend pin_worst $entry
      }
    }
  }
  if {![llength $pin_worst]} {
    fail "$domain reaches no clock pin of the top"
    continue
  }
  set tree_worst [lsort -real -decreasing -index 0 $tree_worst]
  set pin_worst [lsort -real -decreasing -index 0 $pin_worst]
  foreach entry [lrange $tree_worst 0 9] {
    puts $slews [format "%-8s %-6s %10.1f  %s" $domain tree {*}$entry]
  }
  foreach entry [lrange $pin_worst 0 9] {
    puts $slews [format "%-8s %-6s %10.1f  %s" $domain pin {*}$entry]
  }

  set limit ""
  if {[dict exists $tree_slew_limits $mode $corner_tag $domain]} {
    set limit "max [dict get $tree_slew_limits $mode $corner_tag $domain]"
  }
  row "$domain tree slew (ps)" [ps [lindex $tree_worst 0 0]] $limit
  set limit [expr {$corner_tag eq "TT" ? "max $pin_slew_limit" : ""}]
  row "$domain clock pin slew (ps)" [ps [lindex $pin_worst 0 0]] $limit
}
close $slews

# Gate enables
set enables [open $out_dir/enables.rpt w]
foreach gate [lsort [array names gate_enable_pin]] {
  if {![info exists gate_depth($gate)]} {
    continue
  }
  set kind [expr {$gate_depth($gate) == 0 ? "regional" : "local"}]
  set label [expr {[info exists gate_lane($gate)] ? "$gate_lane($gate) gate" : $gate_label($gate)}]
  foreach {check min_max} {setup max hold min} {
    set name "$label enable $check slack (ps)"
    set path [worst $min_max -to $gate_enable_pin($gate)]
    if {$path eq ""} {
      fail "no $check path reaches the enable of $gate"
      row $name none [judged "min 0"] text
      continue
    }
    lassign $path slack start
    row $name [ps $slack] [judged "min 0"] text
    if {[dict exists $sram_pins $start]} {
      on_sram $name
    }
    foreach group [list all $kind] {
      if {![info exists worst_enable($check,$group)] || $slack < $worst_enable($check,$group)} {
        set worst_enable($check,$group) $slack
      }
    }
    puts $enables [captured report_checks -path_delay $min_max -to $gate_enable_pin($gate) \
      -format full_clock_expanded -fields {slew cap} -digits 1]
  }
}
close $enables
foreach check {setup hold} {
  foreach {group count} [list regional $regional local $local_count] {
    if {[info exists worst_enable($check,$group)]} {
      row "worst $check slack of the $count $group gate enables (ps)" [ps $worst_enable($check,$group)] [judged "min 0"]
    }
  }
  if {[info exists worst_enable($check,all)]} {
    row "worst $check slack of the [llength $clock_gates] gate enables (ps)" [ps $worst_enable($check,all)] [judged "min 0"]
  }
}
close $sram_file

# OpenSTA's latency report, for reference
report_clock_latency -digits 1 > $out_dir/clock_latency.rpt

finish "CLOCK REPORT SESSION PASS"
