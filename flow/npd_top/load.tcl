# Libraries, wire parasitics and shared procedures of the top's stages

set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 4
source $platform/liberty_suppressions.tcl

# From the clock tree on, the stages time SS and FF together. The SRAM has
# a typical view only, which serves both corners under the SDC's derate.
# The power recovery stage adds TT for its power estimate.
if {[info exists ::env(NPD_LANE_TYP_LIB)]} {
  define_corners slow fast typical
  set corner_views [list slow SS $::env(NPD_LANE_LIB) fast FF $::env(NPD_LANE_FAST_LIB) typical TT $::env(NPD_LANE_TYP_LIB)]
} elseif {[info exists ::env(NPD_LANE_FAST_LIB)]} {
  define_corners slow fast
  set corner_views [list slow SS $::env(NPD_LANE_LIB) fast FF $::env(NPD_LANE_FAST_LIB)]
} else {
  set corner_views [list {} SS $::env(NPD_LANE_LIB)]
}
foreach {corner tag lane_lib} $corner_views {
  set corner_flag [expr {$corner eq "" ? {} : [list -corner $corner]}]
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      # FF has two SIMPLE views, and the older one has the other families' date.
      set lib [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*]] 0]
      read_liberty {*}$corner_flag $lib
    }
  }
  read_liberty {*}$corner_flag $::env(NPD_SRAM_LIB)
  read_liberty {*}$corner_flag $lane_lib
}

# Settings that need the design loaded. Cells are barred as the kit's
# flow bars them, plus the flop without a scan twin. The kit's tables stop
# at M7, so the supply straps on M8 and M9 take the extraction rules' sheet
# values to let the grid analysis run.
proc stage_settings {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
  source $::platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

proc overlap {box x0 y0 x1 y1} {
  set left [expr {max([$box xMin], $x0)}]
  set bottom [expr {max([$box yMin], $y0)}]
  set right [expr {min([$box xMax], $x1)}]
  set top [expr {min([$box yMax], $y1)}]
  if {$left >= $right || $bottom >= $top} {
    return {}
  }
  return [list $left $bottom $right $top]
}

proc covered {box strips} {
  lassign $box left bottom right top
  foreach strip $strips {
    lassign $strip x0 y0 x1 y1
    if {$left >= $x0 && $right <= $x1 && $bottom >= $y0 && $top <= $y1} {
      return 1
    }
  }
  return 0
}

# Cells in even columns over a box, in the order of their positions
proc spread_into_box {members x0 y0 x1 y1} {
  set entries [lmap inst $members {list $inst {*}[$inst getLocation]}]
  set entries [lsort -integer -index 1 $entries]
  set count [llength $entries]
  set columns [expr {max(1, int(round(sqrt($count * double($x1 - $x0) / ($y1 - $y0)))))}]
  set per_column [expr {int(ceil(double($count) / $columns))}]
  set width [expr {double($x1 - $x0) / $columns}]
  set moved 0
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * $per_column}]
    set cells [lsort -integer -index 2 [lrange $entries $first [expr {$first + $per_column - 1}]]]
    set pitch [expr {double($y1 - $y0) / max(1, [llength $cells])}]
    set index 0
    foreach entry $cells {
      set inst [lindex $entry 0]
      set master [$inst getMaster]
      set x [expr {int(min($x0 + $column * $width, $x1 - [$master getWidth]))}]
      set y [expr {int(min($y0 + $index * $pitch, $y1 - [$master getHeight]))}]
      $inst setLocation $x $y
      incr moved
      incr index
    }
  }
  return $moved
}

# The placer takes a region as its bounding box and ignores the macros in
# it, and it counts every placement blockage into every region's fixed
# area. So the engine's bounding box is cleared by blockages over its
# lanes, SRAMs and channel for this step, and the small link and host regions, which a
# blockage would leave with no free area, sit it out. Their nets keep them
# near their pins, and they are moved into their boxes afterwards.
proc place_with_regions {args} {
  set block [ord::get_db_block]
  set boxes [[$block findRegion engine] getBoundaries]
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  # The bounding box above each of the region's boxes lies outside the
  # region. Without a blockage there, the placer spread about 3,000 engine
  # cells over the link strip under the lanes, and legalisation then packed
  # them into the rows under it at 100%, where detailed routing stalled.
  set cleared {}
  set outside {}
  foreach box $boxes {
    if {[$box yMax] < $y1} {
      set strip [list [$box xMin] [$box yMax] [$box xMax] $y1]
      foreach other $boxes {
        if {[overlap $other {*}$strip] ne {}} {
          error "the region's box [$other xMin] [$other yMin] lies above another"
        }
      }
      lappend outside $strip
      lappend cleared [odb::dbBlockage_create $block {*}$strip]
    }
  }

  set lanes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [overlap [$inst getBBox] $x0 $y0 $x1 $y1]
      if {$box ne {} && ![covered $box $outside]} {
        lappend cleared [odb::dbBlockage_create $block {*}$box]
      }
      if {[string match u_lane_* [$inst getName]]} {
        lappend lanes [$inst getBBox]
      }
    }
  }
  set lanes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $lanes]
  for {set index 1} {$index < [llength $lanes]} {incr index} {
    set west [lindex $lanes [expr {$index - 1}]]
    set east [lindex $lanes $index]
    set left [expr {max([$west xMax], $x0)}]
    set right [expr {min([$east xMin], $x1)}]
    set channel [overlap $west $left $y0 $right $y1]
    if {$left < $right && $channel ne {} && ![covered $channel $outside]} {
      lappend cleared [odb::dbBlockage_create $block {*}$channel]
    }
  }

  set held {}
  foreach region [$block getRegions] {
    if {[$region getName] eq "engine"} {
      continue
    }
    set box [lindex [$region getBoundaries] 0]
    set group [lindex [$region getGroups] 0]
    set members [$group getInsts]
    foreach inst $members {
      $group removeInst $inst
    }
    lappend held [$region getName] [$region getRegionType] \
      [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $members
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }

  global_placement {*}$args

  foreach blockage $cleared {
    odb::dbBlockage_destroy $blockage
  }

  # The held cells are spread evenly over their box, in the placer's order:
  # sorted by x into columns, and by y within each column. Pulled to the
  # nearest point inside, the host's cells stacked along the box's edge at
  # 97% of the rows, and an affine map of their spread still left 86%.
  set moved 0
  foreach {name type box members} $held {
    lassign $box x0 y0 x1 y1
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $type
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
      $group addInst $inst
    }
    set moved [expr {$moved + [spread_into_box $members $x0 $y0 $x1 $y1]}]
  }
  puts "global placement: $moved cells moved into their link or host region"
}

# Row area and standard-cell area inside a box, in um2
proc row_area {x0 y0 x1 y1} {
  set area 0
  foreach row [[ord::get_db_block] getRows] {
    set box [overlap [$row getBBox] $x0 $y0 $x1 $y1]
    if {$box ne {}} {
      lassign $box left bottom right top
      set area [expr {$area + double($right - $left) * ($top - $bottom)}]
    }
  }
  return [expr {$area / pow([[ord::get_db_tech] getDbUnitsPerMicron], 2)}]
}

proc cell_area {x0 y0 x1 y1} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    lassign [$inst getLocation] x y
    set x [expr {$x + [$master getWidth] / 2}]
    set y [expr {$y + [$master getHeight] / 2}]
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  return [expr {$area / pow([[ord::get_db_tech] getDbUnitsPerMicron], 2)}]
}

# New buffers join no group, and legalisation keeps cells out of regions
# they are not in. Each buffer inside a region's box joins that region. A
# buffer over a lane, a channel or an SRAM, or outside the core, where
# there are no rows, joins the region whose box is nearest: with the
# cluster in the band, repeaters over lane b3 found no free row outside the
# regions within 100 um, and detailed placement failed on 53 of them, and
# later on a hold buffer that repair had put beside an AHB pin outside the
# core.
proc join_regions {} {
  set block [ord::get_db_block]
  set halo [expr {2 * [$block getDbUnitsPerMicron]}]
  set row_free {}
  set lane_floor {}
  set lane_east 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend row_free [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
      if {[[$inst getMaster] getName] eq "npd_lane"} {
        set lane_floor [expr {$lane_floor eq "" ? [$box yMin] : min($lane_floor, [$box yMin])}]
        set lane_east [expr {max($lane_east, [$box xMax])}]
      }
    }
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          [lindex [$region getGroups] 0] addInst $inst
          incr joined
          break
        }
      }
      if {[$inst getGroup] ne "NULL"} {
        break
      }
    }
    if {[$inst getGroup] ne "NULL"} {
      continue
    }
    set core [$block getCoreArea]
    set rowless [expr {$lane_floor ne "" && $y >= $lane_floor - $halo && $x < $lane_east}]
    if {$x < [$core xMin] || $x >= [$core xMax] || $y < [$core yMin] || $y >= [$core yMax]} {
      set rowless 1
    }
    foreach area $row_free {
      lassign $area x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set rowless 1
      }
    }
    if {!$rowless} {
      continue
    }
    set nearest {}
    set nearest_box {}
    set nearest_distance 0
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        set dx [expr {max(0, max([$box xMin] - $x, $x - [$box xMax]))}]
        set dy [expr {max(0, max([$box yMin] - $y, $y - [$box yMax]))}]
        if {$nearest eq "" || $dx + $dy < $nearest_distance} {
          set nearest $region
          set nearest_box $box
          set nearest_distance [expr {$dx + $dy}]
        }
      }
    }
    if {$nearest ne ""} {
      [lindex [$nearest getGroups] 0] addInst $inst

      # The legaliser did not bring a buffer that stood 0.6 um outside its
      # region's box into it at any displacement (DPL-0017 on wire598 beside
      # link_b1), so the cell is moved inside the box first.
      set master [$inst getMaster]
      set inside_x [expr {min(max($x, [$nearest_box xMin]), [$nearest_box xMax] - [$master getWidth])}]
      set inside_y [expr {min(max($y, [$nearest_box yMin]), [$nearest_box yMax] - [$master getHeight])}]
      $inst setLocation $inside_x $inside_y
      incr joined
    }
  }
  return $joined
}

# Shift constraints
# The shift SDC stands beside the functional one that the stages are given.
# OpenSTA disables the rising CLK to GCLK arc of the kit's ICG once its test
# enable is held at 1, so every register behind a gate would see no active
# edge. The test enable is set to 0 on each such gate in this session only,
# which passes the clock as through an open gate.
# Shift mode's SDC
# An ICG whose SE is held at 1 passes no rising edge in OpenSTA, so the
# gates' SE pins that test_mode holds at 1 are held at 0 instead, which
# leaves every gate open for the timer. That is done before the SDC is
# read, and so are the parasitics, because the SDC's port budgets take
# the register nearest the mean clock arrival when they are read. Held
# after it, as before, the budgets took the mean of the ungated registers
# alone: in run top-r13-1 the ECO's shift session measured the inputs
# from a register 37.7 ps later at FF than the one that sign-off takes
# (spare_lpi_2_flop0 against u_engine/u_update/rho[27]), and sign-off
# found lpi_b_state[1] 9.0 ps short of hold where the ECO had repaired it
# to +13.8 ps. With estimate "none" the session's parasitics are kept.
# Placement estimates give clock nets the clock wire only once the SDC's
# clocks exist, so they are made again after it.
proc read_shift_sdc {{estimate -placement}} {
  set ::clock_tree_built 1
  if {$estimate ne "none"} {
    estimate_parasitics $estimate
  }
  set_case_analysis 1 [get_ports {test_mode scan_en}]
  foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set pin [get_pins [get_full_name $gate]/SE]
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
      set_case_analysis 0 $pin
    }
  }
  read_sdc [file join [file dirname $::env(NPD_TOP_SDC)] npd_top_shift.sdc]
  if {$estimate ne "none"} {
    estimate_parasitics $estimate
  }
}

# Shift hold repair puts its buffers by the east pins, in the host
# region's fence, which has no room for them. Each buffer added since the
# given list of names is moved onto the cell that it drives. A chain of
# buffers is walked from its end, so each one lands on a cell that has
# already been moved.
proc move_new_buffers {before} {
  set block [ord::get_db_block]
  set known [dict create]
  foreach name $before {
    dict set known $name 1
  }
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $known [$inst getName]]} {
      lappend added $inst
    }
  }
  foreach pass {1 2 3 4} {
    foreach inst $added {
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $inst} {
          $inst setLocation {*}[[$iterm getInst] getLocation]
          break
        }
      }
    }
  }
  return [llength $added]
}

# Clock nets
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# A clock buffer at x, y (dbu) on input_net that takes over the loads. Its
# output net takes its name with _net added, because a Verilog module can't
# hold a net and an instance of the same name.
proc add_clock_buffer {name master input_net loads x y} {
  set block [ord::get_db_block]
  if {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
    error "clock buffer $name: the name is taken"
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $output
}

# A gate whose clock comes from another gate's output, through buffers
# and inverters
proc nested_gate {gate} {
  set net [[$gate findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Clock input and output of a tree cell, a buffer or a gate
proc clock_input {inst} {
  return [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [$inst findITerm A]}]
}

proc clock_output {inst} {
  return [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm GCLK] : [$inst findITerm Y]}]
}

# Name of a branch's delay chain: a gate's hierarchical name would give
# its buffers escaped brackets and dividers.
proc chain_name {name} {
  return [string trim [regsub -all {[^A-Za-z0-9_]+} $name _] _]
}

# Clock sinks of a net through buffers, gates left out
proc clock_sinks {net {registers_only 0}} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {![string match ICG* $master] && !($registers_only && [[$inst getMaster] isBlock])} {
        lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Branches that the balance stage and the ECO give delay chains: name and
# clock of each
proc clock_branches {} {
  set branches {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[regexp {^clk_([ab])_(ungated_[0-9]|link_[0-9]|side)$} $name -> port]} {
      lappend branches $name clk_$port
    } elseif {[regexp {^clk_adp_(ungated|ungated_near|ungated_tap_[0-9]|tap_[0-9](_column_[0-9])?|engine)$} $name]} {
      lappend branches $name clk_adp
    } elseif {[string match ICG* [[$inst getMaster] getName]] && [nested_gate $inst]} {
      lappend branches $name [get_name [lindex [get_property [get_pins $name/CLK] clocks] 0]]
    }
  }
  return $branches
}

# Number of delay buffers in front of a branch
proc delay_count {name} {
  set chain [chain_name $name]
  set count 0
  while {[[ord::get_db_block] findInst ${chain}_delay_$count] ne "NULL"} {
    incr count
  }
  return $count
}

# Balance target of a symbol clock: the lane's flops
# A lane's Liberty view folds its own tree into its arcs, so the top sees
# only its clock pin. The lane's flops take the clock 188 to 213 ps after
# that pin at SS in release 1.2 (135 to 160 in release 1.1), and the skew
# of clk_a and clk_b counts them with the top's registers. Balanced to the
# link's gated registers, as in release 1.1, the top's registers came 90 to
# 150 ps before the lanes' flops, and the routed top's clk_a skew was
# 149.5 ps against 100. The target is now the mean arrival at the port's
# lane clock pins plus the middle of the lane's range of flop arrivals after
# its pin, which the lane's stage clock_arrivals writes from its routed
# database.
proc lane_clock_offset {} {
  set path $::env(NPD_LANE_CLOCK)
  set file [open $path r]
  set text [read $file]
  close $file
  if {![regexp -line {^earliest ([0-9.]+)$} $text -> earliest] ||
      ![regexp -line {^latest ([0-9.]+)$} $text -> latest]} {
    error "$path: no earliest or latest line"
  }
  return [expr {($earliest + $latest) / 2.0}]
}

proc lane_flop_target {clock} {
  set sum 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "npd_lane"} {
      continue
    }
    set pin [get_pins [$inst getName]/clk]
    if {[get_name [lindex [get_property $pin clocks] 0]] eq $clock} {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  if {$count != 4} {
    error "$clock reaches $count lane clock pins, not four"
  }
  return [expr {$sum / $count + [lane_clock_offset]}]
}

# Latest rising arrival at a pin at one corner, in ps
proc late_arrival {pin corner} {
  set latest {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [$path tag] 1] eq $corner} {
      set time [$path arrival]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
  }
  $paths finish
  return [expr {$latest * 1e12}]
}

# Stage reports at both corners: timing, tree latency and skew, the lane
# clock pins' arrival, the gate enables, and a summary of figures that
# later runs compare
proc report_stage {stage} {
  set reports $::env(NPD_TOP_DIR)/reports
  file mkdir $reports
  foreach corner {slow fast} {
    report_clock_skew -corner $corner -digits 1 > $reports/${stage}_skew_$corner.rpt
    report_clock_latency -scenes $corner -digits 1 > $reports/${stage}_latency_$corner.rpt
    report_checks -corner $corner -path_delay max -group_path_count 5 \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 5 \
      -format full_clock_expanded -digits 1 > $reports/${stage}_hold_$corner.rpt
  }

  set summary [open $reports/${stage}_summary.txt w]
  foreach corner {slow fast} {
    foreach {kind delay} {setup -max hold -min} {
      puts $summary [format "%s_wns_%s_ps %.1f" $kind $corner [sta::worst_slack -corner $corner $delay]]
      puts $summary [format "%s_tns_%s_ps %.1f" $kind $corner [sta::total_negative_slack -corner $corner $delay]]
    }
  }

  # Insertion delay and spread of the register clock pins of each clock
  set clock_pins [all_registers -clock_pins]
  foreach corner {slow fast} {
    set arrivals {}
    foreach pin $clock_pins {
      foreach clock [get_property $pin clocks] {
        dict lappend arrivals [get_name $clock] [late_arrival $pin $corner]
      }
    }
    dict for {clock times} $arrivals {
      set early [tcl::mathfunc::min {*}$times]
      set late [tcl::mathfunc::max {*}$times]
      puts $summary [format "clock_%s_%s_ps insertion %.1f, spread %.1f over %d pins" \
        $clock $corner $late [expr {$late - $early}] [llength $times]]
    }
  }

  # Lane clock pins, grouped by the clock that reaches them
  foreach corner {slow fast} {
    set arrivals {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] ne "npd_lane"} {
        continue
      }
      set pin [get_pins [$inst getName]/clk]
      set clock [get_name [lindex [get_property $pin clocks] 0]]
      dict lappend arrivals $clock [late_arrival $pin $corner]
    }
    dict for {clock times} $arrivals {
      set early [tcl::mathfunc::min {*}$times]
      set late [tcl::mathfunc::max {*}$times]
      puts $summary [format "lane_clock_%s_%s_ps %.1f to %.1f, spread %.1f" \
        $clock $corner $early $late [expr {$late - $early}]]
    }
  }

  # Gate enables
  # The worst setup and hold path into every gate's enable, with the worst
  # of each in the summary
  set gates [open $reports/${stage}_gates.txt w]
  puts $gates [format "%-56s %-6s %10s %10s" gate corner setup_ps hold_ps]
  set gate_count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    incr gate_count
    set enable [get_pins [$inst getName]/ENA]
    foreach corner {slow fast} {
      set slacks {}
      foreach {kind delay} {setup max hold min} {
        set ends [find_timing_paths -to $enable -path_delay $delay -corner $corner \
          -group_path_count 1 -endpoint_path_count 1]
        if {[llength $ends] == 0} {
          error "no $kind path reaches the enable of [$inst getName] at $corner"
        }
        set slack [get_property [lindex $ends 0] slack]
        lappend slacks $slack
        if {![info exists worst_enable($kind,$corner)] || $slack < $worst_enable($kind,$corner)} {
          set worst_enable($kind,$corner) $slack
          set worst_gate($kind,$corner) [$inst getName]
        }
      }
      puts $gates [format "%-56s %-6s %10.1f %10.1f" [$inst getName] $corner {*}$slacks]
    }
  }
  close $gates
  foreach corner {slow fast} {
    foreach kind {setup hold} {
      puts $summary [format "gate_enable_%s_%s_ps %.1f, worst of %d gates at %s" $kind $corner \
        $worst_enable($kind,$corner) $gate_count $worst_gate($kind,$corner)]
    }
  }
  close $summary
  puts [exec cat $reports/${stage}_summary.txt]
}
