# npd_top, functional mode (times in ps, loads in fF)

# Clocks
# Each clock is defined on its pin and reaches its registers through the root
# mux and, where there is one, the regional gate. The gates pass the clock on,
# so gated branches keep the name of their master.
create_clock -name clk_a -period 1250 [get_ports clk_a]
create_clock -name clk_b -period 1250 [get_ports clk_b]
create_clock -name clk_adp -period 2500 [get_ports clk_adp]
create_clock -name hclk -period 5000 [get_ports hclk]

set_clock_uncertainty -setup 40 [get_clocks {clk_a clk_b}]
set_clock_uncertainty -setup 75 [get_clocks clk_adp]
set_clock_uncertainty -setup 150 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks {clk_a clk_b clk_adp hclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {clk_a clk_b clk_adp hclk}]
}

# Test inputs
# test_mode low selects the functional pins at the root muxes, keeps every
# gate's test enable low and lets the reset synchronisers assert
set_case_analysis 0 [get_ports test_mode]
# scan_en low makes every scanned flop take its D input
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The snapshot SRAM has a typical view only, so its delays get 10% each way
# instead of 5%, and its setup checks 10% more
set sram [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late 1.10 -cell_delay $sram
set_timing_derate -late 1.10 -cell_check $sram

# Port budgets, from the mean clock arrival at each domain's registers
source /opt/signoff/sdc.tcl

# Port A samples, LPI state and decisions
set port_a [at_mean_arrival clk_a]
set_input_delay {*}$port_a -max 500 [get_ports ffe_a_sample*]
set_input_delay {*}$port_a -min 0 [get_ports ffe_a_sample*]
set_input_delay {*}$port_a -max 600 [get_ports lpi_a_state*]
set_input_delay {*}$port_a -min 0 [get_ports lpi_a_state*]
set_output_delay {*}$port_a -max 560 [get_ports {dec_a_decision* dec_a_soft* dec_a_wake}]
set_output_delay {*}$port_a -min 0 [get_ports {dec_a_decision* dec_a_soft* dec_a_wake}]

# Port B samples, LPI state and decisions
set port_b [at_mean_arrival clk_b]
set_input_delay {*}$port_b -max 500 [get_ports ffe_b_sample*]
set_input_delay {*}$port_b -min 0 [get_ports ffe_b_sample*]
set_input_delay {*}$port_b -max 600 [get_ports lpi_b_state*]
set_input_delay {*}$port_b -min 0 [get_ports lpi_b_state*]
set_output_delay {*}$port_b -max 560 [get_ports {dec_b_decision* dec_b_soft* dec_b_wake}]
set_output_delay {*}$port_b -min 0 [get_ports {dec_b_decision* dec_b_soft* dec_b_wake}]

# AHB-Lite
set bus [at_mean_arrival hclk]
set bus_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set bus_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay {*}$bus -max 2500 $bus_inputs
set_input_delay {*}$bus -min 0 $bus_inputs
set_output_delay {*}$bus -max 2500 $bus_outputs
set_output_delay {*}$bus -min 0 $bus_outputs

# Reset pins
# The resets are asynchronous and land only on the first stage of their
# synchronisers, so the wire is bounded to one symbol period and has no hold
# check
set reset_pins [get_ports {rst_a_n rst_b_n rst_adp_n hresetn}]
set_max_delay 1250 -ignore_clock_latency -from $reset_pins
# no hold check on an asynchronous pin
set_false_path -hold -from $reset_pins

# Scan pins
# The tester holds the scan pins in functional mode, and nothing reads the
# chains while scan_en is low. They are bounded like the resets.
set_max_delay 1250 -ignore_clock_latency -from [get_ports scan_in*]
# no hold check on a held pin
set_false_path -hold -from [get_ports scan_in*]
# scan_out has no receiver in functional mode, so only its wire is bounded
set_max_delay 1250 -ignore_clock_latency -to [get_ports scan_out*]

# Crossings
# Every path between two clocks ends on the first stage of a two-flop
# synchroniser, or on a register whose enable such a synchroniser qualifies.
# The clocks have no phase relation, so each path is bounded to one symbol
# period without clock latency and has no hold check.

# Into port A: link requests, release acknowledge and engine reset state
set sync_a [get_pins {u_link_a*/u_req_sync/meta*/D u_lpi/u_ack_sync_a/meta*/D u_lpi/u_engine_rst_sync_a/meta*/D}]
# synchroniser first stages fed from clk_adp
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_adp] -to $sync_a
# no hold check between unrelated clocks
set_false_path -hold -from [get_clocks clk_adp] -to $sync_a

# Command bundle into port A's links. The engine holds it from request to
# acknowledge, and the link loads it only on the synchronised request, so
# the bound keeps it ahead of the request's two synchroniser cycles.
set bundle_a [get_pins {u_link_a*/lane_cmd_op*/D u_link_a*/lane_cmd_tap*/D u_link_a*/lane_cmd_coef*/D}]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_adp] -to $bundle_a
# no hold check between unrelated clocks
set_false_path -hold -from [get_clocks clk_adp] -to $bundle_a

# Into port B, mirrored
set sync_b [get_pins {u_link_b*/u_req_sync/meta*/D u_lpi/u_ack_sync_b/meta*/D u_lpi/u_engine_rst_sync_b/meta*/D}]
# synchroniser first stages fed from clk_adp
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_adp] -to $sync_b
# no hold check between unrelated clocks
set_false_path -hold -from [get_clocks clk_adp] -to $sync_b

set bundle_b [get_pins {u_link_b*/lane_cmd_op*/D u_link_b*/lane_cmd_tap*/D u_link_b*/lane_cmd_coef*/D}]
# command bundle, qualified by the link's request synchroniser
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_adp] -to $bundle_b
# no hold check between unrelated clocks
set_false_path -hold -from [get_clocks clk_adp] -to $bundle_b

# Into clk_adp: command acknowledges, snapshot flags and release requests
set sync_adp_ports [get_pins {u_engine/u_ack_sync/meta*/D u_engine/u_ready_sync/meta*/D u_lpi/u_release_sync_a/meta*/D u_lpi/u_release_sync_b/meta*/D}]
# synchroniser first stages fed from the port clocks, the lanes' snap_ready included
set_max_delay 1250 -ignore_clock_latency -from [get_clocks {clk_a clk_b}] -to $sync_adp_ports
# no hold check between unrelated clocks
set_false_path -hold -from [get_clocks {clk_a clk_b}] -to $sync_adp_ports

# Into clk_adp: configuration acknowledge, ADAPT_EN, clear and window
# requests and the bus reset state
set sync_adp_bus [get_pins {u_engine/u_cfg_sync/meta*/D u_lpi/u_adapt_en_sync/meta*/D u_lpi/u_clear_sync/meta*/D u_lpi/u_win_sync/meta*/D u_lpi/u_hclk_rst_sync/meta*/D}]
# synchroniser first stages fed from hclk
set_max_delay 1250 -ignore_clock_latency -from [get_clocks hclk] -to $sync_adp_bus
# no hold check between unrelated clocks
set_false_path -hold -from [get_clocks hclk] -to $sync_adp_bus

# Configuration hold register and window address into the engine. Both are
# stable while their request is high, and the engine reads them only after
# its synchroniser has seen the acknowledge or the request.
set bus_held [get_pins {u_regs/cfg_data*/CLK u_regs/win_seq*/CLK u_regs/win_pair*/CLK u_regs/win_tap*/CLK}]
set_max_delay 1250 -ignore_clock_latency -from $bus_held -to [get_clocks clk_adp]
# no hold check between unrelated clocks
set_false_path -hold -from $bus_held -to [get_clocks clk_adp]

# Into hclk: configuration request, window acknowledge, engine reset state,
# status bits, Gray-coded ROUNDS, release state and the clear handshake
set sync_hclk [get_pins {u_regs/u_cfg_sync/meta*/D u_regs/u_win_ack_sync/meta*/D u_regs/u_engine_rst_sync/meta*/D u_regs/u_valid_sync/meta*/D u_regs/u_skip_sync/meta*/D u_regs/u_rounds_sync/meta*/D u_regs/u_released_sync/meta*/D u_regs/u_clear_ack_sync/meta*/D}]
# synchroniser first stages fed from clk_adp
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_adp] -to $sync_hclk
# no hold check between unrelated clocks
set_false_path -hold -from [get_clocks clk_adp] -to $sync_hclk

# Window answer into the register file. The engine holds the word and its
# sequence bit until the request falls, and the register file takes them only
# with the synchronised acknowledge.
set window_answer [get_pins {u_engine/win_data*/CLK u_engine/win_ack_seq*/CLK}]
set_max_delay 1250 -ignore_clock_latency -from $window_answer -to [get_clocks hclk]
# no hold check between unrelated clocks
set_false_path -hold -from $window_answer -to [get_clocks hclk]
