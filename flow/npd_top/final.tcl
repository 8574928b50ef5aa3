# npd_top fill, final database and netlist, extracted timing at SS and FF

set threads [ord::thread_count]
source [file dirname [info script]]/load.tcl
set_thread_count $threads
read_db $::env(NPD_TOP_DIR)/5_5_power.odb
stage_settings
set ::clock_tree_built 1
read_sdc $::env(NPD_TOP_SDC)

# Fill
# Only fillers go in after routing. Decap cells carry M1 shapes that can
# break spacing to the routed wires. Each flavour's rows need fillers of
# their own.
set fillers {}
foreach suffix {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$suffix FILLERxp5_ASAP7_75t_$suffix
}
filler_placement $fillers
global_connect
check_placement -verbose

# Final views
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
set top_dir $::env(NPD_TOP_DIR)
write_db $top_dir/6_final.odb
write_def $top_dir/6_final.def
write_verilog $top_dir/6_final.v

# Extraction
# The kit has one set of rules, so both corners read the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $top_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $top_dir/6_final.spef
}
report_stage 6_final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $top_dir/reports/6_electrical.rpt

# Summary
# Fill and taps are left out of the cell count and area.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set summary [open $top_dir/reports/6_final_summary.txt a]
puts $summary "cells $cells"
puts $summary [format "cell_area_um2 %.1f" $cell_area]
close $summary
puts [exec cat $top_dir/reports/6_final_summary.txt]
report_design_area
