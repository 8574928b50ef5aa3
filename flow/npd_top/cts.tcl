# npd_top clock trunks, the trees below their taps, and repair at SS and FF

set threads [ord::thread_count]
source [file dirname [info script]]/load.tcl
set_thread_count $threads
read_db $::env(NPD_TOP_DIR)/3_place.odb
stage_settings
read_sdc $::env(NPD_TOP_SDC)

# Parasitic estimates
# The platform's clock wire is 51 ohm/um. The trunks' long horizontal runs
# take M6 or M4 at double width, so clock wires are estimated with M6's
# 12 ohm/um. The lane's tree, on M4 and M5, used M5's.
set_wire_rc -clock -layer M6
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_buffer BUFx16f_ASAP7_75t_L
set tap_buffer BUFx12f_ASAP7_75t_L
set delay_buffer BUFx2_ASAP7_75t_L

proc dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

proc centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Port buffers
# buffer_ports leaves scan_en and test_mode alone because they are under
# case analysis, so each gets its own buffer. Their trees are built once
# the gates stand at their taps (see below).
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
set test_ports [get_ports {scan_en test_mode}]
foreach port {scan_en test_mode} {
  set port_box [[$block findBTerm $port] getBBox]
  insert_buffer -net $port -buffer_cell BUFx4_ASAP7_75t_L -buffer_name ${port}_port_buffer \
    -location [list [ord::dbu_to_microns [$port_box xCenter]] [ord::dbu_to_microns [$port_box yCenter]]]
}

# The buffers stand on their pins, outside the core, and the north edge
# lies over the lanes, where there are no rows. Each one is moved into the
# core, and from over the lane row down into the band below the links,
# so that it can join the region it stands in.
set core [$block getCoreArea]
set lane_row_east [$core xMin]
set band_top [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "npd_lane"} {
    set lane_row_east [expr {max($lane_row_east, [[$inst getBBox] xMax])}]
    set band_top [expr {min($band_top, [[$inst getBBox] yMin])}]
  }
}
set link_bottom $band_top
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    if {[$box yMax] <= $band_top && [$box yMax] > $band_top - [dbu 3.0]} {
      set link_bottom [expr {min($link_bottom, [$box yMin])}]
    }
  }
}
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set inside_x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
    set inside_y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    if {$inside_x < $lane_row_east && $inside_y >= $link_bottom} {
      set inside_y [expr {$link_bottom - [dbu 1.0]}]
    }
    if {$inside_x != $x || $inside_y != $y} {
      $inst setLocation $inside_x $inside_y
      incr moved
    }
  }
}
puts "cts: $moved port buffers moved into the rows"

# A cell moved out of its region's box leaves the region, or legalisation
# would pull it back.
proc leave_group {inst x y} {
  set group [$inst getGroup]
  if {$group eq "NULL"} {
    return
  }
  foreach box [[$group getRegion] getBoundaries] {
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return
    }
  }
  $group removeInst $inst
}

# Clock roots
# Each clock pin drives its scan mux, which is moved onto the pin. The
# mux output is the root net of the domain. A mux that placement had put
# in a link's fence leaves it: clk_adp's and hclk's, placed under lane b3,
# were pulled back 35 um from their pins into link b3's box, which put
# about 60 ps of wire on both clocks at the tree stage.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach clock {clk_a clk_b clk_adp hclk} {
  set pin [$block findBTerm $clock]
  set mux [[lindex [[$pin getNet] getITerms] 0] getInst]
  lassign [centre [lindex [$pin getBPins] 0]] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$mux getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $row_height)}]
  leave_group $mux $x $y
  $mux setLocation $x $y
  set root($clock) [[$mux findITerm Y] getNet]
  # The mux's select inverter (test_mode to A2) goes on the row above it.
  # Left where global placement put it, clk_b's stood 264 um west of its
  # mux, and A2 saw 0.807 ns of slew at SS in the third whole run.
  set select [driver_of [[$mux findITerm A2] getNet]]
  if {![string match INV* [[$select getMaster] getName]] || [llength [loads_of [[$mux findITerm A2] getNet]]] != 1} {
    error "the $clock root mux's A2 is not driven by an inverter of its own"
  }
  set select_y [expr {$y + ($y + $row_height <= [$core yMax] - $row_height ? $row_height : -$row_height)}]
  leave_group $select $x $select_y
  $select setLocation $x $select_y
}

# Gates behind the regional gates
# A gate whose clock comes from another gate stands in front of an SRAM
# clock pin or of a group of registers. Each is taken off its clock now
# and hung on the tree once the trunks stand. The tree builder would put
# the SRAMs on a macro tree of their own, clocked well before the
# registers, so their pins are reached only through their gates.
set sram_pins {}
set sram_gate {}
set register_gates {}
set read_clock_xs {}
set sram_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeregfile_128x64"} {
    incr sram_count
  }
  if {![string match ICG* $master] || ![nested_gate $inst]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set output [[$inst findITerm GCLK] getNet]
  set sram_loads {}
  foreach iterm [loads_of $output] {
    if {[[[$iterm getInst] getMaster] getName] eq "fakeregfile_128x64"} {
      lappend sram_loads $iterm
    }
  }
  if {[llength $sram_loads] > 0} {
    if {[llength [loads_of $output]] != 1} {
      error "gate [$inst getName] drives an SRAM clock pin and more"
    }
    set iterm [lindex $sram_loads 0]
    lappend sram_pins $iterm [$clock_pin getNet]
    dict set sram_gate $iterm $inst
    if {[[$iterm getMTerm] getName] eq "rclk"} {
      lappend read_clock_xs [lindex [centre $iterm] 0]
    }
  } else {
    lappend register_gates $inst [$clock_pin getNet]
  }
  $clock_pin disconnect
}
if {[llength $sram_pins] != 4 * $sram_count} {
  error "[expr {[llength $sram_pins] / 2}] of the [expr {2 * $sram_count}] SRAM clock pins have a gate of their own"
}
puts "cts: [expr {[llength $sram_pins] / 2}] SRAM clock gates, [expr {[llength $register_gates] / 2}] register gates"

# Gates and their enable registers
# Each regional gate sits at its tap, with its enable register (and any
# inverter between them) beside it.
proc gates_on {net} {
  set gates {}
  foreach iterm [loads_of $net] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend gates [$iterm getInst]
    }
  }
  return $gates
}

set clock_cells {}

# The chain runs west where east would leave the core: the engine's gate
# stands at the east edge, and repair had put two wire buffers on its
# enable.
proc place_gate {gate x y {west auto}} {
  leave_group $gate $x $y
  $gate setLocation $x $y
  lappend ::clock_cells $gate
  set chain_width 0
  set enable [driver_of [[$gate findITerm ENA] getNet]]
  while {$enable ne "NULL"} {
    set chain_width [expr {$chain_width + [[$enable getMaster] getWidth]}]
    set master [[$enable getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} {
      break
    }
    set enable [driver_of [[$enable findITerm A] getNet]]
  }
  if {$west eq "auto"} {
    set west [expr {$x + [[$gate getMaster] getWidth] + $chain_width > [[$::block getCoreArea] xMax]}]
  }
  if {!$west} {
    set x [expr {$x + [[$gate getMaster] getWidth]}]
  }
  set enable [driver_of [[$gate findITerm ENA] getNet]]
  while {$enable ne "NULL"} {
    if {$west} {
      set x [expr {$x - [[$enable getMaster] getWidth]}]
    }
    leave_group $enable $x $y
    $enable setLocation $x $y
    lappend ::clock_cells $enable
    if {!$west} {
      set x [expr {$x + [[$enable getMaster] getWidth]}]
    }
    set master [[$enable getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} {
      break
    }
    set enable [driver_of [[$enable findITerm A] getNet]]
  }
}

proc clock_buffer {args} {
  set net [add_clock_buffer {*}$args]
  lappend ::clock_cells [driver_of $net]
  return $net
}

proc centroid {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [centre $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# An SRAM gate stands beside its pin, in the column between the pair, with
# its enable chain running away from the SRAM. A register gate stands at
# the centroid of its registers. Both take the eight-drive SLVT ICG. An
# SRAM pin takes 25 fF, where a BUFx4 gave the read clocks more than 60 ps
# of slew at TT in the third whole run. There the gate is within 1 ps of
# the BUFx16f that stood at the pin before, and clk_adp had only about
# 11 ps of insertion margin in release 1.1, with the read pins as its
# latest sinks. A register gate drives the root of its registers' tree, as
# a tap buffer does.
set gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_SL]
foreach {iterm net} $sram_pins {
  set gate [dict get $sram_gate $iterm]
  $gate swapMaster $gate_master
  lassign [centre $iterm] x y
  set sram_box [[$iterm getInst] getBBox]
  if {$x < ([$sram_box xMin] + [$sram_box xMax]) / 2} {
    place_gate $gate [expr {[$sram_box xMin] - [dbu 2.0] - [$gate_master getWidth]}] $y 1
  } else {
    place_gate $gate [expr {[$sram_box xMax] + [dbu 2.0]}] $y 0
  }
}
foreach {gate net} $register_gates {
  $gate swapMaster $gate_master
  place_gate $gate {*}[centroid [loads_of [[$gate findITerm GCLK] getNet]]]
}

# The trunk net of a clock whose driver is nearest to x, y
proc nearest_feed {net x y} {
  set best NULL
  set best_distance 0
  foreach feed [dict get $::feed_nets [$net getName]] {
    lassign [[driver_of $feed] getLocation] feed_x feed_y
    set distance [expr {abs($feed_x - $x) + abs($feed_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $feed
      set best_distance $distance
    }
  }
  return $best
}

set gates {}
set tree_nets {}
set feed_nets {}
set balanced {}
foreach clock {clk_a clk_b clk_adp hclk} {
  lappend clock_cells [driver_of $root($clock)]
}

# Port trunks
# Each port's clock runs from its pin to two branch points and on to four
# taps, one under each lane's clock pin, all at equal wire length. At a tap
# the lane's gate takes the clock first, and every tap net has the same
# short length, so that the four lanes' gates see the same load. A buffer after the gate drives the
# lane's clock pin and the root of the link's gated registers. The link's
# ungated registers and the port's LPI control hang on branches that are
# delayed later to arrive with the gated registers. The LPI branch starts
# beside the root buffer, so that both branch points see the same wire.
#
# A lane's gate takes ICGx2 in LVT, as the trunk's buffers are. Synthesis
# gives it ICGx1 in RVT, whose output took 84.5 ps of slew at SS in run
# top-r13-1 (u_link_a1/u_gate/u_icg, driving the lane's buffer and the
# SRAM write clock's feed), above release 1.2's clk_a tree figure of 82.6,
# and port B's reached 83.1 against 83.6.
set lane_gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]
foreach port {a b} {
  set clock clk_$port
  set net $root($clock)
  set taps {}
  foreach gate [gates_on $net] {
    $gate swapMaster $lane_gate_master
    set lane_clock [[$gate findITerm GCLK] getNet]
    set lane_pin NULL
    foreach iterm [loads_of $lane_clock] {
      if {[[[$iterm getInst] getMaster] getName] eq "npd_lane"} {
        set lane_pin $iterm
      }
    }
    if {$lane_pin eq "NULL"} {
      error "gate [$gate getName] drives no lane"
    }
    lappend taps [list [lindex [centre $lane_pin] 0] $gate $lane_clock $lane_pin]
  }
  if {[llength $taps] != 4} {
    error "$clock reaches [llength $taps] lane gates, not four"
  }
  set taps [lsort -integer -index 0 $taps]

  # The gate stands at the top of its link's region, under the lane's
  # clock pin, and the tap buffer at the region's bottom.
  set tap_inputs {}
  set index 0
  foreach tap $taps {
    lassign $tap x gate lane_clock lane_pin
    lappend gates $gate
    set box [lindex [[[$gate getGroup] getRegion] getBoundaries] 0]
    set gate_y [expr {[$box yMax] - $row_height}]
    place_gate $gate $x $gate_y
    # The link's spare flops on the ungated clock join its own registers.
    set unit [lindex [split [$gate getName] /] 0]
    set spares spare_[string range $unit 2 end]_*
    set loads {}
    foreach iterm [loads_of $net] {
      set name [[$iterm getInst] getName]
      if {[string match $unit/* $name] || [string match $spares $name]} {
        lappend loads $iterm
      }
    }
    set tap_net [clock_buffer ${clock}_tap_$index $tap_buffer $net $loads $x [$box yMin]]
    lappend tap_inputs [[$block findInst ${clock}_tap_$index] findITerm A]

    set ungated {}
    foreach iterm [loads_of $tap_net] {
      if {[$iterm getInst] ne $gate} {
        lappend ungated $iterm
      }
    }
    # The link's ungated registers (its reset synchroniser and the gate's
    # enable register) lie along its region. In release 1.2 a BUFx2 beside
    # the tap drove them over up to 48 um of M2, and link a3's reset
    # synchroniser saw 57.8 ps of clock slew at TT, the worst clock pin of
    # the top. A BUFx4 at their centroid drives them now.
    clock_buffer ${clock}_ungated_$index BUFx4_ASAP7_75t_L $tap_net $ungated {*}[centroid $ungated]
    lappend balanced ${clock}_ungated_$index $clock

    set drive_net [clock_buffer ${clock}_gate_$index $tap_buffer $lane_clock [loads_of $lane_clock] \
      [expr {$x - [dbu 2.0]}] $gate_y]
    set registers {}
    foreach iterm [loads_of $drive_net] {
      if {$iterm ne $lane_pin} {
        lappend registers $iterm
      }
    }
    set register_net [clock_buffer ${clock}_link_$index $tap_buffer $drive_net $registers \
      [expr {$x - [dbu 4.0]}] $gate_y]
    lappend tree_nets [$register_net getName]
    lappend balanced ${clock}_link_$index $clock
    dict set feed_nets [$lane_clock getName] [list $lane_clock]
    incr index
  }

  # Branch points midway between the taps of each pair, the root buffer
  # midway between the branch points, all at the trunk's height in the band
  set trunk_y [expr {[$box yMin] - [dbu 6.0]}]
  set x_taps [lmap tap $taps {lindex $tap 0}]
  set west_x [expr {([lindex $x_taps 0] + [lindex $x_taps 1]) / 2}]
  set east_x [expr {([lindex $x_taps 2] + [lindex $x_taps 3]) / 2}]
  clock_buffer ${clock}_branch_west $trunk_buffer $net [lrange $tap_inputs 0 1] $west_x $trunk_y
  clock_buffer ${clock}_branch_east $trunk_buffer $net [lrange $tap_inputs 2 3] $east_x $trunk_y

  set others {}
  foreach iterm [loads_of $net] {
    if {![string match ${clock}_branch_* [[$iterm getInst] getName]]} {
      lappend others $iterm
    }
  }
  # The LPI control at the strip's centre lies up to 200 um from a port's
  # root, and as one side tree from the root its registers came 100 ps
  # after the port's gated registers at global route. A side trunk with a
  # strong buffer every 100 um or less takes the clock to them first.
  set root_x [expr {($west_x + $east_x) / 2}]
  if {[llength $others] > 0} {
    lassign [centroid $others] side_x side_y
    set hops [expr {int(ceil(double(abs($side_x - $root_x)) / [dbu 100.0]))}]
    set side_net [clock_buffer ${clock}_side $tap_buffer $net $others $side_x $trunk_y]
    lappend tree_nets [$side_net getName]
    lappend balanced ${clock}_side $clock
    set load [[$block findInst ${clock}_side] findITerm A]
    for {set hop [expr {$hops - 1}]} {$hop >= 1} {incr hop -1} {
      clock_buffer ${clock}_side_hop_$hop $trunk_buffer $net [list $load] \
        [expr {$root_x + $hop * ($side_x - $root_x) / $hops}] $trunk_y
      set load [[$block findInst ${clock}_side_hop_$hop] findITerm A]
    }
  }

  clock_buffer ${clock}_trunk $trunk_buffer $net [loads_of $net] $root_x $trunk_y
  puts "cts: $clock trunk from x [ord::dbu_to_microns $root_x] to taps at [lmap x $x_taps {ord::dbu_to_microns $x}]"
}

# Engine trunk
# clk_adp enters at the east end, where the engine's gate is placed. Behind
# the gate one buffer drives a trunk west along the band to the SRAM
# cluster, with stops at most 110 um apart from the centre of the SRAMs'
# read clock pins, and every stop has a tap for the registers nearest it.
# The stop at the cluster has a buffer of its own for the column taps and
# the SRAM read clocks. The engine's east end and its register gates hang
# on feed buffers beside the trunk's own, which keep their branches off
# the trunk's wire.
set net $root(clk_adp)
set gate [gates_on $net]
if {[llength $gate] != 1} {
  error "clk_adp reaches [llength $gate] gates, not one"
}
set mux [driver_of $net]
lassign [$mux getLocation] mux_x mux_y
set gate_x [expr {$mux_x - [dbu 3.0]}]
# The gate takes ICGx4, whose clock pin loads the root mux as ICGx2's
# does (2.2 fF) and which drives the trunk's drive buffer and its feed
# faster: on ICGx2 the gate's stage took 31.7 ps at SS on the final top
# of run top-r13-1 with those two BUFx16f on it.
$gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
place_gate $gate [expr {$gate_x - [dbu 2.0]}] $mux_y
lappend gates $gate

set drive_x [expr {$gate_x - [dbu 4.0]}]
set west_x [expr {round([tcl::mathfunc::min {*}$read_clock_xs] + [tcl::mathfunc::max {*}$read_clock_xs]) / 2}]
set spans [expr {max(1, int(ceil(double($drive_x - $west_x) / [dbu 110.0])))}]
set stops {}
for {set index 0} {$index < $spans} {incr index} {
  lappend stops [expr {$west_x + $index * ($drive_x - $west_x) / $spans}]
}
set engine_x [expr {([lindex $stops end] + $drive_x) / 2}]

# A tap with few registers drives them straight from a trunk buffer,
# because a tree below it would make the far end of the band later still.
# With 80 sinks on one buffer, the read bus's far registers saw 169 ps of
# clock slew at TT against the limit of 60. Spread wide, few sinks break
# it too: in the third whole run a BUFx16f drove 11 LPI and reset
# synchroniser flops across 115 um (28 fF of wire), and 7 of them saw more
# than 60 ps, so sinks spread over more than direct_span get a tree.
set direct_sinks 16
set direct_span [dbu 40.0]
proc direct {sinks} {
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [centre $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                  + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {[llength $sinks] <= $::direct_sinks && $span <= $::direct_span}]
}
set trunk_y [expr {$mux_y - [dbu 4.0]}]

# A trunk is one wire on M6 at the minimum width with double spacing, from
# a drive buffer at its east end to its westmost stop, with a repeater
# every 120 um or less. Each stop's taps hang on the span that passes it.
# In release 1.2 the router took the trunk's wires to M4 (20 ohm/um), and
# its four buffer stages from the drive to the cluster's taps took 212 ps
# at SS on the final top. Run top-r13-1 routed the trunk on M6 at 0.16 um,
# but the kit's extraction rules know one width on M6 and read that wire
# at the minimum width's resistance, so the width bought nothing there,
# and its spacing broke the technology LEF's table (0.072 um beside a
# wire wider than 0.033 um). On its two spans of 160 um the far end took
# 107.8 ps of slew at TT, above release 1.2's worst clk_adp tree pin (90.8
# ps at SS); three spans of about 107 um keep it lower for one more
# stage.
set trunk_span [dbu 120.0]
proc trunk {name input_net taps drive_x y} {
  set taps [lsort -integer -index 0 $taps]
  set west_x [lindex $taps 0 0]
  set spans [expr {max(1, int(ceil(double($drive_x - $west_x) / $::trunk_span)))}]
  set nets {}
  set loads {}
  for {set span 1} {$span <= $spans} {incr span} {
    set east_x [expr {$span == $spans ? $drive_x : $west_x + $span * ($drive_x - $west_x) / $spans}]
    while {[llength $taps] > 0 && ($span == $spans || [lindex $taps 0 0] < $east_x)} {
      set taps [lassign $taps tap]
      lappend loads {*}[lindex $tap 1]
    }
    set buffer [expr {$span == $spans ? "${name}_drive" : "${name}_repeater_$span"}]
    lappend nets [clock_buffer $buffer $::trunk_buffer $input_net $loads $east_x $y]
    set loads [list [[$::block findInst $buffer] findITerm A]]
  }
  return $nets
}

# Ungated sinks
# The gate's enable register and the other ungated sinks beside the root
# get a buffer of their own. In the tree, the builder paired that register
# with a flop 560 um west on one leaf (316 ps of wire). The rest (the LPI
# control's synchronisers and the engine's reset synchroniser) lie in the
# engine's region. Left to the tree builder when they lay along the whole
# band, their first level was one unbuffered wire, 877 ps on global-route
# estimates, so they get a trunk of their own from the east end to the
# westmost stop that has sinks, with a tap at each stop for the sinks
# nearest it. The sinks in the engine's east column hang on one buffer at
# their centroid.
set ungated {}
foreach iterm [loads_of $net] {
  if {[$iterm getInst] ne $gate} {
    lappend ungated $iterm
  }
}
set ungated_x [expr {$gate_x - [dbu 4.0]}]
set ungated_y [expr {$mux_y + $row_height}]

# One buffer beside the root mux takes every ungated sink's branch, so the
# mux drives only the gate and that buffer. With the branches' buffers on
# its own net (the east column's at its registers' centroid), the mux
# drove 45.7 um and took 52.7 ps at SS on the final top of run top-r13-1,
# against 14.1 um and 36.7 ps in release 1.2, ahead of every clk_adp sink.
set ungated_feed $net
if {[llength $ungated] > 0} {
  set ungated_feed [clock_buffer clk_adp_ungated_root $trunk_buffer $net $ungated $ungated_x $ungated_y]
}
set near {}
set ungated_east {}
set ungated_groups {}
foreach iterm $ungated {
  lassign [centre $iterm] x y
  if {abs($x - $ungated_x) + abs($y - $ungated_y) < [dbu 20.0]} {
    lappend near $iterm
  } elseif {$x >= $engine_x} {
    lappend ungated_east $iterm
  } else {
    set nearest 0
    for {set stop 1} {$stop < [llength $stops]} {incr stop} {
      if {abs($x - [lindex $stops $stop]) < abs($x - [lindex $stops $nearest])} {
        set nearest $stop
      }
    }
    dict lappend ungated_groups $nearest $iterm
  }
}
if {[llength $near] > 0} {
  clock_buffer clk_adp_ungated_near $tap_buffer $ungated_feed $near $ungated_x [expr {$ungated_y + $row_height}]
  lappend balanced clk_adp_ungated_near clk_adp
}
if {[llength $ungated_east] > 0} {
  set ungated_net [clock_buffer clk_adp_ungated $tap_buffer $ungated_feed $ungated_east {*}[centroid $ungated_east]]
  lappend tree_nets [$ungated_net getName]
  lappend balanced clk_adp_ungated clk_adp
}
set ungated_trunk_nets {}
if {[dict size $ungated_groups] > 0} {
  set ungated_trunk_y [expr {$trunk_y - [dbu 2.0]}]
  set taps {}
  dict for {stop sinks} $ungated_groups {
    set x [expr {[lindex $stops $stop] + [dbu 2.0]}]
    puts "cts: clk_adp ungated tap $stop has [llength $sinks] sinks"
    if {[direct $sinks]} {
      clock_buffer clk_adp_ungated_tap_$stop $trunk_buffer $ungated_feed $sinks $x $ungated_trunk_y
    } else {
      set local [clock_buffer clk_adp_ungated_tap_$stop $tap_buffer $ungated_feed $sinks $x $ungated_trunk_y]
      lappend tree_nets [$local getName]
    }
    lappend balanced clk_adp_ungated_tap_$stop clk_adp
    lappend taps [list $x [list [[$block findInst clk_adp_ungated_tap_$stop] findITerm A]]]
  }
  set ungated_trunk_nets [trunk clk_adp_ungated $ungated_feed $taps $ungated_x $ungated_trunk_y]
}
puts "cts: clk_adp ungated sinks: [llength $near] beside the root, [llength $ungated_east] in the east column,\
 [dict size $ungated_groups] trunk taps"

set engine_net [[$gate findITerm GCLK] getNet]
set groups {}
set east {}
foreach iterm [loads_of $engine_net] {
  lassign [centre $iterm] x y
  if {$x >= $engine_x} {
    lappend east $iterm
    continue
  }
  set nearest 0
  for {set stop 1} {$stop < [llength $stops]} {incr stop} {
    if {abs($x - [lindex $stops $stop]) < abs($x - [lindex $stops $nearest])} {
      set nearest $stop
    }
  }
  dict lappend groups $nearest $iterm
}

# Columns of the SRAM cluster
# The read bus stages stand in the columns between the SRAMs of each pair.
# As one tap's tree across the cluster they came 70 ps after the read
# clocks at the tree stage, so each column has a tap of its own.
set rams {}
foreach {iterm net} $sram_pins {
  lappend rams [list [[[$iterm getInst] getBBox] xMin] [[[$iterm getInst] getBBox] xMax]]
}
set rams [lsort -unique -integer -index 0 $rams]
set columns {}
for {set index 0} {$index + 1 < [llength $rams]} {incr index 2} {
  lappend columns [list [lindex $rams $index 1] [lindex $rams [expr {$index + 1}] 0]]
}

set taps {}
for {set stop 0} {$stop < [llength $stops]} {incr stop} {
  set x [lindex $stops $stop]
  set loads {}
  if {[dict exists $groups $stop]} {
    set sinks {}
    set in_column {}
    foreach iterm [dict get $groups $stop] {
      lassign [centre $iterm] sink_x sink_y
      set column_index [lsearch -exact [lmap column $columns {
        expr {$sink_x >= [lindex $column 0] && $sink_x < [lindex $column 1]}
      }] 1]
      if {$column_index >= 0} {
        dict lappend in_column $column_index $iterm
      } else {
        lappend sinks $iterm
      }
    }
    dict for {column_index column_sinks} $in_column {
      lassign [lindex $columns $column_index] column_x0 column_x1
      set name clk_adp_tap_${stop}_column_$column_index
      puts "cts: clk_adp tap $stop, column $column_index has [llength $column_sinks] sinks"
      set column_y [lindex [centroid $column_sinks] 1]
      if {[direct $column_sinks]} {
        clock_buffer $name $trunk_buffer $engine_net $column_sinks [expr {($column_x0 + $column_x1) / 2}] $column_y
      } else {
        set local [clock_buffer $name $tap_buffer $engine_net $column_sinks [expr {($column_x0 + $column_x1) / 2}] $column_y]
        lappend tree_nets [$local getName]
      }
      lappend balanced $name clk_adp
      lappend loads [[$block findInst $name] findITerm A]
    }
  }
  if {[dict exists $groups $stop] && [llength $sinks] > 0} {
    puts "cts: clk_adp tap $stop has [llength $sinks] sinks"
    if {[direct $sinks]} {
      clock_buffer clk_adp_tap_$stop $trunk_buffer $engine_net $sinks $x $trunk_y
    } else {
      set local [clock_buffer clk_adp_tap_$stop $tap_buffer $engine_net $sinks $x $trunk_y]
      lappend tree_nets [$local getName]
    }
    lappend balanced clk_adp_tap_$stop clk_adp
    lappend loads [[$block findInst clk_adp_tap_$stop] findITerm A]
  }
  if {$stop == 0} {
    set cluster_net [clock_buffer clk_adp_trunk_0 $trunk_buffer $engine_net $loads $x $trunk_y]
    set loads [list [[$block findInst clk_adp_trunk_0] findITerm A]]
  }
  if {[llength $loads] > 0} {
    lappend taps [list $x $loads]
  }
}
set trunk_nets [trunk clk_adp $engine_net $taps $drive_x $trunk_y]

# Each trunk buffer has a feed buffer beside it, on the same input, for
# the register gates nearest it. On one feed behind the gate, the nine
# gates' branches gave 94 ps of slew at SS on placement estimates, and on
# the trunk's own spans they would load its wire.
set feeds [list $cluster_net]
foreach trunk_net $trunk_nets {
  set driver [driver_of $trunk_net]
  lassign [$driver getLocation] x y
  lappend feeds [clock_buffer [$driver getName]_feed $trunk_buffer [[$driver findITerm A] getNet] {} \
    $x [expr {$y + [dbu 2.0]}]]
}
dict set feed_nets [$engine_net getName] $feeds
set east_net [clock_buffer clk_adp_engine $tap_buffer [lindex $feeds end] $east {*}[centroid $east]]
lappend tree_nets [$east_net getName]
puts "cts: clk_adp trunk stops at [lmap x $stops {ord::dbu_to_microns $x}] with [llength $trunk_nets] spans,\
 engine tap with [llength $east] sinks"

# Register gates
# Each hangs on the trunk net of its clock nearest to it, as a tap does,
# and the tree builder takes its registers below it.
set far_branches [list clk_adp_engine clk_adp]
foreach {gate net} $register_gates {
  set feed [nearest_feed $net {*}[$gate getLocation]]
  [$gate findITerm CLK] connect $feed
  set gated [[$gate findITerm GCLK] getNet]
  lappend tree_nets [$gated getName]
  lappend gates $gate
  set clock [get_name [lindex [get_property [get_pins [[driver_of $feed] getName]/Y] clocks] 0]]
  lappend balanced [$gate getName] $clock
  if {$clock eq "clk_adp"} {
    lappend far_branches [$gate getName] $clock
  }
  puts "cts: [$gate getName] on [$feed getName] with [llength [loads_of $gated]] registers"
}

# The engine trunks take double spacing on the clock layers at the
# minimum width. The global stages route the nets with this rule on M6
# and M7 (route_with_trunks). The ungated trunk beside it takes the same
# rule: with the rule on the engine trunk alone its stops came out 28 ps
# faster at FF after extraction than estimated while the ungated trunk's
# did not, which left the scan stitches from the read bus into the LPI
# synchronisers 14.4 ps short of hold at FF in the fourth whole run.
create_ndr -name clock_trunk -spacing {M4:M7 *2}
set trunk_wires {}
foreach trunk [concat $trunk_nets $ungated_trunk_nets] {
  assign_ndr -ndr clock_trunk -net [$trunk getName]
  lappend trunk_wires [$trunk getName]
}

# Placement estimates give every clock net M6 (11.9 ohm/um, 0.176 fF/um).
# The extraction reads a trunk span at 13.8 ohm/um with its vias and
# 0.120 fF/um at double spacing: the net of clk_adp_repeater_1 in the
# final top of run top-r13-1 has 2,909 ohm and 25.2 fF over 210.6 um. So
# the trunks' nets are estimated again at those figures, and the tree's
# balance aims at the arrivals that the extraction will give.
set trunk_resistance_ratio [expr {13.8 / 11.86}]
set trunk_capacitance_ratio [expr {0.120 / 0.176}]
proc estimate_wires {} {
  estimate_parasitics -placement
  foreach corner [sta::scenes] {
    set resistance($corner) [est::wire_clk_resistance $corner]
    set capacitance($corner) [est::wire_clk_capacitance $corner]
    est::set_h_wire_clk_rc_cmd $corner [expr {$resistance($corner) * $::trunk_resistance_ratio}] \
      [expr {$capacitance($corner) * $::trunk_capacitance_ratio}]
    est::set_v_wire_clk_rc_cmd $corner [expr {$resistance($corner) * $::trunk_resistance_ratio}] \
      [expr {$capacitance($corner) * $::trunk_capacitance_ratio}]
  }
  foreach name $::trunk_wires {
    est::estimate_parasitic_net [get_nets $name]
  }
  foreach corner [sta::scenes] {
    est::set_h_wire_clk_rc_cmd $corner $resistance($corner) $capacitance($corner)
    est::set_v_wire_clk_rc_cmd $corner $resistance($corner) $capacitance($corner)
  }
  sta::delays_invalid
}

lappend tree_nets [$root(hclk) getName]

# Test enable trees
# The cases are lifted for one repair_design, which builds the trees to
# every scan enable, root mux, gate test enable and reset bypass. It runs
# after the gates and their enable registers are moved to their taps: run
# before, it left the engine's gate at the east end on a 420 um branch of
# a repeater tree built for the gate's placed position in the west, and
# both enables reached it with 1.5 ns of slew.
# The register gates' nets have no tree yet and are held out of it. In the
# first runs with release 1.2's gates it took one store row's net for a
# signal net and hung 418 of its 448 flops on four BUFx16f for
# capacitance, so the tree builder saw 30 sinks on it, and one flop came
# 55 ps after its leaf.
set held_nets [lmap {gate net} $register_gates {[$gate findITerm GCLK] getNet}]
foreach held $held_nets {
  $held setDoNotTouch 1
}
unset_case_analysis $test_ports
repair_design
set_case_analysis 0 $test_ports
foreach held $held_nets {
  $held setDoNotTouch 0
}

# Trunk cells into legal rows, then fixed, before the trees are built
# around them. Left placed, later steps moved a branch buffer 110 um.
join_regions
global_connect
detailed_placement -max_displacement {100 80}
foreach inst $clock_cells {
  $inst setPlacementStatus FIRM
}

# Trees below the taps
# Only the listed nets get a tree, so the trunks stay as placed. The tree
# builder finds no layout for its balancing load (CTS-0118) with two
# corners loaded, so the sinks are balanced without one. The clusters are
# kept small: clk_adp's ungated sinks lie along the whole band, and one
# leaf buffer drove a flop 560 um away (316 ps of wire). In the third
# whole run the builder hung 30 flops on a BUFx8 (22 to 51 fF), and 65
# engine flops saw up to 153 ps of clock slew at TT against the limit of
# 60; at 20 flops and 50 um on a BUFx12f, a scratch run still had leaves
# of 28 fF of wire and 89 ps at SS on global-route parasitics. Leaves now
# take at most 14 flops within 35 um.
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf $tap_buffer \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_max_diameter 35 -dont_use_dummy_load \
  -sink_clustering_size 14 -sink_clustering_buffer $tap_buffer

proc slvt_twin {master_name} {
  regsub {_ASAP7_75t_[RL]$} $master_name _ASAP7_75t_SL twin
  return $twin
}

# SRAM clock feeds
# Each SRAM gate, which drives its pin's 25 fF, is fed from the trunk net
# of its clock whose driver is nearest. One buffer beside that driver
# drives the wire towards the gate, and a write clock whose lane's tap
# lies far along the band gets a repeater every 100 um or less. One buffer
# beside the trunk gave the read clocks up to 218 ps of slew at SS on
# global-route parasitics, and one buffer at the pin left the long wires
# on the trunk nets. Repeaters stay out of the cluster's rows, which hold
# no cells. A write clock starts at its lane gate's output and its buffers
# are SLVT, because the far ones came up to 118 ps after the port's
# registers with LVT buffers behind the lane's drive buffer. The delay
# buffers that balance the branch go in front of the gate.
set cluster_x0 [tcl::mathfunc::min {*}[lmap {iterm net} $sram_pins {[[$iterm getInst] getBBox] xMin}]]
set cluster_x1 [tcl::mathfunc::max {*}[lmap {iterm net} $sram_pins {[[$iterm getInst] getBBox] xMax}]]
set repeater_span [dbu 100.0]
foreach {iterm net} $sram_pins {
  set gate [dict get $sram_gate $iterm]
  lassign [$gate getLocation] x y
  set best [nearest_feed $net $x $y]
  set name [string map {/ _} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]
  set hop_master $tap_buffer
  if {[[$iterm getMTerm] getName] eq "wclk"} {
    set hop_master [slvt_twin $tap_buffer]
  }
  set load [$gate findITerm CLK]
  $load connect $best
  lassign [[driver_of $best] getLocation] feed_x feed_y
  set feed_y [expr {$feed_y + $row_height}]
  set hops [expr {int(ceil(double(abs($x - $feed_x)) / $repeater_span))}]
  for {set hop [expr {$hops - 1}]} {$hop >= 1} {incr hop -1} {
    set hop_x [expr {$feed_x + $hop * ($x - $feed_x) / $hops}]
    if {$hop_x > $cluster_x0 - [dbu 2.0] && $hop_x < $cluster_x1 + [dbu 2.0]} {
      set hop_x [expr {$feed_x < $x ? $cluster_x0 - [dbu 4.0] : $cluster_x1 + [dbu 4.0]}]
    }
    add_clock_buffer ${name}_hop_$hop $hop_master $best [list $load] $hop_x $trunk_y
    set load [[$block findInst ${name}_hop_$hop] findITerm A]
  }
  add_clock_buffer ${name}_feed $hop_master $best [list $load] $feed_x $feed_y
  set clock [get_name [lindex [get_property [get_pins ${name}_feed/A] clocks] 0]]
  lappend balanced [$gate getName] $clock
}

# clk_adp clock cells in SLVT
# Every buffer, gate and mux of the engine clock, from its root mux down
# to the leaves, is swapped to its SLVT twin. The delay buffers of its
# branches are SLVT as well, and the engine's gate became the two-drive
# SLVT ICG before it was placed.
set slvt_cells 0
set queue [list [[$mux findITerm A1] getNet]]
set seen {}
while {[llength $queue] > 0} {
  set queue [lassign $queue current]
  foreach iterm [loads_of $current] {
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|ICG|AO22)} $master_name] || [dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    set twin [slvt_twin $master_name]
    if {$twin ne $master_name} {
      $inst swapMaster [[ord::get_db] findMaster $twin]
      incr slvt_cells
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}
puts "cts: $slvt_cells clk_adp clock cells swapped to SLVT"

set_propagated_clock [all_clocks]
estimate_wires

# Balance
# Ungated branches, SRAM and register gates and early taps are delayed to the mean
# arrival of their clock's gated registers at SS. Each gets a chain of
# small buffers in front of it, sized from the delay of its first buffer.

# A delay buffer goes in front of the branch's buffer or gate, and the
# last one is taken out again where the branch ends up late. A net whose
# pins change loses its estimated parasitics, so they are estimated again
# after every change. Measured without that, the second round found the
# engine's registers 51 ps later on average than the first had left them
# (341.3 against 290.2 ps in run top-r12-gates-2).
proc delay_branch {name target {master ""}} {
  global delay_count
  if {$master eq ""} {
    set master $::delay_buffer
  }
  set inst [$::block findInst $name]
  set chain [chain_name $name]
  set pins [clock_sinks [[clock_output $inst] getNet]]
  set mean [mean_arrival $pins]
  set step 0
  if {![info exists delay_count($name)]} {
    set delay_count($name) 0
  }
  set start $delay_count($name)
  while {$mean < $target - $step / 2 && $delay_count($name) < $start + 40} {
    # Once one buffer's delay is known, all but the last of those still
    # needed go in at once, and only the last ones are measured singly.
    # Measured one at a time, the symbol clocks' 18 branches of 7 to 14
    # buffers took about a minute each at the tree stage.
    set batch 1
    if {$step > 0} {
      set batch [expr {max(1, min($start + 40 - $delay_count($name), int(floor(($target - $mean) / $step)) - 1))}]
    }
    for {set added 0} {$added < $batch} {incr added} {
      set input [clock_input $inst]
      lassign [$inst getLocation] x y
      add_clock_buffer ${chain}_delay_$delay_count($name) $master [$input getNet] [list $input] $x $y
      incr delay_count($name)
    }
    estimate_wires
    set later [mean_arrival $pins]
    set step [expr {max($step, ($later - $mean) / $batch)}]
    set mean $later
  }
  while {$delay_count($name) > 0} {
    set last [$::block findInst ${chain}_delay_[expr {$delay_count($name) - 1}]]
    set input [clock_input $inst]
    set feed [[$last findITerm A] getNet]
    set output [$input getNet]
    $input disconnect
    $input connect $feed
    estimate_wires
    set earlier [mean_arrival $pins]
    if {abs($earlier - $target) >= abs($mean - $target)} {
      $input disconnect
      $input connect $output
      estimate_wires
      break
    }
    odb::dbInst_destroy $last
    odb::dbNet_destroy $output
    incr delay_count($name) -1
    set mean $earlier
  }
  return [list $delay_count($name) $mean]
}

report_worst_slack -max
set targets {}
foreach gate $gates {
  set registers [clock_sinks [[$gate findITerm GCLK] getNet] 1]
  dict lappend targets [get_name [lindex [get_property [lindex $registers 0] clocks] 0]] {*}$registers
}

# The far end of the engine trunk arrives well after the engine's own
# tree, so the engine is delayed first, once, to come within half the skew
# limit of the latest tap. Balanced again in a second round, it followed
# the taps that had been delayed to its own mean, and its chain grew from
# 7 to 11 buffers. The register gates, which hold the store's rows and the
# correlation buffers, two thirds of the engine's registers, are delayed
# first in the same way. Balanced to the mean alone, they set that mean,
# arrived 100 ps before the read bus columns at the trunk's far end, and
# clk_adp spread over 97.7 ps at the tree stage. The other branches take
# two rounds, because legalisation spreads the new buffers and moves them
# by up to 60 ps.
set engine_margin 40.0
set latest 0
foreach {name clock} $balanced {
  if {[string match clk_adp_tap_* $name]} {
    set latest [expr {max($latest, [mean_arrival [clock_sinks [[[$block findInst $name] findITerm Y] getNet] 1]])}]
  }
}
puts [format "cts: the latest clk_adp tap arrives at %.1f ps" $latest]
foreach {name clock} $far_branches {
  lassign [delay_branch $name [expr {$latest - $engine_margin}] [slvt_twin $delay_buffer]] count mean
  puts [format "cts: %s has %d delay buffers and arrives at %.1f ps" $name $count $mean]
}
# clk_adp's target is at least the latest tap less clk_adp_lag, as in the
# balance stage: the gated registers' mean is mostly the store's rows by
# the trunk's east end, and in run top-r13-1 the cluster's columns came
# 83.9 ps after them on the final top, against the skew limit of 80.
set clk_adp_lag 20.0
foreach round {1 2} {
  dict for {clock registers} $targets {
    set target($clock) [mean_arrival $registers]
    puts [format "cts: %s gated registers arrive at %.1f ps on average at SS" $clock $target($clock)]
  }
  if {$latest - $clk_adp_lag > $target(clk_adp)} {
    set target(clk_adp) [expr {$latest - $clk_adp_lag}]
    puts [format "cts: clk_adp target %.1f ps, the latest tap less %.1f" $target(clk_adp) $clk_adp_lag]
  }
  foreach clock {clk_a clk_b} {
    set target($clock) [lane_flop_target $clock]
    puts [format "cts: %s lane flops arrive at %.1f ps in the middle of their range at SS, the target" $clock $target($clock)]
  }
  foreach {name clock} $balanced {
    lassign [delay_branch $name $target($clock) [expr {$clock eq "clk_adp" ? [slvt_twin $delay_buffer] : $delay_buffer}]] count mean
    puts [format "cts: %s has %d delay buffers and arrives at %.1f ps" $name $count $mean]
  }
  join_regions
  global_connect
  detailed_placement -max_displacement {100 80}
  estimate_wires
}

# Port budgets from the built tree
# The SDC measures every port delay from the mean clock arrival, so it is
# read again once the tree exists, before any repair sees the ports.
set ::clock_tree_built 1
read_sdc $::env(NPD_TOP_SDC)
estimate_wires
report_stage 4_cts_tree

# Repair at both corners
# Hold keeps 10 ps beyond the SDC's uncertainty, because a lane inside the
# top reads 4 to 6 ps less hold than alone.
repair_design
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 10
join_regions
global_connect
detailed_placement -max_displacement {100 80}
optimize_mirroring
check_placement -verbose

estimate_wires
report_stage 4_cts
report_design_area

write_db $::env(NPD_TOP_DIR)/4_cts.odb
