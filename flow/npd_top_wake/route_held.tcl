# Scratch routing of the ECO's nets, every other net held as fixed shapes

set platform $::env(FLOW_HOME)/platforms/asap7
set wake_dir $::env(NPD_TOP_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(NPD_WAKE_MACRO_LEFS) {
  read_lef $lef
}
read_def $wake_dir/7_2_held.def

# Only the ECO's nets are left in NETS.
set block [ord::get_db_block]
set routable 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    incr routable
  }
}
puts "route_held: $routable nets to route"

set_routing_layers -signal $::env(NPD_WAKE_SIGNAL_LAYERS) -clock $::env(NPD_WAKE_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(NPD_WAKE_SIGNAL_LAYERS) 0.25
global_route -allow_congestion -verbose
detailed_route -output_drc $wake_dir/reports/7_2_route_drc.rpt -verbose 1 -droute_end_iter 12
set violations [detailed_route_num_drvs]
puts "route_held: $violations routing violations"
write_def $wake_dir/7_2_routed.def
if {$violations > 0} {
  error "$violations routing violations, see $wake_dir/reports/7_2_route_drc.rpt"
}
