# npd_top synthesis in OpenROAD-flow-scripts

export PLATFORM = asap7
export DESIGN_NAME = npd_top
export DESIGN_NICKNAME = npd_top

NPD_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))../..)

# Sources and constraints
# The lane's RTL is read for its ports only, since the lane is hardened.
export VERILOG_FILES = $(sort $(wildcard $(NPD_ROOT)/rtl/common/*.sv $(NPD_ROOT)/rtl/top/*.sv)) \
	$(sort $(wildcard $(NPD_ROOT)/rtl/lane/*.sv))
export SDC_FILE = $(NPD_ROOT)/constraints/npd_top_func.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = npd_lane
export SYNTH_CANONICALIZE_TCL = $(NPD_ROOT)/flow/npd_top/synth_canonicalize.tcl

# Macros
# The snapshot SRAM comes from the platform. The lane's abstract is read only
# when the netlist is loaded into a database, so the netlist can be written
# before the lane is placed.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
	$(NPD_ROOT)/build/npd_lane/views/npd_lane.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Slow corner, engine clock
# The symbol-clock logic of the top (links and LPI control) is a few
# gates deep, so ABC is given the engine's 2.5 ns.
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 2500

# Threshold voltages as in the lane: LVT flops and clock buffers, RVT for
# power recovery, SLVT for timing repair only
export ASAP7_USE_VT = LVT RVT SLVT

# Mapping
# The generic ABC pass inside synth is skipped here. On the engine's
# correlation MACs it took ten minutes of a synthesis that otherwise takes
# one and a half, and saved only about 4% of the cells.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# Hierarchy
# The wrappers keep their names, so the later stages can find the
# synchronisers and reset synchronisers that stay out of the scan chains.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
