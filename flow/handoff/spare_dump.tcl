# Spare groups of a final database, one line each, for the spare cell page

read_db $::env(SPARE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock of a flop: its port and the gates on the way, through buffers and
# the root muxes' functional input
proc clock_source {iterm} {
    set net [$iterm getNet]
    set gates {}
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [join [concat [list [$bterm getName]] [lreverse $gates]] " / "]
            }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            error "[$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match ICG* $master]} {
            lappend gates [$inst getName]
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match AO22* $master]} {
            set net [[$inst findITerm A1] getNet]
        } else {
            error "the clock of [[$iterm getInst] getName] passes [$inst getName] ($master)"
        }
    }
    error "the clock of [[$iterm getInst] getName] is not connected"
}

set groups {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(.+)_(\d+)_([a-z]+\d*)$} [$inst getName] -> region index kind]} {
        dict lappend groups [list $region $index] $inst
    }
}
if {[dict size $groups] == 0} {
    error "$::env(SPARE_ODB) holds no spare group"
}

set out [open $::env(SPARE_TSV) w]
puts $out "# written by flow/handoff/spare_dump.tcl from $::env(SPARE_ODB)"
dict for {key cells} $groups {
    lassign $key region index
    set x0 inf
    set y0 inf
    set x1 -inf
    set y1 -inf
    set masters {}
    set clocks {}
    foreach inst $cells {
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
        dict incr masters [[$inst getMaster] getName]
        set clock [$inst findITerm CLK]
        if {$clock ne "NULL"} {
            dict incr clocks [clock_source $clock]
        }
    }
    set figures [lmap value [list $x0 $y0 $x1 $y1] {format %.2f [expr {double($value) / $dbu}]}]
    puts $out [join [list $region $index {*}$figures [llength $cells] \
        [join [lmap {master count} $masters {string cat $master = $count}] ","] \
        [join [lmap {clock count} $clocks {string cat $clock = $count}] ","]] "\t"]
}
close $out
puts "spare groups: [dict size $groups] written to $::env(SPARE_TSV)"
