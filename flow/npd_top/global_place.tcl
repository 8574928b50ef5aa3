# Global placement of the top with its regions

source [file dirname [info script]]/load.tcl
read_db $::env(NPD_TOP_DIR)/2_scan.odb
stage_settings
read_sdc $::env(NPD_TOP_SDC)

# The target density sits 12 points above the engine region's fill, and
# never under the kit flow's 0.6. At 20 points (0.80) the clustered
# floorplan left the engine's east end so full that detailed placement
# found no site for 53 repeaters of the nets from the host region.
set block [ord::get_db_block]
set engine_rows 0
foreach box [[$block findRegion engine] getBoundaries] {
  set engine_rows [expr {$engine_rows + [row_area [$box xMin] [$box yMin] [$box xMax] [$box yMax]]}]
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set engine_cells 0
foreach inst [[lindex [[$block findRegion engine] getGroups] 0] getInsts] {
  set master [$inst getMaster]
  set engine_cells [expr {$engine_cells + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set density [format %.2f [expr {min(0.85, max(0.6, $engine_cells / $engine_rows + 0.12))}]]
puts "global placement: engine cells [format %.0f $engine_cells] um2 on [format %.0f $engine_rows] um2 of rows, density $density"

place_with_regions -density $density

# The read bus columns stop being regions once their stages stand in them
foreach region [$block getRegions] {
  if {[string match read_* [$region getName]]} {
    set group [lindex [$region getGroups] 0]
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
}

write_db $::env(NPD_TOP_DIR)/3_gpl.odb
