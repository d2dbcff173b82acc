# ======================================================================
# partition.mk : table_partition stages from scan chains to hand-off
# ======================================================================

TP_BUILD   = $(BUILD)/table_partition
TP_VIEWS   = $(TP_BUILD)/views
TP_CORNERS = ss tt ff
TP_ENV     = BUILD_DIR=$(TP_BUILD)

KLAYOUT      ?= klayout
OPENROAD_GUI ?= openroad
ASAP7         = $(FLOW_HOME)/platforms/asap7

.PHONY: scan-table_partition cts-table_partition grt-table_partition route-table_partition \
        gds-table_partition views-table_partition picture-table_partition layout-table_partition

# ---------------------------------------------------------------- inputs
tp_sdc    = constraints/table_partition_func.sdc constraints/table_partition_common.sdc
tp_common = flow/table_partition/corners.tcl flow/rules.tcl $(tp_sdc)

tp_scan_inputs   = $(TP_BUILD)/place.odb $(tp_common) flow/table_partition/scan.tcl flow/table_partition/scan_chains.tcl
tp_cts_inputs    = $(TP_BUILD)/scan.odb $(tp_common) flow/table_partition/cts.tcl flow/table_partition/report.tcl tools/tools.mk
tp_grt_inputs    = $(TP_BUILD)/cts.odb $(tp_common) flow/table_partition/grt.tcl flow/table_partition/report.tcl
tp_route_inputs  = $(TP_BUILD)/grt.odb $(TP_BUILD)/grt.guide $(tp_common) flow/table_partition/route.tcl flow/table_partition/taps.tcl flow/decaps.tcl \
                   flow/table_partition/report.tcl
tp_gds_inputs    = $(TP_BUILD)/final.def flow/gds.py
tp_view_inputs   = $(TP_BUILD)/final.odb $(tp_common) flow/table_partition/views.tcl
tp_hand_inputs   = $(TP_BUILD)/final.odb $(tp_common) flow/table_partition/handoff.tcl flow/table_partition/scan_chains.tcl \
                   flow/table_partition/lef_pins.py
tp_timing_inputs = $(TP_BUILD)/$(1).odb $(wildcard $(TP_BUILD)/$(1).guide $(TP_BUILD)/$(1).spef) flow/table_partition/corners.tcl flow/rules.tcl flow/table_partition/timing.tcl \
                   flow/table_partition/report.tcl constraints/table_partition_$(2).sdc constraints/table_partition_common.sdc

# ---------------------------------------------------------------- stamps
$(TP_BUILD)/scan.stamp: $(TP_BUILD)/place.odb FORCE
	$(call write_stamp,$(tp_scan_inputs))

$(TP_BUILD)/cts.stamp: $(TP_BUILD)/scan.odb FORCE
	$(call write_stamp,$(tp_cts_inputs))

$(TP_BUILD)/grt.stamp: $(TP_BUILD)/cts.odb FORCE
	$(call write_stamp,$(tp_grt_inputs))

$(TP_BUILD)/final.stamp: $(TP_BUILD)/grt.odb FORCE
	$(call write_stamp,$(tp_route_inputs))

$(TP_BUILD)/gds.stamp: $(TP_BUILD)/final.def FORCE
	$(call write_stamp,$(tp_gds_inputs))

$(TP_VIEWS)/%.stamp: $(TP_BUILD)/final.odb FORCE
	$(call write_stamp,$(tp_view_inputs))

$(TP_VIEWS)/handoff.stamp: $(TP_BUILD)/final.odb FORCE
	$(call write_stamp,$(tp_hand_inputs))

# Stage timing stamps are named STAGE_MODE.
.SECONDEXPANSION:
$(TP_BUILD)/reports/%.stamp: $(TP_BUILD)/$$(firstword $$(subst _, ,$$*)).odb FORCE
	$(call write_stamp,$(call tp_timing_inputs,$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*))))

# ---------------------------------------------------------------- layout stages
$(TP_BUILD)/scan.odb: $(TP_BUILD)/scan.stamp
	$(TP_ENV) $(LAYOUT) flow/table_partition/scan.tcl 2>&1 | tee $(TP_BUILD)/scan.log

$(TP_BUILD)/cts.odb: $(TP_BUILD)/cts.stamp
	$(TP_ENV) $(LAYOUT) flow/table_partition/cts.tcl 2>&1 | tee $(TP_BUILD)/cts.log

$(TP_BUILD)/grt.odb $(TP_BUILD)/grt.guide &: $(TP_BUILD)/grt.stamp
	$(TP_ENV) $(LAYOUT) flow/table_partition/grt.tcl 2>&1 | tee $(TP_BUILD)/grt.log

$(TP_BUILD)/final.odb $(TP_BUILD)/final.def &: $(TP_BUILD)/final.stamp
	$(TP_ENV) $(LAYOUT) flow/table_partition/route.tcl 2>&1 | tee $(TP_BUILD)/route.log

$(TP_BUILD)/reports/%_summary.txt: $(TP_BUILD)/reports/%.stamp
	STAGE=$(firstword $(subst _, ,$*)) MODE=$(lastword $(subst _, ,$*)) $(TP_ENV) \
	  $(LAYOUT) flow/table_partition/timing.tcl 2>&1 | tee $(TP_BUILD)/reports/$*.log

tp_stage_timing = $(foreach mode,$(MODES_table_partition),$(TP_BUILD)/reports/$(1)_$(mode)_summary.txt)

scan-table_partition: $(TP_BUILD)/scan.odb

cts-table_partition: $(TP_BUILD)/cts.odb $(call tp_stage_timing,cts)
	@cat $(filter %_summary.txt,$^)

grt-table_partition: $(TP_BUILD)/grt.odb $(call tp_stage_timing,grt)
	@cat $(filter %_summary.txt,$^)

route-table_partition: $(TP_BUILD)/final.odb $(call tp_stage_timing,final)
	@cat $(filter %_summary.txt,$^)

# ---------------------------------------------------------------- GDS
$(TP_BUILD)/final.gds: $(TP_BUILD)/gds.stamp
	$(KLAYOUT) -zz -rd design_def=$(TP_BUILD)/final.def -rd out=$@ \
	  -rd lefs="$(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach flavour,$(FLAVOURS),$(ASAP7)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) $(ASAP7)/lef/fakeram_256x64.lef" \
	  -rd cells="$(foreach flavour,$(FLAVOURS),$(ASAP7)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)" \
	  -rd empty="fakeram_256x64" -r flow/gds.py 2>&1 | tee $(TP_BUILD)/gds.log

gds-table_partition: $(TP_BUILD)/final.gds

# ---------------------------------------------------------------- hand-off views
$(TP_VIEWS)/table_partition_%.lib: $(TP_VIEWS)/%.stamp
	CORNER=$* $(TP_ENV) $(LAYOUT) flow/table_partition/views.tcl 2>&1 | tee $(TP_VIEWS)/$*.log

# The abstract's M4 pieces that continue a pin inward on its own track
# are written as part of that pin.
$(TP_VIEWS)/table_partition.lef: $(TP_VIEWS)/handoff.stamp
	$(TP_ENV) $(LAYOUT) flow/table_partition/handoff.tcl 2>&1 | tee $(TP_VIEWS)/handoff.log
	python3 flow/table_partition/lef_pins.py $@ | tee -a $(TP_VIEWS)/handoff.log

views-table_partition: $(TP_VIEWS)/table_partition.lef $(foreach corner,$(TP_CORNERS),$(TP_VIEWS)/table_partition_$(corner).lib)

# ---------------------------------------------------------------- picture
picture-table_partition: $(TP_BUILD)/final.def
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen FINAL_DEF=$< PICTURE=doc/images/table_partition.png \
	  $(OPENROAD_GUI) -exit flow/table_partition/picture.tcl

layout-table_partition: route-table_partition gds-table_partition views-table_partition
