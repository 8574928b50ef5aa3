# npd_top physical settings that the floorplan check compares with its targets

set max_routing_layer M7
set max_supply_layer M9
set scan_chains 20
