# npd_lane fill, final database and netlist, extracted timing at SS and FF

source flow/npd_lane/settings.tcl
source flow/common/libraries.tcl
source flow/common/checks.tcl
set_thread_count $thread_count

read_db $build_dir/5_5_power.odb
define_corners slow fast
source $platform_dir/liberty_suppressions.tcl
foreach corner {slow fast} {
    foreach file [liberty_files $corner $vts] {
        read_liberty -corner $corner $file
    }
}
set ::clock_tree_built 1
read_sdc_strict $func_sdc

# Fill
# Only fillers go in after routing. Decap cells carry M1 shapes that can break
# spacing to the routed wires. Each flavour's rows need fillers of their own.
set fillers {}
foreach suffix {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$suffix FILLERxp5_ASAP7_75t_$suffix
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies

# Final views
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# Extraction
# The kit has one set of rules, so both corners read the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/6_final.spef
}
check_constrained

# Timing and tree at both corners
set report_dir $build_dir/reports
file mkdir $report_dir
foreach corner {slow fast} {
    report_clock_skew -corner $corner -digits 1 > $report_dir/6_skew_$corner.rpt
    report_clock_latency -scenes $corner -digits 1 > $report_dir/6_latency_$corner.rpt
    report_checks -corner $corner -path_delay max -group_path_count 5 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report_dir/6_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 5 \
        -format full_clock_expanded -digits 1 > $report_dir/6_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_electrical.rpt

# Summary
# Fill and taps are left out of the cell count and area.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

set summary [open $report_dir/6_final_summary.txt w]
puts $summary "cells $cells"
puts $summary [format "cell_area_um2 %.1f" $cell_area]
foreach corner {slow fast} {
    foreach {kind delay} {setup -max hold -min} {
        puts $summary [format "%s_wns_%s_ps %.1f" $kind $corner [sta::worst_slack -corner $corner $delay]]
    }
    puts $summary [format "setup_tns_%s_ps %.1f" $corner [sta::total_negative_slack -corner $corner -max]]
}
close $summary
puts [exec cat $report_dir/6_final_summary.txt]
report_design_area
