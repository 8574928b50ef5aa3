# npd_lane physical settings, by stage

set build_dir build/npd_lane
set synth_odb $build_dir/synth/1_synth.odb
set func_sdc constraints/npd_lane_func.sdc
set thread_count 4

# Threshold voltages, primary first
set vts {LVT RVT SLVT}
set primary_suffix L

# Floorplan
# First cut: a square of 262 rows. The outline is fixed at RTL freeze from the
# placed cell area at the target utilisation.
set die_width 70.74
set die_height 70.74
set core_margin 1.08
set target_utilisation 58
set site asap7sc7p5t
set tap_distance 25

# Routing
set min_routing_layer M2
set max_routing_layer M5
set edge_pin_layer M5

# Power grid
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 2.88
set strap_offset 1.44

# Scan
set scan_chains 8

# Placement
# The placer raises a target below the utilisation to a uniform density, so
# the target sits a few points above the lane's 64% with scan.
set place_density 0.70
