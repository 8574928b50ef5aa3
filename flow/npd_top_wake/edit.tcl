# Wake marker ECO, first session: the new cones, pins and scan links in
# release 1.0's final database, placed with every other cell locked

set threads [ord::thread_count]
source $::env(NPD_ROOT)/flow/npd_top/load.tcl
set_thread_count $threads
read_db $::env(NPD_WAKE_BASE)/6_final.odb
stage_settings
set ::clock_tree_built 1

set block [ord::get_db_block]
set db [ord::get_db]
set wake_dir $::env(NPD_TOP_DIR)
file mkdir $wake_dir/reports
set summary [open $wake_dir/reports/7_1_edit_summary.txt w]
source $::env(NPD_ROOT)/flow/npd_top/eco_steps.tcl

# Fill is placed again once the new cells stand.
remove_fillers
set snapshot [layout_snapshot]

# Cones of the new registers and ports
package require json
set handle [open $::env(NPD_WAKE_CONES)]
set cones [json::json2dict [read $handle]]
close $handle
note changed_modules [llength [dict get $cones changed_modules]]
note new_registers [llength [dict get $cones registers]]

# The flow reads a bracket inside a name as part of the name and keeps it
# escaped, so a register such as wake_line_a[0]$_SDFFE_PP0P_ is stored as
# the flow would have stored it.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc wake_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
  }
  return $net
}

# A pin reference of the cone: a new net, named after its driver, or the
# net that a released cell's pin is on
proc resolve {reference} {
  set kind [dict get $reference kind]
  if {$kind eq "new"} {
    return [wake_net [string map {/ _ [ _ ] _ $ _} [dict get $reference net]]]
  }
  set inst [$::block findInst [db_name [dict get $reference inst]]]
  if {$inst eq "NULL"} {
    error "[dict get $reference inst] is not in the released database"
  }
  set pin [expr {$kind eq "clock_of" ? "CLK" : [dict get $reference pin]}]
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[dict get $reference inst]/$pin is on no net"
  }
  return $net
}

# Registers take their scan twin, as every flop of the release did.
set added {}
foreach cell [dict get $cones cells] {
  set master_name [dict get $cell master]
  if {[dict get $cell register]} {
    if {![regsub {^DFF[HL]QN(x[123]_)} $master_name {SDFH\1} master_name]} {
      error "[dict get $cell name] is a $master_name, which has no scan twin"
    }
  }
  set master [$db findMaster $master_name]
  set name [db_name [dict get $cell name]]
  if {$master eq "NULL" || [$block findInst $name] ne "NULL"} {
    error "cannot add $name as a $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  dict for {pin reference} [dict get $cell pins] {
    [$inst findITerm $pin] connect [resolve $reference]
  }
  lappend added $inst
}
note cone_cells [llength $added]

# Output pins
# Each new port gets a port buffer, like every other output, and a pin on
# M5 at the north edge, west of the LPI state pins on their track pitch.
set state_pins {}
foreach bterm [$block getBTerms] {
  if {[string match lpi_*_state* [$bterm getName]]} {
    lappend state_pins [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  }
}
set pin_box [lindex [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $state_pins] 0]
set pin_pitch [expr {[lindex [lsort -integer [lmap box $state_pins {$box xMin}]] 1] - [$pin_box xMin]}]
set pin_layer [$pin_box getTechLayer]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set offset 0
foreach port [dict get $cones ports] {
  incr offset
  set name [dict get $port name]
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType OUTPUT
  $bterm setSigType SIGNAL
  set bpin [odb::dbBPin_create $bterm]
  set x0 [expr {[$pin_box xMin] - $offset * $pin_pitch}]
  odb::dbBox_create $bpin $pin_layer $x0 [$pin_box yMin] [expr {$x0 + [$pin_box getDX]}] [$pin_box yMax]
  $bpin setPlacementStatus PLACED
  set buffer [odb::dbInst_create $block $buffer_master output_$name]
  [$buffer findITerm A] connect [resolve [dict get $port driver]]
  [$buffer findITerm Y] connect $net
  lappend added $buffer
  note pin_${name}_x_um [expr {($x0 + [$pin_box getDX] / 2.0) / [$block getDbUnitsPerMicron]}]
}

# Scan links
# The new registers join the chain of the register whose clock they
# share, just ahead of it, in name order. They take its scan enable too.
set chained 0
foreach cell [dict get $cones cells] {
  if {![dict get $cell register]} {
    continue
  }
  set leader [db_name [dict get [dict get $cell pins] CLK inst]]
  dict lappend followers $leader [db_name [dict get $cell name]]
}
dict for {leader names} $followers {
  set leader_inst [$block findInst $leader]
  set scan_in [$leader_inst findITerm SI]
  set previous [$scan_in getNet]
  set enable [[$leader_inst findITerm SE] getNet]
  foreach name [lsort $names] {
    set inst [$block findInst $name]
    [$inst findITerm SE] connect $enable
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    incr chained
  }
  $scan_in disconnect
  $scan_in connect $previous
}
note registers_chained $chained

# Placement
# Each new cell starts on the register whose clock its cone shares and
# joins that register's region; legalisation then moves only new cells.
foreach inst $added {
  set anchor NULL
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set candidate [$other getInst]
      if {[lsearch -exact $added $candidate] < 0} {
        set anchor $candidate
        break
      }
    }
    if {$anchor ne "NULL"} {
      break
    }
  }
  if {$anchor eq "NULL"} {
    set anchor [$block findInst [lindex [dict keys $followers] 0]]
  }
  $inst setLocation {*}[$anchor getLocation]
  $inst setPlacementStatus PLACED
  if {[$anchor getGroup] ne "NULL"} {
    [$anchor getGroup] addInst $inst
  }
}
global_connect
set changed [changed_cells $snapshot]
note_cells $snapshot $changed
legalise_changed $snapshot $changed {20 10}

set moved 0
foreach inst $added {
  set group [$inst getGroup]
  note placed_[string map {/ _} [$inst getName]] "[$inst getLocation] [expr {$group eq "NULL" ? "none" : [$group getName]}]"
}

# Nets for the scratch route
# The released ones among them are listed apart, with their pins before
# the edit, for the picture and the run record.
set routed [unwire_changed $snapshot $changed]
set handle [open $wake_dir/reports/7_1_released_nets.txt w]
foreach name $routed {
  if {[dict exists [lindex $snapshot 1] $name]} {
    puts $handle "$name [llength [dict get [lindex $snapshot 1] $name]] pins before"
  }
}
close $handle
set handle [open $wake_dir/7_1_nets_to_route.txt w]
puts $handle [join $routed \n]
close $handle

# Footprints of the new cells. A held wire over one of them would short to
# its shapes, so the scratch route takes such a net too.
set handle [open $wake_dir/7_1_new_cells.txt w]
foreach inst $added {
  set box [$inst getBBox]
  puts $handle "[$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $handle

write_db $wake_dir/7_1_edit.odb
write_def $wake_dir/7_1_edit.def
close $summary
puts [exec cat $wake_dir/reports/7_1_edit_summary.txt]
