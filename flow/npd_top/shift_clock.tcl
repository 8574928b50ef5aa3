# npd_top scan clock line to the four root muxes, balanced for shift at SS

source [file dirname [info script]]/load.tcl
read_db $::env(NPD_TOP_DIR)/4_cts.odb
stage_settings

set_wire_rc -clock -layer M6
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

set block [ord::get_db_block]
set reports $::env(NPD_TOP_DIR)/reports
file mkdir $reports
set summary [open $reports/4_1_shift_summary.txt w]

proc note {name value} {
  puts $::summary "$name $value"
  puts "shift clock: $name $value"
}

# Shift constraints, then the legs, domains and port path ends
read_shift_sdc
set shift_stage 4_1_shift
source [file dirname [info script]]/shift_ends.tcl

report_shift before

# Free sites
# Each new cell goes to the nearest free run of sites, so no placed cell
# moves and the functional trees keep their timing. Exclusive regions take
# no cell of ours.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows_at {}
foreach row [$block getRows] {
  dict lappend rows_at [[$row getBBox] yMin] $row
}
set used {}
proc take {x0 y0 x1 y1} {
  for {set y [expr {$y0 - ($y0 % $::row_height)}]} {$y < $y1} {incr y $::row_height} {
    dict lappend ::used $y [list $x0 $x1]
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach region [$block getRegions] {
  if {[$region getRegionType] eq "EXCLUSIVE"} {
    foreach box [$region getBoundaries] {
      take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}
foreach y [dict keys $used] {
  dict set used $y [lsort -integer -index 0 [dict get $used $y]]
}

proc free_site {width x y} {
  set best {}
  set best_cost 0
  for {set reach 10} {$best eq "" && $reach <= 160} {set reach [expr {$reach * 4}]} {
    dict for {row_y rows} $::rows_at {
      set cost_y [expr {abs($row_y - $y)}]
      if {$cost_y > $reach * $::row_height} {
        continue
      }
      set taken [expr {[dict exists $::used $row_y] ? [dict get $::used $row_y] : {}}]
      foreach row $rows {
        set origin [[$row getBBox] xMin]
        set row_end [[$row getBBox] xMax]
        set gaps {}
        set start $origin
        foreach interval $taken {
          lassign $interval left right
          if {$left > $start} {
            lappend gaps $start [expr {min($left, $row_end)}]
          }
          set start [expr {max($start, $right)}]
        }
        lappend gaps $start $row_end
        foreach {left right} $gaps {
          set left [expr {$origin + (($left - $origin + $::site_width - 1) / $::site_width) * $::site_width}]
          if {$right - $left < $width} {
            continue
          }
          set want [expr {min(max($x, $left), $right - $width)}]
          set want [expr {$origin + (($want - $origin) / $::site_width) * $::site_width}]
          if {$want < $left} {
            set want $left
          }
          set cost [expr {abs($want - $x) + $cost_y}]
          if {$best eq "" || $cost < $best_cost} {
            set best [list $want $row_y $row]
            set best_cost $cost
          }
        }
      }
    }
  }
  if {$best eq ""} {
    error "no free site near [ord::dbu_to_microns $x], [ord::dbu_to_microns $y]"
  }
  return $best
}

proc free_up {inst} {
  set box [$inst getBBox]
  set row_y [$box yMin]
  set kept {}
  foreach interval [dict get $::used $row_y] {
    if {$interval ne [list [$box xMin] [$box xMax]]} {
      lappend kept $interval
    }
  }
  dict set ::used $row_y $kept
}

# A buffer at the free site nearest x, y (dbu) on input_net, driving the
# given loads. Its output net carries the _net suffix.
set new_cells {}
proc add_buffer {name master input_net loads x y} {
  if {[$::block findInst $name] ne "NULL" || [$::block findNet ${name}_net] ne "NULL"} {
    error "scan clock buffer $name: the name is taken"
  }
  set master [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $::block $master $name]
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output
  lassign [free_site [$master getWidth] $x $y] site_x site_y row
  $inst setOrient [$row getOrient]
  $inst setLocation $site_x $site_y
  $inst setPlacementStatus PLACED
  take $site_x $site_y [expr {$site_x + [$master getWidth]}] [expr {$site_y + [$master getHeight]}]
  dict set ::used $site_y [lsort -integer -index 0 [dict get $::used $site_y]]
  lappend ::new_cells $name
  return $output
}

# Functional layout before the change
set layout_before {}
foreach inst [$block getInsts] {
  dict set layout_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Old scan_clk buffers
# The port's net reaches the four B1 pins through the repair's buffers only.
# They are removed, and the port net is kept.
set port_net [[$block findBTerm scan_clk] getNet]
set old_cells {}
set queue [list $port_net]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend old_cells $inst
      lappend queue [[$inst findITerm Y] getNet]
    } elseif {$iterm ni [lmap clock $clocks {set scan_leg($clock)}]} {
      error "scan_clk reaches [$inst getName]/[[$iterm getMTerm] getName], which is no root mux"
    }
  }
}
foreach clock $clocks {
  $scan_leg($clock) disconnect
}
foreach inst $old_cells {
  set output [[$inst findITerm Y] getNet]
  free_up $inst
  dict unset layout_before [$inst getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
note old_buffers_removed [llength $old_cells]

set dbu [$block getDbUnitsPerMicron]
proc dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Line
# A strong buffer at the port, then a trunk of strong buffers west along
# the band below the links to the clk_a mux. Every root has a leg: a drive
# buffer beside its mux, fed from the trunk stop nearest it, and the delay
# buffers that balance the domain go in front of the drive buffer.
set trunk_buffer BUFx16f_ASAP7_75t_L
set drive_buffer BUFx4_ASAP7_75t_L
set delay_buffer BUFx2_ASAP7_75t_L
set trunk_spacing [dbu 80.0]
set trunk_y [dbu 30.0]

set port_box [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
set port_x [expr {min([$port_box xCenter], [[$block getCoreArea] xMax])}]
set stop_net [add_buffer scan_clk_port $trunk_buffer $port_net {} $port_x [$port_box yCenter]]
set stops [list [list [$port_box xCenter] $stop_net]]

lassign [pin_centre $scan_leg(clk_a)] west_x
set count [expr {int(ceil(double($port_x - $west_x) / $trunk_spacing))}]
for {set index 0} {$index < $count} {incr index} {
  set x [expr {$port_x - ($index + 1) * ($port_x - $west_x) / $count}]
  set stop_net [add_buffer scan_clk_trunk_$index $trunk_buffer $stop_net {} $x $trunk_y]
  lappend stops [list $x $stop_net]
}
note trunk_buffers $count

foreach clock $clocks {
  lassign [pin_centre $scan_leg($clock)] x y
  set nearest [lindex $stops 0]
  foreach stop $stops {
    if {abs([lindex $stop 0] - $x) < abs([lindex $nearest 0] - $x)} {
      set nearest $stop
    }
  }
  set tap_net($clock) [lindex $nearest 1]
  add_buffer scan_clk_${clock}_drive $drive_buffer $tap_net($clock) [list $scan_leg($clock)] $x $y
  set delays($clock) {}
}

# Leg delay
# A delay buffer goes in at the leg's tap, in front of the chain, and is
# taken out again from there.
proc leg_head {clock} {
  if {[llength $::delays($clock)] > 0} {
    return [$::block findInst [lindex $::delays($clock) 0]]
  }
  return [$::block findInst scan_clk_${clock}_drive]
}

proc tap_point {clock} {
  set driver NULL
  foreach iterm [$::tap_net($clock) getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  return [$driver getLocation]
}

proc add_delay {clock} {
  set head [leg_head $clock]
  set name scan_clk_${clock}_delay_[llength $::delays($clock)]
  add_buffer $name $::delay_buffer $::tap_net($clock) [list [$head findITerm A]] {*}[tap_point $clock]
  set ::delays($clock) [linsert $::delays($clock) 0 $name]
}

proc remove_delay {clock} {
  set head [leg_head $clock]
  set head_name [$head getName]
  set output [[$head findITerm Y] getNet]
  set next [lindex [loads_of $output] 0]
  $next disconnect
  $next connect $::tap_net($clock)
  free_up $head
  odb::dbInst_destroy $head
  odb::dbNet_destroy $output
  set ::delays($clock) [lrange $::delays($clock) 1 end]
  set ::new_cells [lsearch -all -inline -not -exact $::new_cells $head_name]
}

proc leg_means {} {
  estimate_parasitics -placement
  set means {}
  foreach clock $::clocks {
    dict set means $clock [mean [end_arrivals $clock slow]]
  }
  return $means
}

# Balance
# The latest domain sets the target, and the others are delayed to it at
# SS. A parasitic estimate and timing update take about ten seconds, so
# the legs are changed together between them, each by as many buffers as
# its step from the last round asks. The first buffer of a leg takes over
# the wire to the drive buffer and adds about twice the later steps.
set means [leg_means]
set reference [lindex [lsort -real -decreasing -stride 2 -index 1 $means] 0]
foreach clock $clocks {
  note "built_${clock}_slow_ps" [format %.1f [dict get $means $clock]]
  if {$clock ne $reference} {
    add_delay $clock
    add_delay $clock
  }
}
set earlier [leg_means]
foreach clock $clocks {
  if {$clock ne $reference} {
    remove_delay $clock
  }
}
set means [leg_means]
foreach clock $clocks {
  if {$clock ne $reference} {
    set step($clock) [expr {max(5.0, [dict get $earlier $clock] - [dict get $means $clock])}]
  }
}

for {set round 1} {$round <= 8} {incr round} {
  set target [dict get $means $reference]
  set off 0
  foreach clock $clocks {
    if {$clock eq $reference} {
      continue
    }
    set held($clock) [llength $delays($clock)]
    set change [expr {round(($target - [dict get $means $clock]) / $step($clock))}]
    set change [expr {max($change, -$held($clock))}]
    for {set index 0} {$index < $change} {incr index} {
      add_delay $clock
    }
    for {set index 0} {$index < -$change} {incr index} {
      remove_delay $clock
    }
    if {$change != 0} {
      set off 1
    }
  }
  if {!$off} {
    break
  }
  set before $means
  set means [leg_means]
  foreach clock $clocks {
    if {$clock ne $reference && [llength $delays($clock)] != $held($clock)} {
      set moved [expr {([dict get $means $clock] - [dict get $before $clock]) / ([llength $delays($clock)] - $held($clock))}]
      set step($clock) [expr {min(60.0, max(5.0, $moved))}]
    }
  }
}
foreach clock $clocks {
  note "balanced_${clock}" [format "%d delay buffers, %.1f ps" [llength $delays($clock)] [dict get $means $clock]]
  if {$clock ne $reference} {
    note "step_${clock}_slow_ps" [format %.1f $step($clock)]
  }
}
if {$off} {
  error "the legs are still off the target after eight rounds"
}

# Legalisation
# Every new cell stands on a free site already, so this must move none of
# the old ones. The legaliser also sets every cell to its row's
# orientation, which undoes the tree stage's mirroring, so the old cells
# get theirs back.
join_regions
global_connect
detailed_placement -max_displacement {100 80}
dict for {name before} $layout_before {
  lassign $before master location orient
  set inst [$block findInst $name]
  if {[$inst getOrient] ne $orient} {
    $inst setOrient $orient
    $inst setLocation {*}$location
  }
}
check_placement -verbose

set moved 0
set changed 0
dict for {name before} $layout_before {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "$name is gone"
  }
  lassign $before master location orient
  if {[[$inst getMaster] getName] ne $master} {
    incr changed
  } elseif {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    incr moved
  }
}
note old_cells_moved $moved
note old_cells_resized $changed
if {$moved || $changed} {
  error "legalisation moved $moved and resized $changed cells of the functional layout"
}
note new_cells [llength $new_cells]

# Later repair works in functional mode, where scan_clk is no clock, so
# the line is kept from it.
foreach name $new_cells {
  set inst [$block findInst $name]
  $inst setDoNotTouch 1
  [[$inst findITerm Y] getNet] setDoNotTouch 1
}

# Shift timing after the change
# The SDC is read again, so that the port budgets count from the new mean.
read_shift_sdc
report_shift after

# Shift hold is repaired later, on global-route parasitics, once the legs
# are balanced again there. Repaired here as well, on placement estimates,
# the port paths into the lanes kept up to 17 hold buffers after the third
# whole run's clk_a leg had moved about 200 ps against the mean at SS,
# and the functional sample inputs then missed setup by 68.5 ps in flat
# timing.
close $summary

write_db $::env(NPD_TOP_DIR)/4_1_shift.odb
