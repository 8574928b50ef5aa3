# Project checks of the targets that signoff does not measure: SLVT share,
# lane utilisation and idle power, each with a run that must fail

CHECK_LANE_DIR ?= build/npd_lane
CHECK_TOP_DIR ?= build/npd_top
CHECK_LANE_ODB ?= $(CHECK_LANE_DIR)/6_final.odb
CHECK_LANE_PLACED_ODB ?= $(CHECK_LANE_DIR)/3_place.odb
CHECK_LANE_SPEF ?= $(CHECK_LANE_DIR)/6_final.spef
CHECK_TOP_ODB ?= $(CHECK_TOP_DIR)/6_final.odb
CHECK_TOP_SPEF ?= $(CHECK_TOP_DIR)/6_final.spef

CHECKS_DIR ?= build/checks
CHECK_THREADS ?= 3
CHECK_OPENROAD := openroad -no_init -exit -threads $(CHECK_THREADS)

# Limits of the specification
SLVT_LIMIT ?= 32
UTIL_TARGET ?= 58
UTIL_BAND ?= 2
IDLE_LIMIT ?= 15

# Result line
# A check passes only on its own PASS line and a zero exit. With no result
# line at all the check could not run, which is a failure too.
# $(1) check, $(2) log, $(3) command
define run_check
	@mkdir -p $(dir $(2))
	@if ( $(3) ) > $(2) 2>&1; then status=0; else status=1; fi; \
	if ! grep -q '^$(1) \(PASS\|FAIL\)' $(2); then \
		tail -5 $(2); echo "$(1) FAIL: the check could not run, see $(2)"; exit 1; \
	fi; \
	grep '^$(1) \(PASS\|FAIL\)' $(2); \
	grep -q '^$(1) PASS' $(2) && [ $$status -eq 0 ]
endef

# A bad input must make the check fail, and the failure goes into the
# summary beside the log. $(1) check, $(2) log, $(3) command
define expect_fail
	@mkdir -p $(dir $(2))
	@if ( $(3) ) > $(2) 2>&1; then \
		echo "$(1) passed on a bad input, see $(2)"; exit 1; \
	fi; \
	grep '$(1) FAIL' $(2) | tail -1 | sed 's|^|$(notdir $(basename $(2))): |' | tee -a $(dir $(2))summary.txt
endef

# SLVT share

SLVT_DIR ?= $(CHECKS_DIR)/slvt-share

.PHONY: slvt-share slvt-share-fails
slvt-share:
	$(call run_check,slvt-share,$(SLVT_DIR)/run.log,\
		NPD_LANE_ODB=$(CHECK_LANE_ODB) NPD_TOP_ODB=$(CHECK_TOP_ODB) NPD_SLVT_LIMIT=$(SLVT_LIMIT) \
		NPD_CHECK_DIR=$(SLVT_DIR) $(CHECK_OPENROAD) checks/slvt_share.tcl)

# Bad inputs: a lane copy with its cells swapped to SLVT, and a missing database
SLVT_BAD := $(CHECKS_DIR)/slvt-share-fails
slvt-share-fails:
	@mkdir -p $(SLVT_BAD)
	@echo "slvt-share on bad inputs, each of which must fail" > $(SLVT_BAD)/summary.txt
	NPD_ODB=$(CHECK_LANE_ODB) NPD_SWAPPED_ODB=$(SLVT_BAD)/lane_slvt.odb \
		$(CHECK_OPENROAD) checks/slvt_swap.tcl > $(SLVT_BAD)/swap.log 2>&1
	$(call expect_fail,slvt-share,$(SLVT_BAD)/swapped.log,\
		$(MAKE) --no-print-directory slvt-share CHECK_LANE_ODB=$(SLVT_BAD)/lane_slvt.odb SLVT_DIR=$(SLVT_BAD)/swapped)
	$(call expect_fail,slvt-share,$(SLVT_BAD)/missing.log,\
		$(MAKE) --no-print-directory slvt-share CHECK_TOP_ODB=$(SLVT_BAD)/missing.odb SLVT_DIR=$(SLVT_BAD)/missing)
	@echo "slvt-share-fails PASS: the check failed on both bad inputs" | tee -a $(SLVT_BAD)/summary.txt

# Lane utilisation

UTIL_DIR ?= $(CHECKS_DIR)/lane-utilisation

.PHONY: lane-utilisation lane-utilisation-fails
lane-utilisation:
	$(call run_check,lane-utilisation,$(UTIL_DIR)/run.log,\
		NPD_LANE_PLACED_ODB=$(CHECK_LANE_PLACED_ODB) NPD_LANE_FINAL_ODB=$(CHECK_LANE_ODB) \
		NPD_UTIL_TARGET=$(UTIL_TARGET) NPD_UTIL_BAND=$(UTIL_BAND) NPD_CHECK_DIR=$(UTIL_DIR) \
		$(CHECK_OPENROAD) checks/lane_utilisation.tcl)

# Bad inputs: a target that the placed lane misses by more than the band, and
# a missing database
UTIL_BAD := $(CHECKS_DIR)/lane-utilisation-fails
lane-utilisation-fails:
	@mkdir -p $(UTIL_BAD)
	@echo "lane-utilisation on bad inputs, each of which must fail" > $(UTIL_BAD)/summary.txt
	$(call expect_fail,lane-utilisation,$(UTIL_BAD)/target.log,\
		$(MAKE) --no-print-directory lane-utilisation UTIL_TARGET=50 UTIL_DIR=$(UTIL_BAD)/target)
	$(call expect_fail,lane-utilisation,$(UTIL_BAD)/missing.log,\
		$(MAKE) --no-print-directory lane-utilisation CHECK_LANE_PLACED_ODB=$(UTIL_BAD)/missing.odb UTIL_DIR=$(UTIL_BAD)/missing)
	@echo "lane-utilisation-fails PASS: the check failed on both bad inputs" | tee -a $(UTIL_BAD)/summary.txt

# Idle power
# The top bench runs on the gate-level netlists of both levels, so every pin
# takes its activity from simulation. The RTL runs only give the windows.

IDLE := $(CHECKS_DIR)/idle-power

# Sources, include folders and the first clock's period, as the design file
# gives them to the bench, each word tagged with its group
IDLE_DESIGN_JSON ?= designs/npd_top.json
IDLE_DESIGN := $(shell python3 -c 'import json; design = json.load(open("$(IDLE_DESIGN_JSON)")); \
	bench = design["bench"]; \
	print(" ".join([f"rtl:{name}" for name in design["files"]] + [f"bench:{name}" for name in bench["files"]] \
	+ [f"inc:{name}" for name in bench["inc"]] + ["period:" + str(design["clocks"][0]["period_ns"])]))')
idle_group = $(patsubst $(1):%,%,$(filter $(1):%,$(IDLE_DESIGN)))
IDLE_DESIGN_FILES := $(call idle_group,rtl)
IDLE_BENCH_FILES := $(call idle_group,bench)
IDLE_BENCH_INC := $(addprefix -I,$(call idle_group,inc))
IDLE_PERIOD_NS := $(call idle_group,period)

# Warnings stop nothing, as in the bench's own build. Verilator warns of
# several drivers on the top's scan_out bits, which no figure here reads.
IDLE_VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(CHECK_THREADS) $(IDLE_BENCH_INC)

# Databases, by content
# They are never prerequisites, so that no check rebuilds a level. A stamp
# holds a database's hash and changes only with it.
define database_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(IDLE)/stamps/lane: FORCE
	$(call database_stamp,$(CHECK_LANE_ODB) $(CHECK_LANE_SPEF))

$(IDLE)/stamps/top: FORCE
	$(call database_stamp,$(CHECK_TOP_ODB) $(CHECK_TOP_SPEF))

# Cell models and netlists
$(IDLE)/cells.v: checks/power_cells.tcl flow/common/libraries.tcl
	@mkdir -p $(@D)
	NPD_CELLS=$@ yosys -q -c checks/power_cells.tcl 2>&1 | tee $(IDLE)/cells.log

$(IDLE)/lane.v: $(IDLE)/stamps/lane checks/power_netlist.tcl
	NPD_ODB=$(CHECK_LANE_ODB) NPD_NETLIST=$@ $(CHECK_OPENROAD) checks/power_netlist.tcl > $(IDLE)/lane_netlist.log 2>&1
	tail -1 $(IDLE)/lane_netlist.log

$(IDLE)/top.v: $(IDLE)/stamps/top checks/power_netlist.tcl
	NPD_ODB=$(CHECK_TOP_ODB) NPD_NETLIST=$@ $(CHECK_OPENROAD) checks/power_netlist.tcl > $(IDLE)/top_netlist.log 2>&1
	tail -1 $(IDLE)/top_netlist.log

# Windows from the RTL runs
$(IDLE)/rtl/Vnpd_top_tb: $(IDLE)/cells.v $(IDLE_DESIGN_FILES) $(IDLE_BENCH_FILES) $(wildcard tb/*.svh)
	$(IDLE_VERILATOR) --top-module npd_top_tb --Mdir $(@D) $(IDLE)/cells.v $(IDLE_DESIGN_FILES) $(IDLE_BENCH_FILES) \
		> $(IDLE)/rtl_build.log 2>&1

$(IDLE)/windows.txt: $(IDLE)/rtl/Vnpd_top_tb checks/power_windows.tcl
	$< +test=quiet +period_ns=$(IDLE_PERIOD_NS) > $(IDLE)/rtl_quiet.log 2>&1
	$< +test=workload +period_ns=$(IDLE_PERIOD_NS) > $(IDLE)/rtl_workload.log 2>&1
	tclsh checks/power_windows.tcl $(IDLE)/rtl_quiet.log $(IDLE)/rtl_workload.log $@ 0

# Gate-level simulation with the dump harness
# The netlist model builds in about 12 minutes at these levels against 15 at
# the defaults, and simulates as fast. A lane pin that the top leaves open
# means that the two netlists are of different versions, so it stops the build.
IDLE_GATE_OPT := OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1

$(IDLE)/gate/Vnpd_power_dump: $(IDLE)/cells.v $(IDLE)/lane.v $(IDLE)/top.v $(IDLE_BENCH_FILES) $(wildcard tb/*.svh) checks/power_dump.sv
	$(IDLE_VERILATOR) -Wwarn-PINMISSING -Werror-PINMISSING --trace-vcd -MAKEFLAGS '$(IDLE_GATE_OPT)' \
		--top-module npd_power_dump --Mdir $(@D) \
		$(IDLE)/cells.v $(IDLE)/lane.v $(IDLE)/top.v $(IDLE_BENCH_FILES) checks/power_dump.sv > $(IDLE)/gate_build.log 2>&1

# One window of one run: $(1) run, $(2) output folder, $(3) window file
define idle_window
$(2)/$(1).vcd: $(IDLE)/gate/Vnpd_power_dump $(3) checks/vcd_no_reals.awk
	@mkdir -p $(2)
	read -r name from to < <(grep '^$(1) ' $(3)); \
	$(IDLE)/gate/Vnpd_power_dump +test=$(1) +period_ns=$(IDLE_PERIOD_NS) \
		+power_from_ns=$$$$from +power_to_ns=$$$$to +power_file=$(2)/$(1).full.vcd > $(2)/$(1)_gate.log 2>&1
	grep -q '^POWER DUMP DONE' $(2)/$(1)_gate.log
	! grep -E '(ERROR|BENCH FAIL|POWER DUMP FAIL)' $(2)/$(1)_gate.log
	awk -f checks/vcd_no_reals.awk $(2)/$(1).full.vcd > $$@
	rm -f $(2)/$(1).full.vcd

$(2)/$(1).power: $(2)/$(1).vcd $(IDLE)/lane.v $(IDLE)/top.v $(IDLE)/stamps/lane $(IDLE)/stamps/top checks/power.tcl
	NPD_LANE_NETLIST=$(IDLE)/lane.v NPD_TOP_NETLIST=$(IDLE)/top.v NPD_LANE_SPEF=$(CHECK_LANE_SPEF) \
		NPD_TOP_SPEF=$(CHECK_TOP_SPEF) NPD_VCD=$$< NPD_VCD_SCOPE=npd_power_dump/bench/dut NPD_POWER_RESULT=$$@ \
		sta -no_init -exit -threads $(CHECK_THREADS) checks/power.tcl > $(2)/$(1)_power.log 2>&1
	tail -1 $(2)/$(1)_power.log
endef

$(eval $(call idle_window,quiet,$(IDLE),$(IDLE)/windows.txt))
$(eval $(call idle_window,workload,$(IDLE),$(IDLE)/windows.txt))

IDLE_METHOD := gate-level simulation of the netlists of both levels, zero delay, over each window
IDLE_DATABASES := lane $(CHECK_LANE_ODB), top $(CHECK_TOP_ODB)

.PHONY: idle-power idle-power-fails
idle-power: $(IDLE)/quiet.power $(IDLE)/workload.power
	$(call run_check,idle-power,$(IDLE)/run.log,\
		NPD_QUIET_RESULT=$(IDLE)/quiet.power NPD_WORKLOAD_RESULT=$(IDLE)/workload.power \
		NPD_WINDOWS=$(IDLE)/windows.txt NPD_IDLE_LIMIT=$(IDLE_LIMIT) NPD_ACTIVITY_METHOD='$(IDLE_METHOD)' NPD_DATABASES='$(IDLE_DATABASES)' \
		NPD_CHECK_DIR=$(IDLE) tclsh checks/idle_power.tcl)

# Idle power page
# The committed excerpt is written from the check's own summary, whatever its
# verdict. A check that could not run leaves no result line and stops it.
IDLE_DOC ?= doc/idle_power.rst
.PHONY: idle-power-doc
idle-power-doc:
	@test -n "$(DOC_RUN)" -a -n "$(DOC_RUN_COMMIT)" || { echo "idle-power-doc: set DOC_RUN and DOC_RUN_COMMIT"; exit 1; }
	mkdir -p $(IDLE)
	$(MAKE) --no-print-directory idle-power > $(IDLE).log 2>&1 || tail -n 3 $(IDLE).log
	tclsh checks/idle_doc.tcl $(IDLE_DOC) "$(DOC_RUN)" "$(DOC_RUN_COMMIT)" $(IDLE)/summary.txt $(IDLE)/run.log

# Bad inputs: quiet activity from the same run before the ports go quiet, an
# activity dump that can't be read, and a top SPEF that lacks every 100th net
# with no lane pin
IDLE_BAD := $(CHECKS_DIR)/idle-power-fails

$(IDLE_BAD)/top_thinned.spef: $(IDLE)/stamps/top
	@mkdir -p $(@D)
	awk '/^\*D_NET/ {inside = 1; block = ""; nets++} \
		inside {block = block $$0 "\n"; if (/^\*END/) {inside = 0; if (nets % 100 || block ~ /\*D npd_lane/) printf "%s", block; else dropped++}; next} \
		{print} END {print "left out " dropped " of " nets " nets" > "/dev/stderr"}' $(CHECK_TOP_SPEF) > $@

$(IDLE_BAD)/windows.txt: $(IDLE)/windows.txt checks/power_windows.tcl
	@mkdir -p $(@D)
	tclsh checks/power_windows.tcl $(IDLE)/rtl_quiet.log $(IDLE)/rtl_workload.log $@ 5000

$(eval $(call idle_window,quiet,$(IDLE_BAD),$(IDLE_BAD)/windows.txt))

idle-power-fails: $(IDLE_BAD)/quiet.power $(IDLE)/workload.power $(IDLE_BAD)/top_thinned.spef
	@echo "idle-power on bad inputs, each of which must fail" > $(IDLE_BAD)/summary.txt
	$(call expect_fail,idle-power,$(IDLE_BAD)/window.log,\
		NPD_QUIET_RESULT=$(IDLE_BAD)/quiet.power NPD_WORKLOAD_RESULT=$(IDLE)/workload.power \
		NPD_WINDOWS=$(IDLE_BAD)/windows.txt NPD_IDLE_LIMIT=$(IDLE_LIMIT) NPD_ACTIVITY_METHOD='$(IDLE_METHOD)' NPD_DATABASES='$(IDLE_DATABASES)' \
		NPD_CHECK_DIR=$(IDLE_BAD)/window tclsh checks/idle_power.tcl)
	@: > $(IDLE_BAD)/empty.vcd
	@rm -f $(IDLE_BAD)/empty.power
	$(call expect_fail,idle-power,$(IDLE_BAD)/unread.log,\
		NPD_LANE_NETLIST=$(IDLE)/lane.v NPD_TOP_NETLIST=$(IDLE)/top.v NPD_LANE_SPEF=$(CHECK_LANE_SPEF) \
		NPD_TOP_SPEF=$(CHECK_TOP_SPEF) NPD_VCD=$(IDLE_BAD)/empty.vcd NPD_VCD_SCOPE=npd_power_dump/bench/dut \
		NPD_POWER_RESULT=$(IDLE_BAD)/empty.power sta -no_init -exit -threads $(CHECK_THREADS) checks/power.tcl; \
		NPD_QUIET_RESULT=$(IDLE_BAD)/empty.power NPD_WORKLOAD_RESULT=$(IDLE)/workload.power \
		NPD_WINDOWS=$(IDLE)/windows.txt NPD_IDLE_LIMIT=$(IDLE_LIMIT) NPD_ACTIVITY_METHOD='$(IDLE_METHOD)' NPD_DATABASES='$(IDLE_DATABASES)' \
		NPD_CHECK_DIR=$(IDLE_BAD)/unread tclsh checks/idle_power.tcl)
	@rm -f $(IDLE_BAD)/thinned.power
	$(call expect_fail,idle-power,$(IDLE_BAD)/thinned.log,\
		NPD_LANE_NETLIST=$(IDLE)/lane.v NPD_TOP_NETLIST=$(IDLE)/top.v NPD_LANE_SPEF=$(CHECK_LANE_SPEF) \
		NPD_TOP_SPEF=$(IDLE_BAD)/top_thinned.spef NPD_VCD=$(IDLE)/workload.vcd NPD_VCD_SCOPE=npd_power_dump/bench/dut \
		NPD_POWER_RESULT=$(IDLE_BAD)/thinned.power sta -no_init -exit -threads $(CHECK_THREADS) checks/power.tcl; \
		NPD_QUIET_RESULT=$(IDLE)/quiet.power NPD_WORKLOAD_RESULT=$(IDLE_BAD)/thinned.power \
		NPD_WINDOWS=$(IDLE)/windows.txt NPD_IDLE_LIMIT=$(IDLE_LIMIT) NPD_ACTIVITY_METHOD='$(IDLE_METHOD)' NPD_DATABASES='$(IDLE_DATABASES)' \
		NPD_CHECK_DIR=$(IDLE_BAD)/thinned tclsh checks/idle_power.tcl)
	@grep -q 'drivers with loads have no parasitics' $(IDLE_BAD)/thinned.log || \
		{ echo "idle-power failed on the thinned SPEF for another reason than its missing nets, see $(IDLE_BAD)/thinned.log"; exit 1; }
	@grep -o '[0-9]* drivers with loads have no parasitics' $(IDLE_BAD)/thinned.log | sed 's|^|thinned: power.tcl: |' | tee -a $(IDLE_BAD)/summary.txt
	@echo "idle-power-fails PASS: the check failed on all three bad inputs" | tee -a $(IDLE_BAD)/summary.txt
