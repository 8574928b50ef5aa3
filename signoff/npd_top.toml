include = ["signoff/npd_top.limits.toml", "signoff/npd_top.common.toml"]
design = "designs/npd_top.json"

[vars]
top_build = "build/npd_top"
lane_views = "build/npd_lane/views"

[files]
synth = "$top_build/synth/1_2_yosys.v"
odb = "$top_build/6_final.odb"
gds = "$top_build/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/npd_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/npd_top_shift.sdc"]

# Wake markers: every marker due is seen in every run, and the wake cases
# give markers at all
[[goal]]
figure = "bench_max_wake_marker_misses"
max = 0

[[goal]]
figure = "bench_max_wake_markers_seen"
min = 1

# Release 1.2's power goal, on sign-off's figure at TT over the workload
[[goal]]
figure = "power_mw"
max = 100
