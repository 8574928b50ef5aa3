include = ["signoff/npd_top.limits.toml", "signoff/npd_top.common.toml"]
design = "designs/npd_top_wake.json"

[vars]
top_build = "build/npd_top_wake"
released_top = "build/npd_top"
lane_views = "build/npd_lane/views"

[files]
synth = "$top_build/synth/1_2_yosys.v"
odb = "$top_build/6_final.odb"
gds = "$top_build/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/npd_top_wake_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/npd_top_shift.sdc"]

# Against release 1.0's final database
[frozen]
start = "$released_top/6_final.odb"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]
except = ["dec_a_wake", "dec_b_wake", "lpi_a_state[0]",
  "u_lpi.wake_a$_SDFF_PP0_", "u_lpi.wake_line_a[0]$_SDFFE_PP0P_", "u_lpi.wake_line_a[1]$_SDFFE_PP0P_", "u_lpi.wake_open_a$_SDFF_PP1_",
  "u_lpi.wake_b$_SDFF_PP0_", "u_lpi.wake_line_b[0]$_SDFFE_PP0P_", "u_lpi.wake_line_b[1]$_SDFFE_PP0P_", "u_lpi.wake_open_b$_SDFF_PP1_"]
reason = "the ECO adds the two marker ports with their pins west of the LPI state pins, so lpi_a_state[0] follows dec_a_wake on the north edge, and the marker's eight registers on the ungated clk_a and clk_b leaves of the LPI control"

# The marker bench: every marker due is seen, in every run, and the wake
# cases give markers at all
[[goal]]
figure = "bench_max_wake_marker_misses"
max = 0

[[goal]]
figure = "bench_max_wake_markers_seen"
min = 1
