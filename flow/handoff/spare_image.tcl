# Picture of a level's spare groups, drawn off screen

read_db $::env(SPARE_ODB)
set block [ord::get_db_block]

# Signal wires and fill would hide the groups, so only the cells, the
# regions and the highlights are drawn. Flops take a colour of their own.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Regions" visible true
select -type Inst -name spare_* -highlight 0
select -type Inst -name spare_*_flop* -highlight 1
gui::clear_selections

# The viewer has no window here, so the area is given outright.
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set width [expr {[$die dx] > 2 * [$die dy] ? 2400 : 900}]
save_image -width $width \
  -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
  $::env(SPARE_IMAGE)
