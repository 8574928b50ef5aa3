# Standard-cell power at TT of the flat design on the activity of one window
# Run by sta. The lanes' netlists sit under the top's, so nothing is abstracted.

set lane_netlist $::env(NPD_LANE_NETLIST)
set top_netlist $::env(NPD_TOP_NETLIST)
set lane_spef $::env(NPD_LANE_SPEF)
set top_spef $::env(NPD_TOP_SPEF)
set vcd_file $::env(NPD_VCD)
set vcd_scope $::env(NPD_VCD_SCOPE)
set result_file $::env(NPD_POWER_RESULT)

foreach file [list $lane_netlist $top_netlist $vcd_file] {
    if {![file exists $file]} {
        error "missing $file"
    }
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
# Each lane copy takes the lane's SPEF under its instance. The top's SPEF may
# be left out (an empty name) only for a database that has none yet, and the
# summary then says that its nets carry no wire load.
set lanes [get_cells -filter "ref_name == npd_lane" *]
if {[llength $lanes] != 8} {
    error "found [llength $lanes] lane instances, expected 8"
}
if {![file exists $lane_spef]} {
    error "missing lane parasitics $lane_spef"
}

# A lane netlist with a port that the top leaves open belongs to another
# version of the lane than the top's.
foreach lane $lanes {
    foreach pin [get_pins -of_objects $lane] {
        if {[get_nets -quiet -of_objects $pin] eq ""} {
            error "[get_full_name $pin] is not connected at the top, so the lane and top netlists do not match"
        }
    }
}

foreach lane $lanes {
    read_spef -path [get_full_name $lane] $lane_spef
}
set top_parasitics none
if {$top_spef ne ""} {
    if {![file exists $top_spef]} {
        error "missing top parasitics $top_spef"
    }
    read_spef $top_spef
    set top_parasitics $top_spef
}

# Every driver inside a lane must have parasitics, or the SPEF is not the
# netlist's. Nets that cross a lane's boundary are left out, because sta
# takes each as the top's net and the lane's SPEF holds only the inner part.
# The top is held to the same when its SPEF is read.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated_drivers [sta::redirect_string_end]
set lane_names [lmap lane $lanes {get_full_name $lane}]
set boundary [dict create]
foreach lane $lanes {
    foreach pin [get_pins -of_objects $lane] {
        dict set boundary [get_full_name $pin] 1
    }
}
set lane_missing 0
set lane_boundary 0
set top_missing 0
foreach line [split $unannotated_drivers \n] {
    set name [lindex [string trim $line] 0]
    if {$name eq "" || [string match "Found*" $name]} {
        continue
    }
    if {[lindex [split $name /] 0] ni $lane_names} {
        incr top_missing
        continue
    }
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net ne "" && [dict exists $boundary [get_full_name $net]]} {
        incr lane_boundary
    } else {
        incr lane_missing
    }
}
puts "Drivers without parasitics: $lane_missing inside the lanes, $lane_boundary on lane boundaries, $top_missing at the top"
if {$lane_missing > 0} {
    error "$lane_missing lane drivers have no parasitics, so $lane_spef does not match the lane netlist"
}
if {$top_parasitics ne "none" && $top_missing > 0} {
    error "$top_missing top drivers have no parasitics, so $top_spef does not match the top netlist"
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
puts $result [list top_parasitics $top_parasitics]
puts $result [list lane_parasitics $lane_spef]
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
