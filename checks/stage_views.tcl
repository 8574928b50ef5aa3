# Netlist and global-route SPEF of a top stage database, for the clock report before detailed routing
source [file dirname [file normalize [info script]]]/../flow/npd_top/load.tcl

set odb_file $::env(NPD_ODB)
set out $::env(NPD_OUT)
read_db $odb_file
stage_settings
read_sdc $::env(NPD_TOP_SDC)

# The wire settings of the tree and route stages
set_wire_rc -clock -layer M6
set_routing_layers -signal M2-M7 -clock M4-M7

file mkdir [file dirname $out]
write_verilog $out.v
# Placement estimates leave the clock nets out of the SPEF (824 drivers
# without parasitics on the tree stage's top), so only a routed stage
# serves.
estimate_parasitics -global_routing -spef_file $out.spef
puts "stage views: $out.v and $out.spef from $odb_file with global-route estimates"
