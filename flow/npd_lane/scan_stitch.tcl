# npd_lane scan chains, stitched by location after global placement

source flow/npd_lane/settings.tcl
source flow/common/libraries.tcl
source flow/common/checks.tcl
set_thread_count $thread_count

read_db $build_dir/3_gpl.odb
set db [ord::get_db]
set block [ord::get_db_block]

# Scan flops, all on the lane's one clock
set clock_net [[$block findBTerm clk] getNet]
set scan_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    if {[[$inst findITerm CLK] getNet] ne $clock_net} {
        error "[$inst getName] is not clocked by clk"
    }
    set box [$inst getBBox]
    lappend scan_flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set count [llength $scan_flops]
if {$count == 0} {
    error "no scan flops"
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
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$port getNet]
    if {$tie_net ne "NULL"} {
        $port disconnect
        foreach iterm [$tie_net getITerms] {
            if {[string match TIE* [[[$iterm getInst] getMaster] getName]] && [$iterm isOutputSignal]} {
                odb::dbInst_destroy [$iterm getInst]
            }
        }
        if {[llength [$tie_net getITerms]] == 0} {
            odb::dbNet_destroy $tie_net
        }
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
