# Top floorplan: the lane row over the south band, SRAMs, pins, keep-outs, regions and taps

source [file dirname [info script]]/load.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(NPD_SRAM_LEF)
read_lef $::env(NPD_LANE_LEF)
read_verilog $::env(NPD_TOP_NETLIST)
link_design npd_top
stage_settings

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
  return [expr {round($value * $::dbu)}]
}
proc to_um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# Macros by master
set lane_slots {a0 a1 a2 a3 b0 b1 b2 b3}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^u_lane_([ab][0-3])$} $name -> slot]} {
    set lane($slot) $inst
    set lane_master $master
  } elseif {[regexp {^u_ram_([ab][0-3])\M} $name -> slot]} {
    set ram($slot) $inst
    set ram_master $master
  } else {
    error "unexpected macro $name ([$master getName])"
  }
}
foreach slot $lane_slots {
  if {![info exists lane($slot)] || ![info exists ram($slot)]} {
    error "lane or SRAM of slot $slot not found"
  }
}

# Outline
# The outline follows from the lane abstract, so a new lane size moves
# every slot. Sizes are counted in sites (0.054 um) and rows (0.27 um).
# The lane row is eight lanes and seven channels, the band holds the
# upright SRAM with its halo, and the die keeps the strip's 6:1 aspect.
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite asap7sc7p5t] ne "NULL"} {
    set site [$lib findSite asap7sc7p5t]
  }
}
set site_w [$site getWidth]
set row_h [$site getHeight]
set lane_w [$lane_master getWidth]
set lane_h [$lane_master getHeight]
set ram_w [$ram_master getWidth]
set ram_h [$ram_master getHeight]
set halo [um 2.0]
set channel [expr {200 * $site_w}]
set margin [expr {4 * $row_h}]
set band [expr {int(ceil(double([um 40.0]) / $row_h)) * $row_h}]
set lane_row [expr {8 * $lane_w + 7 * $channel}]
set die_h [expr {2 * $margin + $band + $lane_h}]
set die_w [expr {int(round(6.0 * $die_h / $site_w)) * $site_w}]
set east_column [expr {$die_w - 2 * $margin - $lane_row}]

if {$channel > [um 12.0]} {
  error "channel of [to_um $channel] um is over 12 um"
}
if {$band < $ram_h + 2 * $halo} {
  error "band of [to_um $band] um does not hold the SRAM and its halo"
}
if {$east_column < [um 30.0]} {
  error "east column of [to_um $east_column] um is too narrow"
}

set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$die_w - $margin}]
set core_y1 [expr {$die_h - $margin}]
set band_top [expr {$core_y0 + $band}]
set row_end [expr {$core_x0 + $lane_row}]

puts "floorplan: lane [to_um $lane_w] x [to_um $lane_h] um, channel [to_um $channel] um, band [to_um $band] um"
puts "floorplan: lane row [to_um $lane_row] um, east column [to_um $east_column] um, margin [to_um $margin] um"
puts "floorplan: die [to_um $die_w] x [to_um $die_h] um"

initialize_floorplan -site [$site getName] \
  -die_area "0 0 [to_um $die_w] [to_um $die_h]" \
  -core_area "[to_um $core_x0] [to_um $core_y0] [to_um $core_x1] [to_um $core_y1]"
source $platform/openRoad/make_tracks.tcl

# Lanes
# The eight lanes stand in one row on top of the band, all R0, port A's
# four to the west, with a channel between neighbours. The SRAMs are
# placed below, as one cluster.
set index 0
foreach slot $lane_slots {
  set x($slot) [expr {$core_x0 + $index * ($lane_w + $channel)}]
  incr index
  place_macro -macro_name [$lane($slot) getName] -orientation R0 \
    -location "[to_um $x($slot)] [to_um $band_top]"
  $lane($slot) setPlacementStatus FIRM
  set x($slot) [[$lane($slot) getBBox] xMin]
}
set band_top [[$lane(a0) getBBox] yMin]

# SRAM cluster
# The eight SRAMs stand in the band across the strip's centre, port A's
# four to the west, so that every clk_adp sink lies within about 380 um of
# its pin on the east edge. The cluster starts 40 um west of lane b0's
# slot: from the slot's edge it left the engine 10,622 um2 of region, a
# minimum density of 59% at global placement. They stand in pairs whose pins (all
# on one side) face a column of rows between them, and each column holds
# the read bus stage of its pair. With all eight turned east and the read
# bus east of the cluster, the 512 read data wires crossed the SRAMs on M6
# alone and global routing overflowed on 549 gcells at the cluster's east
# end. Neighbouring pairs stand back to back. A column keeps 2 um halos
# and rows of 8.96 um, wider than the rows left in the lane channels.
set column [expr {240 * $site_w}]
set pair_w [expr {2 * $ram_w + $column}]
set cluster_x0 [expr {$x(b0) + $halo - 740 * $site_w}]
set index 0
foreach slot $lane_slots {
  set pair [expr {$index / 2}]
  set ram_x [expr {$cluster_x0 + $pair * $pair_w + ($index % 2) * ($ram_w + $column)}]
  set orient [expr {$index % 2 ? "R0" : "MY"}]
  incr index
  place_macro -macro_name [$ram($slot) getName] -orientation $orient \
    -location "[to_um $ram_x] [to_um $core_y0]"
  $ram($slot) setPlacementStatus FIRM
  puts "floorplan: [$ram($slot) getName] $orient at [to_um $ram_x] [to_um $core_y0]"
}
set cluster_x1 [expr {$cluster_x0 + 4 * $pair_w}]
set cluster_top [expr {$core_y0 + $ram_h}]
puts "floorplan: SRAM cluster from x [to_um $cluster_x0] to [to_um $cluster_x1] um"

# Lane keep-outs
# The top reaches over a lane only on M6 and M7. The blockage stops short
# of the lane's edge by the depth of its pins, so that they stay reachable.
set pin_depth 0
foreach mterm [$lane_master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set depth [expr {min([$box yMax], $lane_h - [$box yMin], [$box xMax], $lane_w - [$box xMin])}]
      set pin_depth [expr {max($pin_depth, $depth)}]
    }
  }
}
set inset [expr {$pin_depth + [um 0.5]}]
foreach slot $lane_slots {
  set box [$lane($slot) getBBox]
  foreach layer {M1 M2 M3 M4 M5} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
      [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]
  }
}

# Pins
# Samples enter under their lane and decisions leave over it. Each port's
# clock and reset enter at the middle of its four lanes, and the engine's
# clock at the band on the east edge.
proc pair_bits {bus width pair} {
  set bits {}
  for {set bit [expr {$width * $pair}]} {$bit < $width * ($pair + 1)} {incr bit} {
    lappend bits "$bus\[$bit\]"
  }
  return $bits
}

set placed_pins {}
foreach port {a b} {
  for {set pair 0} {$pair < 4} {incr pair} {
    set slot $port$pair
    set west [to_um $x($slot)]
    set east [to_um [expr {$x($slot) + $lane_w}]]
    set samples [pair_bits ffe_${port}_sample 10 $pair]
    set_io_pin_constraint -pin_names $samples -region bottom:$west-$east
    set decisions [concat [pair_bits dec_${port}_decision 4 $pair] [pair_bits dec_${port}_soft 10 $pair]]
    set_io_pin_constraint -pin_names $decisions -region top:[to_um $x($slot)]-$east
    lappend placed_pins {*}$samples {*}$decisions
  }
}

set row_middle [expr {$core_x0 + $lane_row / 2}]
set lpi_pins {lpi_a_state[0] lpi_a_state[1] lpi_b_state[0] lpi_b_state[1]}
set_io_pin_constraint -pin_names $lpi_pins \
  -region top:[to_um [expr {$row_middle - $channel / 2}]]-[to_um [expr {$row_middle + $channel / 2}]]
lappend placed_pins {*}$lpi_pins

set pin_size {0.024 0.240}
foreach {port first} {a a0 b b0} {
  set middle [expr {$x($first) + 2 * $lane_w + $channel + $channel / 2}]
  place_pin -pin_name clk_$port -layer M5 -pin_size $pin_size \
    -location "[to_um $middle] 0" -force_to_die_boundary
  place_pin -pin_name rst_${port}_n -layer M5 -pin_size $pin_size \
    -location "[to_um [expr {$middle + [um 1.008]}]] 0" -force_to_die_boundary
  lappend placed_pins clk_$port rst_${port}_n
}
place_pin -pin_name clk_adp -layer M4 -pin_size [lreverse $pin_size] \
  -location "[to_um $die_w] [to_um [expr {$core_y0 + $band / 2}]]" -force_to_die_boundary
lappend placed_pins clk_adp

# Wake markers
# dec_a_wake and dec_b_wake stand one and two pin pitches west of the
# westmost LPI state pin, where release 1.1's ECO put them. place_pins
# chooses the state pins' slots, so the markers wait in the die's
# north-west corner, which no pin region reaches, and move after it.
set marker_pins {dec_a_wake dec_b_wake}
set corner_x 0.2
foreach pin $marker_pins {
  place_pin -pin_name $pin -layer M5 -pin_size $pin_size -location "$corner_x [to_um $die_h]" -force_to_die_boundary
  set corner_x [expr {$corner_x + 0.288}]
}
lappend placed_pins {*}$marker_pins

set east_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name in $placed_pins} {
    continue
  }
  if {![regexp {^(ahb_|hclk$|hresetn$|rst_adp_n$|scan_|test_mode$)} $name]} {
    error "port $name has no edge in the floorplan"
  }
  lappend east_pins $name
}
set_io_pin_constraint -pin_names $east_pins -region right:*
set pin_distance 0.144
place_pins -hor_layers M4 -ver_layers M5 -min_distance $pin_distance

set state_boxes [lmap pin $lpi_pins {lindex [[lindex [[$block findBTerm $pin] getBPins] 0] getBoxes] 0}]
set state_box [lindex [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $state_boxes] 0]
set offset 0
foreach pin $marker_pins {
  incr offset
  set marker_x [expr {([$state_box xMin] + [$state_box xMax]) / 2 - $offset * [um $pin_distance]}]
  place_pin -pin_name $pin -layer [[$state_box getTechLayer] getName] \
    -pin_size [list [to_um [$state_box getDX]] [to_um [$state_box getDY]]] \
    -location "[to_um $marker_x] [to_um $die_h]" -force_to_die_boundary
  puts "floorplan: $pin at x [to_um $marker_x] um"
}

# Regions
# Cells are sorted by the first level of their hierarchical name. Cells
# that synthesis left without one take the unit of most of their neighbours.
set groups {}
set unit_of {}
set unnamed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[regexp {^\\?([A-Za-z][A-Za-z0-9_]*)[./]} [$inst getName] -> unit]} {
    dict set unit_of $inst $unit
    dict lappend groups $unit $inst
  } else {
    lappend unnamed $inst
  }
}

for {set pass 0} {$pass < 32 && [llength $unnamed] > 0} {incr pass} {
  set still {}
  foreach inst $unnamed {
    set votes {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {[dict exists $unit_of $neighbour]} {
          dict incr votes [dict get $unit_of $neighbour]
        }
      }
    }
    if {[dict size $votes] == 0} {
      lappend still $inst
      continue
    }
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    dict set unit_of $inst $best
    dict lappend groups $best $inst
  }
  if {[llength $still] == [llength $unnamed]} {
    break
  }
  set unnamed $still
}
puts "floorplan: [llength $unnamed] cells left outside every unit"

proc unit_name {pattern} {
  set found [lsearch -all -inline -regexp [dict keys $::groups] $pattern]
  if {[llength $found] != 1} {
    error "expected one unit matching $pattern, found {$found} among {[dict keys $::groups]}"
  }
  return [lindex $found 0]
}

proc unit_area {unit} {
  set area 0
  foreach inst [dict get $::groups $unit] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}

proc make_region {name type boxes units} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType $type
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach unit $units {
    foreach inst [dict get $::groups $unit] {
      $group addInst $inst
      incr count
    }
  }
  set room 0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set room [expr {$room + double($x1 - $x0) * ($y1 - $y0)}]
  }
  puts "floorplan: region $name holds $count cells in [to_um [expr {$room / $::dbu}]] um2"
}

# Rows stop 2 um short of every macro, and a region is sized for its
# cells at half density with a floor of 20 rows. The link and host regions
# are fences, so that the engine's cells, whose region holds them, cannot
# crowd them out. A link stays under its lane's clock pin: a3's takes the
# part of its slot west of the SRAM cluster, b1's the part east of it, and
# b0's, whose slot the cluster fills, the rows between the SRAMs' halo and
# the lane. Those rows
# are the only ones near the SRAMs' clock pins, so b0's region lets the
# SRAM clock buffers in.
set link_top [expr {$band_top - $halo}]
set link_bottom $link_top
foreach slot $lane_slots {
  set link_unit($slot) [unit_name "link.*_$slot\$"]
  set rows [expr {int(ceil(2.0 * [unit_area $link_unit($slot)] / $lane_w / $row_h))}]
  set link_bottom [expr {min($link_bottom, $link_top - max(20, $rows) * $row_h)}]
}
set cluster_east [expr {$cluster_x1 + $halo}]
set cluster_cap [expr {$cluster_top + $halo}]
foreach slot $lane_slots {
  set west $x($slot)
  set east [expr {$x($slot) + $lane_w}]
  set bottom $link_bottom
  set type EXCLUSIVE
  if {$east > $cluster_x0 - $halo && $west < $cluster_east} {
    if {$cluster_x0 - $halo - $west >= [um 40.0]} {
      set east [expr {$cluster_x0 - $halo}]
    } elseif {$east - $cluster_east >= [um 40.0]} {
      set west $cluster_east
    } else {
      set bottom [expr {int(ceil(double($cluster_cap) / $row_h)) * $row_h}]
      set type INCLUSIVE
    }
  }
  make_region link_$slot $type [list [list $west $bottom $east $link_top]] [list $link_unit($slot)]
}

# The hclk reset synchroniser joins the host. Left free, it stood in the
# engine's band 60 to 110 um from the host region, and the hclk tree's root
# followed it, so that hclk spread over 99.6 ps at global route.
set host_units [list [unit_name {^u_ahb}] [unit_name {^u_regs}] [unit_name {^u_hclk_reset_sync$}]]
set host_area 0
foreach host $host_units {
  set host_area [expr {$host_area + [unit_area $host]}]
}
set column_x0 [expr {$row_end + $halo}]
# The host region takes twice its cells' area. At three times (50 rows,
# from the lane row's end) the engine's global placement changed with it:
# global route overflowed on 1,048 edges against 488, and a loop from the
# link of b3 through the LPI control missed setup by 148.2 ps. The host's
# crowding is met by spreading its cells evenly instead.
set host_rows [expr {max(40, int(ceil(2.0 * $host_area / ($core_x1 - $column_x0) / $row_h)))}]
set host_bottom [expr {$core_y1 - $host_rows * $row_h}]
make_region host EXCLUSIVE [list [list $column_x0 $host_bottom $core_x1 $core_y1]] $host_units

# The engine takes the band east of the SRAM cluster below the links, and
# the east column below the host region. Every other clk_adp register
# outside the host and the read bus (the LPI control's synchronisers and
# the reset synchronisers) joins it, so that the whole engine clock stays
# within reach of its pin. The boxes must not overlap other regions,
# because legalisation gives each site to one region only.
set engine_boxes [list \
  [list $cluster_east $core_y0 $row_end $link_bottom] \
  [list $row_end $core_y0 $core_x1 $host_bottom]]
set engine_units [list [unit_name {^u_engine$}] [unit_name {^u_adp_reset_sync$}]]
make_region engine INCLUSIVE $engine_boxes $engine_units

# Each read bus stage takes the column of its pair. A flop's stage is in
# its name (brackets may come escaped), and each other cell takes the
# stage of the flops it feeds.
proc read_stage {name} {
  if {[regexp {/stage_data\\?\[([0-9]+)\\?\]} $name -> bit]} {
    return [expr {$bit / 64}]
  } elseif {[regexp {/read_last\\?\[([0-9]+)\\?\]} $name -> bit]} {
    return [expr {$bit / 2}]
  } elseif {[regexp {/stage_valid\\?\[([0-9]+)\\?\]} $name -> bit]} {
    return $bit
  } elseif {[regexp {/rd_(data|valid)\M} $name]} {
    return 3
  }
  return ""
}
set read_cells [dict get $groups [unit_name {^u_read_bus$}]]
set stage_of {}
set queue {}
foreach inst $read_cells {
  set stage [read_stage [$inst getName]]
  if {$stage ne "" && [[$inst getMaster] isSequential]} {
    dict set stage_of $inst $stage
    lappend queue $inst
  }
}
while {[llength $queue] > 0} {
  set queue [lassign $queue inst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set source [$other getInst]
      if {[$other isOutputSignal] && [lsearch -exact $read_cells $source] >= 0 \
          && ![dict exists $stage_of $source] && ![[$source getMaster] isSequential]} {
        dict set stage_of $source [dict get $stage_of $inst]
        lappend queue $source
      }
    }
  }
}
for {set pair 0} {$pair < 4} {incr pair} {
  set column_x0 [expr {$cluster_x0 + $pair * $pair_w + $ram_w + $halo}]
  set members {}
  dict for {inst stage} $stage_of {
    if {$stage == $pair} {
      lappend members $inst
    }
  }
  set region [odb::dbRegion_create $block read_$pair]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $column_x0 $core_y0 [expr {$column_x0 + $column - 2 * $halo}] \
    [expr {int(floor(double($cluster_top + $halo) / $row_h)) * $row_h}]
  set group [odb::dbGroup_create $region read_$pair]
  foreach inst $members {
    $group addInst $inst
  }
  puts "floorplan: region read_$pair holds [llength $members] cells"
}
puts "floorplan: [expr {[llength $read_cells] - [dict size $stage_of]}] read bus cells outside every stage"

set adp_root [lindex [[[$block findBTerm clk_adp] getNet] getITerms] 0]
set adp_nets [list [[[$adp_root getInst] findITerm Y] getNet]]
foreach iterm [[lindex $adp_nets 0] getITerms] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend adp_nets [[[$iterm getInst] findITerm GCLK] getNet]
  }
}
set engine_group [$block findGroup engine]
set read_unit [unit_name {^u_read_bus$}]
set joined 0
foreach net $adp_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [$inst getGroup] eq "NULL" && [[$inst getMaster] isSequential]
        && !([dict exists $unit_of $inst] && [dict get $unit_of $inst] eq $read_unit)} {
      $engine_group addInst $inst
      incr joined
    }
  }
}
puts "floorplan: $joined other clk_adp registers join the engine region"

# The LPI control stands at the strip's centre, west of the SRAM cluster,
# between the two ports' links. Left free, its port B half was placed
# under lane a0, 545 um from lane b3's link, and the loop from that link's
# idle flag through the port's decode back to its gate enable came within
# 7 ps of setup at the tree stage. Its clk_adp registers are in the engine
# region already.
set lpi_cells {}
set lpi_area 0
foreach inst [dict get $groups [unit_name {^u_lpi$}]] {
  if {[$inst getGroup] eq "NULL"} {
    lappend lpi_cells $inst
    set master [$inst getMaster]
    set lpi_area [expr {$lpi_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set lpi_height [expr {$link_bottom - $core_y0}]
set lpi_width [expr {max([um 20.0], int(ceil(2.0 * $lpi_area / $lpi_height / $site_w)) * $site_w)}]
set lpi_east [expr {$cluster_x0 - $halo}]
set lpi_region [odb::dbRegion_create $block lpi]
$lpi_region setRegionType INCLUSIVE
odb::dbBox_create $lpi_region [expr {$lpi_east - $lpi_width}] $core_y0 $lpi_east $link_bottom
set lpi_group [odb::dbGroup_create $lpi_region lpi]
foreach inst $lpi_cells {
  $lpi_group addInst $inst
}
puts "floorplan: region lpi holds [llength $lpi_cells] cells in [to_um [expr {$lpi_width * double($lpi_height) / $dbu}]] um2"

# Taps
# Rows narrower than an SRAM column's are dropped, which empties the
# channels between lanes (6.8 um of rows inside their halos). A soft blockage there would do the same for the placer,
# but global placement counts every blockage into each region's fixed area
# and then diverges on the small link regions.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2 -row_min_width [to_um [expr {$column - 2 * $halo - 20 * $site_w}]]

write_db $::env(NPD_TOP_DIR)/2_floorplan.odb
