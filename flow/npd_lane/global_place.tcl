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

check_macros
check_supplies 0
write_db $build_dir/3_gpl.odb
