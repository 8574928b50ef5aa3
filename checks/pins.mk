# Top pins against release 1.1's positions, with a run that must fail
# The macros run_check and expect_fail and CHECKS_DIR are those of power.mk.

PIN_TABLE ?= checks/pin_positions_1.1.txt
# make signoff-1.1 at 5376641 writes the release's top there.
PIN_RELEASE_ODB ?= build/npd_top_wake/6_final.odb
PIN_RELEASE ?= release 1.1's final top database (commit 5376641, run top-signoff-wake-1)
PIN_ODB ?= build/npd_top/6_final.odb
# 0 for a database before the power grid, whose supply pins are then left out
PIN_SUPPLIES ?= 1
PIN_DIR ?= $(CHECKS_DIR)/pin-positions
PIN_OPENROAD := openroad -no_init -exit -threads 4

# The table is written once from the release's database and committed.
.PHONY: pin-positions-table pin-positions pin-positions-fails
pin-positions-table:
	NPD_PIN_MODE=table NPD_PIN_ODB=$(PIN_RELEASE_ODB) NPD_PIN_TABLE=$(PIN_TABLE) \
		NPD_PIN_RELEASE="$(PIN_RELEASE)" $(PIN_OPENROAD) checks/pin_positions.tcl

pin-positions:
	$(call run_check,pin-positions,$(PIN_DIR)/$(notdir $(basename $(PIN_ODB))).log,\
		NPD_PIN_MODE=check NPD_PIN_ODB=$(PIN_ODB) NPD_PIN_TABLE=$(PIN_TABLE) \
		NPD_PIN_SUPPLIES=$(PIN_SUPPLIES) $(PIN_OPENROAD) checks/pin_positions.tcl)

# Bad inputs: a copy with dec_a_wake one M5 track west, which must fail on
# that pin alone, and a database that does not exist
PIN_BAD = $(CHECKS_DIR)/pin-positions-fails
PIN_MOVE ?= dec_a_wake -48

pin-positions-fails:
	@mkdir -p $(PIN_BAD)
	@echo "pin-positions on bad inputs, each of which must fail" > $(PIN_BAD)/summary.txt
	NPD_PIN_MODE=move NPD_PIN_ODB=$(PIN_ODB) NPD_PIN_TABLE=$(PIN_TABLE) NPD_PIN_MOVE="$(PIN_MOVE)" \
		NPD_PIN_OUT=$(PIN_BAD)/moved_pin.odb $(PIN_OPENROAD) checks/pin_positions.tcl > $(PIN_BAD)/move.log 2>&1
	$(call expect_fail,pin-positions,$(PIN_BAD)/moved_pin.log,\
		NPD_PIN_MODE=check NPD_PIN_ODB=$(PIN_BAD)/moved_pin.odb NPD_PIN_TABLE=$(PIN_TABLE) \
		NPD_PIN_SUPPLIES=$(PIN_SUPPLIES) $(PIN_OPENROAD) checks/pin_positions.tcl)
	@grep -q '^pin-positions FAIL: 1 pins differ, 0 missing, 0 not in the table' $(PIN_BAD)/moved_pin.log && \
		grep -q '^differs: $(firstword $(PIN_MOVE)):' $(PIN_BAD)/moved_pin.log || \
		{ echo "pin-positions failed on the moved pin for another reason, see $(PIN_BAD)/moved_pin.log"; exit 1; }
	@rm -f $(PIN_BAD)/missing.odb
	$(call expect_fail,pin-positions,$(PIN_BAD)/missing.log,\
		NPD_PIN_MODE=check NPD_PIN_ODB=$(PIN_BAD)/missing.odb NPD_PIN_TABLE=$(PIN_TABLE) \
		NPD_PIN_SUPPLIES=$(PIN_SUPPLIES) $(PIN_OPENROAD) checks/pin_positions.tcl)
	@grep -q '^pin-positions FAIL: missing database' $(PIN_BAD)/missing.log || \
		{ echo "pin-positions failed on the missing database for another reason, see $(PIN_BAD)/missing.log"; exit 1; }
	@echo "pin-positions-fails PASS: the check failed on both bad inputs" | tee -a $(PIN_BAD)/summary.txt
