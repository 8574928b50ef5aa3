# Gate-level scan shift and four-state simulations of both levels

CHECKS := build/checks
CHECK_THREADS ?= 3
SCAN_LANE_NETLIST ?= build/npd_lane/6_final.v
SCAN_TOP_NETLIST ?= build/npd_top/6_final.v
FOUR_STATE_LANE_NETLIST ?= $(SCAN_LANE_NETLIST)
FOUR_STATE_TOP_NETLIST ?= $(SCAN_TOP_NETLIST)

# Icarus starts every register unknown, so the lane's flush is seen. The top
# takes Verilator, since Icarus would need over ten minutes for its 8,300
# cycles.
SCAN_LANE_SIMULATOR ?= icarus
SCAN_TOP_SIMULATOR ?= verilator

SCAN_SHIFT := python3 checks/scan_shift.py check --threads $(CHECK_THREADS)
FOUR_STATE := python3 checks/four_state.py check

.PHONY: scan-shift-lane scan-shift-top four-state-lane four-state-top
scan-shift-lane:
	$(SCAN_SHIFT) --level lane --simulator $(SCAN_LANE_SIMULATOR) \
		--netlist $(SCAN_LANE_NETLIST) --work $(CHECKS)/scan_shift_lane

scan-shift-top:
	$(SCAN_SHIFT) --level top --simulator $(SCAN_TOP_SIMULATOR) \
		--netlist $(SCAN_TOP_NETLIST) --lane-netlist $(SCAN_LANE_NETLIST) --work $(CHECKS)/scan_shift_top

four-state-lane:
	$(FOUR_STATE) --level lane --netlist $(FOUR_STATE_LANE_NETLIST) --work $(CHECKS)/four_state_lane

# The top's run goes on to the second COMMIT of every pair, about 31,100
# clk_adp cycles, so its simulation gets a longer time-out.
FOUR_STATE_TOP_TIMEOUT ?= 10800

four-state-top:
	$(FOUR_STATE) --level top --netlist $(FOUR_STATE_TOP_NETLIST) --timeout $(FOUR_STATE_TOP_TIMEOUT) \
		--lane-netlist $(FOUR_STATE_LANE_NETLIST) --work $(CHECKS)/four_state_top

# Netlist of the placed top, for the checks before the routed one exists
# The database is read as it stands. It is not a prerequisite, so that this
# target never starts the flow stages behind it.
PLACED_TOP_NETLIST := $(CHECKS)/netlists/npd_top_3_place.v
.PHONY: netlist-top-placed
netlist-top-placed:
	@test -f build/npd_top/3_place.odb || { echo "netlist-top-placed: FAIL, no build/npd_top/3_place.odb"; exit 1; }
	@mkdir -p $(dir $(PLACED_TOP_NETLIST))
	CHECK_ODB=build/npd_top/3_place.odb CHECK_NETLIST=$(PLACED_TOP_NETLIST) \
		$(OPENROAD) checks/write_netlist.tcl > $(CHECKS)/netlists/npd_top_3_place.log 2>&1

# Bad inputs
# Each check must fail on a bad copy of the lane for the reason planted, and
# on a netlist that is not there.
SCAN_FAILS := $(CHECKS)/scan_shift_fails
.PHONY: scan-shift-fails
scan-shift-fails:
	@mkdir -p $(SCAN_FAILS)
	python3 checks/scan_shift.py break --level lane --netlist $(SCAN_LANE_NETLIST) \
		--chain 3 --out $(SCAN_FAILS)/broken_chain.v > $(SCAN_FAILS)/break.log
	if $(SCAN_SHIFT) --level lane --netlist $(SCAN_FAILS)/broken_chain.v \
		--work $(SCAN_FAILS)/broken_chain > /dev/null; then \
		echo "scan-shift-fails: FAIL, the check passed a broken chain"; exit 1; fi
	grep -qE "MISMATCH|trace fault" $(SCAN_FAILS)/broken_chain/summary.txt
	if $(SCAN_SHIFT) --level lane --netlist $(SCAN_FAILS)/no_such_netlist.v \
		--work $(SCAN_FAILS)/missing > /dev/null; then \
		echo "scan-shift-fails: FAIL, the check passed a missing netlist"; exit 1; fi
	grep -q "cannot run" $(SCAN_FAILS)/missing/summary.txt
	{ cat $(SCAN_FAILS)/break.log; grep -E "trace fault|MISMATCH|in all" $(SCAN_FAILS)/broken_chain/summary.txt; \
		grep "cannot run" $(SCAN_FAILS)/missing/summary.txt; } > $(SCAN_FAILS)/summary.txt
	@echo "scan-shift-fails: PASS, the check failed on a broken chain and on a missing netlist"

FOUR_STATE_FAILS := $(CHECKS)/four_state_fails
.PHONY: four-state-fails
four-state-fails:
	@mkdir -p $(FOUR_STATE_FAILS)
	python3 checks/four_state.py remove-reset --level lane --netlist $(FOUR_STATE_LANE_NETLIST) \
		--output cmd_done --out $(FOUR_STATE_FAILS)/no_reset.v > $(FOUR_STATE_FAILS)/remove_reset.log
	if $(FOUR_STATE) --level lane --netlist $(FOUR_STATE_FAILS)/no_reset.v \
		--work $(FOUR_STATE_FAILS)/no_reset > /dev/null; then \
		echo "four-state-fails: FAIL, the check passed a control flop with no reset"; exit 1; fi
	grep -q "^  cmd_done unknown" $(FOUR_STATE_FAILS)/no_reset/summary.txt
	if $(FOUR_STATE) --level lane --netlist $(FOUR_STATE_FAILS)/no_such_netlist.v \
		--work $(FOUR_STATE_FAILS)/missing > /dev/null; then \
		echo "four-state-fails: FAIL, the check passed a missing netlist"; exit 1; fi
	grep -q "cannot run" $(FOUR_STATE_FAILS)/missing/summary.txt
	{ cat $(FOUR_STATE_FAILS)/remove_reset.log; grep "cmd_done unknown" $(FOUR_STATE_FAILS)/no_reset/summary.txt; \
		grep "cannot run" $(FOUR_STATE_FAILS)/missing/summary.txt; } > $(FOUR_STATE_FAILS)/summary.txt
	@echo "four-state-fails: PASS, the check failed on a control flop with no reset and on a missing netlist"

# The top's turn counter given release 1.2's behaviour: each turn flop's D
# pin moved to new gates that count and wrap the turn with no clear term, so
# the turn never becomes known, and the check must find a valid row's head
# unknown.
FOUR_STATE_TOP_FAILS := $(CHECKS)/four_state_top_fails
.PHONY: four-state-top-fails
four-state-top-fails:
	@mkdir -p $(FOUR_STATE_TOP_FAILS)
	python3 checks/four_state.py release-turn --level top --netlist $(FOUR_STATE_TOP_NETLIST) \
		--lane-netlist $(FOUR_STATE_LANE_NETLIST) --out $(FOUR_STATE_TOP_FAILS)/release_turn.v \
		> $(FOUR_STATE_TOP_FAILS)/release_turn.log
	if $(FOUR_STATE) --level top --netlist $(FOUR_STATE_TOP_FAILS)/release_turn.v --timeout $(FOUR_STATE_TOP_TIMEOUT) \
		--lane-netlist $(FOUR_STATE_LANE_NETLIST) --work $(FOUR_STATE_TOP_FAILS)/release_turn > /dev/null; then \
		echo "four-state-top-fails: FAIL, the check passed a turn that no clear restarts"; exit 1; fi
	grep -qE "^  head[0-7] unknown" $(FOUR_STATE_TOP_FAILS)/release_turn/summary.txt
	{ cat $(FOUR_STATE_TOP_FAILS)/release_turn.log; \
		grep -E "^  (head|valid)[0-7] unknown|^first " $(FOUR_STATE_TOP_FAILS)/release_turn/summary.txt; } \
		> $(FOUR_STATE_TOP_FAILS)/summary.txt
	@echo "four-state-top-fails: PASS, the check failed on a valid row's head unknown, with a turn that no clear restarts"
