# npd_lane, scan shift mode (times in ps, loads in fF)

# Shift clock on the lane's clock pin
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# Test inputs
# scan_en is high for the whole shift, so every scanned flop takes SI
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets
# The top gives its scan pins 3 ns each way. A lane chain can start or end at
# those pins on the east edge, and port A's lanes lie up to 600 um west of
# them, which takes about 500 ps of repeated wire. Every lane port is held to
# that 3.5 ns in shift, the functional ones included, since their D paths are
# still timed.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 3500 $inputs
set_input_delay {*}$outside -min 0 $inputs

set outputs [delete_from_list [all_outputs] [get_ports {snap_wen snap_waddr* snap_wdata*}]]
set_output_delay {*}$outside -max 3500 $outputs
set_output_delay {*}$outside -min 0 $outputs

# Snapshot write port
# The SRAM's 50 ps of hold applies in shift too
set snapshot [get_ports {snap_wen snap_waddr* snap_wdata*}]
set_output_delay {*}$outside -max 3500 $snapshot
set_output_delay {*}$outside -min -60 $snapshot
