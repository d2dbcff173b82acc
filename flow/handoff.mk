# ======================================================================
# handoff.mk : hand-off views of both levels, collected and read back
# ======================================================================

TOP_MACROS = fakeregfile_128x64 fakeram7_64x256
TP_HANDOFF = $(TP_BUILD)/handoff

.PHONY: handoff handoff-table_partition handoff-neuquen_hje handoff-readback handoff-readback-fault

# ---------------------------------------------------------------- partition views
# The hand-off script writes the netlist and chain file beside the
# abstract, and each corner's session its SPEF beside the timing view.
$(TP_VIEWS)/final.v $(TP_VIEWS)/table_partition_scan_chains.txt: $(TP_VIEWS)/table_partition.lef ;

$(foreach corner,$(TP_CORNERS),$(TP_VIEWS)/table_partition_$(corner).spef): \
    $(TP_VIEWS)/table_partition_%.spef: $(TP_VIEWS)/table_partition_%.lib ;

$(TP_VIEWS)/table_partition_%.sdc: $(TP_BUILD)/final.odb flow/handoff_sdc.tcl constraints/table_partition_%.sdc \
                                   constraints/table_partition_common.sdc
	DESIGN=table_partition MODE=$* MACROS="$(MACROS_table_partition)" PARTITION_VIEW= $(TP_ENV) \
	  $(LAYOUT) flow/handoff_sdc.tcl 2>&1 | tee $(TP_VIEWS)/sdc_$*.log

# ---------------------------------------------------------------- top views
# The top's abstract and timing views are written from its final
# database like the partition's, one corner a session, and its modes'
# constraints one mode a session.
TOP_VIEW_ENV = FLAVOURS="$(TOP_FLAVOURS)" BUILD_DIR=$(TOP_BUILD) PARTITION_VIEW=$(PARTITION_VIEW)

# The stubs that the abstract session lists from the layout are joined
# to their pins and cut out of the obstruction. A failed join removes
# the abstract, so that the next run writes it again.
$(TOP_VIEWS)/neuquen_hje.lef: $(TOP_BUILD)/final.odb flow/neuquen_hje/top_abstract.tcl flow/table_partition/lef_pins.py
	@mkdir -p $(@D)
	BUILD_DIR=$(TOP_BUILD) $(LAYOUT) flow/neuquen_hje/top_abstract.tcl 2>&1 | tee $(TOP_VIEWS)/abstract.log
	python3 flow/table_partition/lef_pins.py --stubs $(TOP_VIEWS)/neuquen_hje_pin_stubs.txt $@ | tee -a $(TOP_VIEWS)/abstract.log \
	  || { rm -f $@; exit 1; }

$(TOP_VIEWS)/neuquen_hje_%.lib: $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.spef $(TP_VIEWS)/table_partition_%.lib \
                                flow/neuquen_hje/top_views.tcl flow/neuquen_hje/corners.tcl \
                                constraints/neuquen_hje_func.sdc $(top_common_sdc)
	@mkdir -p $(@D)
	CORNER=$* $(TOP_VIEW_ENV) $(LAYOUT) flow/neuquen_hje/top_views.tcl 2>&1 | tee $(TOP_VIEWS)/$*.log

$(TOP_VIEWS)/neuquen_hje_%.sdc: $(TOP_BUILD)/final.odb $(PARTITION_VIEW) flow/handoff_sdc.tcl constraints/neuquen_hje_%.sdc \
                                $(top_common_sdc)
	@mkdir -p $(@D)
	DESIGN=neuquen_hje MODE=$* MACROS="$(TOP_MACROS)" $(TOP_VIEW_ENV) $(LAYOUT) flow/handoff_sdc.tcl 2>&1 | tee $(TOP_VIEWS)/sdc_$*.log

$(TOP_VIEWS)/neuquen_hje_tap_map.txt: flow/neuquen_hje/tap_map.py doc/interface.rst rtl/files.f $(RTL_SOURCES)
	@mkdir -p $(@D)
	python3 flow/neuquen_hje/tap_map.py --spec doc/interface.rst --output $@ $(RTL_SOURCES)

# ---------------------------------------------------------------- hand-off folders
# Each folder holds links, under the names of the hand-off, to the views
# where the flow writes them: name:view.
handoff_table_partition = \
  table_partition.gds:$(TP_BUILD)/final.gds \
  table_partition.lef:$(TP_VIEWS)/table_partition.lef \
  table_partition.v:$(TP_VIEWS)/final.v \
  table_partition_scan_chains.txt:$(TP_VIEWS)/table_partition_scan_chains.txt \
  $(foreach corner,$(TP_CORNERS),table_partition_$(corner).lib:$(TP_VIEWS)/table_partition_$(corner).lib \
                                      table_partition_$(corner).spef:$(TP_VIEWS)/table_partition_$(corner).spef) \
  $(foreach mode,$(MODES_table_partition),table_partition_$(mode).sdc:$(TP_VIEWS)/table_partition_$(mode).sdc)

handoff_neuquen_hje = \
  neuquen_hje.gds:$(TOP_BUILD)/final.gds \
  neuquen_hje.lef:$(TOP_VIEWS)/neuquen_hje.lef \
  neuquen_hje.v:$(TOP_VIEWS)/neuquen_hje.v \
  neuquen_hje_scan_chains.txt:$(TOP_CHAINS) \
  neuquen_hje_tap_map.txt:$(TOP_VIEWS)/neuquen_hje_tap_map.txt \
  $(foreach corner,$(TOP_CORNERS),neuquen_hje_$(corner).lib:$(TOP_VIEWS)/neuquen_hje_$(corner).lib \
                                      neuquen_hje_$(corner).spef:$(TOP_VIEWS)/neuquen_hje_$(corner).spef) \
  $(foreach mode,$(MODES_neuquen_hje),neuquen_hje_$(mode).sdc:$(TOP_VIEWS)/neuquen_hje_$(mode).sdc)

handoff_name = $(word 1,$(subst :, ,$(1)))
handoff_view = $(word 2,$(subst :, ,$(1)))

define handoff_link
$(BUILD)/$(1)/handoff/$(call handoff_name,$(2)): $(call handoff_view,$(2))
	@mkdir -p $$(@D)
	ln -sfr $$< $$@
endef

$(foreach level,table_partition neuquen_hje,\
  $(foreach item,$(handoff_$(level)),$(eval $(call handoff_link,$(level),$(item)))))

handoff_files = $(foreach item,$(handoff_$(1)),$(BUILD)/$(1)/handoff/$(call handoff_name,$(item)))

handoff-table_partition: $(call handoff_files,table_partition)
	@du -hL $^

handoff-neuquen_hje: $(call handoff_files,neuquen_hje)
	@du -hL $^

handoff: handoff-table_partition handoff-neuquen_hje

# ---------------------------------------------------------------- read-back
# Each level's netlist is timed with its SPEF at each corner in every
# mode, and its abstract is read against the netlist's ports and the
# layout's outline. The partition's LEF and Liberty are also read by the
# top's own layout sessions.
readback_env_table_partition = DESIGN=table_partition MACROS="$(MACROS_table_partition)" FLAVOURS="$(FLAVOURS)" BLOCK_VIEWS=
readback_env_neuquen_hje     = DESIGN=neuquen_hje MACROS="$(TOP_MACROS)" FLAVOURS="$(TOP_FLAVOURS)" \
                               BLOCK_VIEWS=$(TP_HANDOFF)/table_partition_$(1).lib

define readback_rules
$(BUILD)/$(1)/handoff/readback/%.txt: $(call handoff_files,$(1)) $(2) flow/handoff_readback.tcl
	@mkdir -p $$(@D)
	CORNER=$$* MODES="$(MODES_$(1))" HANDOFF_DIR=$(BUILD)/$(1)/handoff SUMMARY=$$@.new $$(call readback_env_$(1),$$*) \
	  $$(LAYOUT) flow/handoff_readback.tcl > $$(@D)/$$*.log 2>&1 || { tail -3 $$(@D)/$$*.log; exit 1; }
	grep "^READBACK" $$(@D)/$$*.log
	mv $$@.new $$@

$(BUILD)/$(1)/handoff/readback/lef.txt: $(BUILD)/$(1)/handoff/$(1).lef $(BUILD)/$(1)/handoff/$(1).v $(BUILD)/$(1)/final.def \
                                        flow/handoff_lef.tcl
	@mkdir -p $$(@D)
	DESIGN=$(1) HANDOFF_DIR=$(BUILD)/$(1)/handoff LAYOUT_DEF=$(BUILD)/$(1)/final.def SUMMARY=$$@.new \
	  $$(LAYOUT) flow/handoff_lef.tcl > $$(@D)/lef.log 2>&1 || { tail -3 $$(@D)/lef.log; exit 1; }
	grep "^READBACK" $$(@D)/lef.log
	mv $$@.new $$@
endef

$(eval $(call readback_rules,table_partition,))
$(eval $(call readback_rules,neuquen_hje,$(call handoff_files,table_partition)))

readback_files = $(foreach level,table_partition neuquen_hje,$(BUILD)/$(level)/handoff/readback/lef.txt \
                   $(foreach corner,$(TOP_CORNERS),$(BUILD)/$(level)/handoff/readback/$(corner).txt))

handoff-readback: $(readback_files)
	@printf "%-16s %-6s %-6s %10s %10s %8s\n" level corner mode setup_ps hold_ps open
	@cat $(filter-out %/lef.txt,$^)
	@cat $(filter %/lef.txt,$^)

# ---------------------------------------------------------------- read-back faults
# Each read-back must fail on a broken view: the partition's SPEF cut
# after half of its nets, its netlist with a cell type that no library
# has, its functional SDC with a pin that the netlist lacks, its
# abstract without the scan_en pin, and a specification whose SCAN_MODE
# code differs from the RTL.
HANDOFF_FAULTS = $(BUILD)/handoff_faults
fault_readback = CORNER=ss MODES=func SUMMARY=$(HANDOFF_FAULTS)/summary.txt $(call readback_env_table_partition) \
                 $(LAYOUT) flow/handoff_readback.tcl

handoff-readback-fault: handoff-table_partition
	rm -rf $(HANDOFF_FAULTS)
	mkdir -p $(addprefix $(HANDOFF_FAULTS)/,spef link sdc lef)
	cp -L $(TP_HANDOFF)/table_partition.v $(TP_HANDOFF)/table_partition_func.sdc $(HANDOFF_FAULTS)/spef/
	awk -v half=$$(grep -c '^\*D_NET' $(TP_HANDOFF)/table_partition_ss.spef | awk '{print int($$1 / 2)}') \
	  '/^\*D_NET/ {nets++} nets <= half {print}' $(TP_HANDOFF)/table_partition_ss.spef > $(HANDOFF_FAULTS)/spef/table_partition_ss.spef
	! HANDOFF_DIR=$(HANDOFF_FAULTS)/spef $(fault_readback) > $(HANDOFF_FAULTS)/spef.log 2>&1
	grep "^READBACK FAIL table_partition ss: driver .* has no parasitics" $(HANDOFF_FAULTS)/spef.log

	sed '0,/^ NAND2x1_ASAP7_75t_L /s// NAND2x9_ASAP7_75t_L /' $(TP_HANDOFF)/table_partition.v > $(HANDOFF_FAULTS)/link/table_partition.v
	cp -L $(TP_HANDOFF)/table_partition_ss.spef $(TP_HANDOFF)/table_partition_func.sdc $(HANDOFF_FAULTS)/link/
	! HANDOFF_DIR=$(HANDOFF_FAULTS)/link $(fault_readback) > $(HANDOFF_FAULTS)/link.log 2>&1
	grep "^READBACK FAIL table_partition ss: 1 cell types of .* have no Liberty view, such as NAND2x9_ASAP7_75t_L" \
	  $(HANDOFF_FAULTS)/link.log

	cp -L $(TP_HANDOFF)/table_partition.v $(TP_HANDOFF)/table_partition_ss.spef $(HANDOFF_FAULTS)/sdc/
	{ cat $(TP_HANDOFF)/table_partition_func.sdc; echo "set_false_path -to [get_pins {u_bank_9.u_ram/wd_in[0]}]"; } \
	  > $(HANDOFF_FAULTS)/sdc/table_partition_func.sdc
	! HANDOFF_DIR=$(HANDOFF_FAULTS)/sdc $(fault_readback) > $(HANDOFF_FAULTS)/sdc.log 2>&1
	grep "^READBACK FAIL table_partition ss: table_partition_func.sdc: .* not found" $(HANDOFF_FAULTS)/sdc.log

	cp -L $(TP_HANDOFF)/table_partition.v $(HANDOFF_FAULTS)/lef/
	sed '/^  PIN scan_en$$/,/^  END scan_en$$/d' $(TP_HANDOFF)/table_partition.lef > $(HANDOFF_FAULTS)/lef/table_partition.lef
	! DESIGN=table_partition HANDOFF_DIR=$(HANDOFF_FAULTS)/lef LAYOUT_DEF=$(TP_BUILD)/final.def \
	  SUMMARY=$(HANDOFF_FAULTS)/summary.txt $(LAYOUT) flow/handoff_lef.tcl > $(HANDOFF_FAULTS)/lef.log 2>&1
	grep "^READBACK FAIL table_partition lef: 1 ports missing from the abstract, such as scan_en" $(HANDOFF_FAULTS)/lef.log

	sed 's/^| SCAN_MODE | 0x4 /| SCAN_MODE | 0x6 /' doc/interface.rst > $(HANDOFF_FAULTS)/interface.rst
	! python3 flow/neuquen_hje/tap_map.py --spec $(HANDOFF_FAULTS)/interface.rst --output $(HANDOFF_FAULTS)/tap_map.txt \
	  $(RTL_SOURCES) > $(HANDOFF_FAULTS)/tap_map.log
	grep "^TAP MAP FAIL: instructions differ from the interface specification" $(HANDOFF_FAULTS)/tap_map.log
