# Steps that the ECO sessions on the routed top share
#
# Sourced after the database is read. It expects $block and the report
# file of the session in $summary.

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set reports $::env(NPD_TOP_DIR)/reports
file mkdir $reports

proc note {name value} {
  puts $::summary "$name $value"
  puts "eco: $name $value"
}

# Extraction
# The same rules as the final stage, and one SPEF for both corners.
# Extraction drops the router's patches from the database, so a session
# that extracts writes its database first, or none.
proc extract_to {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
}

# The nets that an earlier session changed have no wires, and their SPEF
# entries are stale (STA-1651 names the pins that left them) or missing.
# A missing entry leaves a net with no parasitics at all: on the fifth
# whole run's layout that read -28.1 ps of shift hold at SS, and +5.6 ps
# with those nets estimated. So each net without wires is estimated after
# the SPEF is read, as the repair itself does, and the delays are
# computed again.
#
# A cell that an earlier session took off, and its output net, still stand
# in the SPEF, and read_spef warns of each of their entries (STA-1650 for
# a net, STA-1648 for an instance pin). Those names come in gone: their
# warnings are counted and left out of the log, and every other line is
# printed as read_spef gave it, so that the stage's check for objects that
# are not found still sees any other miss.
proc read_extracted {spef {gone {}}} {
  estimate_parasitics -placement
  set expected [dict create]
  foreach name $gone {
    dict set expected $name 1
  }
  set skipped 0
  foreach corner {slow fast} {
    utl::redirectStringBegin
    set failed [catch {read_spef -corner $corner $spef} message]
    set log [utl::redirectStringEnd]
    foreach line [split $log \n] {
      if {[regexp {^\[WARNING STA-(?:1650|1648)\] .*, (net|instance) (\S+) not found\.$} $line -> kind name]} {
        if {$kind eq "instance"} {
          regsub {:[^:]+$} $name {} name
        }
        if {[dict exists $expected $name]} {
          incr skipped
          continue
        }
      }
      if {$line ne ""} {
        puts $line
      }
    }
    if {$failed} {
      error $message
    }
  }
  note spef_entries_of_cells_taken_off_[file rootname [file tail $spef]] $skipped
  set estimated 0
  foreach net [$::block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      est::estimate_parasitic_net [sta::find_net [$net getName]]
      incr estimated
    }
  }
  sta::delays_invalid
  note nets_estimated_[file rootname [file tail $spef]] $estimated
}

# Figures of one mode
proc note_timing {mode when} {
  foreach corner {slow fast} {
    foreach {kind delay} {setup -max hold -min} {
      note ${mode}_${kind}_wns_${corner}_ps_$when [format %.1f [sta::worst_slack -corner $corner $delay]]
      note ${mode}_${kind}_tns_${corner}_ps_$when [format %.1f [sta::total_negative_slack -corner $corner $delay]]
    }
  }
}

proc note_electrical {mode when} {
  note ${mode}_slew_pins_$when [sta::max_slew_violation_count]
  note ${mode}_cap_pins_$when [sta::max_capacitance_violation_count]
  report_check_types -max_slew -max_capacitance -violators > $::reports/5_4_eco_${mode}_electrical_$when.rpt
}

# Layout before the edits
# Every cell's master and place, and every signal net's pins. The repairs
# hand old wires to new nets (a buffer after a port takes the port net's
# wire), so the nets to route again are found by comparison, not by the
# wires they hold afterwards.
proc layout_snapshot {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  set nets [dict create]
  foreach net [$::block getNets] {
    if {![$net isSpecial]} {
      dict set nets [$net getName] [net_pins $net]
    }
  }
  return [list $cells $nets]
}

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  foreach bterm [$net getBTerms] {
    lappend pins [list {} [$bterm getName]]
  }
  return [lsort $pins]
}

# Cells that are new or have another master
proc changed_cells {snapshot} {
  set cells [lindex $snapshot 0]
  set changed {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [[$inst getMaster] getName] ne [lindex [dict get $cells $name] 0]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Legalisation of the changed cells alone
# Every other cell is locked for the placer and then given its status
# back. A cell that moved anyway stops the session.
proc legalise_changed {snapshot changed displacement} {
  set cells [lindex $snapshot 0]
  set moving [dict create]
  foreach inst $changed {
    dict set moving [$inst getName] 1
    if {![$inst isFixed]} {
      $inst setPlacementStatus PLACED
    }
  }
  foreach inst [$::block getInsts] {
    if {![dict exists $moving [$inst getName]] && ![$inst isFixed]} {
      $inst setPlacementStatus LOCKED
    }
  }
  join_regions
  detailed_placement -max_displacement $displacement
  dict for {name state} $cells {
    set inst [$::block findInst $name]
    if {$inst eq "NULL" || [dict exists $moving $name]} {
      continue
    }
    $inst setPlacementStatus [lindex $state 3]
    if {[$inst getLocation] ne [lindex $state 1] || [$inst getOrient] ne [lindex $state 2]} {
      error "legalisation moved [$inst getName], which the repairs left unchanged"
    }
  }
  check_placement
}

# Wires off the changed nets
# A net is changed if it is new, its pins differ, or one of its cells is
# new, resized or moved. Each keeps its guides, which the incremental
# global route has redone since it saw the edits.
proc unwire_changed {snapshot changed} {
  set nets [lindex $snapshot 1]
  set touched [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]} {
      dict set touched $name $net
    }
  }
  set unwired 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unwired
    }
  }
  set removed 0
  foreach name [dict keys $nets] {
    if {[$::block findNet $name] eq "NULL"} {
      incr removed
    }
  }
  note nets_changed [dict size $touched]
  note nets_removed $removed
  note wires_taken_off $unwired
  return [dict keys $touched]
}

# Repair figures
proc note_cells {snapshot changed} {
  set cells [lindex $snapshot 0]
  set added 0
  set resized 0
  foreach inst $changed {
    if {[dict exists $cells [$inst getName]]} {
      incr resized
    } else {
      incr added
    }
  }
  set gone 0
  foreach name [dict keys $cells] {
    if {[$::block findInst $name] eq "NULL"} {
      incr gone
    }
  }
  note cells_added $added
  note cells_resized $resized
  note cells_removed $gone
}
