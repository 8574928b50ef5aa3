# Top scan: scan flops in place of flops, and twenty chains stitched by location per clock tree

source [file dirname [info script]]/load.tcl
read_db $::env(NPD_TOP_DIR)/2_pdn.odb
stage_settings

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set clocks {clk_a clk_b clk_adp hclk}
set resets {rst_a_n rst_b_n rst_adp_n hresetn}
# Chains per clock tree, and the lanes that lead each port's chains
set chain_plan {
  clk_a   {0 1 2 3 4 5 6 7}         {a0 a1 a2 a3}
  clk_b   {8 9 10 11 12 13 14 15}   {b0 b1 b2 b3}
  clk_adp {16 17 18}                {}
  hclk    {19}                      {}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc through_buffers {net} {
  set driver [driver_of $net]
  while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [driver_of $net]
  }
  return [list $net $driver]
}

# Clock trees
# A register's tree is the clock port reached backwards through buffers,
# clock gates and the scan muxes, where the mux's other leg is scan_clk.
proc clock_roots {net depth} {
  global root_memo clocks
  if {$net eq "NULL" || $depth > 24} {
    return {}
  }
  set key [$net getName]
  if {[info exists root_memo($key)]} {
    return $root_memo($key)
  }
  set roots {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in $clocks} {
      lappend roots [$bterm getName]
    }
  }
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set gate_clock [$inst findITerm CLK]
    if {$gate_clock ne "NULL" && [$inst findITerm GCLK] ne "NULL"} {
      lappend roots {*}[clock_roots [$gate_clock getNet] [expr {$depth + 1}]]
    } elseif {$gate_clock eq "NULL"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend roots {*}[clock_roots [$iterm getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  set root_memo($key) [lsort -unique $roots]
  return $root_memo($key)
}

proc tree_of {clock_iterm} {
  set roots [clock_roots [$clock_iterm getNet] 0]
  if {[llength $roots] != 1} {
    error "[[$clock_iterm getInst] getName] has clock roots {$roots}"
  }
  return [lindex $roots 0]
}

# Registers
# Registers are keyed by name, since the swap below replaces every object.
set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
    continue
  }
  if {![regexp {^DFF[HL]QNx[123]_} $master_name]} {
    error "[$inst getName] is a $master_name, which has no scan twin"
  }
  set name [$inst getName]
  lappend flops $name
  set tree($name) [tree_of [$inst findITerm CLK]]
}

# Synchronisers
# A first stage drives only the D pin of a second stage on the same tree
# (through an inverter at most) and samples a port, a macro or another
# tree. Pairs
# whose first stage samples a reset pin are the reset synchronisers' two
# plain stages, which stay out of the chains.
set excluded {}
set second_of [dict create]
foreach second $flops {
  set second_inst [$block findInst $second]
  lassign [through_buffers [[$second_inst findITerm D] getNet]] net driver
  if {$driver eq "NULL"} {
    continue
  }
  set first_inst [$driver getInst]
  set first [$first_inst getName]
  if {![info exists tree($first)] || $first eq $second || $tree($first) ne $tree($second)} {
    continue
  }
  if {[llength [[[$first_inst findITerm QN] getNet] getITerms]] != 2} {
    continue
  }
  lassign [through_buffers [[$first_inst findITerm D] getNet]] source source_driver
  set ports [lmap bterm [$source getBTerms] {$bterm getName}]
  if {$source_driver ne "NULL"} {
    set source_inst [$source_driver getInst]
    set source_name [$source_inst getName]
    if {[info exists tree($source_name)] ? $tree($source_name) eq $tree($first) : ![[$source_inst getMaster] isBlock]} {
      continue
    }
  } elseif {[llength $ports] == 0} {
    continue
  }
  set from_reset 0
  foreach port $ports {
    if {$port in $resets} {
      set from_reset 1
    }
  }
  if {$from_reset} {
    set left_out($first) 1
    set left_out($second) 1
  } else {
    dict set second_of $first $second
    set is_second($second) 1
  }
}
set scanned {}
foreach name $flops {
  if {![info exists left_out($name)]} {
    lappend scanned $name
  }
}
puts "scan: [llength $flops] registers, [array size left_out] reset synchroniser stages left out,\
  [dict size $second_of] synchronisers kept as pairs"

# Scan flops
# The scan twin has the same drive and threshold, and SE and SI besides.
set scan_enable [[$block findBTerm scan_en] getNet]
foreach name $scanned {
  set inst [$block findInst $name]
  regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge drive vt
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  set pins {}
  foreach pin {D CLK QN} {
    dict set pins $pin [[$inst findITerm $pin] getNet]
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set new [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $pins {
    if {$net ne "NULL"} {
      [$new findITerm $pin] connect $net
    }
  }
  [$new findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $new
  }
}
global_connect

# A rough placement without the pins gives the locations for ordering.
place_with_regions -skip_io -density 0.6

# Ordering
# A tree's own flops are cut into as many bands across the strip as it
# has chains. A band is read in columns 5 um wide, up one column and down
# the next.
proc centre {name} {
  set box [[$::block findInst $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set column [expr {5 * $dbu}]
foreach {clock chains slots} $chain_plan {
  set units {}
  foreach name $scanned {
    if {$tree($name) ne $clock || [info exists is_second($name)]} {
      continue
    }
    lassign [centre $name] x y
    set unit [list $name]
    if {[dict exists $second_of $name]} {
      lappend unit [dict get $second_of $name]
    }
    lappend units [list $x $y $unit]
  }
  set units [lsort -integer -index 0 $units]
  set count [llength $chains]
  set size [expr {double([llength $units]) / $count}]
  for {set index 0} {$index < $count} {incr index} {
    set keyed {}
    foreach item [lrange $units [expr {int(round($index * $size))}] [expr {int(round(($index + 1) * $size)) - 1}]] {
      lassign $item x y unit
      set strip [expr {$x / $column}]
      lappend keyed [list [expr {$strip * 1000000000 + ($strip % 2 ? 1000000000 - $y : $y)}] $unit]
    }
    set band($clock,$index) {}
    foreach item [lsort -integer -index 0 $keyed] {
      lappend band($clock,$index) {*}[lindex $item 1]
    }
  }
}

# Stitching
proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
  }
  return $net
}

proc hook {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# A constant or buffer that is left driving nothing goes, with its net.
proc drop_if_dead {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [driver_of $net]
  odb::dbNet_destroy $net
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      drop_if_dead $input
    }
  }
}

set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set lockups 0
foreach {clock chains slots} $chain_plan {
  foreach chain $chains {
    set index [lsearch $chains $chain]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous_tree ""
    set previous_clock NULL
    set elements {}
    foreach slot $slots {
      lappend elements [list lane u_lane_$slot]
    }
    foreach name $band($clock,$index) {
      lappend elements [list flop $name]
    }

    set position 0
    foreach element $elements {
      lassign $element kind name
      incr position
      set inst [$block findInst $name]
      if {$kind eq "lane"} {
        set clock_iterm [$inst findITerm clk]
        set in_iterm [$inst findITerm "scan_in\[$index\]"]
        set out_iterm [$inst findITerm "scan_out\[$index\]"]
        set element_tree [tree_of $clock_iterm]
        set dead [$in_iterm getNet]
        hook [$inst findITerm scan_en] $scan_enable
      } else {
        set clock_iterm [$inst findITerm CLK]
        set in_iterm [$inst findITerm SI]
        set out_iterm [$inst findITerm QN]
        set element_tree $tree($name)
        set dead NULL
      }

      # Lockup latch, open while the launching clock is low
      if {$previous_tree ne "" && $previous_tree ne $element_tree} {
        set latch [odb::dbInst_create $block $latch_master scan_lockup_$lockups]
        [$latch findITerm D] connect $previous
        [$latch findITerm CLK] connect $previous_clock
        set previous [output_net [$latch findITerm Q] scan_lockup_${lockups}_q]
        incr lockups
      }

      hook $in_iterm $previous
      drop_if_dead $dead
      set previous [output_net $out_iterm scan_${chain}_$position]
      set previous_tree $element_tree
      set previous_clock [$clock_iterm getNet]
    }

    # The port's old net can stay on as a link of the chain. It still has the
    # port's name, which the written netlist would tie to the port again, so
    # it is renamed.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set dead [$port getNet]
    $port disconnect
    $port connect $previous
    if {$dead ne "NULL" && [$dead getName] eq [$port getName]} {
      $dead rename scan_${chain}_link
    }
    drop_if_dead $dead
  }
}
global_connect

# Chain check
# Each chain is walked from its scan_in port along the SI pins. Every
# scanned flop must be met exactly once, a tree may change only behind a
# lockup latch, and no chain may end on a synchroniser's first stage.
file mkdir $::env(NPD_TOP_DIR)/reports
set report [open $::env(NPD_TOP_DIR)/reports/scan_chains.rpt w]
puts $report [format "%-6s %-8s %6s %6s %8s  %s" chain tree lanes flops lockups "last element"]
set failures {}
foreach {clock chains slots} $chain_plan {
  foreach chain $chains {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set counts {lane 0 flop 0 latch 0}
    set last ""
    set last_tree ""
    set steps 0
    while {[$block findBTerm "scan_out\[$chain\]"] ni [$net getBTerms]} {
      set next {}
      foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        set inst [$iterm getInst]
        if {$pin eq "SI" || ($pin eq "D" && [$inst getMaster] eq $latch_master)
            || ([[$inst getMaster] isBlock] && [string match scan_in* $pin])} {
          lappend next $iterm
        }
      }
      if {[llength $next] != 1 || [incr steps] > 100000} {
        lappend failures "chain $chain breaks after $last"
        break
      }
      set iterm [lindex $next 0]
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[$inst getMaster] eq $latch_master} {
        dict incr counts latch
        set net [[$inst findITerm Q] getNet]
        set last_tree ""
        continue
      }
      if {[[$inst getMaster] isBlock]} {
        dict incr counts lane
        set element_tree [tree_of [$inst findITerm clk]]
        set net [[$inst findITerm [string map {scan_in scan_out} [[$iterm getMTerm] getName]]] getNet]
      } else {
        dict incr counts flop
        set element_tree $tree($name)
        if {[incr seen($name)] > 1} {
          lappend failures "$name is in two chains"
        }
        if {[[$inst findITerm SE] getNet] ne $scan_enable} {
          lappend failures "$name has SE off scan_en"
        }
        set net [[$inst findITerm QN] getNet]
      }
      if {$last_tree ne "" && $last_tree ne $element_tree} {
        lappend failures "chain $chain changes tree at $name without a lockup"
      }
      if {$element_tree ne $clock} {
        lappend failures "chain $chain of $clock holds $name of $element_tree"
      }
      set last $name
      set last_tree $element_tree
    }
    if {[dict exists $second_of $last]} {
      lappend failures "chain $chain ends on the first stage $last"
    }
    puts $report [format "%-6d %-8s %6d %6d %8d  %s" $chain $clock \
      [dict get $counts lane] [dict get $counts flop] [dict get $counts latch] $last]
  }
}
foreach name $scanned {
  if {![info exists seen($name)]} {
    lappend failures "$name is in no chain"
  }
}
puts $report "\n[llength $scanned] scan flops, [array size left_out] reset synchroniser stages not scanned, $lockups lockup latches"
close $report
if {[llength $failures] > 0} {
  error "scan chains: [llength $failures] faults, first: [lindex $failures 0]"
}

write_db $::env(NPD_TOP_DIR)/2_scan.odb
