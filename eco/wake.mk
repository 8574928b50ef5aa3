# Release 1.1: the wake marker, a functional ECO on release 1.0's routed top

WAKE := build/npd_top_wake
WAKE_SOURCE := $(WAKE)/source
WAKE_SYNTH := $(WAKE)/synth
WAKE_PATCHES := $(sort $(wildcard eco/wake/*.patch))

# Patched copy
# The released sources are copied as they are and the patches applied to
# the copy, whose file hashes are listed in the patched stamp. Synthesis reads the copy's constraints and hooks too, so that
# it runs with the release's settings.
WAKE_COPIED := $(TOP_RTL) $(sort $(wildcard tb/*.sv tb/*.svh)) constraints/npd_top_func.sdc \
	flow/npd_top/synth_canonicalize.tcl flow/common/drop_block_parameters.tcl

$(WAKE)/stamps/source: FORCE $(WAKE_COPIED) $(WAKE_PATCHES)
	$(call stamp,patch)

$(WAKE_SOURCE)/patched: $(WAKE)/stamps/source
	rm -rf $(WAKE_SOURCE)
	mkdir -p $(WAKE_SOURCE)
	cp --parents $(WAKE_COPIED) $(WAKE_SOURCE)
	for file in $(WAKE_PATCHES); do \
		echo "patch: $$file"; \
		patch --batch --forward --no-backup-if-mismatch -p1 -d $(WAKE_SOURCE) < $$file || exit 1; \
	done
	! find $(WAKE_SOURCE) -name '*.rej' | grep .
	cd $(WAKE_SOURCE) && find . -type f ! -name patched | sort | xargs sha256sum > patched

# Synthesis of the copy
WAKE_ORFS := $(call orfs,npd_top,$(WAKE_SYNTH)) NPD_ROOT=$(CURDIR)/$(WAKE_SOURCE)

# The bench files of the copy are left out of the stamp, so a bench change
# does not synthesise again.
$(WAKE)/stamps/synth: FORCE $(WAKE_SOURCE)/patched flow/npd_top/config.mk
	@mkdir -p $(@D)
	@{ grep -v ' \./tb/' $(WAKE_SOURCE)/patched; sha256sum flow/npd_top/config.mk; echo '$(SYNTH_DONT_USE) $(THREADS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(WAKE_SYNTH)/1_2_yosys.v: $(WAKE)/stamps/synth
	@mkdir -p $(WAKE_SYNTH)/logs
	$(WAKE_ORFS) clean_synth > /dev/null
	$(TIMED) $(WAKE_ORFS) $(CURDIR)/$@ 2>&1 | tee $(WAKE_SYNTH)/logs/1_2_yosys_make.log
	sed -n '/design hierarchy/,$$p' $(WAKE_SYNTH)/reports/synth_stat.txt | grep -m1 'cells$$'
	grep -A1 "Chip area for top module" $(WAKE_SYNTH)/reports/synth_stat.txt

.PHONY: wake-source wake-synth
wake-source: $(WAKE_SOURCE)/patched
wake-synth: $(WAKE_SYNTH)/1_2_yosys.v

# ECO on release 1.0's final database
# WAKE_BASE is the released top's build folder. From a checkout that has
# built release 1.0 it is build/npd_top, whose rules make the database first.
WAKE_BASE ?= $(TOP)
WAKE_RELEASED_NETLIST ?= $(WAKE_BASE)/synth/1_2_yosys.v
WAKE_THREADS := 4
WAKE_OPENROAD := openroad -no_init -exit -threads $(WAKE_THREADS)
WAKE_PYTHON := python3
WAKE_MACRO_LEFS := $(ASAP7)/lef/fakeregfile_128x64.lef $(LANE)/views/npd_lane.lef
WAKE_ENV := NPD_WAKE_THREADS=$(WAKE_THREADS) NPD_ROOT=$(CURDIR) NPD_TOP_DIR=$(CURDIR)/$(WAKE) NPD_WAKE_BASE=$(abspath $(WAKE_BASE)) \
	NPD_WAKE_CONES=$(CURDIR)/$(WAKE)/7_0_cones.json \
	NPD_TOP_SDC=$(CURDIR)/constraints/npd_top_wake_func.sdc \
	NPD_LANE_LIB=$(CURDIR)/$(LANE)/views/npd_lane_slow.lib NPD_LANE_FAST_LIB=$(CURDIR)/$(LANE)/views/npd_lane_fast.lib \
	NPD_SRAM_LIB=$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib \
	NPD_WAKE_MACRO_LEFS='$(abspath $(WAKE_MACRO_LEFS))' NPD_WAKE_SIGNAL_LAYERS=M2-M7 NPD_WAKE_CLOCK_LAYERS=M4-M7
WAKE_SCRIPTS := flow/npd_top/load.tcl flow/npd_top/eco_steps.tcl

# Cones of the new registers and ports, from both synthesised netlists
$(WAKE)/stamps/cones: FORCE $(WAKE_RELEASED_NETLIST) $(WAKE_SYNTH)/1_2_yosys.v flow/npd_top_wake/cones.py $(LANE)/views/npd_lane.lef
	$(call stamp,cones)

$(WAKE)/7_0_cones.json: $(WAKE)/stamps/cones
	$(WAKE_PYTHON) flow/npd_top_wake/cones.py --released $(WAKE_RELEASED_NETLIST) --patched $(WAKE_SYNTH)/1_2_yosys.v \
		--lef $(addprefix $(ASAP7)/lef/asap7sc7p5t_28_,L_1x_220121a.lef R_1x_220121a.lef SL_1x_220121a.lef) $(WAKE_MACRO_LEFS) \
		--out $@

# ECO stages: $(1) name, $(2) results, $(3) inputs, $(4) command
define wake_stage
$(WAKE)/stamps/$(1): FORCE $(3)
	$$(call stamp,$(WAKE_THREADS))

$(2) &: $(WAKE)/stamps/$(1)
	@mkdir -p $(WAKE)/logs $(WAKE)/reports
	$(TIMED) -o $(WAKE)/logs/$(1).time env $(WAKE_ENV) $(4) 2>&1 | tee $(WAKE)/logs/$(1).log
	cat $(WAKE)/logs/$(1).time
	! grep -E '^\[WARNING STA-[0-9]+\] .*(not found|no valid objects)' $(WAKE)/logs/$(1).log | grep -v STA-1111
endef

$(eval $(call wake_stage,edit,$(WAKE)/7_1_edit.odb $(WAKE)/7_1_edit.def $(WAKE)/7_1_nets_to_route.txt $(WAKE)/7_1_new_cells.txt,\
	$(WAKE_BASE)/6_final.odb $(WAKE)/7_0_cones.json flow/npd_top_wake/edit.tcl $(WAKE_SCRIPTS) $(TOP_VIEWS),\
	$(WAKE_OPENROAD) flow/npd_top_wake/edit.tcl))
$(eval $(call wake_stage,route,$(WAKE)/7_2_routes.json $(WAKE)/7_2_nets_to_route.txt,\
	$(WAKE)/7_1_edit.odb $(WAKE)/7_1_edit.def $(WAKE)/7_1_nets_to_route.txt $(WAKE)/7_1_new_cells.txt \
		flow/npd_top_wake/route.sh flow/npd_top_wake/hold_nets.py flow/npd_top_wake/route_held.tcl \
		flow/npd_top_wake/route_check.tcl flow/npd_top_wake/route_round.py flow/npd_top_wake/splice_routes.tcl $(WAKE_MACRO_LEFS),\
	bash flow/npd_top_wake/route.sh))
$(eval $(call wake_stage,finish,$(WAKE)/6_final.odb $(WAKE)/6_final.def $(WAKE)/6_final.v $(WAKE)/6_final.spef,\
	$(WAKE)/7_1_edit.odb $(WAKE)/7_2_routes.json flow/npd_top_wake/finish.tcl flow/npd_top_wake/splice_routes.tcl \
		constraints/npd_top_wake_func.sdc constraints/npd_top_func.sdc $(WAKE_SCRIPTS) $(TOP_VIEWS) $(LANE)/views/npd_lane_fast.lib,\
	$(WAKE_OPENROAD) flow/npd_top_wake/finish.tcl))

# GDS, as for the released top
$(WAKE)/objects/klayout.lyt: $(ASAP7)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(TOP_LEFS) --reference-dir $(realpath $(WAKE))

$(WAKE)/6_final.gds: $(WAKE)/6_final.def $(WAKE)/objects/klayout.lyt $(TOP_GDS_CELLS)
	@mkdir -p $(WAKE)/logs
	GDS_ALLOW_EMPTY='fakeregfile_128x64' $(TIMED) klayout -zz -rd design_name=npd_top -rd in_def=$< \
		-rd in_files="$(TOP_GDS_CELLS)" -rd seal_file= -rd out_file=$@ \
		-rd tech_file=$(WAKE)/objects/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(WAKE)/logs/6_gds.log
	! grep -iE '^\[ERROR\]|warning.*(lef|via)' $(WAKE)/logs/6_gds.log | grep -v "LEF Cell 'fakeregfile_128x64' ignored"

# Pictures of the ECO's area
$(WAKE)/npd_top_wake_area.png: $(WAKE)/6_final.odb flow/npd_top_wake/image.tcl
	env $(WAKE_ENV) QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit -threads $(WAKE_THREADS) \
		flow/npd_top_wake/image.tcl 2>&1 | tee $(WAKE)/logs/image.log
	test -s $@

.PHONY: wake-cones wake-edit wake-route wake-final wake-gds wake-image
wake-cones: $(WAKE)/7_0_cones.json
wake-edit: $(WAKE)/7_1_edit.odb
wake-route: $(WAKE)/7_2_routes.json
wake-final: $(WAKE)/6_final.odb
wake-gds: $(WAKE)/6_final.gds
wake-image: $(WAKE)/npd_top_wake_area.png
