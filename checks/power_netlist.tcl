# Netlist of one level's database for simulation and power, physical cells left out

set odb_file $::env(NPD_ODB)
set netlist_file $::env(NPD_NETLIST)

if {![file exists $odb_file]} {
    error "missing database $odb_file"
}
read_db $odb_file

# Fillers, taps and end caps have no pins and no Liberty view.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[string match CORE_SPACER [$master getType]] || [string match CORE_WELLTAP [$master getType]]
                || [string match ENDCAP* [$master getType]]} {
            lappend physical [$master getName]
        }
    }
}

file mkdir [file dirname $netlist_file]
write_verilog -remove_cells $physical $netlist_file
puts "Wrote $netlist_file from $odb_file, [llength $physical] physical masters left out"
