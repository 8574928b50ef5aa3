# Picture of the placed top, drawn off screen

read_db $::env(NPD_TOP_DIR)/3_place.odb

# The viewer has no window here, so the area is given outright.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Regions" visible true

# Standard cells are under a pixel at this scale, so their density is shown.
gui::set_heatmap Placement rebuild
gui::set_display_controls "Heat Maps/Placement Density" visible true
save_image -width 2400 \
  -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
  $::env(NPD_TOP_DIR)/npd_top_placed.png
