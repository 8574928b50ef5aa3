# One OpenSTA session of npd_top or npd_lane, for flat_timing.tcl and clock_report.tcl

set check_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $check_dir]
source $project_dir/flow/common/libraries.tcl
suppress_msg 1212

set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL: $text"
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  error "$name is not set"
}

# What a command printed, so that its warnings can be judged
proc captured {args} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $args} result]
  set text [sta::redirect_string_end]
  if {$status} {
    error "$args: $result"
  }
  return $text
}

proc warnings {text} {
  return [lsearch -all -inline -regexp [split $text "\n"] {^(Warning|Error)}]
}

# OpenSTA gives INF or -INF for a time that does not exist, and Tcl takes
# both for a double.
proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

proc first {items {count 5}} {
  set shown [lrange $items 0 [expr {$count - 1}]]
  if {[llength $items] > $count} {
    lappend shown "..."
  }
  return [join $shown ", "]
}

# Worst path of a kind as {slack startpoint endpoint}, or empty. A path end
# does not outlive the next search, so only its names are kept.
proc worst {min_max args} {
  set worst {}
  foreach end [find_timing_paths -path_delay $min_max -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]]
    }
  }
  return $worst
}

# A row for timing_table.tcl. The limit is "min N" or "max N", and a row
# marked "text" stays out of the rst excerpt.
proc row {name value {limit ""} {scope all}} {
  puts $::rows [list $name $::column $value $limit $scope]
}

proc note {text} {
  puts $::notes $text
}

proc finish {passed} {
  close $::rows
  close $::notes
  set verdict [open $::out_dir/verdict.txt w]
  puts $verdict [expr {[llength $::failures] ? "FAIL" : "PASS"}]
  foreach text $::failures {
    puts $verdict $text
  }
  close $verdict
  puts [expr {[llength $::failures] ? "SESSION FAIL" : $passed}]
  exit [expr {[llength $::failures] ? 1 : 0}]
}

# Session
# The level is flat (top and lane netlists), top (the lanes as their Liberty
# view) or lane (the lane alone).
set level [setting NPD_LEVEL flat]
set mode [setting NPD_MODE]
set corner [setting NPD_CORNER]
set out_dir [setting NPD_OUT]
if {$level ni {flat top lane} || $mode ni {func shift} || $corner ni {slow typical fast}} {
  error "unknown session $level $mode $corner"
}
file mkdir $out_dir
set rows [open $out_dir/rows.txt w]
set notes [open $out_dir/notes.txt w]
set inputs [open $out_dir/inputs.txt w]
puts "session: $level, $mode, $corner"

proc input {kind file} {
  if {![file exists $file]} {
    error "missing $kind $file"
  }
  puts $::inputs [format "%-8s %s  %s" $kind [clock format [file mtime $file] -format "%Y-%m-%d %H:%M"] $file]
}

# Liberty at one corner
# The SRAM has a typical view only, which the SDC derates.
set liberty [concat [liberty_files $corner {RVT LVT SLVT}] \
  [list $platform_dir/lib/NLDM/fakeregfile_128x64.lib]]
if {$level eq "top"} {
  lappend liberty [setting NPD_LANE_LIB]
  input Liberty [lindex $liberty end]
}
foreach file $liberty {
  if {![file exists $file]} {
    error "missing Liberty view $file"
  }
  read_liberty $file
}

# Netlists
set netlists {}
if {$level ne "top"} {
  lappend netlists [setting NPD_LANE_NETLIST]
}
if {$level ne "lane"} {
  lappend netlists [setting NPD_TOP_NETLIST]
}
foreach file $netlists {
  input netlist $file
}
foreach file $netlists {
  foreach line [warnings [captured read_verilog $file]] {
    fail "netlist $file: $line"
  }
}

# Cells without Liberty become black boxes, judged below
set design [expr {$level eq "lane" ? "npd_lane" : "npd_top"}]
foreach line [warnings [captured link_design $design]] {
  if {![string match "*Creating black box*" $line]} {
    fail "link: $line"
  }
}
if {![sta::network_is_linked]} {
  error "$design does not link"
}

# Cells without Liberty
# Fill and tap cells come in as black boxes with no pins. One with pins is a
# cell that timing cannot see.
set physical 0
set blind {}
foreach instance [sta::network_leaf_instances] {
  if {[$instance liberty_cell] ne "NULL"} {
    continue
  }
  set pins [$instance pin_iterator]
  if {[$pins has_next]} {
    lappend blind "[get_full_name $instance] ([get_name [$instance cell]])"
  } else {
    incr physical
  }
  $pins finish
}
puts "leaf cells: [sta::network_leaf_instance_count], $physical of them fill and taps"
if {[llength $blind]} {
  fail "[llength $blind] cells with pins have no Liberty: [first $blind]"
}

# Lane copies
set lanes {}
if {$level ne "lane"} {
  foreach instance [get_cells *] {
    if {[get_property $instance ref_name] eq "npd_lane"} {
      lappend lanes [get_full_name $instance]
    }
  }
  if {![llength $lanes]} {
    error "no npd_lane instance in the top"
  }
  puts "lanes: $lanes"
}

# Parasitics
# The top's SPEF first, then the lane's once for each copy under its path.
# Reading the top's again later drops the lane side of every net that crosses
# the boundary, so each file is read exactly once, before the SDC.
set spef_files {}
if {$level ne "lane"} {
  lappend spef_files {} [setting NPD_TOP_SPEF]
}
if {$level eq "flat"} {
  foreach lane $lanes {
    lappend spef_files $lane [setting NPD_LANE_SPEF]
  }
} elseif {$level eq "lane"} {
  lappend spef_files {} [setting NPD_LANE_SPEF]
}
foreach file [lsort -unique [dict values $spef_files]] {
  input SPEF $file
}
foreach {path file} $spef_files {
  set flags [expr {$path eq "" ? {} : [list -path $path]}]
  set lines [warnings [captured read_spef {*}$flags $file]]
  if {[llength $lines]} {
    fail "[llength $lines] warnings reading $file [string trim "$flags"]: [first $lines 2]"
  }
}
if {$level eq "flat"} {
  puts $inputs "the lane's SPEF is read under [llength $lanes] instance paths"
}

# Constraints
# Clocks are propagated, as in the flow once the tree is built. A top without
# a tree is timed with ideal clocks, on request.
set ::clock_tree_built [expr {[setting NPD_IDEAL_CLOCKS 0] ? 0 : 1}]
set sdc_name ${design}_$mode.sdc
if {$design eq "npd_top"} {
  set sdc_name [setting NPD_TOP_SDC_[string toupper $mode] $sdc_name]
}
set sdc [file join [setting NPD_SDC_DIR $project_dir/constraints] $sdc_name]
input SDC $sdc
close $inputs
set lines [warnings [captured read_sdc $sdc]]
if {[llength $lines]} {
  fail "[llength $lines] warnings reading $sdc: [first $lines 2]"
}

# Clock gates held open
# OpenSTA disables the rising CLK to GCLK arc of the kit's ICG once its test
# enable is held at 1, so in shift every register behind a gate would see no
# active edge. We set that pin to 0 on the gate itself. The clock then passes
# as through an open gate, and the enable pin gains a setup and hold check
# that shift does not need, which can only add failures.
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
set held_open {}
foreach gate $clock_gates {
  set pin [get_pins [get_full_name $gate]/SE]
  if {[sta::pin_sim_logic_value $pin] eq "1"} {
    lappend held_open [get_full_name $pin]
  }
}
set text ""
foreach name $held_open {
  append text [captured set_case_analysis 0 [get_pins $name]]
}
puts "clock gates: [llength $clock_gates], [llength $held_open] held open by their test enable"
if {[llength $held_open]} {
  note "The test enable of [llength $held_open] clock gates is set to 0 on the gate, since OpenSTA passes no rising edge through a gate whose test enable is held at 1. Their enable pins are then checked as well."
}

# OpenSTA reports each of those pins again at every change, and nothing else
append text [captured sta::worst_slack_cmd max]
foreach line [warnings $text] {
  if {!([regexp {^Warning 1521: .* on pin (\S+)\.$} $line -> name] && $name in $held_open)} {
    fail "timing update: $line"
  }
}

# Annotation
# Every driver with a load must be annotated over its whole net. A driver
# without a load times nothing and is only counted.
set text [captured report_parasitic_annotation -report_unannotated]
set unannotated {}
set partial {}
set unloaded 0
set section ""
foreach line [split $text "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set section unannotated
    set counted(unannotated) $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set section partial
    set counted(partial) $count
  } elseif {[regexp {^ (\S.*)$} $line -> name] && $section ne ""} {
    set name [string trim $name]
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "report_parasitic_annotation: no pin $name"
    }
    set net [$pin net]
    set loads [expr {$net eq "NULL" ? {} : [sta::net_load_pins $net]}]
    if {$section eq "unannotated" && ![llength $loads]} {
      incr unloaded
    } else {
      lappend $section $name
    }
  } elseif {[regexp {^  \S} $line] && $section eq "partial"} {
    # a load of the driver above
  } elseif {[string trim $line] ne ""} {
    error "report_parasitic_annotation: unread line '$line'"
  }
}
foreach name {unannotated partial} {
  if {![info exists counted($name)]} {
    error "report_parasitic_annotation gave no count of $name drivers"
  }
}
if {[llength $unannotated] + $unloaded != $counted(unannotated) || [llength $partial] != $counted(partial)} {
  error "report_parasitic_annotation listed other drivers than it counted"
}
puts "parasitics: [llength $unannotated] drivers unannotated, [llength $partial] partly annotated, $unloaded without a load"
if {[llength $unannotated]} {
  fail "[llength $unannotated] drivers have no parasitics: [first $unannotated]"
}
if {[llength $partial]} {
  fail "[llength $partial] drivers have parasitics for only part of their net: [first $partial]"
}
