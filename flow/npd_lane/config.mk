# npd_lane synthesis in OpenROAD-flow-scripts

export PLATFORM = asap7
export DESIGN_NAME = npd_lane
export DESIGN_NICKNAME = npd_lane

NPD_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))../..)

# Sources and constraints
export VERILOG_FILES = $(sort $(wildcard $(NPD_ROOT)/rtl/lane/*.sv)) \
	$(NPD_ROOT)/rtl/common/npd_lane_clock_gate.sv
export SDC_FILE = $(NPD_ROOT)/constraints/npd_lane_func.sdc
export SYNTH_HDL_FRONTEND = slang

# Slow corner, symbol clock
# The SDC takes its budgets from a sourced helper, so the period is given here
# rather than parsed out of it.
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 1250

# Threshold voltages
# LVT comes first, so the flops, the clock buffers and the ties are LVT. RVT
# is there for power recovery. SLVT is loaded but kept out of mapping by the
# Makefile's DONT_USE_CELLS, so only timing repair can pick it.
export ASAP7_USE_VT = LVT RVT SLVT

# Mapping
# The stock adder map (FAx1, HAxp5) is slower than ABC's own adders at this
# period. The generic ABC pass inside synth stays: skipping it (-noabc) left
# the placed lane 53 ps worse at SS (103.6 against 156.9 ps of setup slack)
# for 1% fewer cells.
export ADDER_MAP_FILE :=
export SYNTH_ARGS :=

# Hierarchy
# Every unit of the lane keeps its instance name, small register units too, so
# the placed cells can be traced to the slicer, predictor and so on.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
