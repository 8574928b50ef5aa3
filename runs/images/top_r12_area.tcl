# Picture of an area of a top database, drawn off screen from NPD_TOP_ODB into NPD_IMAGE
# (QT_QPA_PLATFORM=offscreen openroad -no_init -exit -gui runs/images/top_r12_area.tcl)
# NPD_AREA is x0 y0 x1 y1 in um, NPD_MARK and NPD_MARK_OTHER instance patterns
# drawn in two highlight colours, NPD_RULERS groups of x0 y0 x1 y1, and
# NPD_CELLS 0 leaves the other standard cells out.

read_db $::env(NPD_TOP_ODB)
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/StdCells/*" visible [expr {[info exists ::env(NPD_CELLS)] ? $::env(NPD_CELLS) : 1}]
gui::set_display_controls "Misc/Regions" visible true

foreach {variable colour} {NPD_MARK 0 NPD_MARK_OTHER 2} {
  if {[info exists ::env($variable)]} {
    foreach pattern $::env($variable) {
      select -type Inst -name $pattern -highlight $colour
    }
  }
}
if {[info exists ::env(NPD_RULERS)]} {
  foreach {x0 y0 x1 y1} $::env(NPD_RULERS) {
    gui::add_ruler $x0 $y0 $x1 $y1
  }
}
save_image -width 900 -area $::env(NPD_AREA) $::env(NPD_IMAGE)
