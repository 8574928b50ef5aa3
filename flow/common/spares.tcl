# Spare cell groups for metal-only ECOs, shared by both levels

# Group mix: kind, cell and the tie of its inputs
# Drives are those that both levels' cells mostly use in release 1.2. The
# kit has no 2:1 multiplexer, so an AO22 serves as one, its select inverted
# by one of the group's inverters. Every flop input (D, SI, SE) is tied low,
# and every output stays open.
set spare_mix {
    inv0  INVx1   low
    inv1  INVx1   low
    buf0  BUFx2   low
    buf1  BUFx2   low
    nand  NAND2x1 high
    nor   NOR2x1  low
    and   AND2x2  high
    or    OR2x2   low
    aoi   AOI22x1 high
    oai   OAI22x1 low
    xor   XOR2x2  low
    mux   AO22x1  high
    flop0 SDFHx1  low
    flop1 SDFHx1  low
    flop2 SDFHx1  low
    flop3 SDFHx1  low
    tiehi TIEHIx1 {}
    tielo TIELOx1 {}
}

# Kinds that the wake marker's ECO took for one port and the mix lacks,
# added to the first group of each region that an ECO of that size may
# need
set spare_extras {
    or3  OR3x1  low
    or4  OR4x1  low
    oa21 OA21x2 high
    ao21 AO21x1 high
}

# Grid points over a box: the fewest columns and rows whose cells lie
# within the reach of their centre
proc spare_grid {x0 y0 x1 y1 reach} {
    set width [expr {double($x1 - $x0)}]
    set height [expr {double($y1 - $y0)}]
    set best {}
    for {set columns 1} {$columns <= 64} {incr columns} {
        set half_width [expr {$width / $columns / 2}]
        if {$half_width > $reach} {
            continue
        }
        set rows [expr {max(1, int(ceil($height / 2 / sqrt($reach * $reach - $half_width * $half_width) - 1e-9)))}]
        if {$best eq "" || $columns * $rows < [lindex $best 0] * [lindex $best 1]} {
            set best [list $columns $rows]
        }
    }
    lassign $best columns rows
    set points {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend points [list [expr {round($x0 + ($column + 0.5) * $width / $columns)}] \
                [expr {round($y0 + ($row + 0.5) * $height / $rows)}]]
        }
    }
    return $points
}

# One group at a point, in rows of about four microns centred on it
# Each flop takes the clock net of its place in the list. The cells are
# placed, joined to the supplies and then marked dont_touch, all but the
# flops, which the tree builder must still reach (ODB-0370).
proc add_spare_group {region index x y clocks {with_extras 0}} {
    global spare_mix spare_extras spare_suffix
    set db [ord::get_db]
    set block [ord::get_db_block]
    set prefix spare_${region}_$index
    set group [$block findGroup $region]

    set entries $spare_mix
    if {$with_extras} {
        lappend entries {*}$spare_extras
    }
    set cells {}
    foreach {kind cell tie} $entries {
        set master [$db findMaster ${cell}_ASAP7_75t_$spare_suffix]
        if {$master eq "NULL"} {
            error "no master ${cell}_ASAP7_75t_$spare_suffix"
        }
        set inst [odb::dbInst_create $block $master ${prefix}_$kind]
        if {$inst eq "NULL"} {
            error "could not create ${prefix}_$kind"
        }
        if {$group ne "NULL"} {
            $group addInst $inst
        }
        lappend cells $inst $tie
    }

    # Ties
    set high [odb::dbNet_create $block ${prefix}_high]
    set low [odb::dbNet_create $block ${prefix}_low]
    [[$block findInst ${prefix}_tiehi] findITerm H] connect $high
    [[$block findInst ${prefix}_tielo] findITerm L] connect $low
    set flop 0
    foreach {inst tie} $cells {
        if {$tie eq ""} {
            continue
        }
        set net [expr {$tie eq "high" ? $high : $low}]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                $iterm connect [lindex $clocks $flop]
                incr flop
            } else {
                $iterm connect $net
            }
        }
    }
    if {$flop != [llength $clocks]} {
        error "$prefix has $flop flops for [llength $clocks] clocks"
    }

    # Cluster
    # Cells go in rows from the row under the point, west to east, and a
    # row is closed once it is four microns wide.
    set row_height [[lindex [$block getRows] 0] getSite]
    set row_height [$row_height getHeight]
    set limit [expr {4 * [$block getDbUnitsPerMicron]}]
    set lines {}
    set line {}
    set line_width 0
    foreach {inst tie} $cells {
        lappend line $inst
        incr line_width [[$inst getMaster] getWidth]
        if {$line_width >= $limit} {
            lappend lines [list $line_width $line]
            set line {}
            set line_width 0
        }
    }
    if {[llength $line] > 0} {
        lappend lines [list $line_width $line]
    }
    set core [$block getCoreArea]
    set base [expr {[$core yMin] + int(round(double($y - [$core yMin]) / $row_height - [llength $lines] / 2.0)) * $row_height}]
    set number 0
    foreach entry $lines {
        lassign $entry line_width line
        set left [expr {$x - $line_width / 2}]
        set bottom [expr {$base + $number * $row_height}]
        foreach inst $line {
            $inst setLocation $left $bottom
            $inst setPlacementStatus PLACED
            incr left [[$inst getMaster] getWidth]
        }
        incr number
    }
    return [lmap {inst tie} $cells {set inst}]
}

# Supplies first, dont_touch after, since global_connect skips a cell that
# is dont_touch
proc protect_spares {cells} {
    global_connect
    foreach inst $cells {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [string match spare_* [$net getName]]} {
                $net setDoNotTouch 1
            }
        }
    }
}
