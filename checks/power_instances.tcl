# Idle power check's power step with a table of every leaf instance
# Run by sta. The table has the columns of sign-off's power/instances.tsv.

source checks/power.tcl

set table [open $::env(NPD_POWER_INSTANCES) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set scene [sta::cmd_scene]
set count 0
foreach instance [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $instance]]
    puts $table [join [list $name [get_property $instance ref_name] {*}[sta::instance_power $instance $scene]] \t]
    incr count
}
close $table
puts "Instances: $count written to $::env(NPD_POWER_INSTANCES)"
