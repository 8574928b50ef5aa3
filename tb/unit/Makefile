# Unit benches of the top's own units, run with Verilator

VERILATOR ?= verilator
BUILD ?= ../../build/unit
FLAGS = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -j 2

COMMON = ../../rtl/common/npd_sync.sv ../../rtl/common/npd_reset_sync.sv

.PHONY: all regs link lpi

all: regs link lpi

regs:
	mkdir -p $(BUILD)
	$(VERILATOR) $(FLAGS) --top-module npd_regs_tb --Mdir $(BUILD)/regs $(COMMON) \
	  ../../rtl/top/npd_ahb_slave.sv ../../rtl/top/npd_regs.sv npd_regs_tb.sv
	$(BUILD)/regs/Vnpd_regs_tb

link:
	mkdir -p $(BUILD)
	$(VERILATOR) $(FLAGS) --top-module npd_lane_link_tb --Mdir $(BUILD)/link $(COMMON) \
	  ICGx1_ASAP7_75t_R.sv ../../rtl/common/npd_clock_gate.sv ../../rtl/top/npd_lane_link.sv npd_lane_link_tb.sv
	$(BUILD)/link/Vnpd_lane_link_tb

lpi:
	mkdir -p $(BUILD)
	$(VERILATOR) $(FLAGS) --top-module npd_lpi_ctrl_tb --Mdir $(BUILD)/lpi $(COMMON) \
	  ICGx1_ASAP7_75t_R.sv ../../rtl/common/npd_clock_gate.sv ../../rtl/top/npd_lane_link.sv \
	  ../../rtl/top/npd_lpi_ctrl.sv npd_lpi_ctrl_tb.sv
	$(BUILD)/lpi/Vnpd_lpi_ctrl_tb
