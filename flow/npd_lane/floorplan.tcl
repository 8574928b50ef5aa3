# npd_lane floorplan: outline, rows, taps and pins

source flow/npd_lane/settings.tcl
source flow/common/libraries.tcl
source flow/common/checks.tcl
set_thread_count $thread_count

read_db $synth_odb
read_corner_liberty slow $vts
read_sdc_strict $func_sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Synthesized area and the growth that scan adds
# Each DFFHQN becomes the SDFH of the same drive, so the growth is the
# difference of the two masters, flop by flop.
set db [ord::get_db]
set cell_area 0.0
set scan_growth 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set twin_area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
        set scan_growth [expr {$scan_growth + $twin_area - $area}]
        incr flops
    }
}
puts [format "Synthesized cells: %d, %.1f um2, of which %d flops" [llength [$block getInsts]] $cell_area $flops]
puts [format "Scan growth: %.1f um2 (%.1f%%)" $scan_growth [expr {100 * $scan_growth / $cell_area}]]

# Outline for the target utilisation
# The core is square, and the die a whole number of row pairs (0.54 um), so
# both rails end alike and the width stays on the site grid.
set scanned_area [expr {$cell_area + $scan_growth}]
set core_side [expr {sqrt($scanned_area / ($target_utilisation / 100.0))}]
set row_pair 0.54
set derived_side [expr {$row_pair * ceil(($core_side + 2 * $core_margin) / $row_pair)}]
puts [format "Outline for %d%% utilisation: %.2f x %.2f um" $target_utilisation $derived_side $derived_side]

# Die and core
initialize_floorplan \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
    -site $site
source $platform_dir/openRoad/make_tracks.tcl
set core_area [expr {($die_width - 2 * $core_margin) * ($die_height - 2 * $core_margin)}]
puts [format "Die %.2f x %.2f um, utilisation %.1f%% as synthesized, %.1f%% with scan" \
    $die_width $die_height [expr {100 * $cell_area / $core_area}] [expr {100 * $scanned_area / $core_area}]]

# Tie cells
# Synthesis leaves a single tie cell of each kind, so each load gets its own.
set tie_lo [get_lib_pins */TIELOx1_ASAP7_75t_$primary_suffix/L]
set tie_hi [get_lib_pins */TIEHIx1_ASAP7_75t_$primary_suffix/H]
repair_tie_fanout -separation 0 [lindex $tie_lo 0]
repair_tie_fanout -separation 0 [lindex $tie_hi 0]

# Taps
tapcell \
    -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_$primary_suffix \
    -endcap_master TAPCELL_ASAP7_75t_$primary_suffix

# Pins by interface
# Each entry gives the edge and the span along it as fractions of the edge.
# Scan comes in at the west end and leaves at the east end, so the top can
# chain lanes a0 to a3 across the channels. The snapshot port sits over the
# SRAM at the west of the lane's slot, and the commands next to the clock,
# towards the link under the middle of the lane.
set pin_plan {
    bottom 0.02 0.14 {scan_en scan_in*}
    bottom 0.17 0.46 {snap_wen snap_waddr* snap_wdata*}
    bottom 0.53 0.68 {rst cmd_valid cmd_op* cmd_tap* cmd_coef* cmd_done snap_ready}
    bottom 0.70 0.84 {sample* flush}
    bottom 0.86 0.98 {scan_out*}
    top    0.30 0.70 {decision* soft*}
}
set planned {}
foreach {edge from to patterns} $pin_plan {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    set names [lsort -dictionary $names]
    set span "[expr {$from * $die_width}]-[expr {$to * $die_width}]"
    set_io_pin_constraint -pin_names $names -region $edge:$span -group -order
    lappend planned {*}$names
}

# The clock pin is at the middle of the south edge, under the lane's tree.
# It is one track wide, as the other pins are. At two tracks (0.048 um) and
# 0.384 um long, a pin that the top's router joins only by a via stands in
# the top's layout as an M5 piece whose width is an even multiple of the
# minimum, which rule M5.W.3 forbids: top-signoff-6 had that at lane b2.
place_pin -pin_name clk -layer $edge_pin_layer -location [list [expr {$die_width / 2}] 0] \
    -pin_size {0.024 0.384} -force_to_die_boundary
lappend planned clk

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getName] ni $planned} {
        error "port [$bterm getName] has no place in the pin plan"
    }
}
place_pins -hor_layers M4 -ver_layers $edge_pin_layer -min_distance 2 -min_distance_in_tracks

check_macros
write_db $build_dir/2_floorplan.odb
