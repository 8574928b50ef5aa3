# Unit benches of the top's own units, run with Verilator

VERILATOR ?= verilator
BUILD ?= ../../build/unit
FLAGS = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -j 2

COMMON = ../../rtl/common/npd_sync.sv ../../rtl/common/npd_reset_sync.sv
LPI_SOURCES = $(COMMON) ICGx1_ASAP7_75t_R.sv ../../rtl/common/npd_clock_gate.sv ../../rtl/top/npd_lane_link.sv

# Verilator's $finish exits 0 whatever the bench found, so a run passes on
# its BENCH PASS line alone.
bench_passed = grep -q '^BENCH PASS$$' $(1) && ! grep -q 'BENCH FAIL' $(1)

.PHONY: all regs link lpi lpi-fails engine status-cross status-cross-fails

all: regs link lpi top-gates engine status-cross

# The engine's bench at several TAPS, which also asserts that no pair swap
# falls in the cycle of an update's done (an assumption of the valid-bit
# proof)
engine:
	sh run_engine_tb.sh $(abspath $(BUILD))/engine

regs:
	mkdir -p $(BUILD)/regs
	$(VERILATOR) $(FLAGS) --top-module npd_regs_tb --Mdir $(BUILD)/regs $(COMMON) \
	  ../../rtl/top/npd_ahb_slave.sv ../../rtl/top/npd_regs.sv npd_regs_tb.sv
	$(BUILD)/regs/Vnpd_regs_tb | tee $(BUILD)/regs/run.log
	$(call bench_passed,$(BUILD)/regs/run.log)

# The skip toggles and the Gray count into the register file at an engine
# reset, each bit with its own delay (npd_status_cross_tb.sv)
STATUS_SOURCES = $(COMMON) ../../rtl/top/npd_regs.sv npd_status_cross_tb.sv

status-cross:
	mkdir -p $(BUILD)/status_cross
	$(VERILATOR) $(FLAGS) --top-module npd_status_cross_tb --Mdir $(BUILD)/status_cross $(STATUS_SOURCES) \
	  > $(BUILD)/status_cross/build.log 2>&1 || { tail -20 $(BUILD)/status_cross/build.log; exit 1; }
	$(BUILD)/status_cross/Vnpd_status_cross_tb +verilator+seed+5 | tee $(BUILD)/status_cross/run.log
	$(call bench_passed,$(BUILD)/status_cross/run.log)

# A bad copy of the register file that takes the status while the engine's
# reset flag is seen, as release 1.2 did: the bench must fail it both with
# a false SKIP and with a ROUNDS value that the engine never held.
STATUS_FAILS = $(BUILD)/status_cross_fails

status-cross-fails:
	rm -rf $(STATUS_FAILS)
	mkdir -p $(STATUS_FAILS)
	sed 's/assign status_frozen = engine_rst_sync;/assign status_frozen = 1'"'"'b0;/' \
	  ../../rtl/top/npd_regs.sv > $(STATUS_FAILS)/npd_regs.sv
	@if cmp -s ../../rtl/top/npd_regs.sv $(STATUS_FAILS)/npd_regs.sv; then \
	  echo "status-cross-fails FAIL: the fault did not apply to the register file"; exit 1; fi
	$(VERILATOR) $(FLAGS) --top-module npd_status_cross_tb --Mdir $(STATUS_FAILS) $(COMMON) \
	  $(STATUS_FAILS)/npd_regs.sv npd_status_cross_tb.sv > $(STATUS_FAILS)/build.log 2>&1
	-$(STATUS_FAILS)/Vnpd_status_cross_tb +verilator+seed+5 > $(STATUS_FAILS)/run.log 2>&1
	@if $(call bench_passed,$(STATUS_FAILS)/run.log); then \
	  echo "status-cross-fails FAIL: the bench passed a register file that takes the reset's clear"; exit 1; fi
	@grep -q 'ERROR .*SKIP [0-9a-f]* after an engine reset' $(STATUS_FAILS)/run.log || \
	  { echo "status-cross-fails FAIL: the bad copy failed without a false SKIP"; exit 1; }
	@grep -q 'ERROR .*a count the engine never held' $(STATUS_FAILS)/run.log || \
	  { echo "status-cross-fails FAIL: the bad copy failed without a false ROUNDS"; exit 1; }
	@grep -E '^ERROR' $(STATUS_FAILS)/run.log | head -6 | tee $(STATUS_FAILS)/summary.txt
	@grep -E '^note|BENCH' $(STATUS_FAILS)/run.log | tee -a $(STATUS_FAILS)/summary.txt
	@echo "status-cross-fails PASS: the bench failed the register file that takes the reset's clear" | tee -a $(STATUS_FAILS)/summary.txt

link:
	mkdir -p $(BUILD)/link
	$(VERILATOR) $(FLAGS) --top-module npd_lane_link_tb --Mdir $(BUILD)/link $(COMMON) \
	  ICGx1_ASAP7_75t_R.sv ../../rtl/common/npd_clock_gate.sv ../../rtl/top/npd_lane_link.sv npd_lane_link_tb.sv
	$(BUILD)/link/Vnpd_lane_link_tb | tee $(BUILD)/link/run.log
	$(call bench_passed,$(BUILD)/link/run.log)

lpi:
	mkdir -p $(BUILD)/lpi
	$(VERILATOR) $(FLAGS) --top-module npd_lpi_ctrl_tb --Mdir $(BUILD)/lpi $(LPI_SOURCES) \
	  ../../rtl/top/npd_lpi_ctrl.sv npd_lpi_ctrl_tb.sv
	$(BUILD)/lpi/Vnpd_lpi_ctrl_tb | tee $(BUILD)/lpi/run.log
	$(call bench_passed,$(BUILD)/lpi/run.log)

# Bad copies of the LPI control
# Each copy carries one fault in port A's wake marker that only the engine
# reset reopenings show: the token is not loaded when the gates reopen with
# the port in QUIET (a reopening of three lane edges loses its marker), or
# the marker is not held off once the gates have closed (a reopening of two
# lane edges is marked). A third copy holds the engine gate's enable open
# whenever the engine would be busy: its OR term `busy` stuck at 1, the
# mutant that sign-off's draw of the top keeps alive (survivor 99, only
# power changes at the top), which the bench must see as the gate open with
# nothing to do. A fourth copy withdraws port A's release on any state
# other than QUIET before its acknowledge, the release 1.2 handshake, whose
# stale acknowledge reopens the gates in QUIET. A fifth keeps an
# unacknowledged request outside QUIET through an engine reset, so that the
# engine finds the active port released when it leaves the reset. A sixth
# withdraws in an engine reset but raises the next request without the wait,
# so that an engine which left the reset before the port saw it grants the
# new request with the withdrawn one's acknowledge and then drops it. A
# seventh never ends the wait early, so that after an excursion out of QUIET
# well inside a reset the request is not up again when the reset ends and
# the gates reopen there. The target passes only when the bench fails each
# copy with the error that its fault must give.
LPI_FAILS = $(BUILD)/lpi_fails
LPI_RTL = ../../rtl/top/npd_lpi_ctrl.sv
LPI_COPIES = quiet_load cut_short busy_open early_withdraw reset_linger no_wait no_clear

lpi-fails:
	rm -rf $(LPI_FAILS)
	mkdir -p $(addprefix $(LPI_FAILS)/,$(LPI_COPIES))
	sed 's/if (gate_open_a & ~wake_open_a) begin/if (gate_open_a \& ~wake_open_a \& ~quiet_a) begin/' \
	  $(LPI_RTL) > $(LPI_FAILS)/quiet_load/npd_lpi_ctrl.sv
	sed 's/wake_a <= gate_open_a & wake_open_a & wake_line_a\[1\];/wake_a <= wake_open_a \& wake_line_a[1];/' \
	  $(LPI_RTL) > $(LPI_FAILS)/cut_short/npd_lpi_ctrl.sv
	sed 's/^\( *\)| busy$$/\1| 1'"'"'b1/' $(LPI_RTL) > $(LPI_FAILS)/busy_open/npd_lpi_ctrl.sv
	sed 's/release_a <= release_a & ~ack_a & ~engine_rst_a;/release_a <= 1'"'"'b0;/' \
	  $(LPI_RTL) > $(LPI_FAILS)/early_withdraw/npd_lpi_ctrl.sv
	sed 's/release_a <= release_a & ~ack_a & ~engine_rst_a;/release_a <= release_a \& ~ack_a;/' \
	  $(LPI_RTL) > $(LPI_FAILS)/reset_linger/npd_lpi_ctrl.sv
	sed 's/release_a <= release_a | (~ack_a & (withdraw_wait_a == '"'"'0));/release_a <= release_a | ~ack_a;/' \
	  $(LPI_RTL) > $(LPI_FAILS)/no_wait/npd_lpi_ctrl.sv
	sed 's/end else if (engine_rst_a \&\& withdraw_wait_a <= /end else if (1'"'"'b0 \&\& withdraw_wait_a <= /' \
	  $(LPI_RTL) > $(LPI_FAILS)/no_clear/npd_lpi_ctrl.sv
	@for copy in $(LPI_COPIES); do \
	  if cmp -s $(LPI_RTL) $(LPI_FAILS)/$$copy/npd_lpi_ctrl.sv; then \
	    echo "lpi-fails FAIL: the $$copy fault did not apply to the LPI control"; exit 1; fi; \
	done
	for copy in $(LPI_COPIES); do \
	  $(VERILATOR) $(FLAGS) --top-module npd_lpi_ctrl_tb --Mdir $(LPI_FAILS)/$$copy $(LPI_SOURCES) \
	    $(LPI_FAILS)/$$copy/npd_lpi_ctrl.sv npd_lpi_ctrl_tb.sv > $(LPI_FAILS)/$$copy/build.log 2>&1 || exit 1; \
	done
	-for copy in $(LPI_COPIES); do \
	  $(LPI_FAILS)/$$copy/Vnpd_lpi_ctrl_tb > $(LPI_FAILS)/$$copy/run.log 2>&1; \
	done
	@if $(call bench_passed,$(LPI_FAILS)/quiet_load/run.log); then \
	  echo "lpi-fails FAIL: the bench passed a copy that loads no token on a reopening in QUIET"; exit 1; fi
	@if $(call bench_passed,$(LPI_FAILS)/cut_short/run.log); then \
	  echo "lpi-fails FAIL: the bench passed a copy that marks a wake cut short"; exit 1; fi
	@if $(call bench_passed,$(LPI_FAILS)/busy_open/run.log); then \
	  echo "lpi-fails FAIL: the bench passed a copy whose engine gate stays open"; exit 1; fi
	@if $(call bench_passed,$(LPI_FAILS)/early_withdraw/run.log); then \
	  echo "lpi-fails FAIL: the bench passed a copy that withdraws a release before its acknowledge"; exit 1; fi
	@if $(call bench_passed,$(LPI_FAILS)/reset_linger/run.log); then \
	  echo "lpi-fails FAIL: the bench passed a copy that keeps a request through an engine reset"; exit 1; fi
	@if $(call bench_passed,$(LPI_FAILS)/no_wait/run.log); then \
	  echo "lpi-fails FAIL: the bench passed a copy that raises a request at once after a withdrawal in an engine reset"; exit 1; fi
	@if $(call bench_passed,$(LPI_FAILS)/no_clear/run.log); then \
	  echo "lpi-fails FAIL: the bench passed a copy whose wait never ends early in an engine reset"; exit 1; fi
	@grep -q 'ERROR .*port A marker 0 with 1 due, 3 lane edges into the wake' $(LPI_FAILS)/quiet_load/run.log || \
	  { echo "lpi-fails FAIL: the quiet_load copy failed without its missing marker"; exit 1; }
	@grep -q 'ERROR .*port A marker 1 with 0 due, 2 lane edges into the wake' $(LPI_FAILS)/cut_short/run.log || \
	  { echo "lpi-fails FAIL: the cut_short copy failed without its extra marker"; exit 1; }
	@grep -q 'ERROR .*engine gate 1 with nothing to do' $(LPI_FAILS)/busy_open/run.log || \
	  { echo "lpi-fails FAIL: the busy_open copy failed without its open engine gate"; exit 1; }
	@grep -q 'ERROR .*port A gates reopened with QUIET registered' $(LPI_FAILS)/early_withdraw/run.log || \
	  { echo "lpi-fails FAIL: the early_withdraw copy failed without a reopening in QUIET"; exit 1; }
	@grep -q 'ERROR .*engine out of reset found active port A released' $(LPI_FAILS)/reset_linger/run.log || \
	  { echo "lpi-fails FAIL: the reset_linger copy failed without the engine finding port A released"; exit 1; }
	@grep -q 'ERROR .*port A gates reopened in QUIET after closing on the acknowledge' $(LPI_FAILS)/no_wait/run.log || \
	  { echo "lpi-fails FAIL: the no_wait copy failed without a reopening after closing on the acknowledge"; exit 1; }
	@grep -q 'ERROR .*port A gates reopened in QUIET at the end of an engine reset' $(LPI_FAILS)/no_clear/run.log || \
	  { echo "lpi-fails FAIL: the no_clear copy failed without a reopening at the reset's end"; exit 1; }
	@for copy in $(LPI_COPIES); do \
	  echo "$$copy:"; grep -E 'ERROR|^note: (engine|markers|[0-9]+ excursions|[0-9]+ withdrawals)|BENCH' $(LPI_FAILS)/$$copy/run.log | head -12; \
	done | tee $(LPI_FAILS)/summary.txt
	@echo "lpi-fails PASS: the bench failed all seven bad copies of the LPI control" | tee -a $(LPI_FAILS)/summary.txt

# The top's clock gates in place (npd_top_gates_tb.sv): every gate's clock
# against its enable net and the block's test_mode pin
TOP_RTL = $(addprefix ../../rtl/,common/npd_sync.sv common/npd_reset_sync.sv common/npd_clock_gate.sv \
  common/npd_lane_clock_gate.sv common/npd_clock_mux.sv lane/npd_lane_input.sv lane/npd_slicer.sv \
  lane/npd_predictor.sv lane/npd_coef_shadow.sv lane/npd_snapshot_writer.sv lane/npd_lane_output.sv \
  lane/npd_lane.sv top/npd_clock_root.sv top/npd_lane_link.sv top/npd_snapshot_ram.sv top/npd_read_bus.sv \
  top/npd_engine_store.sv top/npd_engine_corr.sv top/npd_engine_update.sv top/npd_engine_transfer.sv \
  top/npd_engine_sender.sv top/npd_engine.sv top/npd_lpi_ctrl.sv top/npd_ahb_slave.sv top/npd_regs.sv)
TOP_MODELS = ICGx1_ASAP7_75t_R.sv AO22x2_ASAP7_75t_R.sv ../fakeregfile_128x64.sv
TOP_FLAGS = $(FLAGS) --x-assign unique --x-initial unique

.PHONY: top-gates top-gates-fails

top-gates:
	mkdir -p $(BUILD)/top_gates
	$(VERILATOR) $(TOP_FLAGS) --top-module npd_top_gates_tb --Mdir $(BUILD)/top_gates $(TOP_MODELS) \
	  $(TOP_RTL) ../../rtl/top/npd_top.sv npd_top_gates_tb.sv > $(BUILD)/top_gates/build.log 2>&1 || \
	  { tail -20 $(BUILD)/top_gates/build.log; exit 1; }
	$(BUILD)/top_gates/Vnpd_top_gates_tb +verilator+rand+reset+2 +verilator+seed+7 | tee $(BUILD)/top_gates/run.log
	$(call bench_passed,$(BUILD)/top_gates/run.log)

# Bad copies for the gate bench, each of which changes no output of the
# block and only costs power, so the block-level bench passes them: the
# engine gate's test enable held at 1 (the mutant that sign-off's draw of
# the top keeps alive, survivor 21), the store's row gates' test enable held
# at 1, the link gate's test enable held at 1, and the SRAM read gate's
# test enable held at 1. The bench compares each gate with its own enable
# net, so it sees faults in the test enables, not in the enable logic, which
# the LPI control's bench and the top's gate proofs check. The target passes
# only when the bench fails each copy on the gate that its fault changes.
TOP_FAILS = $(BUILD)/top_gates_fails
TOP_COPIES = engine_test_open row_test_open link_test_open read_test_open

top-gates-fails:
	rm -rf $(TOP_FAILS)
	mkdir -p $(addprefix $(TOP_FAILS)/,$(TOP_COPIES))
	for copy in $(TOP_COPIES); do cp $(TOP_RTL) ../../rtl/top/npd_top.sv $(TOP_FAILS)/$$copy/; done
	sed -i '/u_engine_gate (/,/);/s/\.test_mode (test_mode)/.test_mode (1'"'"'b1)/' \
	  $(TOP_FAILS)/engine_test_open/npd_top.sv
	sed -i '/u_row_gate (/,/);/s/\.test_mode (test_mode)/.test_mode (1'"'"'b1)/' \
	  $(TOP_FAILS)/row_test_open/npd_engine_store.sv
	sed -i '/u_gate (/,/);/s/\.test_mode (test_mode)/.test_mode (1'"'"'b1)/' \
	  $(TOP_FAILS)/link_test_open/npd_lane_link.sv
	sed -i '/u_read_gate (/,/);/s/\.test_mode (test_mode)/.test_mode (1'"'"'b1)/' \
	  $(TOP_FAILS)/read_test_open/npd_snapshot_ram.sv
	@for pair in engine_test_open:npd_top row_test_open:npd_engine_store link_test_open:npd_lane_link \
	    read_test_open:npd_snapshot_ram; do \
	  copy=$${pair%%:*}; unit=$${pair#*:}; \
	  if cmp -s $(TOP_FAILS)/$$copy/$$unit.sv `ls ../../rtl/*/$$unit.sv`; then \
	    echo "top-gates-fails FAIL: the $$copy fault did not apply to $$unit"; exit 1; fi; \
	done
	@for copy in $(TOP_COPIES); do \
	  $(VERILATOR) $(TOP_FLAGS) --top-module npd_top_gates_tb --Mdir $(TOP_FAILS)/$$copy $(TOP_MODELS) \
	    $(addprefix $(TOP_FAILS)/$$copy/,$(notdir $(TOP_RTL))) $(TOP_FAILS)/$$copy/npd_top.sv \
	    npd_top_gates_tb.sv > $(TOP_FAILS)/$$copy/build.log 2>&1 || \
	    { echo "top-gates-fails FAIL: the $$copy copy did not build"; exit 1; }; \
	  $(TOP_FAILS)/$$copy/Vnpd_top_gates_tb +verilator+rand+reset+2 +verilator+seed+7 \
	    > $(TOP_FAILS)/$$copy/run.log 2>&1; \
	  if $(call bench_passed,$(TOP_FAILS)/$$copy/run.log); then \
	    echo "top-gates-fails FAIL: the bench passed the $$copy copy"; exit 1; fi; \
	done
	@grep -q '^ERROR u_engine_gate: gated clock 1' $(TOP_FAILS)/engine_test_open/run.log || \
	  { echo "top-gates-fails FAIL: the engine_test_open copy failed without its open engine gate"; exit 1; }
	@grep -q '^ERROR u_engine.u_store.g_row\[0\].u_row_gate: gated clock 1' $(TOP_FAILS)/row_test_open/run.log || \
	  { echo "top-gates-fails FAIL: the row_test_open copy failed without its open row gates"; exit 1; }
	@grep -q '^ERROR u_link_a0.u_gate: gated clock 1' $(TOP_FAILS)/link_test_open/run.log || \
	  { echo "top-gates-fails FAIL: the link_test_open copy failed without its open link gates"; exit 1; }
	@grep -q '^ERROR u_ram_a0.u_read_gate: gated clock 1' $(TOP_FAILS)/read_test_open/run.log || \
	  { echo "top-gates-fails FAIL: the read_test_open copy failed without its open read gates"; exit 1; }
	@for copy in $(TOP_COPIES); do \
	  echo "$$copy:"; grep -E '^ERROR|BENCH' $(TOP_FAILS)/$$copy/run.log | head -6; \
	done | tee $(TOP_FAILS)/summary.txt
	@echo "top-gates-fails PASS: the bench failed all four bad copies" | tee -a $(TOP_FAILS)/summary.txt
