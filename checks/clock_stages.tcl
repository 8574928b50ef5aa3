# Stage-by-stage clock arrival of the latest and earliest sinks of one clock, and its gates, routed top at SS
source [file dirname [file normalize [info script]]]/../flow/npd_top/load.tcl

set top_dir $::env(NPD_TOP_DIR)
set clock_name $::env(NPD_CLOCK)
set out_file $::env(NPD_OUT)

# The routed database and its SPEF by default. A database of an earlier
# stage is read with global-route estimates, or placement ones before that.
set odb_file [expr {[info exists ::env(NPD_ODB)] ? $::env(NPD_ODB) : "$top_dir/6_final.odb"}]
set parasitics [expr {[info exists ::env(NPD_PARASITICS)] ? $::env(NPD_PARASITICS) : "$top_dir/6_final.spef"}]
read_db $odb_file
stage_settings
set ::clock_tree_built 1
read_sdc $::env(NPD_TOP_SDC)
set_propagated_clock [all_clocks]
if {$parasitics in {global_routing placement}} {
  set_wire_rc -clock -layer M6
  estimate_parasitics -$parasitics
} else {
  read_spef $parasitics
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Routed length of a net in um, from its wire's points, or "unrouted"
proc wire_um {sta_net} {
  set net [sta::sta_to_db_net $sta_net]
  if {$net eq "NULL"} {
    error "net [get_full_name $sta_net] is not in the database"
  }
  if {[$net getWire] eq "NULL"} {
    return "unrouted"
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set total 0
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set last {}
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne ""} {
        set total [expr {$total + abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    }
  }
  return [expr {double($total) / $::dbu}]
}

# The kit's Liberty counts time in ps
proc ps {value} {
  return [format %.1f $value]
}

proc location {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq ""} {
    return "port"
  }
  set inst [sta::sta_to_db_inst $cell]
  set box [$inst getBBox]
  return [format "%.1f %.1f" [expr {double([$box xMin] + [$box xMax]) / 2 / $::dbu}] \
    [expr {double([$box yMin] + [$box yMax]) / 2 / $::dbu}]]
}

# Sinks of the clock: register clock pins and the SRAM clock pins
set clock [get_clocks $clock_name]
set sinks [all_registers -clock $clock -clock_pins]
foreach pin [concat [get_pins -hierarchical */u_sram/rclk] [get_pins -hierarchical */u_sram/wclk]] {
  if {$clock_name in [lmap item [get_property $pin clocks] {get_name $item}]} {
    lappend sinks $pin
  }
}
set latest {}
set earliest {}
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
    continue
  }
  if {$latest eq "" || $arrival > [get_property $latest arrival_max_rise]} {
    set latest $pin
  }
  if {$earliest eq "" || $arrival < [get_property $earliest arrival_max_rise]} {
    set earliest $pin
  }
}
if {$latest eq ""} {
  error "no sink of $clock_name has an arrival"
}

# Back from a sink to the clock port through each driving cell. A cell with
# several clock inputs is entered by the latest of them.
proc stages {sink} {
  set rows {}
  set pin $sink
  while {1} {
    set net [get_nets -of_objects $pin]
    set driver {}
    foreach other [get_pins -of_objects $net] {
      if {[get_property $other direction] eq "output"} {
        set driver $other
      }
    }
    set length [wire_um $net]
    if {$driver eq ""} {
      set port [get_ports -of_objects $net]
      lappend rows [list [get_full_name $port] port 0.0 [ps [get_property $pin arrival_max_rise]] $length [location $pin] [get_full_name $pin]]
      break
    }
    set cell [get_cells -of_objects $driver]
    set entry {}
    foreach input [get_pins -of_objects $cell -filter "direction==input"] {
      set arrival [get_property $input arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
        continue
      }
      if {[llength [get_property $input clocks]] == 0} {
        continue
      }
      if {$entry eq "" || $arrival > [get_property $entry arrival_max_rise]} {
        set entry $input
      }
    }
    if {$entry eq ""} {
      error "no clock input on [get_full_name $cell]"
    }
    lappend rows [list [get_full_name $cell] [get_property [get_lib_cells -of_objects $cell] name] \
      [ps [get_property $entry arrival_max_rise]] [ps [get_property $pin arrival_max_rise]] $length [location $pin] [get_full_name $pin]]
    set pin $entry
  }
  return [lreverse $rows]
}

set out [open $out_file w]
puts $out "$clock_name at SS, late rising arrivals with the SDC derate, $odb_file with $parasitics parasitics"
puts $out "A stage runs from the driver's clock input to the next load's pin; net_um is the routed length of the whole net."
foreach {kind sink} [list latest $latest earliest $earliest] {
  puts $out ""
  puts $out "$kind sink [get_full_name $sink]: [ps [get_property $sink arrival_max_rise]] ps"
  puts $out [format "%-48s %-22s %9s %9s %9s %8s  %s" driver cell in_ps load_ps stage_ps net_um "load pin (x y um)"]
  foreach row [stages $sink] {
    lassign $row name cell start arrival length where load
    set stage [format %.1f [expr {$arrival - $start}]]
    if {[string is double -strict $length]} {
      set length [format %.1f $length]
    }
    puts $out [format "%-48s %-22s %9s %9s %9s %8s  %s (%s)" $name $cell $start $arrival $stage $length $load $where]
  }
}

# Gates of the clock: arrival at the gate's clock pin and its output, and
# the sinks behind it up to the next gate
proc gate_sinks {pin} {
  set count 0
  set queue [list [get_nets -of_objects $pin]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach load [get_pins -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $load]
      set lib_cell [get_lib_cells -quiet -of_objects $cell]
      if {$lib_cell ne "" && [regexp {^(BUF|INV)} [get_property $lib_cell name]]} {
        lappend queue [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
      } else {
        incr count
      }
    }
  }
  return $count
}
puts $out ""
puts $out "gates"
puts $out [format "%-56s %-22s %9s %9s %6s  %s" gate cell clk_ps gclk_ps sinks "location (x y um)"]
foreach gate [lsort [lmap cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {get_full_name $cell}]] {
  set clock_pin [get_pins $gate/CLK]
  if {$clock_name ni [lmap item [get_property $clock_pin clocks] {get_name $item}]} {
    continue
  }
  set output [get_pins $gate/GCLK]
  puts $out [format "%-56s %-22s %9s %9s %6d  %s" $gate [get_property [get_cells $gate] ref_name] \
    [ps [get_property $clock_pin arrival_max_rise]] [ps [get_property $output arrival_max_rise]] \
    [gate_sinks $output] [location $output]]
}
close $out
puts "clock stages of $clock_name written to $out_file"
