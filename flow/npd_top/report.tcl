# Placed top at the slow corner: timing per clock, region use and the placement gates

source [file dirname [info script]]/load.tcl
read_db $::env(NPD_TOP_DIR)/3_place.odb
stage_settings
read_sdc $::env(NPD_TOP_SDC)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reports $::env(NPD_TOP_DIR)/reports
set summary [open $reports/3_place_summary.rpt w]
set failures {}

# Setup per clock, ideal clocks
puts $summary [format "%-10s %10s %12s %10s" clock "WNS (ps)" "TNS (ps)" endpoints]
foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
  set paths [find_timing_paths -path_group $clock -path_delay max -group_path_count 100000 -endpoint_path_count 1]
  set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 0}]
  set total 0
  foreach path $paths {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  puts $summary [format "%-10s %10.1f %12.1f %10d" $clock $worst $total [llength $paths]]
}
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} > $reports/3_place_setup.rpt

check_setup -verbose -unconstrained_endpoints > $reports/3_place_check_setup.rpt
set text [read [set channel [open $reports/3_place_check_setup.rpt]]]
close $channel
# check_setup also lists endpoints whose only paths start at a port with no
# input delay, such as the reset pins and scan_in in func. Those are bounded by
# their set_max_delay, so only an endpoint with no timed path at all fails.
set unbounded {}
foreach line [split $text "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning*" $name]} {
    continue
  }
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 0} {
    continue
  }
  if {[llength [find_timing_paths -to $pins -path_delay max]] == 0} {
    lappend unbounded $name
  }
}
puts $summary "unconstrained endpoints with no bounded path: [llength $unbounded]"
if {[llength $unbounded] > 0} {
  lappend failures "[llength $unbounded] unconstrained endpoints, first [lindex $unbounded 0]"
}

# Region use
# Use is the standard-cell area over the row area of the boxes, taps left out.
set core [$block getCoreArea]
set lane_b3 [[$block findInst u_lane_b3] getBBox]
set lane_a0 [[$block findInst u_lane_a0] getBBox]
set areas [list \
  band [list [list [$core xMin] [$core yMin] [$lane_b3 xMax] [$lane_a0 yMin]]] \
  "east column" [list [list [$lane_b3 xMax] [$core yMin] [$core xMax] [$core yMax]]]]
foreach region [$block getRegions] {
  lappend areas "region [$region getName]" [lmap box [$region getBoundaries] {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
}
puts $summary ""
puts $summary [format "%-16s %10s %10s %8s" area "rows (um2)" "cells (um2)" "use (%)"]
foreach {name boxes} $areas {
  set rows 0
  set cells 0
  foreach box $boxes {
    set rows [expr {$rows + [row_area {*}$box]}]
    set cells [expr {$cells + [cell_area {*}$box]}]
  }
  puts $summary [format "%-16s %10.0f %10.0f %8.1f" $name $rows $cells [expr {100.0 * $cells / $rows}]]
}

# Members outside their region
set strays 0
foreach group [$block getGroups] {
  set boxes [[$group getRegion] getBoundaries]
  foreach inst [$group getInsts] {
    lassign [$inst getLocation] x y
    set inside 0
    foreach box $boxes {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        set inside 1
      }
    }
    incr strays [expr {!$inside}]
  }
}
if {$strays > 0} {
  lappend failures "$strays cells outside their region"
}

# Macros and supplies
set macros {}
set unplaced 0
set unpowered 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unpowered
    }
  }
}
set die [$block getDieArea]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "[$inst getName] leaves the die"
  }
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    lappend failures "[$inst getName] is not fixed"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$near xMax] && [$box xMax] > [$near xMin]
        && [$box yMin] < [$near yMax] && [$box yMax] > [$near yMin]} {
      lappend failures "[$inst getName] overlaps [$other getName]"
    }
  }
}
if {$unplaced > 0} {
  lappend failures "$unplaced instances not placed"
}
if {$unpowered > 0} {
  lappend failures "$unpowered supply pins unconnected"
}

# Stage times
puts $summary ""
foreach stage {floorplan pdn scan global_place detail_place} {
  set file $::env(NPD_TOP_DIR)/logs/$stage.time
  if {[file exists $file]} {
    puts $summary [format "%-14s %s" $stage [string trim [read [set channel [open $file]]]]]
    close $channel
  }
}

puts $summary ""
set cells [llength [$block getInsts]]
puts $summary "instances $cells, macros [llength $macros], faults [llength $failures]"
foreach failure $failures {
  puts $summary "FAULT $failure"
}
close $summary
puts [read [set channel [open $reports/3_place_summary.rpt]]]
close $channel
if {[llength $failures] > 0} {
  error "placed top: [join $failures {, }]"
}
