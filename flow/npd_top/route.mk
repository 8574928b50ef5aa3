# npd_top clock trees, routing and GDS

# Every run from the tree on takes eight threads unless TOP_ROUTE_THREADS
# is given. The count goes into each stage's stamp, so runs repeat exactly.
TOP_ROUTE_THREADS ?= 8
TOP_ROUTE_OPENROAD := openroad -no_init -exit -threads $(TOP_ROUTE_THREADS)
TOP_ROUTE_ENV := $(TOP_ENV) NPD_LANE_FAST_LIB=$(CURDIR)/$(LANE)/views/npd_lane_fast.lib \
	NPD_LANE_CLOCK=$(CURDIR)/$(LANE)/views/npd_lane_clock_slow.txt

# Route stages: $(1) script, $(2) results, $(3) inputs
# As in placement, a warning that an SDC object matches nothing stops the
# stage. The kit's FF and SS views differ in a few arcs (STA-1111), which
# is no SDC warning.
define top_route_stage
$(TOP)/stamps/$(1): FORCE $(3) flow/npd_top/$(1).tcl $(TOP_SCRIPTS) constraints/npd_top_func.sdc
	$$(call stamp,$(TOP_ROUTE_THREADS))

$(2) &: $(TOP)/stamps/$(1)
	@mkdir -p $(TOP)/logs $(TOP)/reports
	$(TIMED) -o $(TOP)/logs/$(1).time env $(TOP_ROUTE_ENV) $(TOP_ROUTE_OPENROAD) flow/npd_top/$(1).tcl 2>&1 | tee $(TOP)/logs/$(1).log
	cat $(TOP)/logs/$(1).time
	! grep -E '^\[WARNING STA-[0-9]+\] .*(not found|no valid objects)' $(TOP)/logs/$(1).log | grep -v STA-1111
endef

$(eval $(call top_route_stage,cts,$(TOP)/4_cts.odb,$(TOP)/3_place.odb $(LANE)/views/npd_lane_fast.lib $(LANE)/views/npd_lane_clock_slow.txt))
$(eval $(call top_route_stage,shift_clock,$(TOP)/4_1_shift.odb,$(TOP)/4_cts.odb constraints/npd_top_shift.sdc flow/npd_top/shift_ends.tcl))
$(eval $(call top_route_stage,balance,$(TOP)/4_2_balance.odb,$(TOP)/4_1_shift.odb $(LANE)/views/npd_lane_clock_slow.txt flow/npd_top/trunk_routes.tcl))
$(eval $(call top_route_stage,global_route,$(TOP)/5_1_grt.odb,$(TOP)/4_2_balance.odb flow/npd_top/trunk_routes.tcl))
$(eval $(call top_route_stage,shift_legs,$(TOP)/5_2_shift_legs.odb,$(TOP)/5_1_grt.odb constraints/npd_top_shift.sdc flow/npd_top/shift_ends.tcl))
$(eval $(call top_route_stage,shift_hold,$(TOP)/5_3_shift_hold.odb,$(TOP)/5_2_shift_legs.odb constraints/npd_top_shift.sdc flow/npd_top/shift_ends.tcl))
$(eval $(call top_route_stage,route,$(TOP)/5_route.odb,$(TOP)/5_3_shift_hold.odb))
# ECO on the extracted parasitics of the routed top: extraction, one
# session for each mode's repairs (the second starts the router's), and
# the figures
TOP_ECO := flow/npd_top/eco_steps.tcl
$(eval $(call top_route_stage,eco_extract,$(TOP)/reports/5_4_eco_routed.spef,$(TOP)/5_route.odb $(TOP_ECO)))
$(eval $(call top_route_stage,eco_func,$(TOP)/5_4_1_eco_func.odb,$(TOP)/5_route.odb $(TOP)/reports/5_4_eco_routed.spef $(TOP_ECO)))
$(eval $(call top_route_stage,eco,$(TOP)/5_4_eco.odb $(TOP)/reports/5_4_eco.spef,$(TOP)/5_4_1_eco_func.odb $(TOP)/reports/5_4_eco_routed.spef constraints/npd_top_shift.sdc flow/npd_top/eco_route.tcl $(TOP_ECO)))
$(eval $(call top_route_stage,eco_report,$(TOP)/reports/5_4_eco_report.txt,$(TOP)/5_4_eco.odb $(TOP)/reports/5_4_eco.spef $(TOP_ECO)))

# Power recovery on the ECO's database, with TT loaded for the power
# estimate (a planning session, and power_apply.tcl, which swaps the planned cells into the routed database),
# and the shift figures after it in a session of their own
TOP_POWER_ENV := $(TOP_ROUTE_ENV) NPD_LANE_TYP_LIB=$(CURDIR)/$(LANE)/views/npd_lane_typ.lib
$(TOP)/stamps/power_recovery: FORCE $(TOP)/5_4_eco.odb $(TOP)/reports/5_4_eco.spef $(TOP)/reports/5_4_eco_report.txt \
		$(LANE)/views/npd_lane_typ.lib flow/npd_top/power_recovery.tcl flow/npd_top/power_apply.tcl flow/common/power_recovery.tcl \
		$(TOP_ECO) $(TOP_SCRIPTS) constraints/npd_top_func.sdc
	$(call stamp,$(TOP_ROUTE_THREADS))

$(TOP)/5_5_power.odb $(TOP)/reports/5_5_power.spef $(TOP)/reports/5_5_power_report.txt &: $(TOP)/stamps/power_recovery
	@mkdir -p $(TOP)/logs $(TOP)/reports
	$(TIMED) -o $(TOP)/logs/power_recovery.time env $(TOP_POWER_ENV) $(TOP_ROUTE_OPENROAD) flow/npd_top/power_recovery.tcl 2>&1 | tee $(TOP)/logs/power_recovery.log
	cat $(TOP)/logs/power_recovery.time
	! grep -E '^\[WARNING STA-[0-9]+\] .*(not found|no valid objects)' $(TOP)/logs/power_recovery.log | grep -v STA-1111

$(eval $(call top_route_stage,power_shift,$(TOP)/reports/5_5_power_shift_summary.txt,$(TOP)/5_5_power.odb $(TOP)/reports/5_5_power.spef constraints/npd_top_shift.sdc $(TOP_ECO)))
$(eval $(call top_route_stage,final,$(TOP)/6_final.odb $(TOP)/6_final.def $(TOP)/6_final.v $(TOP)/6_final.spef,$(TOP)/5_5_power.odb $(TOP)/reports/5_5_power_shift_summary.txt))

# GDS
# The DEF is streamed with the kit's cell layouts and the routed lane. The
# kit ships no layout of the snapshot SRAM, so its cell stays empty. The
# layer setup names its LEFs relative to the DEF's real folder, and a LEF
# that is not found costs the GDS its vias with only a warning.
# The SRAM's own warning that its empty cell is left out is expected.
TOP_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef \
	$(addprefix $(ASAP7)/lef/asap7sc7p5t_28_,L_1x_220121a.lef R_1x_220121a.lef SL_1x_220121a.lef) \
	$(ASAP7)/lef/fakeregfile_128x64.lef $(LANE)/views/npd_lane.lef
TOP_GDS_CELLS := $(LANE_GDS_CELLS) $(LANE)/6_final.gds

$(TOP)/objects/klayout.lyt: $(ASAP7)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(TOP_LEFS) --reference-dir $(realpath $(TOP))

$(TOP)/6_final.gds: $(TOP)/6_final.def $(TOP)/objects/klayout.lyt $(TOP_GDS_CELLS)
	@mkdir -p $(TOP)/logs
	GDS_ALLOW_EMPTY='fakeregfile_128x64' $(TIMED) klayout -zz -rd design_name=npd_top -rd in_def=$< \
		-rd in_files="$(TOP_GDS_CELLS)" -rd seal_file= -rd out_file=$@ \
		-rd tech_file=$(TOP)/objects/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TOP)/logs/6_gds.log
	! grep -iE '^\[ERROR\]|warning.*(lef|via)' $(TOP)/logs/6_gds.log | grep -v "LEF Cell 'fakeregfile_128x64' ignored"

# The picture needs the GUI, drawn off screen.
$(TOP)/npd_top_routed.png: $(TOP)/6_final.odb flow/npd_top/route_image.tcl
	env $(TOP_ROUTE_ENV) QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit -threads $(TOP_ROUTE_THREADS) \
		flow/npd_top/route_image.tcl 2>&1 | tee $(TOP)/logs/route_image.log
	test -s $@

.PHONY: cts-top grt-top route-top eco-top power-top final-top gds-top image-top-route
cts-top: $(TOP)/4_cts.odb
grt-top: $(TOP)/5_1_grt.odb
route-top: $(TOP)/5_route.odb
eco-top: $(TOP)/reports/5_4_eco_report.txt
power-top: $(TOP)/reports/5_5_power_shift_summary.txt
final-top: $(TOP)/6_final.odb
gds-top: $(TOP)/6_final.gds
image-top-route: $(TOP)/npd_top_routed.png
