# npd_top, scan shift mode (times in ps, loads in fF)

# Shift clock
# test_mode high puts scan_clk on all four clock roots, and every gate is open
# through its test enable, so scan_clk is the only clock.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks scan_clk]
}

# Test inputs
# test_mode high selects scan_clk at the root muxes, opens every gate and
# holds the reset synchronisers released
set_case_analysis 1 [get_ports test_mode]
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

# The snapshot SRAM has a typical view only
set sram [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late 1.10 -cell_delay $sram
set_timing_derate -late 1.10 -cell_check $sram

# Port budgets
# The tester drives and strobes every data pin against scan_clk with the scan
# pins' 3 ns, the functional ones included, because their D paths are still
# timed while scan_en is high.
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival scan_clk]

set data_inputs [get_ports {scan_in* ffe_* lpi_* ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_input_delay {*}$tester -max 3000 $data_inputs
set_input_delay {*}$tester -min 0 $data_inputs

set data_outputs [all_outputs]
set_output_delay {*}$tester -max 3000 $data_outputs
set_output_delay {*}$tester -min 0 $data_outputs

# Reset pins
# The raw resets still reach the first stages of their synchronisers, whose
# outputs test_mode holds released, so they are bounded as in functional mode
set reset_pins [get_ports {rst_a_n rst_b_n rst_adp_n hresetn}]
set_max_delay 1250 -ignore_clock_latency -from $reset_pins
# no hold check on an asynchronous pin
set_false_path -hold -from $reset_pins
