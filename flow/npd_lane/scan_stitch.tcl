# npd_lane scan chains, stitched by location after global placement

source flow/npd_lane/settings.tcl
source flow/common/libraries.tcl
source flow/common/checks.tcl
set_thread_count $thread_count

read_db $build_dir/3_gpl.odb
set db [ord::get_db]
set block [ord::get_db_block]

# Clock nets: clk and the outputs of the gates on it
set clock_net [[$block findBTerm clk] getNet]
set clock_nets [list $clock_net]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    if {[[$inst findITerm CLK] getNet] ne $clock_net} {
        error "clock gate [$inst getName] is not clocked by clk"
    }
    lappend clock_nets [[$inst findITerm GCLK] getNet]
}

# Scan flops, all on the lane's one clock
# A gated flop joins the chains like any other, since every gate is open
# while scan_en is high. Spare flops stay out until an ECO takes them.
set scan_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    if {[string match spare_* [$inst getName]]} {
        incr spare_flops
        continue
    }
    if {[[$inst findITerm CLK] getNet] ni $clock_nets} {
        error "[$inst getName] is not clocked by clk or one of its gates"
    }
    set box [$inst getBBox]
    lappend scan_flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set count [llength $scan_flops]
if {$count == 0} {
    error "no scan flops"
}
puts "Scan flops: $count, spare flops left out: $spare_flops"

# Tie cells and buffers that drive only a net with no load left
proc remove_dead_cone {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        lappend drivers $iterm
    }
    foreach iterm $drivers {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![string match TIE* $master] && ![string match BUF* $master]} {
            continue
        }
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs [$pin getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_dead_cone $input
        }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

# Chains by band
# The flops are cut into as many horizontal bands of equal count as there are
# chains, chain 0 at the bottom, and each band is walked west to east, from
# scan_in at the west end of the south edge to scan_out at the east end.
# SDFH has only QN, so a chain inverts once per flop, and a pattern shifted
# through a chain of odd length comes out inverted.
set by_height [lsort -integer -index 2 $scan_flops]
set tail_buffer [$db findMaster BUFx2_ASAP7_75t_$primary_suffix]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $count / $scan_chains}]
    set last [expr {($chain + 1) * $count / $scan_chains - 1}]
    set band [lsort -integer -index 1 [lrange $by_height $first $last]]

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach entry $band {
        set inst [lindex $entry 0]
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${chain}_[$inst getName]"]
            $output connect $previous
        }
    }

    # The scan output is tied low in the RTL. Its tie cell goes, and a buffer
    # next to the last flop drives the port, so the top's load stays off the
    # functional net.
    # Synthesis may have put a buffer between the tie cell and the port, so the
    # whole cone that fed the port is removed, or the old net keeps a driver
    # under the port's name and fights the new one in the netlist.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$port getNet]
    if {$tie_net ne "NULL"} {
        $port disconnect
        remove_dead_cone $tie_net
    }
    set buffer [odb::dbInst_create $block $tail_buffer "scan_out_buffer_$chain"]
    set out_net [odb::dbNet_create $block "scan_out_net_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    $port connect $out_net
    lassign [[lindex $band end 0] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "Chain %d: %d flops" $chain [llength $band]]
}

global_connect
read_corner_liberty slow $vts
read_sdc_strict $func_sdc
check_constrained
check_supplies 0
write_db $build_dir/3_stitch.odb
