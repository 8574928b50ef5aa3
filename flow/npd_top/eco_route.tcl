# npd_top ECO: detailed route of the changed nets, and shift figures after it

set threads [ord::thread_count]
source [file dirname [info script]]/load.tcl
set_thread_count $threads
read_db $::env(NPD_TOP_DIR)/5_4_2_eco_shift.odb
stage_settings
read_shift_sdc

set block [ord::get_db_block]
set summary [open $::env(NPD_TOP_DIR)/reports/5_4_3_eco_route_summary.txt w]
source [file dirname [info script]]/eco_steps.tcl

# Nets that an earlier try's router stopped on
set access_nets $reports/5_4_eco_access_nets.txt
set unwired 0
if {[file exists $access_nets]} {
  foreach name [split [string trim [exec cat $access_nets]] \n] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unwired
    }
  }
}
note access_wires_taken_off $unwired

# Nets without wires are the ones that the sessions changed. Each must
# have guides, or the router can't connect it.
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    if {[llength [$net getGuides]] == 0} {
      error "[$net getName] has neither wires nor guides"
    }
    incr unrouted
  }
}
note nets_to_route $unrouted

# The router keeps the other nets' wires, but may rip some up to clear a
# violation. Those are counted by the size of their wire data, which
# misses a wire that changed at the same size.
set wire_sizes [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {![$net isSpecial] && $wire ne "NULL"} {
    dict set wire_sizes [$net getName] [list [$wire length] [$wire count]]
  }
}

# A pin that the router finds without access point is written down for
# the next try, by its net.
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $reports/5_4_eco_drc.rpt -verbose 1 -droute_end_iter 9} message]
set log [utl::teeStringEnd]
if {$failed} {
  set listing [open $access_nets a]
  foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] {
    set slash [string last / $pin]
    set iterm [[$block findInst [string range $pin 0 [expr {$slash - 1}]]] findITerm [string range $pin [expr {$slash + 1}] end]]
    puts $listing [[$iterm getNet] getName]
  }
  close $listing
  close $summary
  error $message
}
set violations [detailed_route_num_drvs]
note router_violations $violations
set rewired 0
dict for {name size} $wire_sizes {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL" || [list [$wire length] [$wire count]] ne $size} {
    incr rewired
  }
}
note other_nets_rewired $rewired
if {$violations > 0} {
  close $summary
  error "$violations routing violations remain, see $reports/5_4_eco_drc.rpt"
}

# The database is written ahead of extraction, which drops the router's
# patches.
write_db $::env(NPD_TOP_DIR)/5_4_eco.odb

# Figures after routing
extract_to $reports/5_4_eco.spef
read_extracted $reports/5_4_eco.spef
note_timing shift after
note_electrical shift after
close $summary
puts [exec cat $reports/5_4_3_eco_route_summary.txt]
