# Hand-off SDC of one level, mode and corner, with plain port delays

source flow/handoff/plain_sdc_common.tcl
set_thread_count 4

set level $::env(NPD_LEVEL)
set mode $::env(NPD_MODE)
set corner $::env(NPD_CORNER)
set sdc_files $::env(NPD_SDC)
set odb $::env(NPD_ODB)
set spef $::env(NPD_SPEF)
set out_file $::env(NPD_OUT)
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
require_files [concat $odb $spef $sdc_files]

# Session as sign-off sets it up
suppress_message STA 1212
foreach file [level_liberty $level $corner] {
  read_liberty $file
}
read_db $odb

proc read_parasitics {spef} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}
read_parasitics $spef

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_CORNER $corner_tag SIGNOFF_ROLE $corner SIGNOFF_MODE $mode] {
  set ::$name $value
  set ::env($name) $value
}

# A load on a supply port crashes the timer, so sign-off leaves them out
foreach command {port_ext_pin_cap port_ext_wire_cap} {
  rename ::sta::set_$command ::sta::real_$command
  proc ::sta::set_$command {port args} [format {
    if {[port_direction $port] ni {power ground}} {
      real_%s $port {*}$args
    }
  } $command]
}

# Port delays, with the line of the SDC that set each
namespace eval ::plain {
  variable calls {}
}
foreach command {set_input_delay set_output_delay} {
  rename ::$command {}
  proc ::$command {args} [format {
    lappend ::plain::calls [list %1$s [info frame -1] $args]
    uplevel 1 [list ::sta::%1$s {*}$args]
  } $command]
}

foreach file $sdc_files {
  uplevel #0 [list source $file]
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics $spef

# Arrivals at the reference registers
# OpenSTA starts an input from the reference pin's late arrival in a setup
# check and from its early arrival in a hold check, and it does the same for
# the required time at an output, with no pessimism removal against the
# launching register. Each plain delay therefore adds the arrival of its own
# side to an input and subtracts it from an output.
proc reference_arrival {pin clock side} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  dict for {key time} [::clock_arrival::edges $vertex rise $side] {
    lassign $key name _ edge
    if {$name eq $clock && $edge eq "rise"} {
      lappend found $time
    }
  }
  if {[llength $found] != 1} {
    error "[get_full_name $pin] has [llength $found] rising arrivals of $clock ($side)"
  }
  return [lindex $found 0]
}

sta::worst_slack_cmd max
set sites {}
set references {}
foreach call $::plain::calls {
  lassign $call command frame arguments
  set words $arguments
  array unset keys
  array unset flags
  sta::parse_key_args $command words keys {-clock -reference_pin} \
    flags {-rise -fall -max -min -clock_fall -add_delay -source_latency_included -network_latency_included}
  if {![info exists keys(-reference_pin)]} {
    continue
  }
  if {[dict get $frame type] ne "source"} {
    error "$command with a reference pin outside a sourced SDC line: [dict get $frame cmd]"
  }
  set site [file normalize [dict get $frame file]]:[dict get $frame line]
  if {[info exists flags(-clock_fall)]} {
    error "$site: -clock_fall with a reference pin is not resolved"
  }
  if {[info exists flags(-max)] == [info exists flags(-min)]} {
    error "$site: give -max and -min in commands of their own"
  }
  if {[dict exists $sites $site]} {
    error "$site: more than one $command from one line"
  }
  set side [expr {[info exists flags(-max)] ? "max" : "min"}]
  set pin [sta::get_port_pin_error pin $keys(-reference_pin)]
  set clock [sta::get_name [sta::get_clock_error clock $keys(-clock)]]
  set arrival [sta::time_sta_ui [reference_arrival $pin $clock $side]]
  set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
  set delay [lindex $words 0]
  set value [format %.2f [expr {$delay + $sign * $arrival}]]
  dict set sites $site [list $command [dict get $frame cmd] $clock $side $value]
  dict set references $clock pin [get_full_name $pin]
  dict set references $clock $side $arrival
  puts "$site $command $clock -$side $delay + reference [get_full_name $pin] $side $arrival -> $value"
}
if {![dict size $sites]} {
  error "no port delay with a reference pin in $sdc_files"
}

# Rewriting the SDC text
proc command_groups {file} {
  set source [open $file r]
  set lines [split [string trimright [read $source] \n] \n]
  close $source
  set groups {}
  set text ""
  set number 0
  foreach line $lines {
    incr number
    if {$text eq ""} {
      set start $number
      set text $line
    } else {
      append text \n $line
    }
    if {[info complete $text\n] && ![regexp {\\$} $line]} {
      lappend groups $start $text
      set text ""
    }
  }
  if {$text ne ""} {
    error "$file:$start: command never ends"
  }
  return $groups
}

proc plain_delay {site text clock side value} {
  if {[regsub {\{\*\}(?:\$\{?\w+\}?|\[at_mean_arrival\s+[^\]]+\])} $text "-clock $clock" text] != 1} {
    error "$site: no budget word to replace in: $text"
  }
  if {[regsub -- "-$side\\s+\\S+" $text "-$side $value" text] != 1} {
    error "$site: no -$side value to replace in: $text"
  }
  return $text
}

proc budget_words {text} {
  regexp {at_mean_arrival|mean_clock_arrival|clock_arrival|reference_pin|clock_tree_built|/opt/signoff|SIGNOFF_} $text
}

proc plain_lines {file} {
  global sites references corner_tag
  set file [file normalize $file]
  set lines {}
  foreach {start text} [command_groups $file] {
    set site $file:$start
    if {[dict exists $sites $site]} {
      lassign [dict get $sites $site] command original clock side value
      if {$original ne $text} {
        error "$site: the timer saw '$original' where the file holds '$text'"
      }
      lappend lines [plain_delay $site $text $clock $side $value]
      dict unset sites $site
    } elseif {[regexp {^\s*#} $text] || [string trim $text] eq ""} {
      lappend lines $text
    } elseif {[regexp {^\s*source\s+/opt/signoff/sdc\.tcl\s*$} $text]} {
      continue
    } elseif {[regexp {^(\s*)set\s+\w+\s+\[at_mean_arrival\s+(\S+)\]\s*$} $text -> indent clock]} {
      if {[dict exists $references $clock]} {
        set reference [dict get $references $clock]
        lappend lines [format "%s# %s arrives at %s at %.2f ps late and %.2f ps early at %s, included in its delays below" \
          $indent $clock [dict get $reference pin] [dict get $reference max] [dict get $reference min] $corner_tag]
      }
    } elseif {[regexp {^(\s*)if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\n(.*)\n\s*\}$} $text -> indent body]} {
      foreach line [split $body \n] {
        lappend lines $indent[string trim $line]
      }
    } elseif {[regexp {^\s*source\s+\[file join \[file dirname \[info script\]\] ([^\s\[\]]+)\]\s*$} $text -> inner]} {
      lappend lines {*}[plain_lines [file join [file dirname $file] $inner]]
    } elseif {[regexp {^\s*(?:source|read_sdc)\s+(\S+)\s*$} $text -> inner]} {
      lappend lines {*}[plain_lines $inner]
    } elseif {[budget_words $text]} {
      error "$site: can't resolve: $text"
    } else {
      lappend lines $text
    }
  }
  return $lines
}

set body {}
foreach file $sdc_files {
  lappend body {*}[plain_lines $file]
}
if {[dict size $sites]} {
  error "delays set from lines that were not rewritten: [dict keys $sites]"
}
foreach line $body {
  if {![regexp {^\s*#} $line] && [budget_words $line]} {
    error "the written SDC still needs sign-off's procedures: $line"
  }
}

file mkdir [file dirname $out_file]
set out [open $out_file w]
puts $out "# Generated by flow/handoff/plain_sdc.tcl from [join $sdc_files {, }] and $::env(NPD_DATABASE_LABEL) at $corner_tag"
puts $out [join $body \n]
close $out
puts "wrote $out_file"

if {[info exists ::env(NPD_TABLE)]} {
  write_slack_table $::env(NPD_TABLE)
  puts "wrote $::env(NPD_TABLE)"
}
