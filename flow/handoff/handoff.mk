# Hand-off views of both levels, from their final routed databases

HANDOFF := build/handoff
HANDOFF_LANE_DIR ?= build/npd_lane
HANDOFF_TOP_DIR ?= build/npd_top
HANDOFF_LANE_VIEWS ?= $(HANDOFF_LANE_DIR)/views
HANDOFF_THREADS ?= 4
HANDOFF_OPENROAD := openroad -no_init -exit -threads $(HANDOFF_THREADS)
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)

HANDOFF_INPUTS := $(foreach level,$(HANDOFF_LANE_DIR) $(HANDOFF_TOP_DIR),$(addprefix $(level)/6_final.,odb def v spef gds)) \
	$(HANDOFF_LANE_VIEWS)/npd_lane.lef $(addprefix $(HANDOFF_LANE_VIEWS)/npd_lane_,slow.lib typ.lib fast.lib) \
	$(HANDOFF_LANE_DIR)/stamps/abstract \
	$(foreach level,lane top,$(foreach mode,func shift,constraints/npd_$(level)_$(mode).sdc))

# One manifest record: $(1) file in the folder, $(2) target, $(3) script,
# $(4) corner, $(5) source
define handoff_record
	@printf '%s\t%s\t%s\t%s\t%s\n' '$(1)' '$(2)' '$(3)' '$(4)' '$(5)' >> $(HANDOFF)/records.txt
endef

# A copy of a file that a flow target wrote: $(1) source, $(2) name,
# $(3) target, $(4) script, $(5) corner
define handoff_copy
	cp $(1) $(HANDOFF)/$(2)
	$(call handoff_record,$(2),$(3),$(4),$(5),$(1))
endef

HANDOFF_TOP_ENV := NPD_TOP_DIR=$(HANDOFF_TOP_DIR) NPD_HANDOFF_DIR=$(HANDOFF) \
	NPD_TOP_SDC=constraints/npd_top_func.sdc NPD_LANE_VIEWS=$(HANDOFF_LANE_VIEWS)
HANDOFF_EXTRACTION := one extraction corner (rcx_patterns.rules), read at SS and FF

.PHONY: handoff
handoff:
	missing=0; for file in $(HANDOFF_INPUTS); do \
		if [ ! -s $$file ]; then echo "handoff FAIL: missing input $$file"; missing=1; fi; \
	done; [ $$missing -eq 0 ]

	# The lane's views must come from this lane database, whose hashes the
	# abstract stage's stamp holds.
	for file in 6_final.odb 6_final.spef; do \
		recorded=$$(awk -v name=$$file '$$2 ~ "/" name "$$" {print $$1}' $(HANDOFF_LANE_DIR)/stamps/abstract); \
		actual=$$(sha256sum $(HANDOFF_LANE_DIR)/$$file | cut -d' ' -f1); \
		if [ "$$recorded" != "$$actual" ]; then \
			echo "handoff FAIL: the lane views in $(HANDOFF_LANE_VIEWS) were not written from $(HANDOFF_LANE_DIR)/$$file"; exit 1; fi; \
	done
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/logs
	: > $(HANDOFF)/records.txt
	: > $(HANDOFF)/notes.txt

	# Layouts
	$(HANDOFF_PYTHON) flow/handoff/gds_contents.py $(HANDOFF_TOP_DIR)/6_final.gds --top npd_top \
		--expect npd_lane --empty fakeregfile_128x64 --out $(HANDOFF)/logs/gds_top.txt
	$(HANDOFF_PYTHON) flow/handoff/gds_contents.py $(HANDOFF_LANE_DIR)/6_final.gds --top npd_lane \
		--out $(HANDOFF)/logs/gds_lane.txt
	$(call handoff_copy,$(HANDOFF_TOP_DIR)/6_final.gds,npd_top.gds,gds-top,flow/npd_top/route.mk (def2stream.py),-,)
	$(call handoff_copy,$(HANDOFF_LANE_DIR)/6_final.gds,npd_lane.gds,gds-lane,flow/npd_lane/route.mk (def2stream.py),-,)
	$(call handoff_copy,$(HANDOFF_TOP_DIR)/6_final.def,npd_top.def,final-top,flow/npd_top/final.tcl,-,)
	$(call handoff_copy,$(HANDOFF_LANE_DIR)/6_final.def,npd_lane.def,final-lane,flow/npd_lane/final.tcl,-,)
	echo "npd_top.gds merges the routed lane (npd_lane, 8 placements). The kit ships no layout of fakeregfile_128x64, so its 8 placements are empty cells." >> $(HANDOFF)/notes.txt

	# Lane views, as the top's flow and sign-off read them
	$(call handoff_copy,$(HANDOFF_LANE_VIEWS)/npd_lane.lef,npd_lane.lef,abstract-lane,flow/npd_lane/abstract.tcl,-,)
	$(call handoff_copy,$(HANDOFF_LANE_VIEWS)/npd_lane_slow.lib,npd_lane_slow.lib,abstract-lane,flow/npd_lane/abstract.tcl,SS,)
	$(call handoff_copy,$(HANDOFF_LANE_VIEWS)/npd_lane_typ.lib,npd_lane_typ.lib,abstract-lane,flow/npd_lane/abstract.tcl,TT,)
	$(call handoff_copy,$(HANDOFF_LANE_VIEWS)/npd_lane_fast.lib,npd_lane_fast.lib,abstract-lane,flow/npd_lane/abstract.tcl,FF,)
	$(call handoff_copy,$(HANDOFF_LANE_VIEWS)/npd_lane_views.sdc,npd_lane_views.sdc,abstract-lane,flow/npd_lane/abstract.tcl,-,)

	# Top views, one corner per session
	for corner in slow typical fast; do \
		env NPD_CORNER=$$corner $(HANDOFF_TOP_ENV) $(TIMED) $(HANDOFF_OPENROAD) flow/handoff/top_views.tcl \
			> $(HANDOFF)/logs/top_views_$$corner.log 2>&1 || { tail -5 $(HANDOFF)/logs/top_views_$$corner.log; exit 1; }; \
		if grep -E '^\[ERROR' $(HANDOFF)/logs/top_views_$$corner.log; then exit 1; fi; \
		grep -E '^(SRAM on port paths|Elapsed)' $(HANDOFF)/logs/top_views_$$corner.log; \
	done
	$(call handoff_record,npd_top.lef,handoff,flow/handoff/top_views.tcl,-,$(HANDOFF_TOP_DIR)/6_final.odb)
	$(call handoff_record,npd_top_slow.lib,handoff,flow/handoff/top_views.tcl,SS,$(HANDOFF_TOP_DIR)/6_final.odb and .spef)
	$(call handoff_record,npd_top_typ.lib,handoff,flow/handoff/top_views.tcl,TT,$(HANDOFF_TOP_DIR)/6_final.odb and .spef)
	$(call handoff_record,npd_top_fast.lib,handoff,flow/handoff/top_views.tcl,FF,$(HANDOFF_TOP_DIR)/6_final.odb and .spef)
	$(call handoff_record,npd_top_views.sdc,handoff,flow/handoff/top_views.tcl,-,constraints/npd_top_func.sdc)
	sed -n 's/.*comment *: *"\(.*\)";/\1/p' $(HANDOFF)/npd_top_slow.lib | grep -o 'No port path.*\|Estimate on.*' \
		| sed 's/^/npd_top_*.lib: /' >> $(HANDOFF)/notes.txt
	echo "The SRAM has a typical view only, which every corner reads under the SDC's derate of 10%. npd_top_*.lib also rests on the lane's Liberty views." >> $(HANDOFF)/notes.txt

	# Netlists, with and without fill and tap cells
	$(call handoff_copy,$(HANDOFF_TOP_DIR)/6_final.v,npd_top.v,final-top,flow/npd_top/final.tcl,-,)
	$(call handoff_copy,$(HANDOFF_LANE_DIR)/6_final.v,npd_lane.v,final-lane,flow/npd_lane/final.tcl,-,)
	NPD_ODB=$(HANDOFF_TOP_DIR)/6_final.odb NPD_NETLIST=$(HANDOFF)/npd_top_without_physical.v \
		$(HANDOFF_OPENROAD) checks/power_netlist.tcl > $(HANDOFF)/logs/netlist_top.log 2>&1
	NPD_ODB=$(HANDOFF_LANE_DIR)/6_final.odb NPD_NETLIST=$(HANDOFF)/npd_lane_without_physical.v \
		$(HANDOFF_OPENROAD) checks/power_netlist.tcl > $(HANDOFF)/logs/netlist_lane.log 2>&1
	tail -q -n 1 $(HANDOFF)/logs/netlist_top.log $(HANDOFF)/logs/netlist_lane.log
	$(call handoff_record,npd_top_without_physical.v,handoff,checks/power_netlist.tcl,-,$(HANDOFF_TOP_DIR)/6_final.odb)
	$(call handoff_record,npd_lane_without_physical.v,handoff,checks/power_netlist.tcl,-,$(HANDOFF_LANE_DIR)/6_final.odb)
	for level in npd_top npd_lane; do \
		echo "$$level.v holds $$(grep -cE '^ *(FILLER|TAPCELL)' $(HANDOFF)/$$level.v) fill and tap cells and $$(grep -cE '^ *DECAP' $(HANDOFF)/$$level.v || true) decap cells, and $${level}_without_physical.v holds $$(grep -cE '^ *(FILLER|TAPCELL|DECAP)' $(HANDOFF)/$${level}_without_physical.v || true) of either." >> $(HANDOFF)/notes.txt; \
	done

	# Parasitics and constraints
	$(call handoff_copy,$(HANDOFF_TOP_DIR)/6_final.spef,npd_top.spef,final-top,flow/npd_top/final.tcl,$(HANDOFF_EXTRACTION),)
	$(call handoff_copy,$(HANDOFF_LANE_DIR)/6_final.spef,npd_lane.spef,final-lane,flow/npd_lane/final.tcl,$(HANDOFF_EXTRACTION),)
	echo "The kit has one set of extraction rules, so each level has one SPEF, which the flow and sign-off read at every corner." >> $(HANDOFF)/notes.txt
	$(call handoff_copy,constraints/npd_top_func.sdc,npd_top_func.sdc,-,-,func mode,)
	$(call handoff_copy,constraints/npd_top_shift.sdc,npd_top_shift.sdc,-,-,shift mode,)
	$(call handoff_copy,constraints/npd_lane_func.sdc,npd_lane_func.sdc,-,-,func mode,)
	$(call handoff_copy,constraints/npd_lane_shift.sdc,npd_lane_shift.sdc,-,-,shift mode,)
	echo "The SDC files are those that sign-off reads. They source the sign-off's port budget procedures (at_mean_arrival), which a chip flow must provide." >> $(HANDOFF)/notes.txt

	$(HANDOFF_PYTHON) flow/handoff/manifest.py $(HANDOFF) --records $(HANDOFF)/records.txt --notes $(HANDOFF)/notes.txt \
		--databases lane=$(HANDOFF_LANE_DIR)/6_final.odb top=$(HANDOFF_TOP_DIR)/6_final.odb

# Pin positions page for the integration notes, from the top's final DEF
PIN_DEF ?= $(HANDOFF_TOP_DIR)/6_final.def
PIN_PAGE ?= doc/integration_pins.rst
.PHONY: pin-table
pin-table:
	@test -n "$(DOC_RUN)" -a -n "$(DOC_RUN_COMMIT)" || { echo "pin-table: set DOC_RUN and DOC_RUN_COMMIT"; exit 1; }
	python3 flow/handoff/pin_table.py $(PIN_DEF) $(PIN_PAGE) --run "$(DOC_RUN)" --run-commit "$(DOC_RUN_COMMIT)"

# Spare cell page for the integration notes and the pictures of the
# groups, from both levels' final databases
SPARE_LANE_ODB ?= $(HANDOFF_LANE_DIR)/6_final.odb
SPARE_TOP_ODB ?= $(HANDOFF_TOP_DIR)/6_final.odb
SPARE_PAGE ?= doc/integration_spares.rst
SPARE_OUT ?= build/spares
.PHONY: spare-table spare-images
spare-table:
	@test -n "$(DOC_RUN)" -a -n "$(DOC_RUN_COMMIT)" || { echo "spare-table: set DOC_RUN and DOC_RUN_COMMIT"; exit 1; }
	@mkdir -p $(SPARE_OUT)
	SPARE_ODB=$(SPARE_LANE_ODB) SPARE_TSV=$(SPARE_OUT)/lane_groups.tsv $(OPENROAD) flow/handoff/spare_dump.tcl
	SPARE_ODB=$(SPARE_TOP_ODB) SPARE_TSV=$(SPARE_OUT)/top_groups.tsv $(OPENROAD) flow/handoff/spare_dump.tcl
	python3 flow/handoff/spare_table.py $(SPARE_OUT)/lane_groups.tsv $(SPARE_OUT)/top_groups.tsv $(SPARE_PAGE) \
		--lane-odb $(SPARE_LANE_ODB) --top-odb $(SPARE_TOP_ODB) --run "$(DOC_RUN)" --run-commit "$(DOC_RUN_COMMIT)"

spare-images:
	@mkdir -p $(SPARE_OUT)
	SPARE_ODB=$(SPARE_LANE_ODB) SPARE_IMAGE=$(SPARE_OUT)/npd_lane_spares.png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -gui -exit -threads $(THREADS) flow/handoff/spare_image.tcl
	SPARE_ODB=$(SPARE_TOP_ODB) SPARE_IMAGE=$(SPARE_OUT)/npd_top_spares.png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -gui -exit -threads $(THREADS) flow/handoff/spare_image.tcl
	test -s $(SPARE_OUT)/npd_lane_spares.png
	test -s $(SPARE_OUT)/npd_top_spares.png
