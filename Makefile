# NPD build: synthesis of both levels, the lane's physical stages and views

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place-lane

export FLOW_HOME ?= /opt/orfs/flow

# Every OpenROAD and ORFS run takes four threads, so runs repeat exactly.
THREADS := 4
OPENROAD := openroad -no_init -exit -threads $(THREADS)
TIMED := env time -f 'Elapsed %e s, peak memory %M KB'

LANE := build/npd_lane
TOP_SYNTH := build/npd_top/synth

LANE_RTL := $(sort $(wildcard rtl/lane/*.sv)) rtl/common/npd_lane_clock_gate.sv
TOP_RTL := $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv)) $(LANE_RTL)
LANE_SCRIPTS := flow/npd_lane/settings.tcl flow/common/libraries.tcl flow/common/checks.tcl

# Cells kept out of synthesis
# The platform assigns DONT_USE_CELLS outright, so the list is given on make's
# command line. DFFHQx4 has no scan twin. SLVT is left to timing repair.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_SL

# ORFS run for one level: $(1) level, $(2) build folder
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/$(2) RESULTS_DIR=$(CURDIR)/$(2) LOG_DIR=$(CURDIR)/$(2)/logs \
	REPORTS_DIR=$(CURDIR)/$(2)/reports OBJECTS_DIR=$(CURDIR)/$(2)/objects \
	NUM_CORES=$(THREADS) DONT_USE_CELLS='$(SYNTH_DONT_USE)'

# Content stamps
# A stamp lists the hashes of a stage's inputs and the settings given here,
# and it is rewritten only when one of them changes. Stages depend on stamps,
# so they rerun on a change of content, never on a timestamp alone.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@echo '$(1)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# Lane synthesis
# The cell count is read by awk alone: grep -m1 at the end of a pipe stops
# early, and under pipefail sed's broken pipe then failed the stage.
$(LANE)/stamps/synth: FORCE $(LANE_RTL) flow/npd_lane/config.mk constraints/npd_lane_func.sdc
	$(call stamp,$(SYNTH_DONT_USE) $(THREADS))

$(LANE)/synth/1_synth.odb: $(LANE)/stamps/synth
	@mkdir -p $(LANE)/logs $(LANE)/synth
	$(call orfs,npd_lane,$(LANE)/synth) clean_synth > /dev/null
	$(TIMED) $(call orfs,npd_lane,$(LANE)/synth) synth 2>&1 | tee $(LANE)/logs/1_synth.log
	awk '/design hierarchy/ { found = 1 } found && /cells$$/ { print; exit }' $(LANE)/synth/reports/synth_stat.txt
	grep -A1 "Chip area for top module" $(LANE)/synth/reports/synth_stat.txt

# Lane stages: $(1) script, $(2) result, $(3) inputs
define lane_stage
$(LANE)/stamps/$(1): FORCE $(3) flow/npd_lane/$(1).tcl $(LANE_SCRIPTS) constraints/npd_lane_func.sdc
	$$(call stamp,$(THREADS))

$(2): $(LANE)/stamps/$(1)
	@mkdir -p $(LANE)/logs
	$(TIMED) $(OPENROAD) flow/npd_lane/$(1).tcl 2>&1 | tee $(LANE)/logs/$(1).log
endef

$(eval $(call lane_stage,floorplan,$(LANE)/2_floorplan.odb,$(LANE)/synth/1_synth.odb))
$(eval $(call lane_stage,pdn,$(LANE)/2_pdn.odb,$(LANE)/2_floorplan.odb))
$(eval $(call lane_stage,scan_swap,$(LANE)/2_scan.odb,$(LANE)/2_pdn.odb))
$(eval $(call lane_stage,global_place,$(LANE)/3_gpl.odb,$(LANE)/2_scan.odb flow/common/spares.tcl))
$(eval $(call lane_stage,scan_stitch,$(LANE)/3_stitch.odb,$(LANE)/3_gpl.odb))
$(eval $(call lane_stage,place,$(LANE)/3_place.odb,$(LANE)/3_stitch.odb))

# Lane views, one corner per session
LANE_VIEWS := $(LANE)/views/npd_lane.lef $(addprefix $(LANE)/views/npd_lane_,slow.lib typ.lib fast.lib)

$(LANE)/stamps/abstract: FORCE $(LANE)/6_final.odb $(LANE)/6_final.spef flow/npd_lane/abstract.tcl $(LANE_SCRIPTS) constraints/npd_lane_func.sdc
	$(call stamp,$(THREADS))

$(LANE_VIEWS) &: $(LANE)/stamps/abstract
	@mkdir -p $(LANE)/logs
	for corner in slow typical fast; do \
		NPD_CORNER=$$corner $(TIMED) $(OPENROAD) flow/npd_lane/abstract.tcl 2>&1 | tee $(LANE)/logs/abstract_$$corner.log; \
	done

# Lane flop arrivals after its clock pin, at SS, for the top's tree
$(LANE)/stamps/clock_arrivals: FORCE $(LANE)/6_final.odb $(LANE)/6_final.spef flow/npd_lane/clock_arrivals.tcl $(LANE_SCRIPTS) constraints/npd_lane_func.sdc
	$(call stamp,$(THREADS))

$(LANE)/views/npd_lane_clock_slow.txt: $(LANE)/stamps/clock_arrivals
	@mkdir -p $(LANE)/logs
	$(TIMED) $(OPENROAD) flow/npd_lane/clock_arrivals.tcl 2>&1 | tee $(LANE)/logs/clock_arrivals.log
	test -s $@

# Top synthesis
# The lane is a black box here. Its views are needed only once the netlist is
# loaded into a database.
$(TOP_SYNTH)/stamps/synth: FORCE $(TOP_RTL) flow/npd_top/config.mk flow/common/drop_block_parameters.tcl flow/npd_top/synth_canonicalize.tcl constraints/npd_top_func.sdc
	$(call stamp,$(SYNTH_DONT_USE) $(THREADS))

$(TOP_SYNTH)/1_2_yosys.v: $(TOP_SYNTH)/stamps/synth
	@mkdir -p $(TOP_SYNTH)/logs
	$(call orfs,npd_top,$(TOP_SYNTH)) clean_synth > /dev/null
	$(TIMED) $(call orfs,npd_top,$(TOP_SYNTH)) $(CURDIR)/$@ 2>&1 | tee $(TOP_SYNTH)/logs/1_2_yosys_make.log
	awk '/design hierarchy/ { found = 1 } found && /cells$$/ { print; exit }' $(TOP_SYNTH)/reports/synth_stat.txt
	grep -A1 "Chip area for top module" $(TOP_SYNTH)/reports/synth_stat.txt

$(TOP_SYNTH)/stamps/odb: FORCE $(TOP_SYNTH)/1_2_yosys.v $(LANE)/views/npd_lane.lef
	$(call stamp,$(THREADS))

$(TOP_SYNTH)/1_synth.odb: $(TOP_SYNTH)/stamps/odb
	$(TIMED) $(call orfs,npd_top,$(TOP_SYNTH)) do-1_synth 2>&1 | tee $(TOP_SYNTH)/logs/1_synth_make.log

# Stage targets
.PHONY: synth-lane floorplan-lane pdn-lane scan-lane gpl-lane stitch-lane place-lane abstract-lane
synth-lane: $(LANE)/synth/1_synth.odb
floorplan-lane: $(LANE)/2_floorplan.odb
pdn-lane: $(LANE)/2_pdn.odb
scan-lane: $(LANE)/2_scan.odb
gpl-lane: $(LANE)/3_gpl.odb
stitch-lane: $(LANE)/3_stitch.odb
place-lane: $(LANE)/3_place.odb
abstract-lane: $(LANE_VIEWS)

.PHONY: synth-top synth-top-odb
synth-top: $(TOP_SYNTH)/1_2_yosys.v
synth-top-odb: $(TOP_SYNTH)/1_synth.odb

# CI flow
# The lane runs through global placement and stitching. The stages stop on a
# constraint that matches nothing (floorplan), an unconnected supply (pdn,
# scan_swap, global_place), an illegal macro (floorplan, global_place) and an
# unconstrained endpoint (scan_stitch, once every SI pin is driven).
.PHONY: flow-ci
flow-ci: $(LANE)/3_stitch.odb check-floorplan-lane

# Floorplan and scan targets
.PHONY: check-floorplan-lane check-floorplan-top check-floorplan-fails
check-floorplan-lane: $(LANE)/3_stitch.odb
	CHECK_LEVEL=lane CHECK_ODB=$< CHECK_SETTINGS=flow/npd_lane/settings.tcl \
		$(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(LANE)/logs/check_floorplan.log

check-floorplan-top: build/npd_top/3_place.odb
	CHECK_LEVEL=top CHECK_ODB=$< CHECK_SETTINGS=flow/npd_top/settings.tcl \
		$(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(TOP_SYNTH)/logs/check_floorplan_top.log

# The same check on the final databases, for sign-off. The top's reads the
# lane's Liberty view for its macros.
.PHONY: check-floorplan-lane-final check-floorplan-top-final
check-floorplan-lane-final: $(LANE)/6_final.odb
	CHECK_LEVEL=lane CHECK_ODB=$< CHECK_SETTINGS=flow/npd_lane/settings.tcl \
		$(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(LANE)/logs/check_floorplan_final.log

check-floorplan-top-final: build/npd_top/6_final.odb $(LANE)/views/npd_lane_slow.lib
	CHECK_LEVEL=top CHECK_ODB=$< CHECK_SETTINGS=flow/npd_top/settings.tcl \
		$(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee build/npd_top/logs/check_floorplan_final.log

# The check must fail on the kept bad settings, on a copy of the lane with
# a pin moved to the wrong edge and on one without its first spare group.
BAD := $(LANE)/check_floorplan
check-floorplan-fails: $(LANE)/3_stitch.odb
	@mkdir -p $(BAD)
	if CHECK_LEVEL=lane CHECK_ODB=$< CHECK_SETTINGS=tests/cases/check_floorplan_bad_settings.tcl \
		$(OPENROAD) flow/check_floorplan.tcl > $(BAD)/bad_settings.log 2>&1; then \
		echo "check_floorplan accepted the bad settings"; exit 1; fi
	grep "^FAIL" $(BAD)/bad_settings.log
	$(OPENROAD) tests/cases/check_floorplan_move_pin.tcl > $(BAD)/move_pin.log 2>&1
	if CHECK_LEVEL=lane CHECK_ODB=$(BAD)/moved_pin.odb CHECK_SETTINGS=flow/npd_lane/settings.tcl \
		$(OPENROAD) flow/check_floorplan.tcl > $(BAD)/moved_pin.log 2>&1; then \
		echo "check_floorplan accepted the moved pin"; exit 1; fi
	grep "^FAIL" $(BAD)/moved_pin.log
	$(OPENROAD) tests/cases/check_floorplan_drop_group.tcl > $(BAD)/drop_group.log 2>&1
	if CHECK_LEVEL=lane CHECK_ODB=$(BAD)/dropped_group.odb CHECK_SETTINGS=flow/npd_lane/settings.tcl \
		$(OPENROAD) flow/check_floorplan.tcl > $(BAD)/dropped_group.log 2>&1; then \
		echo "check_floorplan accepted the lane without a spare group"; exit 1; fi
	grep "^FAIL" $(BAD)/dropped_group.log
	@echo "check_floorplan failed on all three bad inputs, as it must"

# Each stage gate must stop on its kept bad input.
.PHONY: stage-gates-fail bad-inputs
stage-gates-fail: $(LANE)/3_stitch.odb
	@mkdir -p $(LANE)/logs
	$(OPENROAD) flow/common/checks_bad_inputs.tcl 2>&1 | tee $(LANE)/logs/checks_bad_inputs.log

bad-inputs: check-floorplan-fails stage-gates-fail

# The picture needs the GUI, drawn off screen.
$(LANE)/npd_lane_placed.png: $(LANE)/3_place.odb flow/npd_lane/image.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit -threads $(THREADS) \
		flow/npd_lane/image.tcl 2>&1 | tee $(LANE)/logs/image.log
	test -s $@

.PHONY: image-lane
image-lane: $(LANE)/npd_lane_placed.png

-include flow/npd_lane/route.mk
-include flow/npd_top/top.mk
-include flow/npd_top/route.mk
-include flow/handoff/handoff.mk
-include flow/handoff/plain_sdc.mk
-include $(sort $(wildcard checks/*.mk))
-include tests/proofs/lane_proofs.mk
-include tests/proofs/proofs.mk

# CI: the test command of the README
.PHONY: ci
ci:
	bash tests/run_ci.sh

# Sign-off: both levels to GDS, `signoff` on each, and the own checks
.PHONY: signoff
signoff:
	bash tests/run_signoff.sh

