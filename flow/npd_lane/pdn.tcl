# npd_lane power grid: rails on M1 and M2, straps and pins on M5

source flow/npd_lane/settings.tcl
source flow/common/checks.tcl
set_thread_count $thread_count

read_db $build_dir/2_floorplan.odb

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Grid
# The M5 straps are the lane's supply pins. The top lands its M6 straps on
# them, so they run the full height of the core and nothing of the lane's
# supply lies above M5.
define_pdn_grid -name lane -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer $strap_layer -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers [list M2 $strap_layer]
pdngen

check_supplies
write_db $build_dir/2_pdn.odb
