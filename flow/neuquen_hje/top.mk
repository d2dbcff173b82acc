# ======================================================================
# top.mk : neuquen_hje layout stages, GDS and hand-off views
# ======================================================================

BUILD ?= build

MODES_neuquen_hje := func shift mbist tap
TOP_BUILD          = $(BUILD)/neuquen_hje

PARTITION_LEF  ?= $(BUILD)/table_partition/views/table_partition.lef
PARTITION_VIEW ?= $(BUILD)/table_partition/views/table_partition_ss.lib

# Until the partition's layout writes its abstract, the top takes one
# made from the partition's floorplan database.
ifneq ($(wildcard $(PARTITION_LEF)),)
TOP_PARTITION_LEF = $(PARTITION_LEF)
else
TOP_PARTITION_LEF = $(TOP_BUILD)/table_partition_outline.lef
endif

# The partition's scan chains give the length of its segments; its
# placed DEF stands in until the chain file exists.
PARTITION_CHAINS ?= $(BUILD)/table_partition/views/table_partition_scan_chains.txt
PARTITION_DEF    ?= $(BUILD)/table_partition/place.def
TOP_CHAINS        = $(TOP_BUILD)/views/neuquen_hje_scan_chains.txt

# Spine width in um between the two channels; empty derives it from the
# netlist's cell area (floorplan.tcl). The outline of release 1.0 stands
# from release 1.1 on, so the spine is the 56.06 um that its netlist
# gave: the same RTL synthesized against the release 1.1 partition's
# view came to 56.07 um, one site wider (312.120 um).
TOP_SPINE ?= 56.06

# Settings that only the router in use knows are sourced from this
# folder by name, where a layout script calls run_hook.
export LAYOUT_HOOKS = tools/hooks

TOP_ENV = FLAVOURS="$(TOP_FLAVOURS)" BUILD_DIR=$(TOP_BUILD) PARTITION_LEF=$(TOP_PARTITION_LEF) PARTITION_VIEW=$(PARTITION_VIEW) \
          SPINE_WIDTH=$(TOP_SPINE) SCAN_CHAINS=$(TOP_CHAINS) PARTITION_CHAINS=$(PARTITION_CHAINS) \
          PARTITION_DEF=$(PARTITION_DEF)

.PHONY: floorplan-neuquen_hje ir-early-neuquen_hje place-neuquen_hje bumps-neuquen_hje picture-neuquen_hje \
        cts-neuquen_hje grt-neuquen_hje check-floorplan-neuquen_hje

# ---------------------------------------------------------------- inputs
top_common_sdc       = constraints/neuquen_hje_common.sdc
top_flow_common      = flow/platform.tcl flow/rules.tcl flow/neuquen_hje/layout_modes.tcl

top_floorplan_inputs = $(TOP_BUILD)/synth.v $(TOP_BUILD)/spine_width.txt $(TOP_PARTITION_LEF) $(top_flow_common) flow/neuquen_hje/scan.tcl \
                       flow/neuquen_hje/floorplan.tcl flow/neuquen_hje/grid.tcl flow/neuquen_hje/pins.tcl \
                       constraints/neuquen_hje_func.sdc $(top_common_sdc)
top_ir_inputs        = $(TOP_BUILD)/floorplan.odb flow/platform.tcl flow/neuquen_hje/ir_early.tcl \
                       flow/neuquen_hje/bumps.toml
top_place_inputs     = $(TOP_BUILD)/floorplan.odb $(top_flow_common) flow/neuquen_hje/place.tcl flow/neuquen_hje/scan_chains.tcl flow/spares.tcl \
                       flow/run_hook.tcl $(wildcard $(LAYOUT_HOOKS)/*.tcl) \
                       constraints/neuquen_hje_func.sdc $(top_common_sdc) $(wildcard $(PARTITION_VIEW) $(PARTITION_CHAINS))
top_cts_inputs       = $(TOP_BUILD)/place.odb $(top_flow_common) flow/neuquen_hje/corners.tcl flow/neuquen_hje/cts.tcl \
                       flow/run_hook.tcl $(wildcard $(LAYOUT_HOOKS)/*.tcl) \
                       constraints/neuquen_hje_func.sdc $(top_common_sdc) $(wildcard $(PARTITION_VIEW:_ss.lib=_*.lib))
top_grt_inputs       = $(TOP_BUILD)/cts.odb $(top_flow_common) flow/neuquen_hje/corners.tcl flow/neuquen_hje/grt.tcl \
                       flow/run_hook.tcl $(wildcard $(LAYOUT_HOOKS)/*.tcl) \
                       constraints/neuquen_hje_func.sdc $(top_common_sdc) $(wildcard $(PARTITION_VIEW:_ss.lib=_*.lib))
top_timing_inputs    = $(TOP_BUILD)/$(1).odb $(wildcard $(TOP_BUILD)/$(1).spef) $(top_flow_common) flow/neuquen_hje/corners.tcl flow/neuquen_hje/timing.tcl \
                       constraints/neuquen_hje_$(2).sdc $(top_common_sdc) $(wildcard $(PARTITION_VIEW:_ss.lib=_*.lib))
top_stage_timing     = $(foreach mode,$(MODES_neuquen_hje),$(TOP_BUILD)/timing/$(1)/$(mode)_summary.txt)

# ---------------------------------------------------------------- partition outline
$(TOP_BUILD)/table_partition_outline.lef: $(BUILD)/table_partition/floorplan.odb flow/neuquen_hje/outline.tcl
	@mkdir -p $(@D)
	PARTITION_DB=$< OUTLINE_LEF=$@ $(LAYOUT) flow/neuquen_hje/outline.tcl 2>&1 | tee $(TOP_BUILD)/outline.log

# ---------------------------------------------------------------- flavours
# The top's stamps record the top's own flavours. The override stays off
# their prerequisites, which lead to the partition's stages.
top_stamps = $(addprefix $(TOP_BUILD)/,floorplan.stamp ir/early.stamp place.stamp cts.stamp grt.stamp \
               route.stamp final.stamp gds.stamp views/handoff.stamp)

$(top_stamps): private FLAVOURS = $(TOP_FLAVOURS)
$(TOP_BUILD)/timing/%.stamp: private FLAVOURS = $(TOP_FLAVOURS)
$(TOP_BUILD)/equiv-place/check.log: private FLAVOURS = $(TOP_FLAVOURS)

# ---------------------------------------------------------------- floorplan
$(TOP_BUILD)/floorplan.stamp: $(TOP_BUILD)/synth.v $(TOP_PARTITION_LEF) FORCE
	@mkdir -p $(@D)
	@echo $(TOP_SPINE) > $(TOP_BUILD)/spine_width.txt
	$(call write_stamp,$(top_floorplan_inputs))

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.stamp
	$(TOP_ENV) $(LAYOUT) flow/neuquen_hje/floorplan.tcl 2>&1 | tee $(TOP_BUILD)/floorplan.log

floorplan-neuquen_hje: $(TOP_BUILD)/floorplan.odb

# The feed points follow the M9 straps: rewrite the file after a grid
# change, and commit it.
bumps-neuquen_hje: $(TOP_BUILD)/floorplan.odb
	FLOORPLAN_DB=$< BUMP_FILE=flow/neuquen_hje/bumps.toml $(LAYOUT) flow/neuquen_hje/bumps.tcl

picture-neuquen_hje: $(TOP_BUILD)/floorplan.odb
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PARTITION_LEF=$(TOP_PARTITION_LEF) FLOORPLAN_DEF=$(TOP_BUILD)/floorplan.def \
	  PICTURE=doc/images/neuquen_hje_floorplan.png openroad -exit flow/neuquen_hje/picture.tcl

# ---------------------------------------------------------------- early IR
$(TOP_BUILD)/ir/early.stamp: $(TOP_BUILD)/floorplan.odb FORCE
	$(call write_stamp,$(top_ir_inputs))

$(TOP_BUILD)/ir/early_summary.txt: $(TOP_BUILD)/ir/early.stamp
	$(TOP_ENV) $(LAYOUT) flow/neuquen_hje/ir_early.tcl 2>&1 | tee $(TOP_BUILD)/ir_early.log

ir-early-neuquen_hje: $(TOP_BUILD)/ir/early_summary.txt
	@cat $<

# ---------------------------------------------------------------- placement
# Placement also stitches the scan chains and writes their file.
$(TOP_BUILD)/place.stamp: $(TOP_BUILD)/floorplan.odb FORCE
	$(call write_stamp,$(top_place_inputs))

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/place.stamp
	$(TOP_ENV) $(LAYOUT) flow/neuquen_hje/place.tcl 2>&1 | tee $(TOP_BUILD)/place.log

$(TOP_CHAINS) $(TOP_BUILD)/place.def: $(TOP_BUILD)/place.odb ;

place-neuquen_hje: $(TOP_BUILD)/place.odb $(call top_stage_timing,place)
	@cat $(filter %_summary.txt,$^)

check-floorplan-neuquen_hje: $(TOP_BUILD)/place.def
	python3 checks/floorplan_check.py neuquen_hje $< --lef '$(FLOW_HOME)/platforms/asap7/lef/*.lef' $(TOP_PARTITION_LEF) \
	  --flow flow/neuquen_hje/floorplan.tcl flow/neuquen_hje/place.tcl

# ---------------------------------------------------------------- clock tree
$(TOP_BUILD)/cts.stamp: $(TOP_BUILD)/place.odb FORCE
	$(call write_stamp,$(top_cts_inputs))

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.stamp
	$(TOP_ENV) $(LAYOUT) flow/neuquen_hje/cts.tcl 2>&1 | tee $(TOP_BUILD)/cts.log

cts-neuquen_hje: $(TOP_BUILD)/cts.odb $(call top_stage_timing,cts)
	@cat $(filter %_summary.txt,$^)

# ---------------------------------------------------------------- global route
$(TOP_BUILD)/grt.stamp: $(TOP_BUILD)/cts.odb FORCE
	$(call write_stamp,$(top_grt_inputs))

$(TOP_BUILD)/grt.odb: $(TOP_BUILD)/grt.stamp
	$(TOP_ENV) $(LAYOUT) flow/neuquen_hje/grt.tcl 2>&1 | tee $(TOP_BUILD)/grt.log

grt-neuquen_hje: $(TOP_BUILD)/grt.odb $(call top_stage_timing,grt)
	@cat $(filter %_summary.txt,$^)

# ---------------------------------------------------------------- timing per mode
# One session for each stage and mode: timing/STAGE/MODE_summary.txt.
define top_timing_rules
$(TOP_BUILD)/timing/$(1)/%.stamp: $(TOP_BUILD)/$(1).odb FORCE
	$$(call write_stamp,$$(call top_timing_inputs,$(1),$$*))

$(TOP_BUILD)/timing/$(1)/%_summary.txt: $(TOP_BUILD)/timing/$(1)/%.stamp
	STAGE=$(1) MODE=$$* $$(TOP_ENV) $$(LAYOUT) flow/neuquen_hje/timing.tcl 2>&1 | tee $(TOP_BUILD)/timing/$(1)/$$*.log
endef
$(foreach stage,place cts grt final,$(eval $(call top_timing_rules,$(stage))))

# ---------------------------------------------------------------- detailed route
# The router reads the global route's guides; the routed database goes
# to the ECO stage, which writes the final one.
top_route_inputs = $(TOP_BUILD)/grt.odb $(TOP_BUILD)/grt.guide $(top_flow_common) flow/neuquen_hje/corners.tcl \
                   flow/neuquen_hje/route.tcl flow/neuquen_hje/pin_guard.tcl flow/table_partition/taps.tcl flow/decaps.tcl \
                   constraints/neuquen_hje_func.sdc $(top_common_sdc) $(wildcard $(PARTITION_VIEW:_ss.lib=_*.lib))
top_eco_inputs   = $(TOP_BUILD)/route.odb $(top_flow_common) flow/neuquen_hje/corners.tcl flow/neuquen_hje/eco.tcl flow/neuquen_hje/pin_guard.tcl \
                   flow/run_hook.tcl $(wildcard $(LAYOUT_HOOKS)/*.tcl) \
                   flow/table_partition/taps.tcl constraints/neuquen_hje_func.sdc $(top_common_sdc) \
                   $(wildcard $(PARTITION_VIEW:_ss.lib=_*.lib))

$(TOP_BUILD)/grt.guide: $(TOP_BUILD)/grt.odb ;

$(TOP_BUILD)/route.stamp: $(TOP_BUILD)/grt.odb FORCE
	$(call write_stamp,$(top_route_inputs))

$(TOP_BUILD)/route.odb $(TOP_BUILD)/route.def &: $(TOP_BUILD)/route.stamp
	$(TOP_ENV) $(LAYOUT) flow/neuquen_hje/route.tcl 2>&1 | tee $(TOP_BUILD)/route.log

route-neuquen_hje: $(TOP_BUILD)/route.odb

# ---------------------------------------------------------------- ECO
$(TOP_BUILD)/final.stamp: $(TOP_BUILD)/route.odb FORCE
	$(call write_stamp,$(top_eco_inputs))

$(TOP_BUILD)/final.odb $(TOP_BUILD)/final.def $(TOP_BUILD)/final.spef &: $(TOP_BUILD)/final.stamp
	$(TOP_ENV) $(LAYOUT) flow/neuquen_hje/eco.tcl 2>&1 | tee $(TOP_BUILD)/eco.log

eco-neuquen_hje: $(TOP_BUILD)/final.odb $(call top_stage_timing,final)
	@cat $(filter %_summary.txt,$^)

# ---------------------------------------------------------------- GDS
# The partitions come in from their own GDS, the cells from the kit's.
# The memories have no layout in the platform and stay empty boxes.
PARTITION_GDS ?= $(BUILD)/table_partition/final.gds
KLAYOUT       ?= klayout

top_gds_lefs  = $(ASAP7)/lef/asap7_tech_1x_201209.lef \
                $(foreach flavour,$(TOP_FLAVOURS),$(ASAP7)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                $(ASAP7)/lef/fakeregfile_128x64.lef $(ASAP7)/lef/fakeram7_64x256.lef $(TOP_PARTITION_LEF)
top_gds_cells = $(foreach flavour,$(TOP_FLAVOURS),$(ASAP7)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(TOP_BUILD)/gds.stamp: $(TOP_BUILD)/final.def FORCE
	$(call write_stamp,$(TOP_BUILD)/final.def $(PARTITION_GDS) flow/gds.py)

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/gds.stamp
	$(KLAYOUT) -zz -rd design_def=$(TOP_BUILD)/final.def -rd out=$@ -rd lefs="$(top_gds_lefs)" \
	  -rd cells="$(top_gds_cells)" -rd blocks="table_partition=$(PARTITION_GDS)" -rd empty="fake.*" \
	  -r flow/gds.py 2>&1 | tee $(TOP_BUILD)/gds.log

gds-neuquen_hje: $(TOP_BUILD)/final.gds

# ---------------------------------------------------------------- hand-off views
# Netlist, SDC and SPEF of each corner; the scan chain file is written
# by the placement.
TOP_VIEWS   = $(TOP_BUILD)/views
TOP_CORNERS = ss tt ff

$(TOP_VIEWS)/handoff.stamp: $(TOP_BUILD)/final.odb FORCE
	$(call write_stamp,$(TOP_BUILD)/final.odb $(TOP_BUILD)/final.spef $(top_flow_common) flow/neuquen_hje/corners.tcl \
	  flow/neuquen_hje/handoff.tcl constraints/neuquen_hje_func.sdc $(top_common_sdc))

$(TOP_VIEWS)/neuquen_hje.v $(TOP_VIEWS)/neuquen_hje.sdc $(foreach corner,$(TOP_CORNERS),$(TOP_VIEWS)/neuquen_hje_$(corner).spef) &: \
    $(TOP_VIEWS)/handoff.stamp
	CORNERS="$(TOP_CORNERS)" $(TOP_ENV) $(LAYOUT) flow/neuquen_hje/handoff.tcl 2>&1 | tee $(TOP_VIEWS)/handoff.log

views-neuquen_hje: $(TOP_VIEWS)/neuquen_hje.v $(TOP_CHAINS)

# ---------------------------------------------------------------- routed picture
picture-routed-neuquen_hje: $(TOP_BUILD)/final.def
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PARTITION_LEF=$(TOP_PARTITION_LEF) FINAL_DEF=$< PICTURE=doc/images/neuquen_hje.png \
	  openroad -exit flow/neuquen_hje/picture_routed.tcl

layout-neuquen_hje: eco-neuquen_hje gds-neuquen_hje views-neuquen_hje

.PHONY: route-neuquen_hje eco-neuquen_hje gds-neuquen_hje views-neuquen_hje picture-routed-neuquen_hje layout-neuquen_hje
