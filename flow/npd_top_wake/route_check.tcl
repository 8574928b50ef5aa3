# Wake marker ECO: the scratch route's wires in the edited database, and the
# router's own rule check around every net that it routed

set wake_dir $::env(NPD_TOP_DIR)
read_db $wake_dir/7_1_edit.odb
set block [ord::get_db_block]
source [file dirname [info script]]/splice_routes.tcl

set handle [open $wake_dir/7_2_nets_to_route.txt]
set routed [split [string trim [read $handle]] \n]
close $handle
foreach name $routed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "route_check: [splice_routes $block $wake_dir/7_2_routes.json] nets spliced"

# The box around the routed nets' wires, from their points, with a micron
# to spare
set handle [open $wake_dir/7_2_routes.json]
set routes [json::json2dict [read $handle]]
close $handle
set xs {}
set ys {}
dict for {name entry} $routes {
  foreach path [dict get $entry paths] {
    foreach {index} [lsearch -all $path "("] {
      set x [lindex $path [expr {$index + 1}]]
      set y [lindex $path [expr {$index + 2}]]
      if {$x ne "*"} {
        lappend xs $x
      }
      if {$y ne "*"} {
        lappend ys $y
      }
    }
  }
}
set margin [$block getDbUnitsPerMicron]
set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
lassign $box x0 y0 x1 y1
set box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
puts "route_check: box $box"
drt::check_drc -box $box -output_file $wake_dir/reports/7_2_route_check.rpt -marker_name wake_route
