# Global placement of the top with its regions

source [file dirname [info script]]/load.tcl
read_db $::env(NPD_TOP_DIR)/2_scan.odb
stage_settings
read_sdc $::env(NPD_TOP_SDC)

# The target density sits 12 points above the engine region's fill, and
# never under the kit flow's 0.6. At 20 points (0.80) the clustered
# floorplan left the engine's east end so full that detailed placement
# found no site for 53 repeaters of the nets from the host region.
set block [ord::get_db_block]
set engine_rows 0
foreach box [[$block findRegion engine] getBoundaries] {
  set engine_rows [expr {$engine_rows + [row_area [$box xMin] [$box yMin] [$box xMax] [$box yMax]]}]
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set engine_cells 0
foreach inst [[lindex [[$block findRegion engine] getGroups] 0] getInsts] {
  set master [$inst getMaster]
  set engine_cells [expr {$engine_cells + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set density [format %.2f [expr {min(0.85, max(0.6, $engine_cells / $engine_rows + 0.12))}]]
puts "global placement: engine cells [format %.0f $engine_cells] um2 on [format %.0f $engine_rows] um2 of rows, density $density"

place_with_regions -density $density

# The read bus columns stop being regions once their stages stand in them
foreach region [$block getRegions] {
  if {[string match read_* [$region getName]]} {
    set group [lindex [$region getGroups] 0]
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
}

# Spare cells
# Each region takes groups on a grid over its boxes whose cells lie within
# 26 um of their centre, which keeps every cell within the check's 30 um
# of a group once detailed placement has moved them. The LPI, host and
# engine regions take at least three groups, which hold the wake marker's
# ECO for one port built from the mix, and the LPI region's three give
# six flops on each of clk_a and clk_b.
source flow/common/spares.tcl
set spare_suffix L
set reach [expr {26.0 * $dbu}]
set least_groups {lpi 3 host 3 engine 3}

# Clock port of a clock net, through buffers, gates and the root muxes'
# functional input
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match AO22* $master]} {
      set net [[$driver findITerm A1] getNet]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Registers of a set of cells by clock port and net
proc register_nets {cells} {
  set nets {}
  foreach inst $cells {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    dict lappend nets [clock_port $net] $net $inst
  }
  return $nets
}

# The clock root's net of a port, ahead of every gate
proc ungated_net {port} {
  set mux [[lindex [loads_of [[[ord::get_db_block] findBTerm $port] getNet]] 0] getInst]
  return [[$mux findITerm Y] getNet]
}

set spares {}
set summary {}
foreach region [$block getRegions] {
  set name [$region getName]
  set members [[lindex [$region getGroups] 0] getInsts]

  # Grid points over the region's boxes
  set points {}
  set box_reach $reach
  set least [expr {[dict exists $least_groups $name] ? [dict get $least_groups $name] : 1}]
  while {[llength $points] < $least} {
    set points {}
    foreach box [$region getBoundaries] {
      lappend points {*}[spare_grid [$box xMin] [$box yMin] [$box xMax] [$box yMax] $box_reach]
    }
    set box_reach [expr {$box_reach * 0.9}]
  }

  # Clocks: per port, the net at the clock pin of most of the region's
  # registers, spread over the groups. The engine's ungated clk_adp (its
  # clear latch and the LPI control's clk_adp registers, which stand in
  # the engine region) goes to the one group nearest those registers.
  # The LPI region's spare flops take clk_a and clk_b only: in run
  # top-r13-1 its four on the ungated clk_adp stood far from every
  # clk_adp register and took a tap of their own at the far end of the
  # ungated trunk, with 76.7 ps of clock slew at TT against 55.
  set spread {}
  dict for {port entries} [register_nets $members] {
    set counts {}
    foreach {net inst} $entries {
      dict incr counts [$net getName]
    }
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
    lappend spread [$block findNet $best]
  }
  set near {}
  if {$name eq "lpi"} {
    set spread [lsearch -all -inline -not -exact $spread [ungated_net clk_adp]]
  }
  if {$name eq "engine"} {
    set root [ungated_net clk_adp]
    set sum_x 0
    set sum_y 0
    set registers 0
    foreach iterm [loads_of $root] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr registers
      }
    }
    set nearest 0
    set distance inf
    set index 0
    foreach point $points {
      lassign $point x y
      set to [expr {hypot($x - $sum_x / $registers, $y - $sum_y / $registers)}]
      if {$to < $distance} {
        set distance $to
        set nearest $index
      }
      incr index
    }
    set near [list $nearest $root]
    if {$root in $spread} {
      set spread [lsearch -all -inline -not -exact $spread $root]
    }
  }
  if {[llength $spread] == 0} {
    error "spare cells: region $name has no registers to take its clocks from"
  }

  # A link's reset synchroniser and gate enable register run on the port's
  # ungated clock, so half of its spare flops do too.
  if {[string match link_* $name]} {
    foreach port [dict keys [register_nets $members]] {
      lappend spread [ungated_net $port]
    }
  }

  set index 0
  set flop 0
  foreach point $points {
    set clocks {}
    for {set slot 0} {$slot < 4} {incr slot} {
      if {[llength $near] > 0 && [lindex $near 0] == $index} {
        lappend clocks [lindex $near 1]
      } else {
        lappend clocks [lindex $spread [expr {$flop % [llength $spread]}]]
        incr flop
      }
    }
    lappend spares {*}[add_spare_group $name $index {*}$point $clocks]
    foreach net $clocks {
      dict incr summary "$name [$net getName]"
    }
    incr index
  }
  puts "global placement: region $name takes $index spare groups"
}
protect_spares $spares
dict for {key count} $summary {
  puts "global placement: spare flops of $key: $count"
}
puts "global placement: [llength $spares] spare cells"

write_db $::env(NPD_TOP_DIR)/3_gpl.odb
