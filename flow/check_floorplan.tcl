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
        resets {rst}
        spare_reach 20
        spare_regions {
            lane {groups 12 clocks {clk 1}}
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
        resets {rst_a_n rst_b_n hresetn rst_adp_n}
        spare_reach 30
        spare_regions {
            link_a0 {groups 2 clocks {clk_a/u_link_a0/u_gate/u_icg 4 clk_a 4}}
            link_a1 {groups 2 clocks {clk_a/u_link_a1/u_gate/u_icg 4 clk_a 4}}
            link_a2 {groups 2 clocks {clk_a/u_link_a2/u_gate/u_icg 4 clk_a 4}}
            link_a3 {groups 1 clocks {clk_a/u_link_a3/u_gate/u_icg 2 clk_a 2}}
            link_b0 {groups 2 clocks {clk_b/u_link_b0/u_gate/u_icg 4 clk_b 4}}
            link_b1 {groups 2 clocks {clk_b/u_link_b1/u_gate/u_icg 4 clk_b 4}}
            link_b2 {groups 2 clocks {clk_b/u_link_b2/u_gate/u_icg 4 clk_b 4}}
            link_b3 {groups 2 clocks {clk_b/u_link_b3/u_gate/u_icg 4 clk_b 4}}
            lpi {groups 3 eco 1 clocks {clk_a 6 clk_b 6} units u_lpi}
            host {groups 3 eco 1 clocks {hclk 12}}
            engine {groups 9 eco 1 clocks {clk_adp/u_engine_gate/u_icg 32 clk_adp 4}}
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
    # Fill counts into no utilisation, so that a routed database reads as
    # a placed one
    if {[string match FILLER* [$master getName]]} {
        continue
    }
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

# Registers outside the chains
# Only the reset synchronisers' stages and unused spare flops may stay out.
# A synchroniser's first stage samples a reset port through buffers, and
# its second stage samples the first.
proc driver_through_buffers {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return [list $net ""]
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            return [list $net $driver]
        }
        set net [[$inst findITerm A] getNet]
    }
    return [list NULL ""]
}

proc samples_reset {inst} {
    global target
    set data [$inst findITerm D]
    if {$data eq "NULL"} {
        return 0
    }
    lassign [driver_through_buffers [$data getNet]] net driver
    if {$net eq "NULL"} {
        return 0
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] in [dict get $target resets]} {
            return 1
        }
    }
    return 0
}

proc unused_spare {inst} {
    if {![string match spare_* [$inst getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

set registers 0
set synchronisers 0
set idle_spares 0
set stray {}
foreach inst $cells {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} {
        continue
    }
    incr registers
    if {[dict exists $visited [$inst getName]]} {
        continue
    }
    if {[unused_spare $inst]} {
        incr idle_spares
        continue
    }
    set first [samples_reset $inst]
    if {!$first} {
        lassign [driver_through_buffers [[$inst findITerm D] getNet]] net driver
        if {$driver ne "" && [[[$driver getInst] getMaster] isSequential]} {
            set first [samples_reset [$driver getInst]]
        }
    }
    if {$first} {
        incr synchronisers
        continue
    }
    if {[llength $stray] < 20} {
        puts "  [$inst getName] ([$master getName]) is on no chain"
    }
    lappend stray $inst
}
result [expr {[llength $stray] == 0}] chained-flops \
    "$registers registers ($scan_flops scan flops): $synchronisers reset synchroniser stages and $idle_spares unused spare flops on no chain, [llength $stray] others"

# Spare cells
# Groups are found by name, spare_<region>_<index>_<kind>, and each must
# hold the whole mix, on the primary Vt, every input on its own group's
# tie cells and every output open. Within each region every cell lies
# within the reach of a group's centre, and the spare flops hang on the
# clocks that the target names, each traced to its port through buffers
# and gates.
set spare_mix {
    inv0 INVx1 inv1 INVx1 buf0 BUFx2 buf1 BUFx2 nand NAND2x1 nor NOR2x1
    and AND2x2 or OR2x2 aoi AOI22x1 oai OAI22x1 xor XOR2x2 mux AO22x1
    flop0 SDFHx1 flop1 SDFHx1 flop2 SDFHx1 flop3 SDFHx1
    tiehi TIEHIx1 tielo TIELOx1
}
set spare_suffix _ASAP7_75t_L

# Clock of a pin: its port and the gates on the way, from the port down
# The top's clock root muxes are passed on their functional input (A1).
proc clock_source {iterm} {
    set net [$iterm getNet]
    set gates {}
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [join [concat [list [$bterm getName]] [lreverse $gates]] /]
            }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return "undriven [$net getName]"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match ICG* $master]} {
            lappend gates [$inst getName]
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match AO22* $master] && [[$inst getMaster] findMTerm A1] ne "NULL"} {
            set net [[$inst findITerm A1] getNet]
        } else {
            return "[$inst getName] ($master)"
        }
    }
    return "unconnected"
}

set spare_groups {}
set spare_cells {}
foreach inst $cells {
    if {[regexp {^spare_(.+)_(\d+)_([a-z]+\d*)$} [$inst getName] -> region index kind]} {
        dict set spare_groups $region $index $kind $inst
        lappend spare_cells $inst
    }
}
set reach [dict get $target spare_reach]
set spare_regions [dict get $target spare_regions]
result [expr {[llength $spare_cells] > 0}] spare-cells "[llength $spare_cells] spare cells in [dict size $spare_groups] regions"
dict for {region found} $spare_groups {
    if {![dict exists $spare_regions $region]} {
        result 0 spare-regions "spare cells named for $region, which is no region of the target"
    }
}

dict for {region wanted} $spare_regions {
    # Region box and member cells
    if {$level eq "lane"} {
        set boxes [list [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
        set members $cells
    } else {
        set db_region [$block findRegion $region]
        if {$db_region eq "NULL"} {
            result 0 spare-$region "no region $region in the database"
            continue
        }
        set boxes [lmap box [$db_region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
        set members {}
        foreach group [$db_region getGroups] {
            lappend members {*}[$group getInsts]
        }
    }
    set groups [expr {[dict exists $spare_groups $region] ? [dict get $spare_groups $region] : {}}]

    # Mix, Vt, ties, dont_touch and placement of each group
    set faults {}
    set centres {}
    set flop_clocks {}
    set kinds {}
    set cell_count 0
    dict for {index group} $groups {
        set expected $spare_mix
        foreach kind [dict keys $group] {
            if {![dict exists $expected $kind]} {
                lappend faults "group $index has a stray $kind"
            }
        }
        set sum_x 0
        set sum_y 0
        set prefix spare_${region}_$index
        set ties {}
        foreach tie {tiehi tielo} {
            if {[dict exists $group $tie]} {
                set output [lindex [lmap iterm [[dict get $group $tie] getITerms] {
                    expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
                dict set ties $tie [$output getNet]
            }
        }
        dict for {kind cell} $expected {
            if {![dict exists $group $kind]} {
                lappend faults "group $index lacks its $kind"
                continue
            }
            set inst [dict get $group $kind]
            incr cell_count
            dict incr kinds $cell
            set master [[$inst getMaster] getName]
            if {$master ne "$cell$spare_suffix"} {
                lappend faults "[$inst getName] is $master, not $cell$spare_suffix"
            }
            set box [$inst getBBox]
            set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
            set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr sum_x $centre_x
            incr sum_y $centre_y
            set inside 0
            foreach area $boxes {
                lassign $area x0 y0 x1 y1
                if {$centre_x >= $x0 && $centre_x <= $x1 && $centre_y >= $y0 && $centre_y <= $y1} {
                    set inside 1
                }
            }
            if {!$inside || ![$inst isPlaced]} {
                lappend faults "[$inst getName] is not placed inside $region"
            }
            set flop [string match SDFH* $master]
            if {!$flop && ![$inst isDoNotTouch]} {
                lappend faults "[$inst getName] is not dont_touch"
            }
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {[$iterm isOutputSignal] && $kind ni {tiehi tielo} && [$iterm getNet] ne "NULL"} {
                    lappend faults "[$inst getName]/$pin drives [[$iterm getNet] getName]"
                }
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {$flop && $pin eq "CLK"} {
                    dict lappend flop_clocks [clock_source $iterm] $inst
                    continue
                }
                set net [$iterm getNet]
                set allowed [dict values $ties]
                if {$flop} {
                    set allowed [expr {[dict exists $ties tielo] ? [list [dict get $ties tielo]] : {}}]
                }
                if {$net eq "NULL" || $net ni $allowed} {
                    lappend faults "[$inst getName]/$pin is not on a tie cell of its group"
                }
            }
        }
        set size [dict size $group]
        if {$size > 0} {
            lappend centres [list $index [expr {$sum_x / $size}] [expr {$sum_y / $size}]]
        }
    }
    foreach fault [lrange $faults 0 19] {
        puts "  $fault"
    }
    set group_count [dict size $groups]
    set minimum [dict get $wanted groups]
    result [expr {$group_count >= $minimum}] spare-groups-$region "$group_count groups of $cell_count cells, target at least $minimum groups"
    result [expr {[llength $faults] == 0}] spare-mix-$region \
        "[llength $faults] faults in mix, Vt, ties, dont_touch, open outputs and placement"
    puts "INFO spare-cells-$region: [lmap {cell count} $kinds {list $cell $count}]"

    # The wake marker's ECO for one port, built from the mix: its five
    # inverters, two NOR2, NAND2, AND2 and output buffer, OR4 as three OR2,
    # OR3 as a NOR2, an inverter and a NAND2, OA21 as an AND2 and an AO22,
    # AO21 as an AO22. Its four flops on one clock are the clock rule's.
    if {[dict exists $wanted eco]} {
        set short {}
        set functions {}
        dict for {cell count} $kinds {
            regsub {x\d+$} $cell {} function
            dict incr functions $function $count
        }
        foreach {function count} {INV 6 BUF 1 NAND2 2 NOR2 3 AND2 2 OR2 3 AO22 2} {
            set held [expr {[dict exists $functions $function] ? [dict get $functions $function] : 0}]
            if {$held < $count} {
                lappend short "$function $held of $count"
            }
        }
        result [expr {[llength $short] == 0}] spare-eco-$region \
            [expr {[llength $short] ? "short of the marker ECO's cells: [join $short {, }]" : "holds the marker ECO's cells for one port"}]
    }

    # Spread
    set farthest 0
    set farthest_cell ""
    set spare_names [lmap inst $spare_cells {$inst getName}]
    foreach inst $members {
        set master [[$inst getMaster] getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || [string match spare_* [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set nearest inf
        foreach centre $centres {
            lassign $centre index centre_x centre_y
            set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
            if {$distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $farthest} {
            set farthest $nearest
            set farthest_cell [$inst getName]
        }
    }
    set farthest [microns $farthest]
    result [expr {[llength $centres] > 0 && $farthest <= $reach}] spare-spread-$region \
        [format "farthest cell %.1f um from a group (%s), limit %s um" $farthest $farthest_cell $reach]

    # Spare flops per clock
    # The registers of the region are counted by clock as well, so that a
    # clock that none of them uses shows. The LPI control's clk_adp
    # registers stand in the engine region and count for the LPI region.
    set register_clocks {}
    set units [expr {[dict exists $wanted units] ? [dict get $wanted units] : {}}]
    set member_set {}
    foreach inst $members {
        dict set member_set $inst 1
    }
    foreach inst $cells {
        set master [$inst getMaster]
        if {![$master isSequential] || [string match ICG* [$master getName]] || [string match spare_* [$inst getName]]} {
            continue
        }
        set unit [lindex [split [$inst getName] /] 0]
        if {$unit ni $units && ![dict exists $member_set $inst]} {
            continue
        }
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin ne "NULL"} {
            dict incr register_clocks [clock_source $clock_pin]
        }
    }
    set clock_faults {}
    dict for {source count} [dict get $wanted clocks] {
        set matched 0
        set registers_on 0
        dict for {found flops} $flop_clocks {
            if {[string match $source $found]} {
                incr matched [llength $flops]
            }
        }
        dict for {found number} $register_clocks {
            if {[string match $source $found]} {
                incr registers_on $number
            }
        }
        puts "INFO spare-flops-$region: $matched on $source, beside $registers_on registers of the region"
        if {$matched < $count || $registers_on == 0} {
            lappend clock_faults "$matched spare flops on $source, at least $count wanted, $registers_on registers"
        }
    }
    dict for {found flops} $flop_clocks {
        set known 0
        foreach source [dict keys [dict get $wanted clocks]] {
            if {[string match $source $found]} {
                set known 1
            }
        }
        if {!$known} {
            lappend clock_faults "[llength $flops] spare flops on $found, which the target does not name"
        }
    }
    result [expr {[llength $clock_faults] == 0}] spare-clocks-$region \
        [expr {[llength $clock_faults] ? [join $clock_faults "; "] : "[dict size $flop_clocks] clocks, each as the target names"}]
}

if {$failures > 0} {
    error "check_floorplan: $failures failures on $odb_file"
}
puts "check_floorplan: $level passes on $odb_file"
