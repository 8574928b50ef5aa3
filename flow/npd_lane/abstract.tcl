# npd_lane views for the top: LEF and one corner's Liberty per session

source flow/npd_lane/settings.tcl
source flow/common/libraries.tcl
source flow/common/checks.tcl
set_thread_count $thread_count

set corner $::env(NPD_CORNER)
set view_name [dict get {slow slow typical typ fast fast} $corner]
set view_dir $build_dir/views
file mkdir $view_dir

read_db $build_dir/6_final.odb
read_corner_liberty $corner $vts

# Constraints without driving cells
# write_timing_model adds the input driver's delay to every arc, so the views
# are written from a copy of the functional SDC that leaves it out.
set source [open $func_sdc r]
set lines [split [read $source] \n]
close $source
set copy [open $view_dir/npd_lane_views.sdc w]
set skipping 0
foreach line $lines {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
        set skipping 1
    }
    if {!$skipping} {
        puts $copy $line
    }
    if {$skipping && ![regexp {\\$} $line]} {
        set skipping 0
    }
}
close $copy
set ::clock_tree_built 1
read_sdc_strict $view_dir/npd_lane_views.sdc

# Routed parasitics
# The views carry the lane's own tree, so the top balances its trunks
# against the routed insertion delay.
read_spef $build_dir/6_final.spef
set_clock_latency -source 0 [all_clocks]
set view $view_dir/npd_lane_$view_name.lib
write_timing_model -library_name npd_lane_$view_name -cell_name npd_lane $view

# Pin slew limit
# write_timing_model gives the pins no slew limit, so a long top wire into
# a lane would pass unseen. Every lane input drives one of the lane's own
# port buffers, so the view takes the kit's 320 ps for every pin.
set file [open $view r]
set text [read $file]
close $file
if {![regsub {(\n\s*nom_voltage\s*:[^\n]*\n)} $text "\\1  default_max_transition : 320;\n" text]} {
    error "no nom_voltage line in $view"
}
set file [open $view w]
puts -nonewline $file $text
close $file

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/npd_lane.lef
}
