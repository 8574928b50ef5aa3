# Picture of the ECO's area, drawn off screen: the LPI region, the channel
# between lanes a3 and b0 and the north edge, with the ECO's cells and the
# nets it routed highlighted

set wake_dir $::env(NPD_TOP_DIR)
read_db $wake_dir/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

gui::set_display_controls "Layers/*" visible true
foreach layer {M1 M2 M8 M9 V7 V8} {
  gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Instances/Physical/*" visible false
# Only the highlighted nets are drawn, over the cells.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Regions" visible true

# New cells in one colour, new nets in a second and the released nets that
# were routed again in a third
set handle [open $wake_dir/7_2_nets_to_route.txt]
set routed [split [string trim [read $handle]] \n]
close $handle
foreach name $routed {
  gui::highlight_net $name [expr {[regexp {^(u_lpi_(eco|wake)_|dec_._wake$)} $name] ? 2 : 3}]
}
foreach inst [$block getInsts] {
  if {[regexp {^(u_lpi/(eco_|wake_)|output_dec_._wake)} [$inst getName]]} {
    gui::highlight_inst [$inst getName] 0
  }
}

# The LPI region, the channel and the pins above it
set lpi [lindex [[$block findRegion lpi] getBoundaries] 0]
set die [$block getDieArea]
set x0 [expr {double([$lpi xMin]) / $dbu - 5}]
set x1 [expr {double([$lpi xMax]) / $dbu + 45}]
save_image -width 700 -area [list $x0 0 $x1 [expr {double([$die yMax]) / $dbu}]] \
  $wake_dir/npd_top_wake_area.png
