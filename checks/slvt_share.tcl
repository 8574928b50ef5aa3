# SLVT share of the cells of both levels, the lane counted once per placement

set lane_file $::env(NPD_LANE_ODB)
set top_file $::env(NPD_TOP_ODB)
set limit $::env(NPD_SLVT_LIMIT)
set out_dir $::env(NPD_CHECK_DIR)
file mkdir $out_dir

# Fillers, taps, end caps and macros are not logic cells.
set skipped_types {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT
    ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT BLOCK BLOCK_BLACKBOX}

proc count_flavours {file} {
    global skipped_types
    if {![file exists $file]} {
        error "missing database $file"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    set block [[$db getChip] getBlock]
    set counts [dict create L 0 R 0 SL 0 SRAM 0]
    set blocks [dict create]
    set skipped [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set type [$master getType]
        if {$type in $skipped_types} {
            dict incr skipped $type
            if {$type in {BLOCK BLOCK_BLACKBOX}} {
                dict incr blocks [$master getName]
            }
            continue
        }
        if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} [$master getName] -> flavour]} {
            error "[$inst getName]: no threshold flavour in master [$master getName]"
        }
        dict incr counts $flavour
    }
    return [dict create name [$block getName] counts $counts blocks $blocks skipped $skipped]
}

proc total {counts} {
    return [tcl::mathop::+ {*}[dict values $counts]]
}

proc percent {part whole} {
    if {$whole == 0} {
        error "no cells counted"
    }
    return [expr {100.0 * $part / $whole}]
}

set lane [count_flavours $lane_file]
set top [count_flavours $top_file]

# Copies of the lane, found by master name
set lane_name [dict get $lane name]
set copies 0
if {[dict exists $top blocks $lane_name]} {
    set copies [dict get $top blocks $lane_name]
}
if {$copies != 8} {
    error "the top places $copies copies of $lane_name, expected 8"
}

set whole [dict create]
foreach flavour {L R SL SRAM} {
    dict set whole $flavour [expr {$copies * [dict get $lane counts $flavour] + [dict get $top counts $flavour]}]
}

set lane_share [percent [dict get $lane counts SL] [total [dict get $lane counts]]]
set top_share [percent [dict get $top counts SL] [total [dict get $top counts]]]
set whole_share [percent [dict get $whole SL] [total $whole]]
set passed [expr {$whole_share <= $limit && $lane_share <= $limit && $top_share <= $limit}]

# Summary
set summary [open $out_dir/summary.txt w]
puts $summary "SLVT share against a limit of $limit% of cells"
puts $summary "lane database: $lane_file"
puts $summary "top database: $top_file"
puts $summary ""
puts $summary [format "%-18s %8s %8s %8s %6s %9s %7s" level LVT RVT SLVT SRAM cells SLVT%]
foreach {label counts share} [list "lane (one copy)" [dict get $lane counts] $lane_share \
        "top own" [dict get $top counts] $top_share "whole (8 lanes)" $whole $whole_share] {
    puts $summary [format "%-18s %8d %8d %8d %6d %9d %6.2f%%" $label [dict get $counts L] [dict get $counts R] \
        [dict get $counts SL] [dict get $counts SRAM] [total $counts] $share]
}
puts $summary ""
puts $summary "Left out of the counts (by LEF class): lane [dict get $lane skipped], top [dict get $top skipped]"
close $summary

set verdict [expr {$passed ? "PASS" : "FAIL"}]
puts [format "slvt-share %s: SLVT %.2f%% of %d cells (lane %.2f%%, top %.2f%%), limit %s%%" $verdict \
    $whole_share [total $whole] $lane_share $top_share $limit]
if {!$passed} {
    exit 1
}
