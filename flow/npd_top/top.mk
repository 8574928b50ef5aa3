# npd_top physical stages: floorplan, power grid, scan, placement and the placed report

TOP := build/npd_top
TOP_NETLIST ?= $(TOP_SYNTH)/1_2_yosys.v
TOP_SCRIPTS := flow/npd_top/load.tcl flow/npd_top/settings.tcl
TOP_VIEWS := $(LANE)/views/npd_lane.lef $(LANE)/views/npd_lane_slow.lib

# The stage scripts read their inputs from these variables.
TOP_ENV := NPD_TOP_DIR=$(CURDIR)/$(TOP) \
	NPD_TOP_NETLIST=$(CURDIR)/$(TOP_NETLIST) \
	NPD_TOP_SDC=$(CURDIR)/constraints/npd_top_func.sdc \
	NPD_LANE_LEF=$(CURDIR)/$(LANE)/views/npd_lane.lef \
	NPD_LANE_LIB=$(CURDIR)/$(LANE)/views/npd_lane_slow.lib \
	NPD_SRAM_LEF=$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
	NPD_SRAM_LIB=$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

# Top stages: $(1) script, $(2) result, $(3) inputs
# A warning that an SDC object matches nothing stops the stage.
define top_stage
$(TOP)/stamps/$(1): FORCE $(3) flow/npd_top/$(1).tcl $(TOP_SCRIPTS) constraints/npd_top_func.sdc
	$$(call stamp,$(THREADS))

$(2): $(TOP)/stamps/$(1)
	@mkdir -p $(TOP)/logs $(TOP)/reports
	$(TIMED) -o $(TOP)/logs/$(1).time env $(TOP_ENV) $(OPENROAD) flow/npd_top/$(1).tcl 2>&1 | tee $(TOP)/logs/$(1).log
	cat $(TOP)/logs/$(1).time
	! grep -E '^\[WARNING STA-[0-9]+\] .*(not found|no valid objects)' $(TOP)/logs/$(1).log
endef

$(eval $(call top_stage,floorplan,$(TOP)/2_floorplan.odb,$(TOP_NETLIST) $(TOP_VIEWS)))
$(eval $(call top_stage,pdn,$(TOP)/2_pdn.odb,$(TOP)/2_floorplan.odb))
$(eval $(call top_stage,scan,$(TOP)/2_scan.odb,$(TOP)/2_pdn.odb))
$(eval $(call top_stage,global_place,$(TOP)/3_gpl.odb,$(TOP)/2_scan.odb flow/common/spares.tcl))
$(eval $(call top_stage,detail_place,$(TOP)/3_place.odb,$(TOP)/3_gpl.odb))
$(eval $(call top_stage,report,$(TOP)/reports/3_place_summary.rpt,$(TOP)/3_place.odb))

# The picture needs the GUI, drawn off screen.
$(TOP)/npd_top_placed.png: $(TOP)/3_place.odb flow/npd_top/image.tcl
	env $(TOP_ENV) QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit -threads $(THREADS) \
		flow/npd_top/image.tcl 2>&1 | tee $(TOP)/logs/image.log
	test -s $@

.PHONY: floorplan-top pdn-top scan-top gpl-top place-top report-top image-top
floorplan-top: $(TOP)/2_floorplan.odb
pdn-top: $(TOP)/2_pdn.odb
scan-top: $(TOP)/2_scan.odb
gpl-top: $(TOP)/3_gpl.odb
place-top: $(TOP)/3_place.odb
report-top: $(TOP)/reports/3_place_summary.rpt
image-top: $(TOP)/npd_top_placed.png
