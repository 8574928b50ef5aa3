# Idle against full-load standard-cell power, from the two windows' power results
# Run by tclsh.

set quiet_file $::env(NPD_QUIET_RESULT)
set workload_file $::env(NPD_WORKLOAD_RESULT)
set windows_file $::env(NPD_WINDOWS)
set limit $::env(NPD_IDLE_LIMIT)
set method $::env(NPD_ACTIVITY_METHOD)
set databases $::env(NPD_DATABASES)
set out_dir $::env(NPD_CHECK_DIR)
file mkdir $out_dir

proc fail {text} {
    puts "idle-power FAIL: $text"
    exit 1
}

proc read_result {file} {
    if {![file exists $file]} {
        fail "no power result $file, so the activity was not read"
    }
    set channel [open $file r]
    set result [dict create]
    while {[gets $channel line] >= 0} {
        dict set result [lindex $line 0] [lrange $line 1 end]
    }
    close $channel
    foreach key {vcd top_parasitics lane_parasitics parasitics pins_total nets_total unannotated sequential combinational clock macro standard macros} {
        if {![dict exists $result $key]} {
            fail "$file has no $key"
        }
    }
    return $result
}

proc milliwatts {values} {
    return [lmap value $values {expr {1e3 * $value}}]
}

set quiet [read_result $quiet_file]
set workload [read_result $workload_file]
if {![file exists $windows_file]} {
    fail "no windows file $windows_file"
}
set channel [open $windows_file r]
set windows [read $channel]
close $channel

set quiet_total [lindex [dict get $quiet standard] 3]
set workload_total [lindex [dict get $workload standard] 3]
if {$workload_total <= 0.0} {
    fail "no full-load power"
}
set ratio [expr {100.0 * $quiet_total / $workload_total}]

# Annotation
# A figure that rests on less than every pin is an estimate, and says so.
set estimate 0
set annotation {}
set clock_pins {}
foreach {label result} [list quiet $quiet workload $workload] {
    lassign [dict get $result pins_total] pins_total _ pins_annotated _ pins_clock
    lassign [dict get $result nets_total] nets_total _ nets_annotated
    if {$pins_annotated - $pins_clock == 0} {
        fail "no pin of the $label window took activity from its dump"
    }
    if {$pins_annotated < $pins_total} {
        set estimate 1
    }
    lappend clock_pins "$label $pins_clock"
    lappend annotation [format "| %-8s | %7d of %7d (%.2f%%) | %7d of %7d (%.2f%%) |" $label \
        $pins_annotated $pins_total [expr {100.0 * $pins_annotated / $pins_total}] \
        $nets_annotated $nets_total [expr {100.0 * $nets_annotated / $nets_total}]]
}

# Summary
set summary [open $out_dir/summary.txt w]
puts $summary "Standard-cell power at TT, both ports in LPI quiet against full load, limit $limit%"
puts $summary "Databases: $databases"
puts $summary "Activity: $method"
foreach line [split [string trim $windows] \n] {
    puts $summary [format "%s window: %.1f to %.1f ns" {*}$line]
}
puts $summary "Parasitics: [dict get $workload top_parasitics] at the top and [dict get $workload lane_parasitics] in every lane"
set parasitics [dict get $workload parasitics]
puts $summary "Nets stitched across lane pins: [dict get $parasitics stitched], drivers without load or wire: [dict get $parasitics no_load]"
puts $summary ""
puts $summary "| window   | group          | internal mW | switching mW | leakage mW | total mW |"
puts $summary "|----------|----------------|-------------|--------------|------------|----------|"
foreach {label result} [list quiet $quiet workload $workload] {
    foreach group {sequential combinational clock standard macro} name {sequential combinational clock "standard cells" "macros (SRAM)"} {
        puts $summary [format "| %-8s | %-14s | %11.4f | %12.4f | %10.4f | %8.4f |" $label $name {*}[milliwatts [dict get $result $group]]]
    }
}
puts $summary ""
puts $summary "| window   | annotated pins             | annotated nets             |"
puts $summary "|----------|----------------------------|----------------------------|"
foreach line $annotation {
    puts $summary $line
}
puts $summary "Pins that take their activity from a clock definition instead of the dump: [join $clock_pins {, }]"
set missing [dict get $workload unannotated]
puts $summary "Pins without activity, by cell: [expr {$missing eq {} ? {none} : $missing}]"
puts $summary ""
puts $summary "Macros left out of the standard-cell figure: [dict get $workload macros]"
puts $summary [format "Idle over full load: %.4f / %.4f mW = %.2f%%%s" [expr {1e3 * $quiet_total}] \
    [expr {1e3 * $workload_total}] $ratio [expr {$estimate ? " (estimate, partial annotation)" : ""}]]
close $summary

set verdict [expr {$ratio <= $limit ? "PASS" : "FAIL"}]
puts [format "idle-power %s: quiet %.3f mW over workload %.3f mW = %.2f%%%s, limit %s%%" $verdict \
    [expr {1e3 * $quiet_total}] [expr {1e3 * $workload_total}] $ratio \
    [expr {$estimate ? " (estimate)" : ""}] $limit]
if {$verdict ne "PASS"} {
    exit 1
}
