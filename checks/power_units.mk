# Power by group and unit from an instance power table, and the same table
# of the idle power check's windows

POWER_UNITS_DIR ?= $(CHECKS_DIR)/power-units
POWER_UNITS_SIGNOFF ?= build/signoff

# Level, table and options; the top counts each lane with its own run and
# each SRAM with the locked limits' assumed power, as sign-off does
POWER_UNITS_LEVEL ?= top
POWER_UNITS_TABLE ?= $(POWER_UNITS_SIGNOFF)/npd_$(POWER_UNITS_LEVEL)/power/instances.tsv
POWER_UNITS_REPORT ?= $(POWER_UNITS_SIGNOFF)/npd_$(POWER_UNITS_LEVEL)/report.json
POWER_UNITS_LANE_REPORT ?= $(POWER_UNITS_SIGNOFF)/npd_lane/report.json
POWER_UNITS_OPTIONS_top := --block npd_lane=$(POWER_UNITS_LANE_REPORT) --limits signoff/npd_top.limits.toml
POWER_UNITS_OPTIONS ?= $(POWER_UNITS_OPTIONS_$(POWER_UNITS_LEVEL)) $(if $(POWER_UNITS_REPORT),--report $(POWER_UNITS_REPORT))
POWER_UNITS_OUT ?= $(POWER_UNITS_DIR)/$(POWER_UNITS_LEVEL).rst

.PHONY: power-units power-units-fails power-instances
power-units:
	python3 checks/power_units.py $(POWER_UNITS_TABLE) --level $(POWER_UNITS_LEVEL) $(POWER_UNITS_OPTIONS) \
		--output $(POWER_UNITS_OUT)

# Bad inputs: the table without its leakage column, the table cut in the
# middle of a line, and the table without its first 10,000 instances, whose
# sums then miss the report's
POWER_UNITS_BAD := $(CHECKS_DIR)/power-units-fails

# $(1) name, $(2) table, $(3) words that the failure must give
define power_units_must_fail
	@if python3 checks/power_units.py $(2) --level $(POWER_UNITS_LEVEL) $(POWER_UNITS_OPTIONS) \
		--output $(POWER_UNITS_BAD)/$(1).rst > $(POWER_UNITS_BAD)/$(1).log 2>&1; then \
		echo "power-units passed on the $(1) table, see $(POWER_UNITS_BAD)/$(1).log"; exit 1; fi
	@grep -q '$(3)' $(POWER_UNITS_BAD)/$(1).log || \
		{ echo "power-units failed on the $(1) table for another reason, see $(POWER_UNITS_BAD)/$(1).log"; exit 1; }
	@grep 'power-units FAIL' $(POWER_UNITS_BAD)/$(1).log | sed 's|^|$(1): |' | tee -a $(POWER_UNITS_BAD)/summary.txt
endef

power-units-fails:
	@mkdir -p $(POWER_UNITS_BAD)
	@test -f $(POWER_UNITS_TABLE) || { echo "power-units-fails: missing $(POWER_UNITS_TABLE)"; exit 1; }
	@echo "power-units on bad inputs, each of which must fail" > $(POWER_UNITS_BAD)/summary.txt
	cut -f1,2,3,4,6 $(POWER_UNITS_TABLE) > $(POWER_UNITS_BAD)/columns.tsv
	head -c $$(( $$(stat -c %s $(POWER_UNITS_TABLE)) / 2 )) $(POWER_UNITS_TABLE) > $(POWER_UNITS_BAD)/cut.tsv
	sed '2,10001d' $(POWER_UNITS_TABLE) > $(POWER_UNITS_BAD)/lines.tsv
	$(call power_units_must_fail,columns,$(POWER_UNITS_BAD)/columns.tsv,no column leakage_w)
	$(call power_units_must_fail,cut,$(POWER_UNITS_BAD)/cut.tsv,line cut short)
	$(call power_units_must_fail,lines,$(POWER_UNITS_BAD)/lines.tsv,figures differ from)
	@echo "power-units-fails PASS: the script failed on all three bad inputs" | tee -a $(POWER_UNITS_BAD)/summary.txt

# Per-instance power of one idle power window, from the check's netlists and
# activity dump, in the columns of sign-off's table
POWER_INSTANCES_IDLE ?= $(CHECKS_DIR)/idle-power
POWER_INSTANCES_DIR ?= $(CHECKS_DIR)/power-instances
POWER_INSTANCES_WINDOW ?= workload

power-instances:
	@mkdir -p $(POWER_INSTANCES_DIR)
	NPD_LANE_NETLIST=$(POWER_INSTANCES_IDLE)/lane.v NPD_TOP_NETLIST=$(POWER_INSTANCES_IDLE)/top.v \
		NPD_LANE_SPEF=$(CHECK_LANE_SPEF) NPD_TOP_SPEF=$(CHECK_TOP_SPEF) \
		NPD_VCD=$(POWER_INSTANCES_IDLE)/$(POWER_INSTANCES_WINDOW).vcd NPD_VCD_SCOPE=npd_power_dump/bench/dut \
		NPD_POWER_RESULT=$(POWER_INSTANCES_DIR)/$(POWER_INSTANCES_WINDOW).power \
		NPD_POWER_INSTANCES=$(POWER_INSTANCES_DIR)/$(POWER_INSTANCES_WINDOW).tsv \
		sta -no_init -exit -threads $(CHECK_THREADS) checks/power_instances.tcl \
		> $(POWER_INSTANCES_DIR)/$(POWER_INSTANCES_WINDOW)_power.log 2>&1
	tail -2 $(POWER_INSTANCES_DIR)/$(POWER_INSTANCES_WINDOW)_power.log
