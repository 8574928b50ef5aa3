include = "signoff/npd_lane.limits.toml"
design = "designs/npd_lane.json"

[files]
synth = "build/npd_lane/synth/1_2_yosys.v"
odb = "build/npd_lane/6_final.odb"
gds = "build/npd_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/npd_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/npd_lane_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after synthesis; scan_out is tied low in the RTL"

# Port budgets of the lane, derived from the top's in the lane's functional SDC
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Functional mode
[[timing.port]]
name = "sample*"
input_ns = [0.0, 0.65]
modes = ["func"]

[[timing.port]]
name = "flush"
input_ns = [0.0, 0.65]
modes = ["func"]

[[timing.port]]
name = "decision*"
output_ns = [0.0, 0.71]
modes = ["func"]

[[timing.port]]
name = "soft*"
output_ns = [0.0, 0.71]
modes = ["func"]

[[timing.port]]
name = "rst"
input_ns = [0.0, 0.4]
modes = ["func"]

[[timing.port]]
name = "cmd_*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
modes = ["func"]

[[timing.port]]
name = "snap_ready"
output_ns = [0.0, 0.4]
modes = ["func"]

[[timing.port]]
name = "snap_w*"
output_ns = [-0.06, 0.4]
modes = ["func"]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.8]
modes = ["func"]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.8]
modes = ["func"]

# Shift mode, where the SRAM's hold still binds the write port
[[timing.port]]
name = "snap_w*"
output_ns = [-0.06, 3.5]
modes = ["shift"]

[[timing.port]]
name = "*"
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
modes = ["shift"]

# Release 1.2's power goal, on sign-off's figure at TT over the lane's workload
[[goal]]
figure = "power_mw"
max = 7.2
