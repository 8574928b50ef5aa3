# Electrical repair and legal placement of the top

source [file dirname [info script]]/load.tcl
read_db $::env(NPD_TOP_DIR)/3_gpl.odb
stage_settings
read_sdc $::env(NPD_TOP_SDC)

# Synthesis drives every constant from one tie cell of each kind. Each
# load gets a tie of its own beside it before the long nets are buffered.
repair_tie_fanout -separation 0 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 0 TIEHIx1_ASAP7_75t_R/H

estimate_parasitics -placement
repair_design

set joined [join_regions]
puts "detailed placement: $joined new cells joined the region they stand in"

# Repair puts buffers along long nets, some of them over a lane, whose
# nearest rows lie up to a lane's height away.
detailed_placement -max_displacement {100 80}
optimize_mirroring
check_placement -verbose
global_connect

write_db $::env(NPD_TOP_DIR)/3_place.odb
