# npd_lane repair and detailed placement, with the placed timing at SS

source flow/npd_lane/settings.tcl
source flow/common/libraries.tcl
source flow/common/checks.tcl
set_thread_count $thread_count

read_db $build_dir/3_stitch.odb
read_corner_liberty slow $vts
read_sdc_strict $func_sdc
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock gates
# Each local gate goes to the centroid of the registers that it drives, so
# that its tree starts in their middle, and takes the LVT master of its
# drive, as the rest of the tree does. Detailed placement then legalises it.
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(ICGx\w+)_ASAP7_75t_\w+$} $master_name -> cell]} {
        continue
    }
    set sum_x 0
    set sum_y 0
    set registers 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set box [[$iterm getInst] getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr registers
    }
    if {$registers == 0} {
        error "clock gate [$inst getName] drives no register"
    }
    $inst swapMaster [$db findMaster ${cell}_ASAP7_75t_$primary_suffix]
    set master [$inst getMaster]
    set x [expr {$sum_x / $registers - [$master getWidth] / 2}]
    set y [expr {$sum_y / $registers - [$master getHeight] / 2}]
    $inst setLocation $x $y
    puts [format "Clock gate %s: %d registers, centroid at %.2f, %.2f um" [$inst getName] $registers \
        [expr {double($sum_x) / $registers / $dbu}] [expr {double($sum_y) / $registers / $dbu}]]
}

source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# Electrical repair
# Buffers and resized drivers stay out of SLVT, which is kept for the paths
# that timing repair finds short.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICG* *_ASAP7_75t_SL}
repair_design

# Setup repair
unset_dont_use *_ASAP7_75t_SL
repair_timing -setup -skip_last_gasp
global_connect

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
check_supplies
check_constrained

# Placed timing at SS
# Clocks are still ideal, so this is the setup of the logic alone.
set report_dir $build_dir/reports
file mkdir $report_dir
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout input_pin} -digits 1 > $report_dir/3_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $report_dir/3_place_hold.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

# Cell count, utilisation and SLVT share
# Taps and endcaps are left out of the count, as they are of the target.
set cells 0
set slvt 0
set cell_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[string match TAPCELL* [$master getName]]} {
        set tap_area [expr {$tap_area + $area}]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set core_side [expr {sqrt(($cell_area + $tap_area) / ($target_utilisation / 100.0))}]
set derived_side [expr {0.54 * ceil(($core_side + 2 * $core_margin) / 0.54)}]
set summary [format "placed_cells %d\ncell_area_um2 %.1f\nutilisation_pct %.1f\nslvt_pct %.1f\noutline_um %.2f" \
    $cells $cell_area [expr {100 * ($cell_area + $tap_area) / $core_area}] [expr {100.0 * $slvt / $cells}] $derived_side]
puts $summary
set file [open $report_dir/3_place_summary.txt w]
puts $file $summary
puts $file "setup_wns_ps [sta::format_time [sta::worst_slack_cmd max] 1]"
puts $file "setup_tns_ps [sta::format_time [sta::total_negative_slack_cmd max] 1]"
close $file

write_db $build_dir/3_place.odb
write_verilog $build_dir/3_place.v
