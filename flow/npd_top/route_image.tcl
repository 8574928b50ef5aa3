# Picture of the routed top, drawn off screen: macros, regions, supply grid and clock trunks

read_db $::env(NPD_TOP_DIR)/6_final.odb
set block [ord::get_db_block]

# Signal wires would hide the rest at this scale, so only the supply and
# the clock nets are drawn, with the trunks highlighted.
gui::set_display_controls "Layers/*" visible true
foreach layer {M1 M2 M3 M5} {
  gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Misc/Regions" visible true
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {[regexp {^clk_(a|b|adp)_(trunk|branch|drive|tap)} [$net getName]]
      || ($rule ne "NULL" && [$rule getName] eq "clock_trunk")} {
    gui::highlight_net [$net getName] 2
  }
}

# The viewer has no window here, so the area is given outright.
set die [$block getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
save_image -width 1800 \
  -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
  $::env(NPD_TOP_DIR)/npd_top_routed.png
