# Picture of the routed top, drawn off screen

read_db $::env(NPD_TOP_DIR)/6_final.odb

# The viewer has no window here, so the area is given outright.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/M1" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -width 1800 \
  -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
  $::env(NPD_TOP_DIR)/npd_top_routed.png
