# Top settings with a wrong top layer and chain count, kept so that
# check_floorplan is seen to fail on them at the top

source flow/npd_top/settings.tcl
set max_routing_layer M8
set scan_chains 18
