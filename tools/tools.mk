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

# ---------------------------------------------------------------- equivalence
# The checker refuses linked paths and inputs in its own folder, so it
# runs in the real folder with the reference, netlist and stages below.
PLATFORM_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBS     = $(foreach flavour,$(FLAVOURS), \
                  $(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(PLATFORM_LIBS)/asap7sc7p5t_$(group)_$(flavour)VT_SS_nldm_2*.lib.gz)) \
                  $(PLATFORM_LIBS)/asap7sc7p5t_SEQ_$(flavour)VT_SS_nldm_220123.lib)

comma := ,
empty :=
space := $(empty) $(empty)
quoted_list = $(subst $(space),$(comma)$(space),$(strip $(foreach item,$(1),'$(item)')))

EQUIV_LIBS_table_partition = $(CELL_LIBS) $(PLATFORM_LIBS)/fakeram_256x64.lib
EQUIV_LIBS_neuquen_hje     = $(CELL_LIBS) $(PLATFORM_LIBS)/fakeregfile_128x64.lib $(PLATFORM_LIBS)/fakeram7_64x256.lib
EQUIV_BOXES_neuquen_hje    = --blackbox table_partition
EQUIV_CLOCKS_table_partition = clk
EQUIV_CLOCKS_neuquen_hje     = clk tck

# With two clocks the guard against pulses is left out: crossings are
# judged by sign-off's crossing check instead.
EQUIV_RULES_neuquen_hje = control_rule: off

EQUIV_THREADS ?= 8

$(BUILD)/%/equiv/check.log: $(BUILD)/%/synth.v
	rm -rf $(BUILD)/$*/equiv
	mkdir -p $(BUILD)/$*/equiv/in
	$(GATESYN) ref --top $* $(addprefix --lib ,$(EQUIV_LIBS_$*)) $(EQUIV_BOXES_$*) -o $(BUILD)/$*/equiv/in/ref.v $(RTL_SOURCES)
	cp $(BUILD)/$*/synth.v $(BUILD)/$*/equiv/in/net.v
	cp -r $(BUILD)/$*/stages $(BUILD)/$*/equiv/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$*'"; \
	  echo "verilog_design2_top: '$*'"; \
	  echo "liberty_files: [$(call quoted_list,$(EQUIV_LIBS_$*))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(call quoted_list,$(EQUIV_CLOCKS_$*))]"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "$(EQUIV_RULES_$*)"; } > $(BUILD)/$*/equiv/job.yaml
	cd $$(realpath $(BUILD)/$*/equiv) && $(PROVE) job.yaml 2>&1 | tee check.log.new && mv check.log.new check.log

# ---------------------------------------------------------------- layout
# The router's tree builder spends skew on timing unless a bound is set.
export CTS_ARGS ?= -max_skew 30

$(BUILD)/%/floorplan.odb: $(BUILD)/%/floorplan.stamp
	BUILD_DIR=$(BUILD)/$* $(LAYOUT) flow/$*/floorplan.tcl 2>&1 | tee $(BUILD)/$*/floorplan.log

$(BUILD)/%/place.odb: $(BUILD)/%/place.stamp
	BUILD_DIR=$(BUILD)/$* $(LAYOUT) flow/$*/place.tcl 2>&1 | tee $(BUILD)/$*/place.log

$(BUILD)/table_partition/timing/%_summary.txt: $(BUILD)/table_partition/timing/%.stamp
	DESIGN=table_partition MODE=$* MACROS="$(MACROS_table_partition)" BUILD_DIR=$(BUILD)/table_partition \
	  $(LAYOUT) flow/mode_timing.tcl 2>&1 | tee $(BUILD)/table_partition/timing/$*.log

# ---------------------------------------------------------------- placed equivalence
# The placed netlist holds scan flops whose enable is held low, and the
# scan outputs that layout drives are compared on neither side.
# The last stage before the clock tree: the partition stitches its chains
# in a stage of its own, the top in its placement stage.
PLACED_STAGE_table_partition = scan
PLACED_STAGE_neuquen_hje     = place

.SECONDEXPANSION:
$(BUILD)/%/equiv-place/check.log: $(BUILD)/%/$$(PLACED_STAGE_$$*).odb
	rm -rf $(BUILD)/$*/equiv-place
	mkdir -p $(BUILD)/$*/equiv-place/in
	STAGE_DB=$< NETLIST=$(BUILD)/$*/equiv-place/place.v $(LAYOUT) flow/write_netlist.tcl > $(BUILD)/$*/equiv-place/netlist.log 2>&1
	python3 tools/drop_ports.py $(BUILD)/$*/equiv-place/place.v $(BUILD)/$*/equiv-place/in/net.v scan_out
	$(GATESYN) ref --top $* $(addprefix --lib ,$(EQUIV_LIBS_$*)) $(EQUIV_BOXES_$*) --remove-port scan_out \
	  -o $(BUILD)/$*/equiv-place/in/ref.v $(RTL_SOURCES)
	cp -r $(BUILD)/$*/stages $(BUILD)/$*/equiv-place/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$*'"; \
	  echo "verilog_design2_top: '$*'"; \
	  echo "liberty_files: [$(call quoted_list,$(EQUIV_LIBS_$*))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(call quoted_list,$(EQUIV_CLOCKS_$*))]"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "$(EQUIV_RULES_$*)"; } > $(BUILD)/$*/equiv-place/job.yaml
	cd $$(realpath $(BUILD)/$*/equiv-place) && $(PROVE) job.yaml 2>&1 | tee check.log.new && mv check.log.new check.log
