# Copy of the stitched lane with decision[0] moved to the south edge, which
# check_floorplan must reject

source flow/npd_lane/settings.tcl
read_db $build_dir/3_stitch.odb
place_pin -pin_name {decision[0]} -layer $edge_pin_layer -location {20.0 0} \
    -pin_size {0.048 0.384} -force_to_die_boundary
file mkdir $build_dir/check_floorplan
write_db $build_dir/check_floorplan/moved_pin.odb
