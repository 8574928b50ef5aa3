# Stage gates shared by both levels. Each one stops the stage with an error.

# A constraint that matches nothing only warns in OpenSTA, so every message
# printed while the SDC is read counts as a failure.
proc read_sdc_strict {file} {
    if {![file exists $file]} {
        error "missing SDC $file"
    }
    tee -quiet -variable messages [list read_sdc $file]
    set problems [regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} $messages]
    if {[llength $problems] > 0} {
        puts $messages
        error "$file: [llength $problems] messages while reading the constraints"
    }
    puts "Read $file with no message"
}

# Unconstrained endpoints, unclocked registers, loops and missing port delays
proc check_constrained {} {
    tee -quiet -variable messages { check_setup -verbose }
    set messages [string trim $messages]
    if {$messages ne ""} {
        puts $messages
        error "check_setup is not clean"
    }
    puts "Every endpoint is constrained"
}

# Every supply pin of every instance is on a net of its own kind, and each
# supply net passes the grid check. The grid check needs legal rows, so it is
# left out between global and detailed placement.
proc check_supplies {{grid 1}} {
    set block [ord::get_db_block]
    set open {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [$iterm getSigType]
            if {$kind ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open] > 0} {
        puts "Unconnected supply pins: [lrange $open 0 19]"
        error "[llength $open] supply pins are not connected"
    }

    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        if {!$grid} {
            puts "Supply net [$net getName] reaches every supply pin"
            continue
        }
        tee -quiet -variable messages [list check_power_grid -net [$net getName]]
        if {[regexp {WARNING|ERROR} $messages]} {
            puts $messages
            error "supply net [$net getName] fails check_power_grid"
        }
        puts "Supply net [$net getName] is connected"
    }
}

# Macros are placed, inside the core, on the manufacturing grid and apart
proc check_macros {} {
    set block [ord::get_db_block]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set core [$block getCoreArea]
    set macros {}
    set faults {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        lappend macros $inst
        set name [$inst getName]
        if {![$inst isPlaced]} {
            lappend faults "$name is not placed"
            continue
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid != 0 || $y % $grid != 0} {
            lappend faults "$name is off the manufacturing grid"
        }
    }
    foreach first $macros {
        foreach second $macros {
            if {[$first getId] >= [$second getId]} {
                continue
            }
            set a [$first getBBox]
            set b [$second getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
                [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend faults "[$first getName] overlaps [$second getName]"
            }
        }
    }
    if {[llength $faults] > 0} {
        puts [join $faults \n]
        error "[llength $faults] illegal macro placements"
    }
    puts "[llength $macros] macros placed legally"
}
