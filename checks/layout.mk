# Project checks of the merged GDS, each with a run that must fail
# The macros run_check and expect_fail and the CHECK_* folders are those of
# power.mk.

WELL_PYTHON ?= $(or $(PYTHON_EXE),python3)
WELL_CHECK = $(WELL_PYTHON) checks/well_taps.py

# Well taps
# The GDS files are never prerequisites, so that no check rebuilds a level.
# A missing file fails inside the check.
WELL_LANE_GDS ?= $(CHECK_LANE_DIR)/6_final.gds
WELL_TOP_GDS ?= $(CHECK_TOP_DIR)/6_final.gds
WELL_DIR ?= $(CHECKS_DIR)/well-taps

.PHONY: well-taps well-taps-fails
well-taps:
	$(call run_check,well-taps,$(WELL_DIR)/lane.log,$(WELL_CHECK) $(WELL_LANE_GDS) $(WELL_DIR)/lane)
	$(call run_check,well-taps,$(WELL_DIR)/top.log,$(WELL_CHECK) $(WELL_TOP_GDS) $(WELL_DIR)/top)
	@cat $(WELL_DIR)/lane/summary.txt $(WELL_DIR)/top/summary.txt > $(WELL_DIR)/summary.txt

# Bad inputs: lane copies without any tap cell and without those of the lower
# half, and a missing GDS. Each must fail for its own reason, which is checked
# beside the FAIL line.
WELL_BAD = $(CHECKS_DIR)/well-taps-fails
WELL_HALF_UM ?= 35

well-taps-fails:
	@mkdir -p $(WELL_BAD)
	@echo "well-taps on bad inputs, each of which must fail" > $(WELL_BAD)/summary.txt
	$(WELL_CHECK) $(WELL_LANE_GDS) --drop-taps $(WELL_BAD)/lane_no_taps.gds > $(WELL_BAD)/drop_all.log 2>&1
	$(WELL_CHECK) $(WELL_LANE_GDS) --drop-taps $(WELL_BAD)/lane_upper_taps.gds --drop-below $(WELL_HALF_UM) \
		> $(WELL_BAD)/drop_lower.log 2>&1
	@cat $(WELL_BAD)/drop_all.log $(WELL_BAD)/drop_lower.log | tee -a $(WELL_BAD)/summary.txt
	$(call expect_fail,well-taps,$(WELL_BAD)/no_taps.log,$(WELL_CHECK) $(WELL_BAD)/lane_no_taps.gds $(WELL_BAD)/no_taps)
	@grep -q '^well-taps FAIL: no n-tap' $(WELL_BAD)/no_taps.log || \
		{ echo "well-taps failed on the lane without taps for another reason, see $(WELL_BAD)/no_taps.log"; exit 1; }
	$(call expect_fail,well-taps,$(WELL_BAD)/upper_taps.log,$(WELL_CHECK) $(WELL_BAD)/lane_upper_taps.gds $(WELL_BAD)/upper_taps)
	@grep -q '^well-taps FAIL: [0-9]* n-wells, [1-9][0-9]* taps, [1-9][0-9]* untapped' $(WELL_BAD)/upper_taps.log || \
		{ echo "well-taps failed on the lane with upper taps only for another reason, see $(WELL_BAD)/upper_taps.log"; exit 1; }
	@rm -f $(WELL_BAD)/missing.gds
	$(call expect_fail,well-taps,$(WELL_BAD)/missing.log,$(WELL_CHECK) $(WELL_BAD)/missing.gds $(WELL_BAD)/missing)
	@grep -q '^well-taps FAIL: missing GDS' $(WELL_BAD)/missing.log || \
		{ echo "well-taps failed on the missing GDS for another reason, see $(WELL_BAD)/missing.log"; exit 1; }
	@echo "well-taps-fails PASS: the check failed on all three bad inputs" | tee -a $(WELL_BAD)/summary.txt
