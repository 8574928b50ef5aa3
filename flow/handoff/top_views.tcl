# npd_top Liberty at one corner, and the LEF abstract in the slow session

source flow/common/libraries.tcl
set_thread_count 4

set corner $::env(NPD_CORNER)
set view_name [dict get {slow slow typical typ fast fast} $corner]
set top_dir $::env(NPD_TOP_DIR)
set out_dir $::env(NPD_HANDOFF_DIR)
set sram_lib $platform_dir/lib/NLDM/fakeregfile_128x64.lib
set lane_lib $::env(NPD_LANE_VIEWS)/npd_lane_$view_name.lib

foreach file [list $top_dir/6_final.odb $top_dir/6_final.spef $::env(NPD_TOP_SDC) $lane_lib] {
  if {![file exists $file]} {
    error "missing input $file"
  }
}
read_db $top_dir/6_final.odb
read_corner_liberty $corner {RVT LVT SLVT} [list $sram_lib $lane_lib]

# Constraints without driving cells
# write_timing_model adds the input driver's delay to every arc, so the view
# is written from a copy of the functional SDC that leaves it out.
set source [open $::env(NPD_TOP_SDC) r]
set lines [split [read $source] \n]
close $source
set sdc $out_dir/npd_top_views.sdc
set copy [open $sdc w]
set skipping 0
set dropped 0
foreach line $lines {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    set skipping 1
    incr dropped
  }
  if {!$skipping} {
    puts $copy $line
  }
  if {$skipping && ![regexp {\\$} $line]} {
    set skipping 0
  }
}
close $copy
if {$dropped == 0} {
  error "no set_driving_cell in $::env(NPD_TOP_SDC), so the copy would equal it"
}

# Parasitics ahead of the SDC
# The port budgets take the mean clock arrival at the time the SDC is read,
# so the routed wires must be there by then.
tee -quiet -variable messages [list read_spef $top_dir/6_final.spef]
if {[regexp -line {^.*(?:WARNING|ERROR).*$} $messages]} {
  puts $messages
  error "messages while reading $top_dir/6_final.spef"
}
set ::clock_tree_built 1
tee -quiet -variable messages [list read_sdc $sdc]
if {[regexp -line {^.*(?:WARNING|ERROR).*$} $messages]} {
  puts $messages
  error "messages while reading $sdc"
}
set_clock_latency -source 0 [all_clocks]

# Port paths through the SRAM
# The SRAM has a typical view only. An arc of this view that starts or ends
# at one of its pins rests on that view under the SDC's derate.
set sram_pins {}
foreach cell [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"] {
  foreach pin [get_pins -of_objects $cell] {
    lappend sram_pins [get_full_name $pin]
  }
}
if {![llength $sram_pins]} {
  error "no fakeregfile_128x64 instance in the top"
}
proc reaches_sram {pins} {
  foreach pin $pins {
    if {[get_full_name $pin] in $::sram_pins} {
      return 1
    }
  }
  return 0
}
set through_sram {}
if {[reaches_sram [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat]]} {
  foreach port [all_inputs -no_clocks] {
    if {[reaches_sram [get_fanout -from $port -endpoints_only -flat]]} {
      lappend through_sram [get_full_name $port]
    }
  }
}
if {[reaches_sram [get_fanin -to [all_outputs] -startpoints_only -flat]]} {
  foreach port [all_outputs] {
    if {[reaches_sram [get_fanin -to $port -startpoints_only -flat]]} {
      lappend through_sram [get_full_name $port]
    }
  }
}

set view $out_dir/npd_top_$view_name.lib
write_timing_model -library_name npd_top_$view_name -cell_name npd_top $view

# Pin slew limit and the note on estimates
# write_timing_model gives the pins no slew limit. Every top input drives a
# port buffer, so the view takes the kit's 320 ps for every pin, as the
# lane's views do.
if {[llength $through_sram]} {
  set estimate "Estimate on [llength $through_sram] ports whose paths start or end at the typical-only SRAM view (fakeregfile_128x64, derated by the SDC): [join $through_sram {, }]."
} else {
  set estimate "No port path of this view starts or ends at the typical-only SRAM view (fakeregfile_128x64)."
}
set target [expr {[info exists ::env(NPD_HANDOFF_TARGET)] ? $::env(NPD_HANDOFF_TARGET) : "handoff"}]
set note "Written by make $target (flow/handoff/top_views.tcl) from $top_dir/6_final.odb with its SPEF, at $corner, one corner loaded. The lanes enter as their Liberty view npd_lane_$view_name. $estimate"
set file [open $view r]
set text [read $file]
close $file
if {![regsub {(\n\s*nom_voltage\s*:[^\n]*\n)} $text "\\1  default_max_transition : 320;\n" text]} {
  error "no nom_voltage line in $view"
}
if {![regsub {\n(\s*comment\s*:\s*)"";} $text "\n\\1\"$note\";" text]} {
  error "no empty comment at the head of $view"
}
set file [open $view w]
puts -nonewline $file $text
close $file
puts "SRAM on port paths: [llength $through_sram]"

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/npd_top.lef
}
puts "HANDOFF VIEWS DONE $corner"
