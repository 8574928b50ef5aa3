# npd_lane scan flops: every DFFHQN becomes the SDFH of the same drive and Vt

source flow/npd_lane/settings.tcl
source flow/common/checks.tcl
set_thread_count $thread_count

read_db $build_dir/2_pdn.odb
set db [ord::get_db]
set block [ord::get_db_block]

# scan_en reaches every SE pin. SI stays open until the chains are stitched
# after global placement.
set scan_enable [[$block findBTerm scan_en] getNet]

# The kit's scan_replace and execute_dft_plan do not serve here, because the
# only flop with a scan twin is DFFHQN and SDFH has no Q. The two share the
# polarity of QN, so D, CLK and QN carry over unchanged.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
        if {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
            error "[$inst getName] is a $master_name, which has no scan twin"
        }
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }

    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "Swapped $swapped flops to scan flops"

# Clock gates
# Every local gate must open on scan_en, or its flops would miss the shift.
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    if {[[$inst findITerm SE] getNet] ne $scan_enable} {
        error "clock gate [$inst getName] does not open on scan_en"
    }
    incr gates
}
puts "$gates clock gates open on scan_en"

global_connect
check_supplies
write_db $build_dir/2_scan.odb
