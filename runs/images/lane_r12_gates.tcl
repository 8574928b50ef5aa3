# Picture of a lane's local clock gates and their registers, drawn off screen
# from NPD_LANE_ODB into NPD_IMAGE
# (QT_QPA_PLATFORM=offscreen openroad -no_init -exit -gui runs/images/lane_r12_gates.tcl)

read_db $::env(NPD_LANE_ODB)
set block [ord::get_db_block]

# Cells and clock nets only. Each gate and the registers behind it, through
# the tree's buffers, take one highlight colour, in the order of the gates'
# names.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Layers/M4" visible true
gui::set_display_controls "Layers/M5" visible true

proc registers_below {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend found $inst {*}[registers_below [[$inst findITerm Y] getNet]]
        } else {
            lappend found $inst
        }
    }
    return $found
}

set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lmap inst [$block getInsts] {expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}}]]
set group 0
foreach gate $gates {
    set cells [registers_below [[$gate findITerm GCLK] getNet]]
    puts [format "group %d: %s, %d cells" $group [$gate getName] [llength $cells]]
    foreach inst [concat [list $gate] $cells] {
        gui::highlight_inst [$inst getName] $group
    }
    incr group
}

# The viewer has no window here, so the area is given outright.
set die [$block getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
save_image -width 700 \
    -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
    $::env(NPD_IMAGE)
