# Bad input for the SLVT check: a copy of a database with every cell that has
# an SLVT twin swapped to it

set odb_file $::env(NPD_ODB)
set out_file $::env(NPD_SWAPPED_ODB)

if {![file exists $odb_file]} {
    error "missing database $odb_file"
}
read_db $odb_file
set db [ord::get_db]

set swapped 0
# Spare cells are dont_touch, and odb refuses to swap them
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
        continue
    }
    set name [[$inst getMaster] getName]
    if {[regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} {
        set twin [$db findMaster ${stem}SL]
        if {$twin ne "NULL" && $twin ne ""} {
            $inst swapMaster $twin
            incr swapped
        }
    }
}
if {$swapped == 0} {
    error "no cell of $odb_file has an SLVT twin in its libraries"
}

file mkdir [file dirname $out_file]
write_db $out_file
puts "Wrote $out_file with $swapped cells swapped to SLVT"
