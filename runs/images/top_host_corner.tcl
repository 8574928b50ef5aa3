# Picture of the top's host corner, drawn off screen from NPD_TOP_ODB into NPD_IMAGE
# (QT_QPA_PLATFORM=offscreen openroad -no_init -exit -gui runs/images/top_host_corner.tcl)

read_db $::env(NPD_TOP_ODB)
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
save_image -width 900 -area {638 96 678.78 113.13} $::env(NPD_IMAGE)
