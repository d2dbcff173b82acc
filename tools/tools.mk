# ======================================================================
# tools.mk : tool command lines and the rules that run them
# ======================================================================

# ---------------------------------------------------------------- tools
GATESYN  ?= gatesyn
LAYPNR   ?= laypnr
POPPY    ?= poppy
EQCHECK  ?= eqcheck

SYNTH    = $(GATESYN) tools/synth.tcl
LAYOUT   = $(LAYPNR) -exit
SIMULATE = $(POPPY) sim
PROVE    = $(EQCHECK) --config

# ---------------------------------------------------------------- synthesis
# The top reads the partition's timing view once the layout has made one.
$(BUILD)/%/synth.v: $(BUILD)/%/synth.stamp
	$(SYNTH) $* $(BUILD)/$* $(VIEWS_$*) 2>&1 | tee $(BUILD)/$*/synth.log

# ---------------------------------------------------------------- layout
$(BUILD)/%/floorplan.odb: $(BUILD)/%/floorplan.stamp
	BUILD_DIR=$(BUILD)/$* $(LAYOUT) flow/$*/floorplan.tcl 2>&1 | tee $(BUILD)/$*/floorplan.log

$(BUILD)/%/place.odb: $(BUILD)/%/place.stamp
	BUILD_DIR=$(BUILD)/$* $(LAYOUT) flow/$*/place.tcl 2>&1 | tee $(BUILD)/$*/place.log

$(BUILD)/table_partition/timing/%_summary.txt: $(BUILD)/table_partition/timing/%.stamp
	DESIGN=table_partition MODE=$* MACROS="$(MACROS_table_partition)" BUILD_DIR=$(BUILD)/table_partition \
	  $(LAYOUT) flow/mode_timing.tcl 2>&1 | tee $(BUILD)/table_partition/timing/$*.log
