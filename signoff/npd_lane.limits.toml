# Lane partition (npd_lane), hardened once and placed eight times

kind = "block"
kit = "asap7"

# 23,000 cells planned; ceiling twice that, since synthesis settings move the count by half
cells = 46000

[limits]
# 3% per rail is shared out: 1% inside the lane, 2% at the top
ir_drop_pct = 1.0

[routing]
top_layer = "M5"

[timing]
# longest bound on a crossing or an asynchronous input: one symbol period
max_delay_ns = 1.25

# symbol clock, functional
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.04]

# scan shift through the lane's clock pin
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# one symbol per clock, measured by the workload run
[[goal]]
figure = "bench_symbols_per_clock"
min = 1.0

# sample pin to decision pin
[[goal]]
figure = "bench_decision_latency_cycles"
max = 5

# outline fixed at RTL freeze: 2,701 um2 of placed cells at 58% utilisation
# on a square of 262 rows (70.74 um)
[[goal]]
figure = "die_area_um2"
max = 5004.2
