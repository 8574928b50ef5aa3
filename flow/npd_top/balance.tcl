# npd_top clock branches balanced again on global-route parasitics at SS

set threads [ord::thread_count]
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/trunk_routes.tcl
set_thread_count $threads
read_db $::env(NPD_TOP_DIR)/4_1_shift.odb
stage_settings
set ::clock_tree_built 1
read_sdc $::env(NPD_TOP_SDC)
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# The tree builder's own rules come off its nets, and only the engine
# trunks keep their rule. While gcells stayed congested,
# the router dropped the rules one net at a time and started its rounds
# again, about seven minutes each.
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] ne "clock_trunk"} {
    puts "balance: rule taken off [$net getName]"
    $net setNonDefaultRule NULL
  }
}

# Tree balance on the router's parasitics
# The tree stage balances each branch on placement estimates, a gate
# behind a regional gate being a branch too. On the
# router's, the ungated clk_adp taps came 143 to 168 ps after the gated
# registers' mean and the port B LPI branch 102 ps, so every balanced
# branch has delay buffers added or taken off its chain once more, at
# about 17 ps a buffer (14 ps for the SLVT ones of clk_adp). The targets
# are those of the tree stage: the mean arrival of clk_adp's and hclk's
# gated registers, and for clk_a and clk_b the middle of the lanes' flop
# arrivals (lane_flop_target). The global route that measures
# them is thrown away, and the next stage routes the changed layout anew.
route_with_trunks -allow_congestion -congestion_iterations 5
estimate_parasitics -global_routing
set block [ord::get_db_block]
set targets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set registers [clock_sinks [[$inst findITerm GCLK] getNet] 1]
    if {[llength $registers] > 0} {
      dict lappend targets [get_name [lindex [get_property [lindex $registers 0] clocks] 0]] {*}$registers
    }
  }
}
dict for {clock registers} $targets {
  set target($clock) [mean_arrival $registers]
}
foreach clock {clk_a clk_b} {
  set target($clock) [lane_flop_target $clock]
  puts [format "balance: %s lane flops arrive at %.1f ps in the middle of their range, the target" $clock $target($clock)]
}

set branches [clock_branches]

# clk_adp's target is at least the latest branch that has no delay
# buffers, less clk_adp_lag. Its gated registers' mean is mostly the
# store's rows by the trunk's east end, and a branch at the trunk's far
# end can't be made earlier: in run top-r13-1 the store rows stayed at
# that mean and the cluster's columns came 83.9 ps after them on the
# final top, against the skew limit of 80.
set clk_adp_lag 20.0
set measured {}
foreach {name clock} $branches {
  set inst [$block findInst $name]
  set chain [chain_name $name]
  set mean [mean_arrival [clock_sinks [[clock_output $inst] getNet]]]
  set count 0
  while {[$block findInst ${chain}_delay_$count] ne "NULL"} {
    incr count
  }
  dict set measured $name [list $mean $count]
}
set latest 0.0
dict for {name figures} $measured {
  lassign $figures mean count
  # SRAM clock pins set no target: the skew counts registers
  set registers [clock_sinks [[clock_output [$block findInst $name]] getNet] 1]
  if {[dict get $branches $name] eq "clk_adp" && $count == 0 && [llength $registers] > 0} {
    set latest [expr {max($latest, [mean_arrival $registers])}]
  }
}
if {$latest - $clk_adp_lag > $target(clk_adp)} {
  puts [format "balance: clk_adp target %.1f ps, the latest branch without delay buffers (%.1f ps) less %.1f" \
    [expr {$latest - $clk_adp_lag}] $latest $clk_adp_lag]
  set target(clk_adp) [expr {$latest - $clk_adp_lag}]
}

foreach {name clock} $branches {
  set inst [$block findInst $name]
  set chain [chain_name $name]
  lassign [dict get $measured $name] mean count
  set master [expr {$clock eq "clk_adp" ? "BUFx2_ASAP7_75t_SL" : "BUFx2_ASAP7_75t_L"}]
  set step_ps [expr {$clock eq "clk_adp" ? 14.0 : 17.0}]
  set change [expr {max(-$count, int(round(($target($clock) - $mean) / $step_ps)))}]
  puts [format "balance: %s arrives at %.1f ps against %.1f, %d delay buffers %+d" \
    $name $mean $target($clock) $count $change]
  for {set step 0} {$step < $change} {incr step} {
    set input [clock_input $inst]
    add_clock_buffer ${chain}_delay_$count $master [$input getNet] [list $input] {*}[$inst getLocation]
    incr count
  }
  for {set step 0} {$step < -$change} {incr step} {
    incr count -1
    set last [$block findInst ${chain}_delay_$count]
    set input [clock_input $inst]
    set output [$input getNet]
    $input disconnect
    $input connect [[$last findITerm A] getNet]
    odb::dbInst_destroy $last
    odb::dbNet_destroy $output
  }
}
join_regions
global_connect
detailed_placement -max_displacement {100 80}

write_db $::env(NPD_TOP_DIR)/4_2_balance.odb
