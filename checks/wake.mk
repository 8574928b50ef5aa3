# Own checks of release 1.0 on the wake ECO's layout (release 1.1)

# Each target runs a released check through make with the ECO's files, so
# the released targets keep their defaults. Results go below WAKE_CHECKS.
WAKE_CHECK_DIR ?= build/npd_top_wake
WAKE_CHECK_LANE_DIR ?= build/npd_lane
WAKE_CHECKS ?= build/checks/wake
WAKE_FUNC_SDC ?= constraints/npd_top_wake_func.sdc
WAKE_DESIGN ?= designs/npd_top_wake.json
# Release 1.0's top, whose database has no marker pins
WAKE_RELEASED_TOP_DIR ?= build/npd_top

WAKE_NETLIST := $(WAKE_CHECK_DIR)/6_final.v
WAKE_LANE_NETLIST := $(WAKE_CHECK_LANE_DIR)/6_final.v
WAKE_MAKE := $(MAKE) --no-print-directory

# Scan shift
# The bad input moves the SI pin of a marker flop onto the scan input of the
# flop before it on its chain, which then forks.
WAKE_SCAN_FLOP ?= u_lpi/wake_line_a[1]$$_SDFFE_PP0P_
WAKE_SCAN_BAD := $(WAKE_CHECKS)/scan_shift_wake_fails

.PHONY: scan-shift-wake scan-shift-wake-fails
scan-shift-wake:
	$(WAKE_MAKE) scan-shift-top SCAN_TOP_NETLIST=$(WAKE_NETLIST) SCAN_LANE_NETLIST=$(WAKE_LANE_NETLIST) \
		CHECKS=$(WAKE_CHECKS)

scan-shift-wake-fails:
	$(WAKE_MAKE) scan-shift-fails SCAN_LANE_NETLIST=$(WAKE_LANE_NETLIST) CHECKS=$(WAKE_CHECKS)
	@mkdir -p $(WAKE_SCAN_BAD)
	python3 checks/scan_shift.py break --level top --netlist $(WAKE_NETLIST) --lane-netlist $(WAKE_LANE_NETLIST) \
		--flop '$(WAKE_SCAN_FLOP)' --out $(WAKE_SCAN_BAD)/broken_chain.v > $(WAKE_SCAN_BAD)/break.log
	if $(SCAN_SHIFT) --level top --simulator $(SCAN_TOP_SIMULATOR) --netlist $(WAKE_SCAN_BAD)/broken_chain.v \
		--lane-netlist $(WAKE_LANE_NETLIST) --work $(WAKE_SCAN_BAD)/broken_chain > /dev/null; then \
		echo "scan-shift-wake-fails: FAIL, the check passed a broken marker chain"; exit 1; fi
	grep -qE "MISMATCH|trace fault" $(WAKE_SCAN_BAD)/broken_chain/summary.txt
	{ cat $(WAKE_SCAN_BAD)/break.log; grep -E "trace fault|MISMATCH|in all" $(WAKE_SCAN_BAD)/broken_chain/summary.txt; } \
		> $(WAKE_SCAN_BAD)/summary.txt
	@echo "scan-shift-wake-fails: PASS, the check failed on the released bad inputs and on a broken marker chain"

# Four-state
# The ECO's top takes the setting with the markers as checked outputs. The
# released setting must refuse its netlist, and a marker flop without its
# reset must leave the marker unknown.
WAKE_FOUR_STATE_BAD := $(WAKE_CHECKS)/four_state_wake_fails

.PHONY: four-state-wake four-state-wake-fails
four-state-wake:
	$(FOUR_STATE) --level top-wake --netlist $(WAKE_NETLIST) --lane-netlist $(WAKE_LANE_NETLIST) \
		--work $(WAKE_CHECKS)/four_state_top_wake

four-state-wake-fails:
	$(WAKE_MAKE) four-state-fails FOUR_STATE_LANE_NETLIST=$(WAKE_LANE_NETLIST) CHECKS=$(WAKE_CHECKS)
	@mkdir -p $(WAKE_FOUR_STATE_BAD)
	if $(FOUR_STATE) --level top --netlist $(WAKE_NETLIST) --lane-netlist $(WAKE_LANE_NETLIST) \
		--work $(WAKE_FOUR_STATE_BAD)/released_setting > /dev/null; then \
		echo "four-state-wake-fails: FAIL, the released setting passed the markers unchecked"; exit 1; fi
	grep -q "outputs neither checked nor left out: dec_a_wake, dec_b_wake" $(WAKE_FOUR_STATE_BAD)/released_setting/summary.txt
	python3 checks/four_state.py remove-reset --level top-wake --netlist $(WAKE_NETLIST) \
		--lane-netlist $(WAKE_LANE_NETLIST) --output dec_a_wake --out $(WAKE_FOUR_STATE_BAD)/no_reset.v \
		> $(WAKE_FOUR_STATE_BAD)/remove_reset.log
	if $(FOUR_STATE) --level top-wake --netlist $(WAKE_FOUR_STATE_BAD)/no_reset.v --lane-netlist $(WAKE_LANE_NETLIST) \
		--work $(WAKE_FOUR_STATE_BAD)/no_reset > /dev/null; then \
		echo "four-state-wake-fails: FAIL, the check passed a marker flop with no reset"; exit 1; fi
	grep -q "^  dec_a_wake unknown" $(WAKE_FOUR_STATE_BAD)/no_reset/summary.txt
	{ grep "cannot run" $(WAKE_FOUR_STATE_BAD)/released_setting/summary.txt; cat $(WAKE_FOUR_STATE_BAD)/remove_reset.log; \
		grep "^  dec_a_wake unknown" $(WAKE_FOUR_STATE_BAD)/no_reset/summary.txt; } > $(WAKE_FOUR_STATE_BAD)/summary.txt
	@echo "four-state-wake-fails: PASS, the check failed on the released bad inputs, on the released setting and on a marker flop with no reset"

# Flat timing and the clock report
# The func sessions read the ECO's func SDC, which sources the released one
# from its own folder. The bad inputs therefore put a copy of it beside the
# shortened func SDC, and one with a marker budget that no path can meet
# beside the released func SDC.
WAKE_FLAT_BAD := $(WAKE_CHECKS)/flat_timing_fails
WAKE_TIMING := FLAT_TOP_NETLIST=$(WAKE_NETLIST) FLAT_TOP_SPEF=$(WAKE_CHECK_DIR)/6_final.spef \
	FLAT_LANE_NETLIST=$(WAKE_LANE_NETLIST) FLAT_LANE_SPEF=$(WAKE_CHECK_LANE_DIR)/6_final.spef \
	FLAT_LANE_VIEWS=$(WAKE_CHECK_LANE_DIR)/views FLAT_TOP_SDC_FUNC=$(notdir $(WAKE_FUNC_SDC)) \
	FLAT_BAD=$(WAKE_FLAT_BAD) CLOCK_BAD=$(WAKE_CHECKS)/clock_report_fails
WAKE_MARKER_MAX ?= 1100

define wake_sdc_copies
	mkdir -p $(WAKE_FLAT_BAD)/constraints $(WAKE_FLAT_BAD)/marker_constraints
	cp $(WAKE_FUNC_SDC) $(WAKE_FLAT_BAD)/constraints/
	cp constraints/npd_top_func.sdc constraints/npd_top_shift.sdc $(WAKE_FLAT_BAD)/marker_constraints/
	sed -E '/dec_[ab]_wake/s/-max [0-9]+/-max $(WAKE_MARKER_MAX)/' $(WAKE_FUNC_SDC) \
		> $(WAKE_FLAT_BAD)/marker_constraints/$(notdir $(WAKE_FUNC_SDC))
	test $$(grep -c -- '-max $(WAKE_MARKER_MAX) .*dec_[ab]_wake' $(WAKE_FLAT_BAD)/marker_constraints/$(notdir $(WAKE_FUNC_SDC))) -eq 2
endef

.PHONY: flat-timing-wake flat-timing-wake-fails clock-report-wake clock-report-wake-fails
flat-timing-wake:
	$(WAKE_MAKE) flat-timing $(WAKE_TIMING) FLAT_OUT=$(WAKE_CHECKS)/flat_timing

flat-timing-wake-fails:
	$(wake_sdc_copies)
	$(WAKE_MAKE) flat-timing-fails $(WAKE_TIMING)
	$(call must_fail,flat-timing-one,marker_budget,$(WAKE_TIMING) FLAT_SDC_DIR=$(WAKE_FLAT_BAD)/marker_constraints \
		FLAT_OUT=$(WAKE_FLAT_BAD)/marker_budget,$(WAKE_FLAT_BAD),setup WNS .*below the limit)
	grep -E '^worst setup path: .* -> dec_[ab]_wake$$' $(WAKE_FLAT_BAD)/marker_budget/flat_func_slow/session.log
	@echo "flat timing failed on every bad input of the ECO's top, as it must"

clock-report-wake:
	$(WAKE_MAKE) clock-report $(WAKE_TIMING) CLOCK_OUT=$(WAKE_CHECKS)/clock_report

clock-report-wake-fails:
	$(wake_sdc_copies)
	$(WAKE_MAKE) clock-report-fails $(WAKE_TIMING)

# SLVT share and well taps
# The released bad inputs are lane copies, read under the ECO's top. The
# well check must also fail on the ECO's GDS without the tap cells whose
# origin lies below WAKE_WELL_DROP_UM.
WAKE_LAYOUT := CHECK_TOP_DIR=$(WAKE_CHECK_DIR) CHECK_LANE_DIR=$(WAKE_CHECK_LANE_DIR) CHECKS_DIR=$(WAKE_CHECKS)
WAKE_WELL_BAD := $(WAKE_CHECKS)/well-taps-wake-fails
WAKE_WELL_DROP_UM ?= 35

.PHONY: slvt-share-wake slvt-share-wake-fails well-taps-wake well-taps-wake-fails
slvt-share-wake:
	$(WAKE_MAKE) slvt-share $(WAKE_LAYOUT)

slvt-share-wake-fails:
	$(WAKE_MAKE) slvt-share-fails $(WAKE_LAYOUT)

well-taps-wake:
	$(WAKE_MAKE) well-taps $(WAKE_LAYOUT)

well-taps-wake-fails:
	$(WAKE_MAKE) well-taps-fails $(WAKE_LAYOUT)
	@mkdir -p $(WAKE_WELL_BAD)
	@echo "well-taps on the ECO's GDS with tap cells dropped, which must fail" > $(WAKE_WELL_BAD)/summary.txt
	$(WELL_CHECK) $(WAKE_CHECK_DIR)/6_final.gds --drop-taps $(WAKE_WELL_BAD)/top_lower_taps_dropped.gds \
		--drop-below $(WAKE_WELL_DROP_UM) > $(WAKE_WELL_BAD)/drop_lower.log 2>&1
	@tee -a $(WAKE_WELL_BAD)/summary.txt < $(WAKE_WELL_BAD)/drop_lower.log
	$(call expect_fail,well-taps,$(WAKE_WELL_BAD)/lower_taps_dropped.log,\
		$(WELL_CHECK) $(WAKE_WELL_BAD)/top_lower_taps_dropped.gds $(WAKE_WELL_BAD)/lower_taps_dropped)
	@grep -q '^well-taps FAIL: [0-9]* n-wells, [1-9][0-9]* taps, [1-9][0-9]* untapped' $(WAKE_WELL_BAD)/lower_taps_dropped.log || \
		{ echo "well-taps failed on the ECO's GDS for another reason, see $(WAKE_WELL_BAD)/lower_taps_dropped.log"; exit 1; }
	@rm -f $(WAKE_WELL_BAD)/top_lower_taps_dropped.gds
	@echo "well-taps-wake-fails PASS: the check failed on the released bad inputs and on the ECO's GDS without its lower taps" \
		| tee -a $(WAKE_WELL_BAD)/summary.txt

# Idle power
# The bench comes from the ECO's design file, whose patched copy must connect
# the marker pins, since the gate build stops on an open pin.
WAKE_POWER := $(WAKE_LAYOUT) IDLE_DESIGN_JSON=$(WAKE_DESIGN)

.PHONY: idle-power-wake idle-power-wake-fails
idle-power-wake:
	$(WAKE_MAKE) idle-power $(WAKE_POWER)

idle-power-wake-fails:
	$(WAKE_MAKE) idle-power-fails $(WAKE_POWER)

# Floorplan and scan targets
# The routed database of the ECO, with its bad inputs: top settings with the
# wrong layer and chain count, a copy with dec_a_wake on the south edge, a
# copy with the dec_b_wake net on M8, and release 1.0's database, which lacks
# the markers.
WAKE_FLOORPLAN := $(WAKE_CHECKS)/check_floorplan
WAKE_FLOORPLAN_CHECK := CHECK_LEVEL=top_wake

# $(1) name, $(2) database, $(3) settings, $(4) the item that must fail
define floorplan_must_fail
	if $(WAKE_FLOORPLAN_CHECK) CHECK_ODB=$(2) CHECK_SETTINGS=$(3) \
		$(OPENROAD) flow/check_floorplan.tcl > $(WAKE_FLOORPLAN)/$(1).log 2>&1; then \
		echo "check_floorplan accepted $(1)"; exit 1; fi
	grep "^FAIL $(4):" $(WAKE_FLOORPLAN)/$(1).log || { echo "check_floorplan failed on $(1) for another reason"; exit 1; }
endef

.PHONY: check-floorplan-wake check-floorplan-wake-fails
check-floorplan-wake:
	@mkdir -p $(WAKE_FLOORPLAN)
	$(WAKE_FLOORPLAN_CHECK) CHECK_ODB=$(WAKE_CHECK_DIR)/6_final.odb CHECK_SETTINGS=flow/npd_top/settings.tcl \
		$(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(WAKE_FLOORPLAN)/wake.log

check-floorplan-wake-fails:
	@mkdir -p $(WAKE_FLOORPLAN)
	$(call floorplan_must_fail,bad_settings,$(WAKE_CHECK_DIR)/6_final.odb,tests/cases/check_floorplan_bad_top_settings.tcl,settings)
	CHECK_ODB=$(WAKE_CHECK_DIR)/6_final.odb CHECK_MOVED_ODB=$(WAKE_FLOORPLAN)/moved_marker.odb \
		$(OPENROAD) tests/cases/check_floorplan_move_wake_pin.tcl > $(WAKE_FLOORPLAN)/move_marker.log 2>&1
	$(call floorplan_must_fail,moved_marker,$(WAKE_FLOORPLAN)/moved_marker.odb,flow/npd_top/settings.tcl,pin-sides)
	grep "dec_a_wake is on 'south', planned 'north'" $(WAKE_FLOORPLAN)/moved_marker.log
	rm -f $(WAKE_FLOORPLAN)/moved_marker.odb
	CHECK_ODB=$(WAKE_CHECK_DIR)/6_final.odb CHECK_MOVED_ODB=$(WAKE_FLOORPLAN)/high_wire.odb \
		$(OPENROAD) tests/cases/check_floorplan_high_wire.tcl > $(WAKE_FLOORPLAN)/high_wire_copy.log 2>&1
	$(call floorplan_must_fail,high_wire,$(WAKE_FLOORPLAN)/high_wire.odb,flow/npd_top/settings.tcl,routing-layers)
	grep "dec_b_wake is routed on M8" $(WAKE_FLOORPLAN)/high_wire.log
	rm -f $(WAKE_FLOORPLAN)/high_wire.odb
	$(call floorplan_must_fail,released_top,$(WAKE_RELEASED_TOP_DIR)/6_final.odb,flow/npd_top/settings.tcl,required-pins)
	@echo "check_floorplan failed on every bad input of the ECO's top, as it must"

# All of them
# The sessions of OpenROAD and sta run one check at a time, beside the
# simulations.
.PHONY: wake-own-checks
wake-own-checks:
	bash tests/run_wake_checks.sh

# Generated pages of release 1.1
# The clock report, idle power and pin pages of the integration notes are
# written from the ECO's databases, as for release 1.0. DOC_RUN names the run
# and DOC_RUN_COMMIT its commit.
.PHONY: clock-report-doc-wake idle-power-doc-wake pin-table-wake docs-wake
clock-report-doc-wake:
	$(WAKE_MAKE) clock-report-doc $(WAKE_TIMING) CLOCK_OUT=$(WAKE_CHECKS)/clock_report DOC_RUN='$(DOC_RUN)' DOC_RUN_COMMIT='$(DOC_RUN_COMMIT)'

idle-power-doc-wake:
	$(WAKE_MAKE) idle-power-doc $(WAKE_POWER) DOC_RUN='$(DOC_RUN)' DOC_RUN_COMMIT='$(DOC_RUN_COMMIT)'

pin-table-wake:
	$(WAKE_MAKE) pin-table PIN_DEF=$(WAKE_CHECK_DIR)/6_final.def DOC_RUN='$(DOC_RUN)' DOC_RUN_COMMIT='$(DOC_RUN_COMMIT)'

docs-wake: clock-report-doc-wake idle-power-doc-wake pin-table-wake
