# NPD top (npd_top) with eight hardened lanes and eight snapshot SRAMs

kind = "block"
kit = "asap7"

# 17,000 own cells first planned; the first synthesis gave about 33,000 (the
# coefficient store and the correlation buffers are flip-flops), so the plan
# now counts 33,000 and the ceiling is twice that, since synthesis settings
# move the count by half
cells = 66000

[limits]
# 3% per rail is shared out: 2% at the top, 1% inside each lane
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
# snapshot SRAM, as the specification assumes
fakeregfile_128x64 = 3.0

[timing]
# longest bound on a crossing or an asynchronous input: one symbol period
max_delay_ns = 1.25

# symbol clocks, port A and port B
[[timing.clock]]
name = "clk_a"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.04]

[[timing.clock]]
name = "clk_b"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.04]

# adaptation engine
[[timing.clock]]
name = "clk_adp"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# AHB-Lite
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

# scan shift only
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# drivers and loads on every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# FFE samples, from the south
[[timing.port]]
name = "ffe_*"
modes = ["func"]
input_ns = [0.0, 0.5]

# per-port LPI state, from the decoder
[[timing.port]]
name = "lpi_*"
modes = ["func"]
input_ns = [0.0, 0.6]

# decisions and soft samples, to the decoder
[[timing.port]]
name = "dec_*"
modes = ["func"]
output_ns = [0.0, 0.56]

# AHB-Lite, both ways
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# scan data in shift
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]

# one symbol per clock on every lane, measured by the workload run
[[goal]]
figure = "bench_symbols_per_clock"
min = 1.0

# sample pin to decision pin
[[goal]]
figure = "bench_decision_latency_cycles"
max = 5

# outline fixed at RTL freeze: the 70.74 um lane at 58% utilisation, eight in
# a row with 10.8 um channels over the 40.23 um band, 1.08 um margins, 6:1
[[goal]]
figure = "die_area_um2"
max = 76791.0
