# Flat timing of the top with every lane copy as its routed netlist, and the clock report

FLAT_TOP_NETLIST ?= build/npd_top/6_final.v
FLAT_TOP_SPEF ?= build/npd_top/6_final.spef
FLAT_LANE_NETLIST ?= build/npd_lane/6_final.v
FLAT_LANE_SPEF ?= build/npd_lane/6_final.spef
FLAT_LANE_VIEWS ?= build/npd_lane/views
FLAT_SDC_DIR ?= constraints
# The top's SDC in each mode, a file in FLAT_SDC_DIR, npd_top_<mode>.sdc when empty
FLAT_TOP_SDC_FUNC ?=
FLAT_TOP_SDC_SHIFT ?=
# 1 times a top without a clock tree with ideal clocks
FLAT_IDEAL_CLOCKS ?= 0
FLAT_THREADS ?= 2
FLAT_JOBS ?= 2
FLAT_TIMEOUT ?= 3600
FLAT_OUT ?= build/checks/flat_timing
CLOCK_OUT ?= build/checks/clock_report

# Limits of the block specification, clock plan, in ps
CLOCK_LANE_SPREAD_LIMIT ?= 30
CLOCK_INSERTION_LIMITS ?= clk_a 600 clk_b 600 clk_adp 350 hclk 350
CLOCK_SKEW_LIMITS ?= clk_a 100 clk_b 100 clk_adp 80 hclk 80
# Trunk taps are the tree's buffers named <domain>_tap_N or
# <domain>_ungated_tap_N by the clock tree stage. hclk has no trunk.
CLOCK_TAP_PATTERN ?= _tap_[0-9]+(_column_[0-9]+)?$$
CLOCK_TRUNK_DOMAINS ?= clk_a clk_b clk_adp
# Worst slew over each tree's pins, in ps, by mode and corner: release
# 1.2's figures, from the clock report on the final top of its release run
# top-r12-release-1. No tree may get worse.
CLOCK_TREE_SLEW_LIMITS ?= \
	func {SS {clk_a 82.6 clk_b 83.6 clk_adp 90.8 hclk 103.7} TT {clk_a 76.9 clk_b 63.6 clk_adp 87.7 hclk 71.2}} \
	shift {SS {clk_a 82.6 clk_b 83.6 clk_adp 90.8 hclk 103.7} TT {clk_a 76.9 clk_b 63.6 clk_adp 87.7 hclk 71.2}}
# Clock pins of the top at TT, in ps (release 1.3's plan)
CLOCK_PIN_SLEW_LIMIT ?= 55

FLAT_STA := timeout $(FLAT_TIMEOUT) sta -no_init -no_splash -exit -threads $(FLAT_THREADS)

# Sessions run FLAT_JOBS at a time, each "LEVEL MODE CORNER" line one
# session writing into FOLDER/LEVEL_MODE_CORNER. $(1) folder, $(2) script.
define flat_sessions
	xargs -P $(FLAT_JOBS) -L 1 sh -c 'mkdir -p $(1)/$$0_$$1_$$2 && \
		NPD_LEVEL=$$0 NPD_MODE=$$1 NPD_CORNER=$$2 NPD_OUT=$(1)/$$0_$$1_$$2 \
		NPD_LANE_LIB=$(FLAT_LANE_VIEWS)/npd_lane_$$2.lib \
		$(FLAT_STA) $(2) > $(1)/$$0_$$1_$$2/session.log 2>&1; \
		echo "$$0 $$1 $$2: exit $$?, $$(tail -1 $(1)/$$0_$$1_$$2/session.log)"'
endef

FLAT_TARGETS := flat-timing flat-timing-one flat-timing-fails clock-report clock-report-fails clock-report-doc
$(FLAT_TARGETS): export NPD_TOP_NETLIST = $(FLAT_TOP_NETLIST)
$(FLAT_TARGETS): export NPD_TOP_SPEF = $(FLAT_TOP_SPEF)
$(FLAT_TARGETS): export NPD_LANE_NETLIST = $(FLAT_LANE_NETLIST)
$(FLAT_TARGETS): export NPD_LANE_SPEF = $(FLAT_LANE_SPEF)
$(FLAT_TARGETS): export NPD_SDC_DIR = $(FLAT_SDC_DIR)
$(FLAT_TARGETS): export NPD_TOP_SDC_FUNC = $(FLAT_TOP_SDC_FUNC)
$(FLAT_TARGETS): export NPD_TOP_SDC_SHIFT = $(FLAT_TOP_SDC_SHIFT)
$(FLAT_TARGETS): export NPD_IDEAL_CLOCKS = $(FLAT_IDEAL_CLOCKS)
$(FLAT_TARGETS): export NPD_LANE_SPREAD_LIMIT = $(CLOCK_LANE_SPREAD_LIMIT)
$(FLAT_TARGETS): export NPD_INSERTION_LIMITS = $(CLOCK_INSERTION_LIMITS)
$(FLAT_TARGETS): export NPD_SKEW_LIMITS = $(CLOCK_SKEW_LIMITS)
$(FLAT_TARGETS): export NPD_TAP_PATTERN = $(CLOCK_TAP_PATTERN)
$(FLAT_TARGETS): export NPD_TRUNK_DOMAINS = $(CLOCK_TRUNK_DOMAINS)
$(FLAT_TARGETS): export NPD_TREE_SLEW_LIMITS = $(CLOCK_TREE_SLEW_LIMITS)
$(FLAT_TARGETS): export NPD_PIN_SLEW_LIMIT = $(CLOCK_PIN_SLEW_LIMIT)

# Flat timing
# Both modes at SS and FF. The top with the lanes' Liberty views and the lane
# alone are timed beside it for comparison, and only the flat sessions are
# judged on slack.
.PHONY: flat-timing
flat-timing:
	rm -rf $(FLAT_OUT)
	mkdir -p $(FLAT_OUT)
	for mode in func shift; do for corner in slow fast; do for level in flat top lane; do \
		echo $$level $$mode $$corner; done; done; done | $(call flat_sessions,$(FLAT_OUT),checks/flat_timing.tcl)
	tclsh checks/timing_table.tcl $(FLAT_OUT)/summary "Flat timing, slack in ps" \
		$(foreach mode,func shift,$(foreach corner,slow fast,$(foreach level,flat top lane,$(FLAT_OUT)/$(level)_$(mode)_$(corner))))

# Clock report
# Both modes on the flat top, one session a mode and corner. TT is there
# for the slew rows.
CLOCK_SESSIONS := $(foreach mode,func shift,$(foreach corner,slow typical fast,$(CLOCK_OUT)/flat_$(mode)_$(corner)))

.PHONY: clock-report
clock-report:
	rm -rf $(CLOCK_OUT)
	mkdir -p $(CLOCK_OUT)
	for mode in func shift; do for corner in slow typical fast; do echo flat $$mode $$corner; done; done | \
		$(call flat_sessions,$(CLOCK_OUT),checks/clock_report.tcl)
	tclsh checks/timing_table.tcl $(CLOCK_OUT)/summary "Clock report of the flat top, func and shift" $(CLOCK_SESSIONS)

# Clock report document
# The committed page is written from the sessions of a fresh clock-report,
# whose verdict on the limits is shown in the page rather than stopping it.
# A session that could not run stops it. DOC_RUN names the run that built
# the databases and DOC_RUN_COMMIT its commit.
CLOCK_DOC ?= doc/clock_report.rst
.PHONY: clock-report-doc
clock-report-doc:
	@test -n "$(DOC_RUN)" -a -n "$(DOC_RUN_COMMIT)" || { echo "clock-report-doc: set DOC_RUN and DOC_RUN_COMMIT"; exit 1; }
	mkdir -p $(dir $(CLOCK_OUT))
	$(MAKE) --no-print-directory clock-report > $(CLOCK_OUT).log 2>&1 || tail -n 3 $(CLOCK_OUT).log
	tclsh checks/clock_doc.tcl $(CLOCK_DOC) "$(DOC_RUN)" "$(DOC_RUN_COMMIT)" $(CLOCK_OUT)/summary.txt $(CLOCK_SESSIONS)

# Bad inputs
# Each must make its check fail for the planted reason: clock periods cut to
# 200 ps, which takes setup and the gate enables below zero, a lane SPEF that
# lacks one net, a top SPEF that is not there, a lane pin spread limit
# below any real spread, and a tree slew limit of 1 ps on clk_adp at SS.
FLAT_BAD := build/checks/flat_timing_fails
CLOCK_BAD := build/checks/clock_report_fails

# The bad copies are made in the recipes, with no rule on the build's files,
# so that a check never starts a flow stage.
define bad_copies
	mkdir -p $(FLAT_BAD)/constraints
	sed -E 's/-period [0-9]+/-period 200/' constraints/npd_top_func.sdc > $(FLAT_BAD)/constraints/npd_top_func.sdc
	cp constraints/npd_top_shift.sdc $(FLAT_BAD)/constraints/
	test $$(grep -c -- '-period 200' $(FLAT_BAD)/constraints/npd_top_func.sdc) -eq $$(grep -c -- '-period' constraints/npd_top_func.sdc)
	test -f $(FLAT_LANE_SPEF)
	awk '/^\*D_NET/ && !dropped { skip = 1; dropped = 1 } !skip { print } skip && /^\*END/ { skip = 0 }' \
		$(FLAT_LANE_SPEF) > $(FLAT_BAD)/lane_one_net_less.spef
	test $$(grep -c '^\*D_NET' $(FLAT_BAD)/lane_one_net_less.spef) -eq $$(( $$(grep -c '^\*D_NET' $(FLAT_LANE_SPEF)) - 1 ))
endef

# $(1) target, $(2) bad input, $(3) make variables, $(4) log folder, $(5) the
# failure expected. grep stops at the third match by itself: piped into head
# under pipefail, it could take SIGPIPE when more lines matched, and the
# recipe then failed a check that had failed for the planted reason.
define must_fail
	if $(MAKE) --no-print-directory $(1) $(3) > $(4)/$(2).log 2>&1; then \
		echo "$(1) passed on $(2)"; exit 1; fi
	grep -m 3 -E '^FAIL: .*$(5)' $(4)/$(2).log || \
		{ echo "$(1) failed on $(2), but not for the reason planted"; exit 1; }
endef

.PHONY: flat-timing-fails clock-report-fails
flat-timing-fails:
	$(bad_copies)
	$(call must_fail,flat-timing-one,short_period,FLAT_SDC_DIR=$(FLAT_BAD)/constraints FLAT_OUT=$(FLAT_BAD)/short_period,$(FLAT_BAD),setup WNS .*below the limit)
	$(call must_fail,flat-timing-one,lane_net_missing,FLAT_LANE_SPEF=$(FLAT_BAD)/lane_one_net_less.spef FLAT_OUT=$(FLAT_BAD)/lane_net_missing,$(FLAT_BAD),drivers have no parasitics)
	$(call must_fail,flat-timing-one,top_spef_missing,FLAT_TOP_SPEF=$(FLAT_BAD)/none.spef FLAT_OUT=$(FLAT_BAD)/top_spef_missing,$(FLAT_BAD),missing SPEF)
	@echo "flat timing failed on every bad input, as it must"

clock-report-fails:
	$(bad_copies)
	mkdir -p $(CLOCK_BAD)
	$(call must_fail,clock-report,spread_limit,CLOCK_LANE_SPREAD_LIMIT=-1 CLOCK_OUT=$(CLOCK_BAD)/spread_limit,$(CLOCK_BAD),spread of .*above the limit of -1)
	$(call must_fail,clock-report,short_period,FLAT_SDC_DIR=$(FLAT_BAD)/constraints CLOCK_OUT=$(CLOCK_BAD)/short_period,$(CLOCK_BAD),enable setup slack.*below the limit)
	$(call must_fail,clock-report,tree_slew_limit,CLOCK_TREE_SLEW_LIMITS='func {SS {clk_adp 1}}' CLOCK_OUT=$(CLOCK_BAD)/tree_slew_limit,$(CLOCK_BAD),clk_adp tree slew .*above the limit of 1$$)
	@echo "the clock report failed on every bad input, as it must"

# One flat session, func at SS, for the bad inputs
.PHONY: flat-timing-one
flat-timing-one:
	rm -rf $(FLAT_OUT)
	mkdir -p $(FLAT_OUT)
	echo flat func slow | $(call flat_sessions,$(FLAT_OUT),checks/flat_timing.tcl)
	tclsh checks/timing_table.tcl $(FLAT_OUT)/summary "Flat timing, slack in ps" $(FLAT_OUT)/flat_func_slow

# Clock stages
# The latest and earliest sink of one clock, stage by stage, on the routed
# top at SS. It is a reading aid for the clock plan, not a check.
STAGES_CLOCK ?= clk_adp
STAGES_TOP_DIR ?= build/npd_top
STAGES_OUT ?= build/checks/clock_stages
.PHONY: clock-stages
clock-stages:
	mkdir -p $(STAGES_OUT)
	env NPD_TOP_DIR=$(abspath $(STAGES_TOP_DIR)) NPD_CLOCK=$(STAGES_CLOCK) NPD_OUT=$(abspath $(STAGES_OUT))/$(STAGES_CLOCK).txt \
		NPD_TOP_SDC=$(CURDIR)/constraints/npd_top_func.sdc NPD_LANE_LIB=$(CURDIR)/$(LANE)/views/npd_lane_slow.lib \
		NPD_SRAM_LIB=$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib \
		openroad -no_init -exit -threads 4 checks/clock_stages.tcl > $(STAGES_OUT)/$(STAGES_CLOCK).log 2>&1
	cat $(STAGES_OUT)/$(STAGES_CLOCK).txt

# Clock report before detailed routing
# The top's netlist and SPEF are written from a globally routed stage
# database with the router's estimates (checks/stage_views.tcl) and read in
# place of the routed top's, so every figure is an estimate.
CLOCK_STAGE_ODB ?= build/npd_top/5_1_grt.odb
CLOCK_STAGE_VIEWS ?= build/checks/stage_views/$(basename $(notdir $(CLOCK_STAGE_ODB)))
CLOCK_STAGE_OUT ?= build/checks/clock_report_$(basename $(notdir $(CLOCK_STAGE_ODB)))
.PHONY: clock-report-stage
clock-report-stage:
	@mkdir -p $(dir $(CLOCK_STAGE_VIEWS))
	env $(TOP_ENV) NPD_ODB=$(CLOCK_STAGE_ODB) NPD_OUT=$(CLOCK_STAGE_VIEWS) \
		openroad -no_init -exit -threads 4 checks/stage_views.tcl > $(CLOCK_STAGE_VIEWS).log 2>&1
	$(MAKE) --no-print-directory clock-report FLAT_TOP_NETLIST=$(CLOCK_STAGE_VIEWS).v \
		FLAT_TOP_SPEF=$(CLOCK_STAGE_VIEWS).spef CLOCK_OUT=$(CLOCK_STAGE_OUT)
