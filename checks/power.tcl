# Standard-cell power at TT of the flat design on the activity of one window
# Run by sta. The lanes' netlists sit under the top's, so nothing is abstracted.

set lane_netlist $::env(NPD_LANE_NETLIST)
set top_netlist $::env(NPD_TOP_NETLIST)
set lane_spef $::env(NPD_LANE_SPEF)
set top_spef $::env(NPD_TOP_SPEF)
set vcd_file $::env(NPD_VCD)
set vcd_scope $::env(NPD_VCD_SCOPE)
set result_file $::env(NPD_POWER_RESULT)

foreach file [list $lane_netlist $top_netlist $lane_spef $top_spef $vcd_file] {
    if {![file exists $file]} {
        error "missing $file"
    }
}

# Name map, units and the D_NETs that meet a lane pin (top) or a port (lane)
proc boundary_nets {file lane_names} {
    set channel [open $file r]
    set names [dict create]
    set nets [dict create]
    set units {}
    set section header
    while {[gets $channel line] >= 0} {
        set fields [split [string trim $line] " "]
        switch -glob -- $line {
            "" {
                continue
            }
            {\*[CRT]_UNIT *} {
                lappend units $line
                continue
            }
            {\*NAME_MAP} -
            {\*PORTS} {
                set section [string range $line 1 end]
                continue
            }
            {\*D_NET *} {
                lassign $fields - id total
                set conn {}
                set caps {}
                set resistors {}
                set cut 0
                set section net
                continue
            }
            {\*CONN} {
                set section conn
                continue
            }
            {\*CAP} -
            {\*RES} {
                set section [expr {$cut ? [string range $line 1 end] : "skip"}]
                continue
            }
            {\*END} {
                if {$cut} {
                    dict set nets $id [list $total $conn $caps $resistors]
                }
                set section between
                continue
            }
        }
        switch $section {
            NAME_MAP {
                dict set names [lindex $fields 0] [lindex $fields 1]
            }
            conn {
                lappend conn $fields
                if {[lindex $fields 0] eq "*P"} {
                    set cut [expr {$cut || $lane_names eq ""}]
                } elseif {[lindex $fields 0] eq "*I" && [regexp {^(\*\d+):} [lindex $fields 1] - instance]} {
                    set cut [expr {$cut || [dict get $names $instance] in $lane_names}]
                } else {
                    error "$file: unexpected connection line \"$line\""
                }
            }
            CAP -
            RES {
                if {![string is digit -strict [lindex $fields 0]] || [llength $fields] ni {3 4}} {
                    error "$file: unexpected line \"$line\""
                }
                if {$section eq "CAP"} {
                    lappend caps $fields
                } else {
                    lappend resistors $fields
                }
            }
            skip - header - PORTS {
            }
            default {
                error "$file: unexpected line \"$line\""
            }
        }
    }
    close $channel
    return [dict create names $names nets $nets units $units]
}

# Node of one part under its stitched name. Inner nodes of every part are
# numbered into the stitched net, pins and other nets' nodes keep their names.
proc stitched_node {token names own prefix port_scope key offset} {
    if {[regexp {^(\*\d+):(\d+)$} $token - id index] && $id eq $own} {
        return "$key:[expr {$index + $offset}]"
    }
    if {[regexp {^(\*\d+)(:.*)$} $token - id rest]} {
        set name [dict get $names $id]
        if {$prefix ne ""} {
            set name [regsub -all {\\?/} $name {\\/}]
        }
        return "$prefix$name$rest"
    }
    if {[string index $token 0] eq "*"} {
        error "unexpected SPEF node $token"
    }
    return "$port_scope$token"
}

# Nets that cross a lane pin, each joined from its top and lane parts at the
# pin into one D_NET of the stitched file. sta keeps a single parasitic network
# for such a net, so without this only one level's part of its wire is seen.
proc write_stitched_nets {top_spef lane_spef lane_names stitched_file} {
    set top [boundary_nets $top_spef $lane_names]
    set lane [boundary_nets $lane_spef {}]
    if {[dict get $top units] ne [dict get $lane units] || [llength [dict get $top units]] != 3} {
        error "$top_spef and $lane_spef differ in units: [dict get $top units] against [dict get $lane units]"
    }
    set top_map [dict get $top names]
    set lane_map [dict get $lane names]
    set top_nets [dict get $top nets]
    set lane_nets [dict get $lane nets]

    # Joins at the lane pins
    set port_net [dict create]
    dict for {id net} $lane_nets {
        foreach fields [lindex $net 1] {
            if {[lindex $fields 0] eq "*P"} {
                dict set port_net [lindex $fields 1] $id
            }
        }
    }
    set pin_net [dict create]
    dict for {id net} $top_nets {
        foreach fields [lindex $net 1] {
            if {[regexp {^(\*\d+):(.*)$} [lindex $fields 1] - instance port]
                    && [dict get $top_map $instance] in $lane_names} {
                dict set pin_net [list [dict get $top_map $instance] $port] $id
            }
        }
    }

    set channel [open $stitched_file w]
    puts $channel "*SPEF \"ieee 1481-1999\""
    puts $channel "*DESIGN \"npd_top\""
    puts $channel "*DATE \"[clock format [clock seconds]]\""
    puts $channel "*VENDOR \"\""
    puts $channel "*PROGRAM \"power.tcl\""
    puts $channel "*VERSION \"\""
    puts $channel "*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\""
    puts $channel "*DIVIDER /"
    puts $channel "*DELIMITER :"
    puts $channel "*BUS_DELIMITER \[\]"
    puts $channel [join [dict get $top units] \n]
    puts $channel "*L_UNIT 1 HENRY"
    puts $channel ""

    set done [dict create]
    set stitched 0
    set lane_parts 0
    dict for {start -} $top_nets {
        if {[dict exists $done {} $start]} {
            continue
        }

        # Parts of one net, as {instance id}, the top's part first
        set parts [list [list {} $start]]
        set queue [list [list {} $start]]
        dict set done {} $start 1
        while {[llength $queue] > 0} {
            set queue [lassign $queue part]
            lassign $part instance id
            if {$instance eq ""} {
                set conn [lindex [dict get $top_nets $id] 1]
            } else {
                set conn [lindex [dict get $lane_nets $id] 1]
            }
            foreach fields $conn {
                if {$instance eq "" && [regexp {^(\*\d+):(.*)$} [lindex $fields 1] - pin_instance port]
                        && [dict get $top_map $pin_instance] in $lane_names} {
                    if {![dict exists $port_net $port]} {
                        error "$lane_spef has no net on port $port"
                    }
                    set next [list [dict get $top_map $pin_instance] [dict get $port_net $port]]
                } elseif {$instance ne "" && [lindex $fields 0] eq "*P"} {
                    if {![dict exists $pin_net [list $instance [lindex $fields 1]]]} {
                        error "$top_spef has no net on lane pin $instance:[lindex $fields 1]"
                    }
                    set next [list {} [dict get $pin_net [list $instance [lindex $fields 1]]]]
                } else {
                    continue
                }
                if {![dict exists $done {*}$next]} {
                    dict set done {*}$next 1
                    lappend parts $next
                    lappend queue $next
                }
            }
        }

        # sta keeps the parasitics of a net that crosses levels on its top
        # part, so the stitched net takes the top's name.
        set top_parts [lsearch -all -index 0 -exact $parts {}]
        if {[llength $top_parts] != 1} {
            error "net [dict get $top_map $start] of $top_spef runs through a lane into [llength $top_parts] top nets"
        }
        set key [dict get $top_map $start]

        # One D_NET from every part
        set total 0.0
        set conn_lines {}
        set cap_lines {}
        set resistor_lines {}
        set offset 0
        foreach part $parts {
            lassign $part instance id
            if {$instance eq ""} {
                lassign [dict get $top_nets $id] part_total conn caps resistors
                set names $top_map
                set prefix ""
                set port_scope ""
            } else {
                lassign [dict get $lane_nets $id] part_total conn caps resistors
                set names $lane_map
                set prefix $instance/
                set port_scope $instance:
                incr lane_parts
            }
            set total [expr {$total + $part_total}]
            foreach fields $conn {
                lassign $fields kind node
                if {$kind eq "*I"} {
                    lappend conn_lines [lreplace $fields 1 1 [stitched_node $node $names {} $prefix {} {} {}]]
                } elseif {$instance eq ""} {
                    lappend conn_lines $fields
                }
            }
            foreach fields $caps {
                set nodes [lrange $fields 1 end-1]
                lappend cap_lines [concat [lmap node $nodes {stitched_node $node $names $id $prefix $port_scope $key $offset}] \
                    [lindex $fields end]]
            }
            foreach fields $resistors {
                lappend resistor_lines [concat [lmap node [lrange $fields 1 2] {stitched_node $node $names $id $prefix $port_scope $key $offset}] \
                    [lindex $fields 3]]
            }
            incr offset 1000000
        }
        puts $channel "*D_NET $key $total"
        puts $channel "*CONN"
        foreach fields $conn_lines {
            puts $channel [join $fields " "]
        }
        puts $channel "*CAP"
        set index 0
        foreach fields $cap_lines {
            puts $channel "[incr index] [join $fields { }]"
        }
        puts $channel "*RES"
        set index 0
        foreach fields $resistor_lines {
            puts $channel "[incr index] [join $fields { }]"
        }
        puts $channel "*END"
        puts $channel ""
        incr stitched
    }
    close $channel
    return [list $stitched $lane_parts]
}

# Views at TT, every flavour, and the SRAM's typical-only view
source flow/common/libraries.tcl
foreach file [concat [liberty_files typical {LVT RVT SLVT}] $platform_dir/lib/NLDM/fakeregfile_128x64.lib] {
    if {![file exists $file]} {
        error "missing Liberty view $file"
    }
    read_liberty $file
}

read_verilog $lane_netlist
read_verilog $top_netlist
link_design npd_top
read_sdc constraints/npd_top_func.sdc

# Parasitics
# Each lane copy takes the lane's SPEF under its instance, then the top takes
# its own. A net that crosses a lane pin is read a third time, stitched.
set lanes [get_cells -filter "ref_name == npd_lane" *]
if {[llength $lanes] != 8} {
    error "found [llength $lanes] lane instances, expected 8"
}
set lane_names [lmap lane $lanes {get_full_name $lane}]

# A lane netlist with a port that the top leaves open belongs to another
# version of the lane than the top's.
foreach lane $lanes {
    foreach pin [get_pins -of_objects $lane] {
        if {[get_nets -quiet -of_objects $pin] eq ""} {
            error "[get_full_name $pin] is not connected at the top, so the lane and top netlists do not match"
        }
    }
}

set stitched_spef [file rootname $result_file].stitched.spef
lassign [write_stitched_nets $top_spef $lane_spef $lane_names $stitched_spef] stitched_nets lane_parts

# A name that the reader can't find would leave part of a wire out, so every
# warning stops the check.
sta::redirect_string_begin
foreach lane $lane_names {
    read_spef -path $lane $lane_spef
}
read_spef $top_spef
read_spef $stitched_spef
set spef_messages [string trim [sta::redirect_string_end]]
if {$spef_messages ne ""} {
    puts $spef_messages
    error "read_spef reported [llength [split $spef_messages \n]] lines"
}

# Annotated drivers
# A driver whose net has no load has no wire either, since the router leaves
# a one-pin net alone. Every other driver must have parasitics that reach all
# of its loads.
proc has_load {driver} {
    set iterator [$driver connected_pin_iterator]
    set found 0
    while {[$iterator has_next]} {
        set pin [$iterator next]
        if {$pin ne $driver && ![get_property $pin is_hierarchical]} {
            set found 1
        }
    }
    $iterator finish
    return $found
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation_report [sta::redirect_string_end]
set listed [dict create unannotated {} partial {}]
set found [dict create]
set section ""
foreach line [split $annotation_report \n] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line - count partially]} {
        set section [expr {$partially eq "" ? "unannotated" : "partial"}]
        dict set found $section $count
    } elseif {$section ne "" && [regexp {^ (\S+)$} $line - name]} {
        dict lappend listed $section $name
    } elseif {$section ne "" && [regexp {^  \S+$} $line]} {
        continue
    } elseif {[string trim $line] ne ""} {
        error "unexpected line in the annotation report: $line"
    }
}
foreach section {unannotated partial} {
    if {![dict exists $found $section] || [dict get $found $section] != [llength [dict get $listed $section]]} {
        error "annotation report does not list its $section drivers"
    }
}
set no_load {}
set missing {}
foreach name [dict get $listed unannotated] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        error "annotation report names $name, which is not a pin"
    }
    if {[has_load $pin]} {
        lappend missing $name
    } else {
        lappend no_load $name
    }
}
set partial [dict get $listed partial]
puts "Parasitics: $stitched_nets nets stitched across lane pins from $lane_parts lane parts,\
    [llength $no_load] drivers without load or wire ([join $no_load {, }]),\
    [llength $missing] loaded drivers without parasitics, [llength $partial] drivers with loads outside them"
if {[llength $missing] > 0} {
    error "[llength $missing] drivers with loads have no parasitics, for example [lrange $missing 0 4],\
        so $top_spef or $lane_spef does not match the netlists"
}
if {[llength $partial] > 0} {
    error "[llength $partial] drivers have loads outside their parasitics, for example [lrange $partial 0 4]"
}

# Activity
read_vcd -scope $vcd_scope $vcd_file
report_activity_annotation

# Annotated share
# A pin counts when its activity came from the dump, or from the clock's own
# definition on the few root pins that sta takes from the SDC. A net counts
# when its driver does. Internal pins of the flops' Liberty views carry no
# power and are left out.
set pins_total 0
set pins_annotated 0
set pins_clock 0
set unannotated [dict create]
set nets_total 0
set nets_annotated 0
foreach pin [get_pins -hierarchical *] {
    set direction [get_property $pin direction]
    if {[get_property $pin is_hierarchical] || $direction eq "internal"} {
        continue
    }
    incr pins_total
    set origin [lindex [get_property $pin activity] 2]
    set annotated [expr {$origin in {vcd clock}}]
    incr pins_annotated $annotated
    incr pins_clock [expr {$origin eq "clock"}]
    if {!$annotated} {
        dict incr unannotated [get_property [get_cells -of_objects $pin] ref_name]
    }
    if {$direction eq "output"} {
        incr nets_total
        incr nets_annotated $annotated
    }
}
foreach port [get_ports -filter "direction == input"] {
    incr nets_total
    incr nets_annotated [expr {[lindex [get_property $port activity] 2] in {vcd clock}}]
}
if {$pins_total == 0} {
    error "no pins in the linked design"
}
if {$pins_annotated - $pins_clock == 0} {
    error "no activity read from $vcd_file"
}

# Power by group
# design_power gives internal, switching, leakage and total for the design and
# then for each group in the order of report_power.
report_power
set scene [sta::cmd_scene]
set groups [sta::design_power $scene]
if {[llength $groups] != 24} {
    error "unexpected design_power result: $groups"
}
set power [dict create]
foreach name {total sequential combinational clock macro pad} index {0 4 8 12 16 20} {
    dict set power $name [lrange $groups $index [expr {$index + 3}]]
}

# Macros, found as leaf cells that are not ASAP7 standard cells, must make up
# the macro group exactly, so the standard-cell figure is the other groups.
set macros {}
foreach cell [get_cells -hierarchical *] {
    if {![get_property $cell is_hierarchical] && ![string match *_ASAP7_75t_* [get_property $cell ref_name]]} {
        lappend macros $cell
    }
}
set macro_sum {0.0 0.0 0.0 0.0}
foreach cell $macros {
    set macro_sum [lmap a $macro_sum b [sta::instance_power $cell $scene] {expr {$a + $b}}]
}
set macro_total [lindex [dict get $power macro] 3]
if {abs([lindex $macro_sum 3] - $macro_total) > 1e-3 * max($macro_total, 1e-9)} {
    error "macro group [lindex [dict get $power macro] 3] W differs from the [llength $macros] macros' [lindex $macro_sum 3] W"
}
if {[lindex [dict get $power pad] 3] != 0.0} {
    error "pad group not empty"
}
set standard [lmap a [dict get $power sequential] b [dict get $power combinational] c [dict get $power clock] \
    {expr {$a + $b + $c}}]

# Result for the comparison
set macro_names [lsort -unique [lmap cell $macros {get_property $cell ref_name}]]
set result [open $result_file w]
puts $result [list vcd $vcd_file]
puts $result [list top_parasitics $top_spef]
puts $result [list lane_parasitics $lane_spef]
puts $result [list parasitics stitched $stitched_nets no_load [llength $no_load]]
puts $result [list pins_total $pins_total pins_annotated $pins_annotated pins_clock $pins_clock]
puts $result [list nets_total $nets_total nets_annotated $nets_annotated]
puts $result [list unannotated {*}$unannotated]
foreach name {sequential combinational clock macro} {
    puts $result [list $name {*}[dict get $power $name]]
}
puts $result [list standard {*}$standard]
puts $result [list macros [llength $macros] $macro_names]
close $result
puts [format "Standard-cell power %.4f mW, macros %.4f mW, %d of %d pins annotated" \
    [expr {1e3 * [lindex $standard 3]}] [expr {1e3 * $macro_total}] $pins_annotated $pins_total]
