# Lane settings with a wrong top layer and chain count, kept so that
# check_floorplan is seen to fail on them

source flow/npd_lane/settings.tcl
set max_routing_layer M7
set scan_chains 6
