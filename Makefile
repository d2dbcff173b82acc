# ======================================================================
# Makefile : synthesis and layout stages
# ======================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD ?= build

# Vt flavours of synthesis and layout, LVT first. The top's layout also
# takes SLVT cells where its repairs need them.
FLAVOURS     ?= L
TOP_FLAVOURS ?= L SL
export FLAVOURS

MODES_table_partition  := func shift mbist
MACROS_table_partition := fakeram_256x64

PARTITION_VIEW    ?= $(BUILD)/table_partition/views/table_partition_ss.lib
VIEWS_neuquen_hje  = $(wildcard $(PARTITION_VIEW))

.PHONY: synth-table_partition floorplan-table_partition place-table_partition synth-neuquen_hje \
        equiv-table_partition equiv-neuquen_hje FORCE

# ---------------------------------------------------------------- inputs
RTL_SOURCES = $(shell sed -e 's://.*::' -e 's:\#.*::' rtl/files.f | tr -s ' \t' '\n' | grep -E '\.s?v$$')

common_sdc   = constraints/$(1)_common.sdc
flow_common  = flow/platform.tcl flow/rules.tcl

synth_inputs     = rtl/files.f $(RTL_SOURCES) tools/synth.tcl tools/tools.mk constraints/$(1)_func.sdc \
                   $(wildcard $(call common_sdc,$(1))) $(VIEWS_$(1))
floorplan_inputs = $(BUILD)/$(1)/synth.v $(flow_common) flow/scan_swap.tcl $(wildcard flow/$(1)/floorplan.tcl flow/$(1)/grid.tcl) \
                   constraints/$(1)_func.sdc $(wildcard $(call common_sdc,$(1)))
place_inputs     = $(BUILD)/$(1)/floorplan.odb $(flow_common) flow/$(1)/place.tcl flow/spares.tcl \
                   constraints/$(1)_func.sdc $(wildcard $(call common_sdc,$(1)))
timing_inputs    = $(BUILD)/$(1)/place.odb $(flow_common) flow/mode_timing.tcl \
                   constraints/$(1)_$(2).sdc $(wildcard $(call common_sdc,$(1)))

# ---------------------------------------------------------------- stamps
# A stamp holds the hashes of a stage's inputs and its settings, and is
# rewritten only when they change, so a stage is redone on new content,
# not on new dates.
define write_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "flavours $(FLAVOURS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/%/synth.stamp: FORCE
	$(call write_stamp,$(call synth_inputs,$*))

$(BUILD)/%/floorplan.stamp: $(BUILD)/%/synth.v FORCE
	$(call write_stamp,$(call floorplan_inputs,$*))

$(BUILD)/%/place.stamp: $(BUILD)/%/floorplan.odb FORCE
	$(call write_stamp,$(call place_inputs,$*))

$(BUILD)/table_partition/timing/%.stamp: $(BUILD)/table_partition/place.odb FORCE
	$(call write_stamp,$(call timing_inputs,table_partition,$*))

# ---------------------------------------------------------------- stages
include tools/tools.mk
include tools/sim.mk
include flow/neuquen_hje/top.mk
include flow/table_partition/partition.mk
include flow/handoff.mk

synth-table_partition: $(BUILD)/table_partition/synth.v

floorplan-table_partition: $(BUILD)/table_partition/floorplan.odb

place-table_partition: $(BUILD)/table_partition/place.odb \
                       $(foreach mode,$(MODES_table_partition),$(BUILD)/table_partition/timing/$(mode)_summary.txt)
	@cat $(filter %_summary.txt,$^)

synth-neuquen_hje: $(BUILD)/neuquen_hje/synth.v

equiv-table_partition: $(BUILD)/table_partition/equiv/check.log
	@tail -1 $<

equiv-neuquen_hje: $(BUILD)/neuquen_hje/equiv/check.log
	@tail -1 $<

FORCE:

# Intermediate stamps and databases are kept between runs.
.SECONDARY:
include ci.mk
include checks/checks.mk
include checks/ir_map.mk
include checks/netlist_sims.mk
