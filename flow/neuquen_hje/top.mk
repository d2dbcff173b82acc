# ======================================================================
# top.mk : neuquen_hje floorplan, early IR and placement stages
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

# Spine width in um between the two channels; 40 holds the planned top.
TOP_SPINE ?= 40

TOP_ENV = BUILD_DIR=$(TOP_BUILD) PARTITION_LEF=$(TOP_PARTITION_LEF) PARTITION_VIEW=$(PARTITION_VIEW) \
          SPINE_WIDTH=$(TOP_SPINE)

.PHONY: floorplan-neuquen_hje ir-early-neuquen_hje place-neuquen_hje bumps-neuquen_hje picture-neuquen_hje

# ---------------------------------------------------------------- inputs
top_common_sdc       = constraints/neuquen_hje_common.sdc
top_flow_common      = flow/platform.tcl flow/rules.tcl

top_floorplan_inputs = $(TOP_BUILD)/synth.v $(TOP_BUILD)/spine_width.txt $(TOP_PARTITION_LEF) $(top_flow_common) flow/scan_swap.tcl \
                       flow/neuquen_hje/floorplan.tcl flow/neuquen_hje/grid.tcl \
                       constraints/neuquen_hje_func.sdc $(top_common_sdc)
top_ir_inputs        = $(TOP_BUILD)/floorplan.odb flow/platform.tcl flow/neuquen_hje/ir_early.tcl \
                       flow/neuquen_hje/bumps.toml
top_place_inputs     = $(TOP_BUILD)/floorplan.odb $(top_flow_common) flow/neuquen_hje/place.tcl \
                       constraints/neuquen_hje_func.sdc $(top_common_sdc) $(wildcard $(PARTITION_VIEW))
top_timing_inputs    = $(TOP_BUILD)/place.odb $(top_flow_common) flow/neuquen_hje/timing.tcl \
                       constraints/neuquen_hje_$(1).sdc $(top_common_sdc) $(wildcard $(PARTITION_VIEW))

# ---------------------------------------------------------------- partition outline
$(TOP_BUILD)/table_partition_outline.lef: $(BUILD)/table_partition/floorplan.odb flow/neuquen_hje/outline.tcl
	@mkdir -p $(@D)
	PARTITION_DB=$< OUTLINE_LEF=$@ $(LAYOUT) flow/neuquen_hje/outline.tcl 2>&1 | tee $(TOP_BUILD)/outline.log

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
$(TOP_BUILD)/place.stamp: $(TOP_BUILD)/floorplan.odb FORCE
	$(call write_stamp,$(top_place_inputs))

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/place.stamp
	$(TOP_ENV) $(LAYOUT) flow/neuquen_hje/place.tcl 2>&1 | tee $(TOP_BUILD)/place.log

$(TOP_BUILD)/timing/%.stamp: $(TOP_BUILD)/place.odb FORCE
	$(call write_stamp,$(call top_timing_inputs,$*))

$(TOP_BUILD)/timing/%_summary.txt: $(TOP_BUILD)/timing/%.stamp
	MODE=$* $(TOP_ENV) $(LAYOUT) flow/neuquen_hje/timing.tcl 2>&1 | tee $(TOP_BUILD)/timing/$*.log

place-neuquen_hje: $(TOP_BUILD)/place.odb \
                   $(foreach mode,$(MODES_neuquen_hje),$(TOP_BUILD)/timing/$(mode)_summary.txt)
	@cat $(filter %_summary.txt,$^)
