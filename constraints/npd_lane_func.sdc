# npd_lane, functional mode (times in ps, loads in fF)

# Symbol clock
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# Test inputs
# scan_en is low in functional mode, so every scanned flop takes its D input
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets
# Every budget counts from the mean clock arrival at the lane's registers. The
# top balances its own clk_a and clk_b registers to the lanes' within the
# 100 ps skew of a symbol domain, so each maximum below carries that 100 ps
# on top of what the top itself spends. Minimums stay at the top's 0 ps,
# since the wire between the top's pin or register and the lane only adds delay.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Samples
# The top's FFE budget is 500 ps. The top's input buffer and the 45 um climb
# across the south band take about 50 ps, and the skew adds 100 ps.
set samples [get_ports sample*]
set_input_delay {*}$outside -max 650 $samples
set_input_delay {*}$outside -min 0 $samples

# Wake flush
# One register per port in the LPI control drives the four lanes' flush pins,
# up to about 300 um away. Its clock-to-output, the repeated wire and the skew
# take about 400 ps. The pin feeds only the input register, so the sample
# pins' 650 ps leaves the top its margin at no cost to the lane.
set_input_delay {*}$outside -max 650 [get_ports flush]
set_input_delay {*}$outside -min 0 [get_ports flush]

# Decisions and soft samples
# The top's decoder budget is 560 ps. The lane's north edge lies a few um
# under the die edge, so the wire and output buffer take about 50 ps, and the
# skew adds 100 ps.
set decisions [get_ports {decision* soft*}]
set_output_delay {*}$outside -max 710 $decisions
set_output_delay {*}$outside -min 0 $decisions

# Commands and reset from the link
# The link's capture and reset registers sit in the band under the lane. At
# SS their clock-to-output is about 60 ps, and up to 40 um of wire with one
# buffer about 80 ps. With the skew that makes 240 ps, and 400 ps leaves the
# top 160 ps of margin while the lane keeps 810 ps for the reset fan-out and
# the command decode.
set commands [get_ports {rst cmd_valid cmd_op* cmd_tap* cmd_coef*}]
set_input_delay {*}$outside -max 400 $commands
set_input_delay {*}$outside -min 0 $commands

# Command answers
# cmd_done is captured by the link's acknowledge register, with the same
# wire and skew as the commands. snap_ready goes to a synchroniser in the
# engine, where the top bounds it as a crossing, and is held to the same
# budget here.
set answers [get_ports {cmd_done snap_ready}]
set_output_delay {*}$outside -max 400 $answers
set_output_delay {*}$outside -min 0 $answers

# Snapshot write port
# The SRAM below the lane wants 50 ps of setup and 50 ps of hold on its write
# pins, and the top adds 10% to the setup of its typical-only view. Up to
# 40 um of wire and the skew bring the maximum to about 250 ps, and 400 ps
# keeps the margin of the other ports. The minimum of -60 ps makes the lane
# hold its write pins for the SRAM's hold time with 10 ps to spare.
set snapshot [get_ports {snap_wen snap_waddr* snap_wdata*}]
set_output_delay {*}$outside -max 400 $snapshot
set_output_delay {*}$outside -min -60 $snapshot

# Scan chains
# In functional mode the scan pins still reach the SI pins, which the flops
# time whatever scan_en is. A chain continues at the top into a link or the
# next lane, up to about 80 um away. With 800 ps on both sides the top keeps
# 390 ps for that hop.
set_input_delay {*}$outside -max 800 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 800 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
