# npd_lane clock tree, routing and GDS

# The stages from the tree on take the same four threads as the earlier
# ones, so runs repeat exactly.
ROUTE_THREADS := $(THREADS)
ROUTE_OPENROAD := openroad -no_init -exit -threads $(ROUTE_THREADS)

# Route stages: $(1) script, $(2) results, $(3) inputs
define lane_route_stage
$(LANE)/stamps/$(1): FORCE $(3) flow/npd_lane/$(1).tcl $(LANE_SCRIPTS) constraints/npd_lane_func.sdc
	$$(call stamp,$(ROUTE_THREADS))

$(2) &: $(LANE)/stamps/$(1)
	@mkdir -p $(LANE)/logs
	$(TIMED) $(ROUTE_OPENROAD) flow/npd_lane/$(1).tcl 2>&1 | tee $(LANE)/logs/$(1).log
endef

$(eval $(call lane_route_stage,cts,$(LANE)/4_cts.odb,$(LANE)/3_place.odb))
$(eval $(call lane_route_stage,global_route,$(LANE)/5_1_grt.odb,$(LANE)/4_cts.odb))
$(eval $(call lane_route_stage,route,$(LANE)/5_route.odb,$(LANE)/5_1_grt.odb))

# Power recovery on the routed lane, with the routed parasitics extracted in a
# session ahead of it
$(eval $(call lane_route_stage,power_extract,$(LANE)/reports/5_5_power_routed.spef,$(LANE)/5_route.odb))
$(eval $(call lane_route_stage,power_recovery,$(LANE)/5_5_power.odb $(LANE)/reports/5_5_power_report.txt,$(LANE)/5_route.odb $(LANE)/reports/5_5_power_routed.spef flow/common/power_recovery.tcl))
$(eval $(call lane_route_stage,final,$(LANE)/6_final.odb $(LANE)/6_final.def $(LANE)/6_final.v $(LANE)/6_final.spef,$(LANE)/5_5_power.odb))

# GDS
# The DEF is streamed with the kit's cell layouts of all three flavours. The
# layer setup names its LEFs relative to the DEF's real folder (the build
# folder is a link), and a LEF that is not found costs the GDS its vias with
# only a warning, so the log is searched for that too.
ASAP7 := $(FLOW_HOME)/platforms/asap7
LANE_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(addprefix $(ASAP7)/lef/asap7sc7p5t_28_,L_1x_220121a.lef R_1x_220121a.lef SL_1x_220121a.lef)
LANE_GDS_CELLS := $(addprefix $(ASAP7)/gds/asap7sc7p5t_28_,L_220121a.gds R_220121a.gds SL_220121a.gds)

$(LANE)/objects/klayout.lyt: $(ASAP7)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(LANE_LEFS) --reference-dir $(realpath $(LANE))

$(LANE)/6_final.gds: $(LANE)/6_final.def $(LANE)/objects/klayout.lyt $(LANE_GDS_CELLS)
	@mkdir -p $(LANE)/logs
	$(TIMED) klayout -zz -rd design_name=npd_lane -rd in_def=$< -rd in_files="$(LANE_GDS_CELLS)" \
		-rd seal_file= -rd out_file=$@ -rd tech_file=$(LANE)/objects/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LANE)/logs/6_gds.log
	! grep -iE '^\[ERROR\]|warning.*(lef|via)' $(LANE)/logs/6_gds.log

# The picture needs the GUI, drawn off screen.
$(LANE)/npd_lane_routed.png: $(LANE)/6_final.odb flow/npd_lane/route_image.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit -threads $(ROUTE_THREADS) \
		flow/npd_lane/route_image.tcl 2>&1 | tee $(LANE)/logs/route_image.log
	test -s $@

.PHONY: cts-lane grt-lane route-lane power-lane final-lane gds-lane image-lane-route
cts-lane: $(LANE)/4_cts.odb
grt-lane: $(LANE)/5_1_grt.odb
route-lane: $(LANE)/5_route.odb
power-lane: $(LANE)/5_5_power.odb
final-lane: $(LANE)/6_final.odb
gds-lane: $(LANE)/6_final.gds
image-lane-route: $(LANE)/npd_lane_routed.png
