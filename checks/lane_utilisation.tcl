# Lane utilisation at placement and after routing, against the outline's 58%

set placed_file $::env(NPD_LANE_PLACED_ODB)
set final_file $::env(NPD_LANE_FINAL_ODB)
set target $::env(NPD_UTIL_TARGET)
set band $::env(NPD_UTIL_BAND)
set out_dir $::env(NPD_CHECK_DIR)
file mkdir $out_dir

# Cell area counts every logic cell, tie cells and clock and repair buffers
# included. Fillers, taps, end caps and macros are left out.
set skipped_types {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT
    ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT BLOCK BLOCK_BLACKBOX}

proc utilisation {file} {
    global skipped_types
    if {![file exists $file]} {
        error "missing database $file"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    set block [[$db getChip] getBlock]
    set dbu [$block getDbUnitsPerMicron]
    set cell_area 0.0
    set tap_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master getType] eq "CORE_WELLTAP"} {
            set tap_area [expr {$tap_area + $area}]
        }
        if {[$master getType] in $skipped_types} {
            continue
        }
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    if {$cells == 0 || $core_area <= 0} {
        error "$file: no cells or no core area"
    }
    return [dict create cells $cells cell_area $cell_area tap_area $tap_area core_area $core_area \
        width [expr {double([$core dx]) / $dbu}] height [expr {double([$core dy]) / $dbu}] \
        percent [expr {100.0 * $cell_area / $core_area}]]
}

set placed [utilisation $placed_file]
set final [utilisation $final_file]

# Utilisation is a figure to report and the input that sizes the outline, so
# only the placed figure is held, to within a band around the target. The
# routed figure grows with the clock tree and hold repair and is printed only.
set offset [expr {[dict get $placed percent] - $target}]
set passed [expr {abs($offset) <= $band}]

# Summary
set summary [open $out_dir/summary.txt w]
puts $summary "Lane utilisation against $target% (placed figure held within $band points)"
puts $summary ""
puts $summary [format "%-9s %-36s %7s %11s %16s %10s %7s" stage database cells "cells um2" "core um" "core um2" util]
foreach {stage file figures} [list placed $placed_file $placed routed $final_file $final] {
    puts $summary [format "%-9s %-36s %7d %11.1f %16s %10.1f %6.2f%%" $stage $file [dict get $figures cells] \
        [dict get $figures cell_area] [format "%.2f x %.2f" [dict get $figures width] [dict get $figures height]] \
        [dict get $figures core_area] [dict get $figures percent]]
}
puts $summary ""
puts $summary "Cell area leaves out fillers, taps, end caps and macros, and keeps tie cells and every buffer."
puts $summary [format "The taps take a further %.1f um2 (%.2f points), which the placement summary counts in." \
    [dict get $placed tap_area] [expr {100.0 * [dict get $placed tap_area] / [dict get $placed core_area]}]]
close $summary

set verdict [expr {$passed ? "PASS" : "FAIL"}]
puts [format "lane-utilisation %s: placed %.2f%%, routed %.2f%%, target %s%% within %s points" $verdict \
    [dict get $placed percent] [dict get $final percent] $target $band]
if {!$passed} {
    exit 1
}
