# Picture of the placed lane, drawn off screen

read_db build/npd_lane/3_place.odb

# The viewer has no window here, so the area is given outright.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M1" visible true
gui::set_display_controls "Layers/M5" visible true
save_image -width 600 \
  -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
  build/npd_lane/npd_lane_placed.png
