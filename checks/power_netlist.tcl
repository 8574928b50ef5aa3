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

# Spare cells' outputs are open, and the writer leaves an open pin out,
# which the simulator's missing-pin error (kept to catch netlists of
# different versions) would stop on. Each gets a net of its own here, in
# this session only.
set block [ord::get_db_block]
set opened 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_open_[[$iterm getMTerm] getName]"]
            $iterm connect $net
            incr opened
        }
    }
    $inst setDoNotTouch $touch
}
puts "Named $opened open spare outputs"

file mkdir [file dirname $netlist_file]
write_verilog -remove_cells $physical $netlist_file
puts "Wrote $netlist_file from $odb_file, [llength $physical] physical masters left out"
