# Holds a placed level and its flow settings to the floorplan and scan targets

set level $::env(CHECK_LEVEL)
set odb_file $::env(CHECK_ODB)
set settings_file $::env(CHECK_SETTINGS)
source flow/common/libraries.tcl

# Targets of each level
# Pin sides follow the floorplan's pin table. Utilisation is held to a band
# of six points around the lane's 58%. The top has no band of its own, and its
# figure is printed only.
set targets {
    lane {
        settings {max_routing_layer M5 scan_chains 8 target_utilisation 58}
        utilisation {52 64}
        max_routing_layer M5
        max_supply_layer M5
        scan_chains 8
        sdc constraints/npd_lane_func.sdc
        vts {LVT RVT SLVT}
        macro_libs {}
        pins {
            south {sample* flush clk rst cmd_* snap_* scan_*}
            north {decision* soft*}
        }
    }
    top {
        settings {max_routing_layer M7 scan_chains 20}
        utilisation {}
        max_routing_layer M7
        max_supply_layer M9
        scan_chains 20
        sdc constraints/npd_top_func.sdc
        required {dec_a_wake dec_b_wake}
        vts {LVT RVT SLVT}
        macro_libs {build/npd_lane/views/npd_lane_slow.lib $platform_dir/lib/NLDM/fakeregfile_128x64.lib}
        pins {
            south {ffe_* clk_a clk_b rst_a_n rst_b_n}
            north {dec_* lpi_*}
            east {ahb_* hclk hresetn clk_adp rst_adp_n scan_clk scan_en test_mode scan_in* scan_out*}
        }
    }
}
set target [dict get $targets $level]
set failures 0

proc result {passed item text} {
    global failures
    if {$passed} {
        puts "PASS $item: $text"
    } else {
        puts "FAIL $item: $text"
        incr failures
    }
}

proc microns {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

if {![file exists $settings_file]} {
    error "missing settings file $settings_file"
}
namespace eval settings [list source $settings_file]
read_db $odb_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Settings
dict for {name wanted} [dict get $target settings] {
    if {![info exists settings::$name]} {
        result 0 settings "$settings_file does not set $name"
        continue
    }
    set value [set settings::$name]
    result [expr {$value eq $wanted}] settings "$name is $value, target $wanted"
}

# Utilisation
set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    lappend cells $inst
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set macro_area 0.0
foreach inst $macros {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [microns [$box getDX]] * [microns [$box getDY]]}]
}
set free_area [expr {[microns [$core dx]] * [microns [$core dy]] - $macro_area}]
set utilisation [expr {100 * $cell_area / $free_area}]
set band [dict get $target utilisation]
if {[llength $band] == 2} {
    lassign $band low high
    result [expr {$utilisation >= $low && $utilisation <= $high}] utilisation \
        [format "%.1f%% of the free core, band %s to %s%%" $utilisation $low $high]
} else {
    puts [format "INFO utilisation: %.1f%% of the free core, no band at this level" $utilisation]
}

# Keep-outs
# No standard cell in a channel between neighbouring lanes or in the 2 um
# halo of an SRAM. A channel is at most 12 um wide.
set lanes {}
set srams {}
foreach inst $macros {
    switch -glob [[$inst getMaster] getName] {
        npd_lane { lappend lanes $inst }
        fakeregfile_* { lappend srams $inst }
    }
}
set keep_outs {}
set ordered {}
foreach inst $lanes {
    lappend ordered [list $inst [[$inst getBBox] xMin]]
}
set ordered [lsort -integer -index 1 $ordered]
for {set i 1} {$i < [llength $ordered]} {incr i} {
    set west [[lindex $ordered [expr {$i - 1}] 0] getBBox]
    set east [[lindex $ordered $i 0] getBBox]
    set width [microns [expr {[$east xMin] - [$west xMax]}]]
    result [expr {$width <= 12.0}] channel "[format %.2f $width] um between [[lindex $ordered [expr {$i - 1}] 0] getName] and [[lindex $ordered $i 0] getName]"
    lappend keep_outs [list channel [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
}
set halo [expr {round(2.0 * $dbu)}]
foreach inst $srams {
    set box [$inst getBBox]
    lappend keep_outs [list "halo of [$inst getName]" [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set intruders 0
set unplaced 0
foreach inst $cells {
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    set box [$inst getBBox]
    foreach area $keep_outs {
        lassign $area name x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            if {$intruders < 20} {
                puts "  [$inst getName] lies in the $name"
            }
            incr intruders
        }
    }
}
result [expr {$unplaced == 0}] placed "[llength $cells] cells, $unplaced not placed"
result [expr {$intruders == 0}] keep-outs "[llength $keep_outs] areas, $intruders cells inside"

# Macro orientation
set wrong 0
foreach inst $macros {
    set orient [$inst getOrient]
    switch -glob [[$inst getMaster] getName] {
        npd_lane { set allowed {R0} }
        fakeregfile_* { set allowed {R0 MY} }
        default { set allowed {} }
    }
    if {$orient ni $allowed} {
        puts "  [$inst getName] ([[$inst getMaster] getName]) is $orient, allowed: $allowed"
        incr wrong
    }
}
result [expr {$wrong == 0}] orientation "[llength $macros] macros, $wrong wrongly turned"

# Pin sides
proc pin_edge {bterm} {
    global die
    set edges {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box yMin] <= [$die yMin]} { lappend edges south }
            if {[$box yMax] >= [$die yMax]} { lappend edges north }
            if {[$box xMax] >= [$die xMax]} { lappend edges east }
            if {[$box xMin] <= [$die xMin]} { lappend edges west }
        }
    }
    return [lsort -unique $edges]
}

set misplaced 0
set pin_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr pin_count
    set name [$bterm getName]
    set wanted ""
    dict for {edge patterns} [dict get $target pins] {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set wanted $edge
            }
        }
    }
    set actual [pin_edge $bterm]
    if {$wanted eq "" || $actual ne $wanted} {
        puts "  $name is on '$actual', planned '$wanted'"
        incr misplaced
    }
}
result [expr {$misplaced == 0}] pin-sides "$pin_count signal pins, $misplaced off their planned edge"

if {[dict exists $target required]} {
    set absent {}
    foreach name [dict get $target required] {
        if {[$block findBTerm $name] eq "NULL"} {
            lappend absent $name
        }
    }
    set names [dict get $target required]
    result [expr {![llength $absent]}] required-pins \
        [expr {[llength $absent] ? "missing: $absent" : "$names present"}]
}

# Clock pins
# The lane's clock pin is at the middle of its south edge. At the top each
# port's clock enters within half a channel of the middle of its four lanes.
proc pin_centre {name} {
    global block
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}
if {$level eq "lane"} {
    set offset [microns [expr {abs([pin_centre clk] - ([$die xMin] + [$die xMax]) / 2)}]]
    result [expr {$offset <= 0.5}] clock-pin [format "clk is %.2f um from the middle of the south edge" $offset]
} else {
    foreach port {a b} {
        set west [$block findInst u_lane_${port}0]
        set east [$block findInst u_lane_${port}3]
        if {$west eq "NULL" || $east eq "NULL"} {
            result 0 clock-pin "lanes of port $port not found"
            continue
        }
        set middle [expr {([[$west getBBox] xMin] + [[$east getBBox] xMax]) / 2}]
        set offset [microns [expr {abs([pin_centre clk_$port] - $middle)}]]
        result [expr {$offset <= 5.4}] clock-pin [format "clk_$port is %.2f um from the middle of port %s" $offset $port]
    }
}

# Routing layers
# The layers that a routed net's wire runs on. The wire is decoded step by
# step, since this build's odb has no call that lists them.
set decoder [odb::dbWireDecoder]
set layer_steps [lmap step {PATH JUNCTION SHORT VWIRE TECH_VIA VIA} {set ::odb::dbWireDecoder_$step}]
proc wire_layers {wire} {
    global decoder layer_steps
    set layers {}
    $decoder begin $wire
    while {[set step [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$step in $layer_steps} {
            dict set layers [$decoder getLayer] 1
        }
    }
    return [dict keys $layers]
}

set top_signal [[$tech findLayer [dict get $target max_routing_layer]] getRoutingLevel]
set top_supply [[$tech findLayer [dict get $target max_supply_layer]] getRoutingLevel]
set high 0
foreach bterm [$block getBTerms] {
    set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $top_supply : $top_signal}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $limit} {
                puts "  pin [$bterm getName] is on [[$box getTechLayer] getName]"
                incr high
            }
        }
    }
}
foreach net [$block getNets] {
    set limit [expr {[$net getSigType] in {POWER GROUND} ? $top_supply : $top_signal}]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
                puts "  [$net getName] has a wire on [$layer getName]"
                incr high
                break
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach layer [wire_layers $wire] {
            if {[$layer getRoutingLevel] > $limit} {
                puts "  [$net getName] is routed on [$layer getName]"
                incr high
            }
        }
    }
}
result [expr {$high == 0}] routing-layers "pins and wires up to [dict get $target max_routing_layer], supply up to [dict get $target max_supply_layer], $high above"

# Scan chains
# Each chain is followed from scan_in[i] through SI and QN (or through a
# hardened block's scan pins, or a lockup latch) to scan_out[i]. Buffers on
# the way are passed through. Every scan flop lies on one chain, and all of a
# chain's elements share one clock in functional mode.
read_corner_liberty slow [dict get $target vts] [subst [dict get $target macro_libs]]
read_sdc [dict get $target sdc]

proc next_element {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
            lappend found [list flop $inst [$inst findITerm QN] [$inst findITerm CLK]]
        } elseif {[string match DLL* $master] && $pin eq "D"} {
            lappend found [list latch $inst [$inst findITerm Q] [$inst findITerm CLK]]
        } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
            lappend found [list block $inst [$inst findITerm "scan_out\[$bit\]"] [$inst findITerm clk]]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} {
                lappend found {*}[next_element [$output getNet]]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend found [list port [$bterm getName] "" ""]
        }
    }
    return $found
}

set scan_flops 0
foreach inst $cells {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set chain_count 0
set visited {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    incr chain_count
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set clocks {}
    set length 0
    set segments 0
    set end ""
    set fault ""
    while {$fault eq "" && $end eq ""} {
        if {$net eq "NULL"} {
            set fault "an element drives no net"
            break
        }
        set next [next_element $net]
        if {[llength $next] != 1} {
            set fault "net [$net getName] leads to [llength $next] scan elements"
            break
        }
        lassign [lindex $next 0] kind inst output clock_pin
        if {$kind eq "port"} {
            set end $inst
            break
        }
        # A hardened block carries one segment of each of its chains.
        set key [expr {$kind eq "block" ? "[$inst getName]/[[$output getMTerm] getName]" : [$inst getName]}]
        if {[dict exists $visited $key]} {
            set fault "$key is reached twice"
            break
        }
        dict set visited $key $chain
        switch $kind {
            flop { incr length }
            block { incr segments }
        }
        set sta_pin [get_pins "[$inst getName]/[[$clock_pin getMTerm] getName]"]
        foreach clock [get_property $sta_pin clocks] {
            dict set clocks [get_name $clock] 1
        }
        set net [$output getNet]
    }
    if {$fault eq "" && $end ne "scan_out\[$chain\]"} {
        set fault "ends at $end"
    }
    if {$fault eq "" && [dict size $clocks] != 1} {
        set fault "has the clocks {[dict keys $clocks]}"
    }
    result [expr {$fault eq ""}] chain-$chain [expr {$fault eq "" ? "$length flops and $segments block segments on [dict keys $clocks]" : $fault}]
}
result [expr {$chain_count == [dict get $target scan_chains]}] chains "$chain_count chains, target [dict get $target scan_chains]"
set unchained 0
foreach inst $cells {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $visited [$inst getName]]} {
        incr unchained
    }
}
result [expr {$unchained == 0}] chained-flops "$scan_flops scan flops, $unchained on no chain"

if {$failures > 0} {
    error "check_floorplan: $failures failures on $odb_file"
}
puts "check_floorplan: $level passes on $odb_file"
