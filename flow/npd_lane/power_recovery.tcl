# npd_lane power recovery: cells with setup to spare take a higher Vt or a smaller drive

source flow/npd_lane/settings.tcl
source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/common/power_recovery.tcl
set_thread_count $thread_count

read_db $build_dir/5_route.odb
define_corners slow fast typical
source $platform_dir/liberty_suppressions.tcl
foreach corner {slow fast typical} {
    foreach file [liberty_files $corner $vts] {
        read_liberty -corner $corner $file
    }
}
set ::clock_tree_built 1
read_sdc_strict $func_sdc
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set report_dir $build_dir/reports

# Routed figures
foreach corner {slow fast typical} {
    read_spef -corner $corner $report_dir/5_5_power_routed.spef
}
set before [recovery_figures]

# Recovery
# Every path keeps at least 50 ps of setup at SS, and hold stays at the
# flow's 10 ps. The resized cells' nets are timed on their old wires until
# they are routed again, so recovery itself stops at 65 ps. Cells go to RVT
# or to a smaller drive. The kit's fractional drives stay barred, as in
# every other stage, so most of the changes are Vt swaps. No change may
# leave a pin over the kit's slew limit of 320 ps.
set setup_margin 50
set recovery_margin 65
set slew_limit 320
set hold_margin 10
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICG* *_ASAP7_75t_SL}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
set masters [cell_masters $block]

# Spare flops keep the primary Vt of their group. They are dont_touch for
# the recovery alone, as the other spares are throughout.
set spare_flops {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend spare_flops $inst
    }
}
global_route -start_incremental
repair_timing -recover_power 100 -setup_margin $recovery_margin
set reverted [revert_below $block $masters $recovery_margin $slew_limit]
set changes [recovery_changes $block $masters]
foreach inst $spare_flops {
    $inst setDoNotTouch 0
}

# Legal placement
# A resized cell keeps its origin, and only resized cells may move when
# they are legalised. Every other cell is locked meanwhile.
set resized [dict get $changes resized]
if {[llength $resized] > 0} {
    set moving [dict create]
    foreach inst $resized {
        dict set moving [$inst getName] 1
    }
    set held {}
    foreach inst [$block getInsts] {
        if {![dict exists $moving [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}
global_connect
check_placement -verbose

# Routing of the changed nets
# A swapped cell keeps its wires. The nets on a resized cell lose theirs,
# and the router takes them from the guides that the incremental global
# route gives them, keeping the other nets' wires.
set nets [nets_of $resized]
foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $report_dir/5_5_power_congestion.rpt
set violations 0
if {[llength $nets] > 0} {
    detailed_route -output_drc $report_dir/5_5_power_drc.rpt -verbose 1
    set violations [detailed_route_num_drvs]
}

# The database is written ahead of extraction, which drops the router's
# patches.
write_db $build_dir/5_5_power.odb
if {$violations > 0} {
    error "$violations routing violations remain, see $report_dir/5_5_power_drc.rpt"
}

# Figures after routing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $report_dir/5_5_power.spef
foreach corner {slow fast typical} {
    read_spef -corner $corner $report_dir/5_5_power.spef
}
check_constrained
set after [recovery_figures]

write_recovery_report $report_dir/5_5_power_report.txt \
    "Power recovery on the routed lane, keeping $setup_margin ps of setup at SS (recovery stops at $recovery_margin ps) and $hold_margin ps of hold at SS and FF" \
    $before $after $changes $masters \
    [list setup_margin_ps $setup_margin recovery_margin_ps $recovery_margin hold_margin_ps $hold_margin cells_reverted $reverted nets_routed_again [llength $nets] router_violations $violations]
set misses [recovery_bounds_kept $before $after $setup_margin $hold_margin]
if {[llength $misses] > 0} {
    error "power recovery left [join $misses {, }]"
}
