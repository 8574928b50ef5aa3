# Copy of the stitched lane without its first spare group, which
# check_floorplan must reject

source flow/npd_lane/settings.tcl
read_db $build_dir/3_stitch.odb
set block [ord::get_db_block]
set group {}
foreach inst [$block getInsts] {
    if {[string match spare_lane_0_* [$inst getName]]} {
        lappend group $inst
    }
}

# dont_touch is lifted first, since odb refuses to cut a dont_touch net
set nets {}
foreach inst $group {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match spare_* [$net getName]] && $net ni $nets} {
            $net setDoNotTouch 0
            lappend nets $net
        }
    }
}
foreach inst $group {
    odb::dbInst_destroy $inst
}
foreach net $nets {
    odb::dbNet_destroy $net
}
file mkdir $build_dir/check_floorplan
write_db $build_dir/check_floorplan/dropped_group.odb
