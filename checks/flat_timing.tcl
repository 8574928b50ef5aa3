# Setup and hold of one session, with the paths across the lane boundary apart
source [file dirname [info script]]/flat_design.tcl

set column [dict get {flat flat top "top, lane views" lane "lane alone"} $level]
set row_prefix "$mode [dict get {slow SS fast FF} $corner]"
proc figure {name value {limit ""} {scope all}} {
  row "$::row_prefix $name" $value $limit $scope
  puts "$name: $value"
}

note "Only the flat sessions are judged on slack. The top with the lanes' Liberty views and the lane alone are timed with the same SDC and parasitics for comparison."
note "Into lanes: paths through a lane input pin (with the views, paths that end on one). Out of lanes: paths through a lane output pin. Inside lanes: from a lane register to a lane register."

proc slack_of {path} {
  return [expr {$path eq "" ? "none" : [format %.1f [lindex $path 0]]}]
}

figure "unannotated drivers" [llength $unannotated] "max 0" text
figure "partly annotated drivers" [llength $partial] "max 0" text

# Clocks and loops
set unclocked 0
set loops 0
foreach line [warnings [captured check_setup -verbose -no_clock -loops]] {
  if {[regexp {(\d+) unclocked register/latch pins?} $line -> unclocked]} {
    continue
  }
  if {[regexp {(\d+) combinational loops?} $line -> loops]} {
    continue
  }
  error "check_setup: unread line '$line'"
}
figure "unclocked register pins" $unclocked "max 0" text
figure "combinational loops" $loops "max 0" text
if {$unclocked} {
  fail "$unclocked register clock pins receive no clock"
}
if {$loops} {
  fail "$loops combinational loops"
}

# A clock that reaches a register only as a falling edge, as behind a gate
# that OpenSTA has stopped, leaves its data unchecked. Every register here
# takes the rising edge.
set edgeless {}
foreach pin [all_registers -clock_pins] {
  if {![finite [get_property $pin arrival_max_rise]]} {
    lappend edgeless [get_full_name $pin]
  }
}
figure "register clock pins without a rising edge" [llength $edgeless] "max 0" text
if {[llength $edgeless]} {
  fail "[llength $edgeless] register clock pins see no rising clock edge: [first $edgeless]"
}

set text [captured check_setup -unconstrained_endpoints]
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoints?} $text -> unconstrained
figure "unconstrained endpoints" $unconstrained "" text

# Whole design
foreach {check min_max} {setup max hold min} {
  set path [worst $min_max]
  if {$path eq ""} {
    fail "no $check path is timed"
    figure "$check WNS (ps)" none "min 0"
    continue
  }
  set limit [expr {$level eq "flat" ? "min 0" : ""}]
  figure "$check WNS (ps)" [slack_of $path] $limit
  figure "$check TNS (ps)" [format %.1f [total_negative_slack -$min_max]]
  figure "$check violating endpoints" [sta::endpoint_violation_count $min_max]
  puts "worst $check path: [lindex $path 1] -> [lindex $path 2]"
  if {$level eq "flat" && [lindex $path 0] < 0} {
    fail "$check slack [slack_of $path] ps"
  }
}

# Per clock
foreach {check min_max} {setup max hold min} {
  foreach end [find_timing_paths -path_delay $min_max -group_path_count 1 -endpoint_path_count 1] {
    set clock [get_property $end endpoint_clock]
    set name [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
    set slack [get_property $end slack]
    if {![info exists per_clock($check,$name)] || $slack < $per_clock($check,$name)} {
      set per_clock($check,$name) $slack
    }
  }
}
foreach check {setup hold} {
  foreach key [lsort [array names per_clock $check,*]] {
    set clock [lindex [split $key ,] 1]
    figure "$check WNS, $clock (ps)" [format %.1f $per_clock($key)] "" text
  }
}

# Slew and capacitance
# Reported, not judged. The lane's views give its input pins no slew limit,
# so only the flat view holds a lane's first cells to the kit's 320 ps.
figure "max slew violations" [sta::max_slew_violation_count]
figure "max capacitance violations" [sta::max_capacitance_violation_count] "" text
report_check_types -max_slew -max_capacitance -violators -digits 1 > $out_dir/electrical.rpt

# Port budgets count from the mean arrival at each clock's registers, which
# the flat view takes over the lanes' flops too.
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  figure "mean arrival of $clock at its registers (ps)" [format %.1f [mean_clock_arrival $clock]] "" text
}

report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out_dir/hold.rpt

# Lane boundary
# Flat, a path into a lane passes one of its input pins, and one out of it an
# output pin. With the lane as a Liberty view, a path into it ends at the
# input pin. A path inside a lane runs from its registers to its registers.
set groups {}
if {$level ne "lane"} {
  set lane_inputs {}
  set lane_outputs {}
  foreach lane $lanes {
    foreach pin [get_pins $lane/*] {
      if {[get_property $pin direction] eq "input"} {
        lappend lane_inputs $pin
      } else {
        lappend lane_outputs $pin
      }
    }
  }
  set into [expr {$level eq "flat" ? "-through" : "-to"}]
  lappend groups "into lanes" [list $into $lane_inputs] "out of lanes" [list -through $lane_outputs]
}
if {$level ne "top"} {
  set prefixes [expr {$level eq "flat" ? [lmap lane $lanes {string cat $lane /}] : {{}}}]
  foreach kind {clock data} {
    set inside($kind) {}
    foreach pin [all_registers -${kind}_pins] {
      set name [get_full_name $pin]
      foreach prefix $prefixes {
        if {[string match $prefix* $name]} {
          lappend inside($kind) $pin
          break
        }
      }
    }
  }
  lappend groups "inside lanes" [list -from $inside(clock) -to $inside(data)]
}

set boundary [open $out_dir/boundary.rpt w]
foreach {group options} $groups {
  foreach {check min_max} {setup max hold min} {
    set path [worst $min_max {*}$options]
    figure "$check WNS $group (ps)" [slack_of $path]
    if {$path ne ""} {
      puts $boundary "$group, $check"
      puts $boundary [captured report_checks -path_delay $min_max {*}$options \
        -format full_clock_expanded -fields {slew cap} -digits 1]
    }
  }
}
close $boundary

finish "FLAT TIMING SESSION PASS"
