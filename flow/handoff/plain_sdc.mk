# Hand-off SDCs with plain port delays, and their timing against sign-off's

PLAIN_SDC_TOP_DIR ?= build/npd_top
PLAIN_SDC_LANE_DIR ?= build/npd_lane
PLAIN_SDC_LANE_VIEWS ?= $(PLAIN_SDC_LANE_DIR)/views
PLAIN_SDC_HANDOFF ?= build/handoff
PLAIN_SDC_SIGNOFF ?= build/signoff
PLAIN_SDC_OUT ?= $(PLAIN_SDC_HANDOFF)
PLAIN_SDC_WORK ?= build/plain_sdc
PLAIN_SDC_RELEASE ?=
PLAIN_SDC_TOP_RELEASE ?= $(PLAIN_SDC_RELEASE)
PLAIN_SDC_LANE_RELEASE ?= $(PLAIN_SDC_RELEASE)
PLAIN_SDC_CORNERS ?= slow typical fast
PLAIN_SDC_CHECK_CORNERS ?= slow typical fast
PLAIN_SDC_THREADS ?= 4
PLAIN_SDC_TIMEOUT ?= 1800
PLAIN_SDC_PYTHON ?= python3
PLAIN_SDC_COMPARE_FLAGS ?=

# SDC files of each level and mode, sourced in this order
PLAIN_SDC_TOP_FUNC ?= constraints/npd_top_func.sdc
PLAIN_SDC_TOP_SHIFT ?= constraints/npd_top_shift.sdc
PLAIN_SDC_LANE_FUNC ?= constraints/npd_lane_func.sdc
PLAIN_SDC_LANE_SHIFT ?= constraints/npd_lane_shift.sdc

PLAIN_SDC_RUNS := npd_top:func npd_top:shift npd_lane:func npd_lane:shift
plain_sdc_files = $(if $(filter npd_top:func,$(1)),$(PLAIN_SDC_TOP_FUNC),$(if $(filter npd_top:shift,$(1)),$(PLAIN_SDC_TOP_SHIFT),$(if $(filter npd_lane:func,$(1)),$(PLAIN_SDC_LANE_FUNC),$(PLAIN_SDC_LANE_SHIFT))))
plain_sdc_level = $(word 1,$(subst :, ,$(1)))
plain_sdc_mode = $(word 2,$(subst :, ,$(1)))
plain_sdc_dir = $(if $(filter npd_top,$(1)),$(PLAIN_SDC_TOP_DIR),$(PLAIN_SDC_LANE_DIR))
plain_sdc_view = $(patsubst typical,typ,$(1))
plain_sdc_name = $(call plain_sdc_level,$(1))_$(call plain_sdc_mode,$(1))_$(call plain_sdc_view,$(2))
plain_sdc_release = $(if $(filter npd_top,$(1)),$(PLAIN_SDC_TOP_RELEASE),$(PLAIN_SDC_LANE_RELEASE))
plain_sdc_label = $(notdir $(patsubst %/,%,$(call plain_sdc_dir,$(1))))/6_final.odb$(if $(call plain_sdc_release,$(1)), of $(call plain_sdc_release,$(1)))
PLAIN_SDC_OPENROAD := timeout $(PLAIN_SDC_TIMEOUT) openroad -no_init -exit -threads $(PLAIN_SDC_THREADS)
PLAIN_SDC_STA := timeout $(PLAIN_SDC_TIMEOUT) sta -no_init -exit -threads $(PLAIN_SDC_THREADS)

# Sign-off reads the clock gates' CLK to GCLK fall arcs without their when
# condition, which would otherwise stop the arc under the test pins' case
# analysis. The top's sessions read copies edited the same way.
PLAIN_SDC_SEQ := $(PLAIN_SDC_WORK)/liberty
PLAIN_SDC_KIT_SEQ := $(foreach vt,RVT LVT SLVT,$(foreach tag,SS TT FF,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(tag)_nldm_220123.lib))

.PHONY: plain-sdc-liberty
plain-sdc-liberty:
	mkdir -p $(PLAIN_SDC_SEQ)
	for file in $(PLAIN_SDC_KIT_SEQ); do \
		copy=$(PLAIN_SDC_SEQ)/$$(basename $$file); \
		awk '/^ *when : "\(ENA\) \+ \(!ENA \* SE\)";$$/ && previous ~ /timing_type : combinational_fall;$$/ {sub(/when.*/, "")} {print; previous = $$0}' \
			$$file > $$copy || exit 1; \
		edited=$$({ diff $$file $$copy || true; } | { grep -c '^<' || true; }); \
		if [ "$$edited" -ne 10 ]; then echo "plain-sdc FAIL: $$edited arcs edited in $$copy, not the 10 clock gate arcs"; exit 1; fi; \
	done

# One hand-off SDC and sign-off's slack table: $(1) level:mode, $(2) corner
define plain_sdc_write
	env NPD_LEVEL=$(call plain_sdc_level,$(1)) NPD_MODE=$(call plain_sdc_mode,$(1)) NPD_CORNER=$(2) \
		NPD_SDC="$(call plain_sdc_files,$(1))" \
		NPD_ODB=$(call plain_sdc_dir,$(call plain_sdc_level,$(1)))/6_final.odb \
		NPD_SPEF=$(call plain_sdc_dir,$(call plain_sdc_level,$(1)))/6_final.spef \
		NPD_DATABASE_LABEL="$(call plain_sdc_label,$(call plain_sdc_level,$(1)))" \
		NPD_SEQ_DIR=$(PLAIN_SDC_SEQ) NPD_LANE_VIEWS=$(PLAIN_SDC_LANE_VIEWS) \
		NPD_OUT=$(PLAIN_SDC_OUT)/$(call plain_sdc_name,$(1),$(2)).sdc \
		NPD_TABLE=$(PLAIN_SDC_WORK)/signoff_$(call plain_sdc_name,$(1),$(2)).tsv \
		$(TIMED) $(PLAIN_SDC_OPENROAD) flow/handoff/plain_sdc.tcl \
		> $(PLAIN_SDC_WORK)/logs/write_$(call plain_sdc_name,$(1),$(2)).log 2>&1 \
		|| { tail -5 $(PLAIN_SDC_WORK)/logs/write_$(call plain_sdc_name,$(1),$(2)).log; exit 1; }
	! grep -E '^(\[ERROR|Error)' $(PLAIN_SDC_WORK)/logs/write_$(call plain_sdc_name,$(1),$(2)).log
	grep -E '^wrote ' $(PLAIN_SDC_WORK)/logs/write_$(call plain_sdc_name,$(1),$(2)).log

endef

# The hand-off SDC read by OpenSTA alone: $(1) level:mode, $(2) corner,
# $(3) folder of the SDC, $(4) folder of the table
define plain_sdc_time
	env NPD_LEVEL=$(call plain_sdc_level,$(1)) NPD_CORNER=$(2) \
		NPD_NETLIST=$(PLAIN_SDC_HANDOFF)/$(call plain_sdc_level,$(1))_without_physical.v \
		NPD_SPEF=$(PLAIN_SDC_HANDOFF)/$(call plain_sdc_level,$(1)).spef \
		NPD_SEQ_DIR=$(PLAIN_SDC_SEQ) NPD_LANE_VIEWS=$(PLAIN_SDC_HANDOFF) \
		NPD_PLAIN_SDC=$(3)/$(call plain_sdc_name,$(1),$(2)).sdc \
		NPD_TABLE=$(4)/handoff_$(call plain_sdc_name,$(1),$(2)).tsv \
		$(TIMED) $(PLAIN_SDC_STA) flow/handoff/plain_sdc_check.tcl \
		> $(4)/logs/time_$(call plain_sdc_name,$(1),$(2)).log 2>&1 \
		|| { tail -5 $(4)/logs/time_$(call plain_sdc_name,$(1),$(2)).log; exit 1; }
	! grep -E '^(Warning|Error)' $(4)/logs/time_$(call plain_sdc_name,$(1),$(2)).log
	grep -E '^wrote ' $(4)/logs/time_$(call plain_sdc_name,$(1),$(2)).log

endef

.PHONY: plain-sdc
plain-sdc: plain-sdc-liberty
	mkdir -p $(PLAIN_SDC_OUT) $(PLAIN_SDC_WORK)/logs
	$(foreach run,$(PLAIN_SDC_RUNS),$(foreach corner,$(PLAIN_SDC_CORNERS),$(call plain_sdc_write,$(run),$(corner))))
	# Into the hand-off folder, the manifest lists them too
	if [ "$(abspath $(PLAIN_SDC_OUT))" = "$(abspath $(PLAIN_SDC_HANDOFF))" ]; then \
		grep -v '	plain-sdc	' $(PLAIN_SDC_HANDOFF)/records.txt > $(PLAIN_SDC_WORK)/records.txt || true; \
		mv $(PLAIN_SDC_WORK)/records.txt $(PLAIN_SDC_HANDOFF)/records.txt; \
		grep -v '^The SDC files' $(PLAIN_SDC_HANDOFF)/notes.txt > $(PLAIN_SDC_WORK)/notes.txt || true; \
		mv $(PLAIN_SDC_WORK)/notes.txt $(PLAIN_SDC_HANDOFF)/notes.txt; \
		for run in $(PLAIN_SDC_RUNS); do for corner in $(PLAIN_SDC_CORNERS); do \
			level=$${run%%:*}; mode=$${run##*:}; view=$$(echo $$corner | sed 's/typical/typ/'); \
			tag=$$(echo $$corner | sed 's/slow/SS/;s/typical/TT/;s/fast/FF/'); \
			printf '%s\t%s\t%s\t%s\t%s\n' $${level}_$${mode}_$$view.sdc plain-sdc flow/handoff/plain_sdc.tcl $$tag \
				"$$level/6_final.odb, $$mode mode" >> $(PLAIN_SDC_HANDOFF)/records.txt; \
		done; done; \
		echo "The SDC files named by level, mode and corner need nothing outside this folder: each port budget is a plain delay that holds the clock arrival sign-off counts it from at that corner." >> $(PLAIN_SDC_HANDOFF)/notes.txt; \
		echo "The SDC files named by level and mode alone are those that sign-off reads. They source the sign-off tool's port budget procedures (at_mean_arrival)." >> $(PLAIN_SDC_HANDOFF)/notes.txt; \
		$(PLAIN_SDC_PYTHON) flow/handoff/manifest.py $(PLAIN_SDC_HANDOFF) --records $(PLAIN_SDC_HANDOFF)/records.txt \
			--notes $(PLAIN_SDC_HANDOFF)/notes.txt \
			--databases lane=$(PLAIN_SDC_LANE_DIR)/6_final.odb top=$(PLAIN_SDC_TOP_DIR)/6_final.odb > /dev/null; \
	fi

PLAIN_SDC_CHECKS := $(foreach run,$(PLAIN_SDC_RUNS),$(foreach corner,$(PLAIN_SDC_CHECK_CORNERS),$(run):$(corner)))

.PHONY: plain-sdc-check
plain-sdc-check: plain-sdc-liberty
	mkdir -p $(PLAIN_SDC_WORK)/logs
	rm -f $(PLAIN_SDC_WORK)/handoff_*.tsv
	$(foreach run,$(PLAIN_SDC_RUNS),$(foreach corner,$(PLAIN_SDC_CHECK_CORNERS),$(call plain_sdc_time,$(run),$(corner),$(PLAIN_SDC_OUT),$(PLAIN_SDC_WORK))))
	$(PLAIN_SDC_PYTHON) flow/handoff/plain_sdc_compare.py --work $(PLAIN_SDC_WORK) --signoff $(PLAIN_SDC_SIGNOFF) \
		$(PLAIN_SDC_COMPARE_FLAGS) --runs $(PLAIN_SDC_CHECKS) --summary $(PLAIN_SDC_WORK)/summary.tsv

# The check on a lane SDC whose decision budget is 10 ps longer. It must fail
# on those ports alone, each 10 ps short of sign-off's slack.
PLAIN_SDC_BAD = $(PLAIN_SDC_WORK)/bad
.PHONY: plain-sdc-check-fails
plain-sdc-check-fails: plain-sdc-liberty
	rm -rf $(PLAIN_SDC_BAD)
	mkdir -p $(PLAIN_SDC_BAD)/logs
	awk '!done && /^set_output_delay -clock clk -max [-0-9.]+ \$$decisions$$/ {$$5 = sprintf("%.2f", $$5 + 10); done = 1} {print}' \
		$(PLAIN_SDC_OUT)/npd_lane_func_slow.sdc > $(PLAIN_SDC_BAD)/npd_lane_func_slow.sdc
	! cmp -s $(PLAIN_SDC_OUT)/npd_lane_func_slow.sdc $(PLAIN_SDC_BAD)/npd_lane_func_slow.sdc
	diff $(PLAIN_SDC_OUT)/npd_lane_func_slow.sdc $(PLAIN_SDC_BAD)/npd_lane_func_slow.sdc || true
	$(call plain_sdc_time,npd_lane:func,slow,$(PLAIN_SDC_BAD),$(PLAIN_SDC_BAD))
	status=0; $(PLAIN_SDC_PYTHON) flow/handoff/plain_sdc_compare.py --work $(PLAIN_SDC_WORK) --signoff $(PLAIN_SDC_SIGNOFF) \
		--handoff-tables $(PLAIN_SDC_BAD) --runs npd_lane:func:slow > $(PLAIN_SDC_BAD)/compare.txt || status=$$?; \
	cat $(PLAIN_SDC_BAD)/compare.txt; \
	if [ $$status -ne 1 ]; then echo "plain-sdc-check-fails FAIL: the check gave $$status, not 1 for a difference"; exit 1; fi; \
	found=$$(grep -c '^differs: ' $(PLAIN_SDC_BAD)/compare.txt); \
	expected=$$(grep -cE '^differs: npd_lane func SS: (port|end) setup (decision|soft)[^ ]*: .* \(-(9\.99|10\.0[01]) ps\)$$' $(PLAIN_SDC_BAD)/compare.txt); \
	if [ $$found -eq 0 ] || [ $$found -ne $$expected ]; then \
		echo "plain-sdc-check-fails FAIL: $$found differences, $$expected of them the decision ports 10 ps short"; exit 1; fi; \
	echo "plain-sdc-check-fails PASS: the check failed on $$found entries, each a decision port 10 ps short"
