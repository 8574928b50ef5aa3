# npd_lane global placement, timing and routability driven

source flow/npd_lane/settings.tcl
source flow/common/libraries.tcl
source flow/common/checks.tcl
set_thread_count $thread_count

read_db $build_dir/2_scan.odb
read_corner_liberty slow $vts
read_sdc_strict $func_sdc
source $platform_dir/setRC.tcl

# Routing model for the placer's congestion estimate
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# Cells the placer's virtual repair may pick
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICG* *_ASAP7_75t_SL}

# The timing-driven passes keep the buffers of their virtual repair, so the
# new cells are joined to the supplies here.
global_placement -timing_driven -routability_driven -density $place_density
global_connect

# Spare cells
# Groups stand on a grid over the core whose cells lie within 16 um of
# their centre, which keeps every cell within the check's 20 um of a group
# once detailed placement has moved them. That gives 3 by 4 groups. Their
# flops hang on the clock pin's net, beside the local gates, so that the
# tree takes them as sinks of its root.
source flow/common/spares.tcl
set spare_suffix $primary_suffix
set block [ord::get_db_block]
set core [$block getCoreArea]
set clock_net [[$block findBTerm clk] getNet]
set spares {}
set index 0
foreach point [spare_grid [$core xMin] [$core yMin] [$core xMax] [$core yMax] [expr {16 * [$block getDbUnitsPerMicron]}]] {
    lassign $point x y
    lappend spares {*}[add_spare_group lane $index $x $y [lrepeat 4 $clock_net]]
    incr index
}
protect_spares $spares
puts "Spare cells: $index groups, [llength $spares] cells"

check_macros
check_supplies 0
write_db $build_dir/3_gpl.odb
