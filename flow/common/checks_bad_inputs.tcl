# Runs each stage gate on a bad input, which it must reject

source flow/npd_lane/settings.tcl
source flow/common/libraries.tcl
source flow/common/checks.tcl
set_thread_count $thread_count

read_db $build_dir/3_stitch.odb
read_corner_liberty slow $vts
set block [ord::get_db_block]
set passed_wrongly {}

proc expect_failure {name script} {
    global passed_wrongly
    if {[catch {uplevel 1 $script} message]} {
        puts "REJECTED $name: $message"
    } else {
        puts "ACCEPTED $name, which is a bad input"
        lappend passed_wrongly $name
    }
}

# A constraint that names a missing port
expect_failure unmatched-constraint {
    read_sdc_strict tests/cases/flow_checks_unmatched.sdc
}

# A clock with no port delays leaves the ports' paths unconstrained
expect_failure unconstrained-endpoints {
    read_sdc tests/cases/flow_checks_clock_only.sdc
    check_constrained
}

# One cell taken off VDD
set victim [lindex [$block getInsts] 0]
[$victim findITerm VDD] disconnect
expect_failure unconnected-supply {
    check_supplies 0
}
global_connect

# An SRAM placed across the core's edge
read_lef $platform_dir/lef/fakeregfile_128x64.lef
set sram [odb::dbInst_create $block [[ord::get_db] findMaster fakeregfile_128x64] misplaced_sram]
$sram setLocation 0 0
$sram setPlacementStatus PLACED
expect_failure illegal-macro {
    check_macros
}

if {[llength $passed_wrongly] > 0} {
    error "stage gates accepted bad inputs: $passed_wrongly"
}
puts "Every stage gate rejected its bad input"
