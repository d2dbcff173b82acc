# ======================================================================
# release_1_2.mk : release 1.2 metal-only patch of the routed top
# ======================================================================

# The patch starts from the release 1.1 top, which the top's layout
# stages build, and writes the release 1.2 layout beside the patched
# sources.
ECO_TOP_BUILD = $(BUILD)/eco/neuquen_hje
ECO_SOURCES   = $(BUILD)/eco/src

ECO_ENV = FLAVOURS="$(TOP_FLAVOURS)" BASE_DIR=$(TOP_BUILD) BUILD_DIR=$(ECO_TOP_BUILD) \
          PARTITION_LEF=$(TOP_PARTITION_LEF) PARTITION_VIEW=$(PARTITION_VIEW)

.PHONY: pin-release-1-1 check-release-1-1 check-release-1-1-fault layout-eco patch-eco route-eco timing-eco gds-eco check-eco-def check-eco-def-fault \
        sim-tap-netlist-eco sim-tap-netlist-eco-fault own-checks-eco own-checks-eco-layout picture-eco

# ---------------------------------------------------------------- inputs
eco_patch_inputs  = $(TOP_BUILD)/final.odb flow/platform.tcl flow/neuquen_hje/release_1_2.tcl flow/neuquen_hje/release_1_1.sha256
eco_route_inputs  = $(addprefix $(ECO_TOP_BUILD)/,patched.def patch_nets.txt route_nets.txt trim_pins.txt) \
                    $(TOP_PARTITION_LEF) flow/neuquen_hje/eco_def.py flow/neuquen_hje/release_1_2_route.tcl
eco_final_inputs  = $(addprefix $(ECO_TOP_BUILD)/,trimmed.def patch_routed.def route_nets.txt dont_touch.txt) \
                    $(TOP_PARTITION_LEF) flow/neuquen_hje/eco_def.py flow/neuquen_hje/corners.tcl \
                    flow/neuquen_hje/release_1_2_final.tcl
eco_timing_inputs = $(1)/final.odb $(1)/final.spef $(ECO_TOP_BUILD)/patch_pins.txt flow/neuquen_hje/corners.tcl flow/rules.tcl \
                    flow/neuquen_hje/release_1_2_timing.tcl constraints/neuquen_hje_$(2).sdc $(top_common_sdc) \
                    $(wildcard $(PARTITION_VIEW:_ss.lib=_*.lib))

eco_stamps = $(addprefix $(ECO_TOP_BUILD)/,patch.stamp route.stamp final.stamp gds.stamp)

$(eco_stamps): private FLAVOURS = $(TOP_FLAVOURS)
$(ECO_TOP_BUILD)/timing/%.stamp: private FLAVOURS = $(TOP_FLAVOURS)

# ---------------------------------------------------------------- patch
# New connections from spare cells, on the release 1.1 database. Nets
# that gain a pin lose their wires, and those that only lose pins keep
# them for the trim.
$(ECO_TOP_BUILD)/patch.stamp: $(TOP_BUILD)/final.odb FORCE
	$(call write_stamp,$(eco_patch_inputs))

# The patch is made on release 1.1 and nothing else: the final DEF of
# each level must hash as in flow/neuquen_hje/release_1_1.sha256, which
# make pin-release-1-1 writes from the release 1.1 build.
RELEASE_1_1_FILES  = table_partition/final.def neuquen_hje/final.def
check_release_1_1  = cd $(1) && sha256sum --check --strict $(CURDIR)/flow/neuquen_hje/release_1_1.sha256

pin-release-1-1:
	cd $(BUILD) && sha256sum $(RELEASE_1_1_FILES) > $(CURDIR)/flow/neuquen_hje/release_1_1.sha256

check-release-1-1: $(TOP_BUILD)/final.odb
	$(call check_release_1_1,$(BUILD))

# A top DEF that differs from release 1.1 by one character must fail.
check-release-1-1-fault: $(TOP_BUILD)/final.odb
	@mkdir -p $(ECO_TOP_BUILD)/faults/neuquen_hje $(ECO_TOP_BUILD)/faults/table_partition
	cp $(BUILD)/table_partition/final.def $(ECO_TOP_BUILD)/faults/table_partition/final.def
	sed '1s/$$/ /' $(TOP_BUILD)/final.def > $(ECO_TOP_BUILD)/faults/neuquen_hje/final.def
	! ($(call check_release_1_1,$(ECO_TOP_BUILD)/faults))

ECO_PASSED_OVER = $(ECO_TOP_BUILD)/passed_over.txt

$(addprefix $(ECO_TOP_BUILD)/,patched.odb patched.def patch_nets.txt route_nets.txt patch_pins.txt trim_pins.txt dont_touch.txt) &: \
    $(ECO_TOP_BUILD)/patch.stamp
	@mkdir -p $(ECO_TOP_BUILD)
	$(call check_release_1_1,$(BUILD))
	rm -f $(ECO_PASSED_OVER)
	SPARES_PASSED_OVER=$(ECO_PASSED_OVER) $(ECO_ENV) $(LAYOUT) flow/neuquen_hje/release_1_2.tcl 2>&1 | tee $(ECO_TOP_BUILD)/patch.log

patch-eco: $(ECO_TOP_BUILD)/patched.def

# ---------------------------------------------------------------- patch route
# Nets that only lost pins are trimmed of the branch to them. The others
# are routed in a session of their own around all the held wiring.
ECO_DEF_LEF = $(ASAP7)/lef/asap7_tech_1x_201209.lef

$(ECO_TOP_BUILD)/route.stamp: $(ECO_TOP_BUILD)/patched.def FORCE
	$(call write_stamp,$(eco_route_inputs))

# A spare whose pin the router cannot reach past the held wiring
# (DRT-0073) is passed over, and the patch is made again with the next
# nearest one, up to three times.
$(ECO_TOP_BUILD)/trimmed.def $(ECO_TOP_BUILD)/patch_routed.def &: $(ECO_TOP_BUILD)/route.stamp
	for attempt in 1 2 3 4; do \
	  $(PYTHON) flow/neuquen_hje/eco_def.py trim $(ECO_TOP_BUILD)/patched.def $(ECO_TOP_BUILD)/trim_pins.txt \
	    $(ECO_TOP_BUILD)/trimmed.def --lef $(ECO_DEF_LEF) 2>&1 | tee $(ECO_TOP_BUILD)/trim.log || exit 1; \
	  if $(ECO_ENV) $(LAYOUT) flow/neuquen_hje/release_1_2_route.tcl 2>&1 | tee $(ECO_TOP_BUILD)/route.log; then exit 0; fi; \
	  spare=$$(sed -n 's/.*No access point for \(spare_[0-9]*_[a-z0-9]*_[0-9]*\)\/.*/\1/p' $(ECO_TOP_BUILD)/route.log | head -1); \
	  if [ -z "$$spare" ] || [ $$attempt -eq 4 ]; then exit 1; fi; \
	  echo "release 1.2: $$spare passed over, its pin has no access point" | tee -a $(ECO_TOP_BUILD)/patch.log; \
	  echo $$spare >> $(ECO_PASSED_OVER); \
	  SPARES_PASSED_OVER=$(ECO_PASSED_OVER) $(ECO_ENV) $(LAYOUT) flow/neuquen_hje/release_1_2.tcl 2>&1 \
	    | tee -a $(ECO_TOP_BUILD)/patch.log || exit 1; \
	done

route-eco: $(ECO_TOP_BUILD)/patch_routed.def

# ---------------------------------------------------------------- final layout
# The patch nets' wiring goes into the patched DEF, which every other
# net leaves as release 1.1 had it.
$(ECO_TOP_BUILD)/final.stamp: $(ECO_TOP_BUILD)/patch_routed.def FORCE
	$(call write_stamp,$(eco_final_inputs))

$(ECO_TOP_BUILD)/final.odb $(ECO_TOP_BUILD)/final.def $(ECO_TOP_BUILD)/final.spef $(ECO_TOP_BUILD)/views/neuquen_hje.v &: \
    $(ECO_TOP_BUILD)/final.stamp
	$(PYTHON) flow/neuquen_hje/eco_def.py splice $(ECO_TOP_BUILD)/trimmed.def $(ECO_TOP_BUILD)/patch_routed.def \
	  $(ECO_TOP_BUILD)/route_nets.txt $(ECO_TOP_BUILD)/spliced.def
	$(ECO_ENV) $(LAYOUT) flow/neuquen_hje/release_1_2_final.tcl 2>&1 | tee $(ECO_TOP_BUILD)/final.log

# ---------------------------------------------------------------- DEF comparison
# Outside the patch nets the final DEF must equal release 1.1's line for
# line. The report names the rerouted nets and the layers they touch.
check-eco-def: $(ECO_TOP_BUILD)/final.def
	$(PYTHON) flow/neuquen_hje/eco_def.py compare $(TOP_BUILD)/final.def $< $(ECO_TOP_BUILD)/patch_nets.txt \
	  --lef $(ECO_DEF_LEF) --report $(ECO_TOP_BUILD)/def_diff.txt

# One wire of a net outside the patch moved by one track must fail the
# comparison on that net alone.
check-eco-def-fault: $(ECO_TOP_BUILD)/final.def
	@mkdir -p $(ECO_TOP_BUILD)/faults
	awk 'FNR == NR { patch[$$1] = 1; next } /^NETS / { nets = 1 } /^    - / { name = (nets && !($$2 in patch)) ? $$2 : "" } \
	     !done && name != "" && /\+ ROUTED M2 \( [0-9]+ [0-9]+ \)/ { $$5 = $$5 + 36; done = 1; print name > "$(ECO_TOP_BUILD)/faults/moved_net.txt" } \
	     { print }' $(ECO_TOP_BUILD)/patch_nets.txt $< > $(ECO_TOP_BUILD)/faults/moved_wire.def
	! cmp -s $< $(ECO_TOP_BUILD)/faults/moved_wire.def
	! $(PYTHON) flow/neuquen_hje/eco_def.py compare $(TOP_BUILD)/final.def $(ECO_TOP_BUILD)/faults/moved_wire.def \
	  $(ECO_TOP_BUILD)/patch_nets.txt --lef $(ECO_DEF_LEF) | tee $(ECO_TOP_BUILD)/faults/def_diff.txt
	grep -q "^fault net $$(cat $(ECO_TOP_BUILD)/faults/moved_net.txt) differs and is no patch net" $(ECO_TOP_BUILD)/faults/def_diff.txt
	test $$(grep -c "^fault" $(ECO_TOP_BUILD)/faults/def_diff.txt) -eq 1

# ---------------------------------------------------------------- GDS
# The same merge as release 1.1's, with the partition's own GDS.
$(ECO_TOP_BUILD)/gds.stamp: $(ECO_TOP_BUILD)/final.def FORCE
	$(call write_stamp,$(ECO_TOP_BUILD)/final.def $(PARTITION_GDS) flow/gds.py)

$(ECO_TOP_BUILD)/final.gds: $(ECO_TOP_BUILD)/gds.stamp
	$(KLAYOUT) -zz -rd design_def=$(ECO_TOP_BUILD)/final.def -rd out=$@ -rd lefs="$(top_gds_lefs)" \
	  -rd cells="$(top_gds_cells)" -rd blocks="table_partition=$(PARTITION_GDS)" -rd empty="fake.*" \
	  -r flow/gds.py 2>&1 | tee $(ECO_TOP_BUILD)/gds.log

gds-eco: $(ECO_TOP_BUILD)/final.gds

# ---------------------------------------------------------------- timing per mode
# Each mode at SS and FF, on release 1.2 and, for the hold comparison,
# on release 1.1 with the same script.
define eco_timing_rules
$(ECO_TOP_BUILD)/timing/$(1)/%.stamp: $(2)/final.odb $(ECO_TOP_BUILD)/patch_pins.txt FORCE
	$$(call write_stamp,$$(call eco_timing_inputs,$(2),$$*))

$(ECO_TOP_BUILD)/timing/$(1)/%_summary.txt: $(ECO_TOP_BUILD)/timing/$(1)/%.stamp
	MODE=$$* LAYOUT_DIR=$(2) REPORT_DIR=$(ECO_TOP_BUILD)/timing/$(1) PATCH_PINS=$(ECO_TOP_BUILD)/patch_pins.txt \
	  $$(ECO_ENV) $$(LAYOUT) flow/neuquen_hje/release_1_2_timing.tcl \
	  > $(ECO_TOP_BUILD)/timing/$(1)/$$*.log 2>&1
endef
$(eval $(call eco_timing_rules,release_1_2,$(ECO_TOP_BUILD)))
$(eval $(call eco_timing_rules,release_1_1,$(TOP_BUILD)))

eco_summaries = $(foreach release,release_1_1 release_1_2,$(foreach mode,$(MODES_neuquen_hje),$(ECO_TOP_BUILD)/timing/$(release)/$(mode)_summary.txt))

$(ECO_TOP_BUILD)/timing/summary.txt: $(eco_summaries)
	@{ printf '%-6s %10s %10s %10s %10s %14s\n' mode setup_ss hold_ss setup_ff hold_ff "hold_ff_1.1"; \
	  for mode in $(MODES_neuquen_hje); do \
	    value() { awk -v key=$$1 '$$1 == key { print $$2 }' $(ECO_TOP_BUILD)/timing/$$2/$${mode}_summary.txt; }; \
	    printf '%-6s %10s %10s %10s %10s %14s\n' $$mode $$(value setup_wns_ss release_1_2) $$(value hold_wns_ss release_1_2) \
	      $$(value setup_wns_ff release_1_2) $$(value hold_wns_ff release_1_2) $$(value hold_wns_ff release_1_1); \
	  done; \
	  printf '\n%-44s %12s %12s\n' "rewired pin, tap mode" hold_1.2 hold_1.1; \
	  join <(awk '$$1 == "patch_pin" { print $$2, $$4 }' $(ECO_TOP_BUILD)/timing/release_1_2/tap_summary.txt | sort) \
	       <(awk '$$1 == "patch_pin" { print $$2, $$4 }' $(ECO_TOP_BUILD)/timing/release_1_1/tap_summary.txt | sort) \
	    | awk '{ printf "%-44s %12s %12s\n", $$1, $$2, $$3 }'; } > $@

timing-eco: $(ECO_TOP_BUILD)/timing/summary.txt
	@cat $<

# ---------------------------------------------------------------- picture
# Close views of the patch on the release 1.2 layout, side by side.
ECO_PICTURE = doc/images/neuquen_hje_release_1_2.png

picture-eco: $(ECO_TOP_BUILD)/final.def
	@mkdir -p $(ECO_TOP_BUILD)/picture doc/images
	rm -f $(ECO_TOP_BUILD)/picture/view_*.png
	QT_QPA_PLATFORM=offscreen PARTITION_LEF=$(TOP_PARTITION_LEF) FINAL_DEF=$< PATCH_NETS=$(ECO_TOP_BUILD)/patch_nets.txt \
	  PICTURE=$(ECO_TOP_BUILD)/picture/view.png openroad -gui -exit flow/neuquen_hje/picture_eco.tcl \
	  2>&1 | tee $(ECO_TOP_BUILD)/picture/picture.log
	test $$(ls $(ECO_TOP_BUILD)/picture/view_*.png | wc -l) -eq $$(sed -n 's/^picture: .* \([0-9]*\) views$$/\1/p' $(ECO_TOP_BUILD)/picture/picture.log)
	convert $$(ls -r $(ECO_TOP_BUILD)/picture/view_*.png) -background black -gravity east -splice 20x0 -gravity north +append $(ECO_PICTURE)

# ---------------------------------------------------------------- whole stage
layout-eco: layout-neuquen_hje $(ECO_TOP_BUILD)/final.gds timing-eco check-eco-def

# ---------------------------------------------------------------- TAP on the patched netlist
# The TAP bench of the patched sources, which reads 0x24A45001, on the
# routed release 1.2 netlist. The scan chains are release 1.1's, which
# the patch leaves as they were.
ECO_TAP_FILES = $(CELL_MODELS) $(CHECK_MEMORIES) $(PARTITION_NETLIST) $(ECO_TOP_BUILD)/views/neuquen_hje.v \
                $(ECO_SOURCES)/rtl/hje_pkg.sv $(ECO_SOURCES)/tb/hje_ref_model.sv $(ECO_SOURCES)/tests/tap_top_tb.sv

sim-tap-netlist-eco: $(CELL_MODELS) $(ECO_TOP_BUILD)/views/neuquen_hje.v $(BUILD)/eco/src.copied
	@$(SIM_BENCH) tap_eco --bench tap_top_tb --work $(ECO_TOP_BUILD)/sims/tap --chains $(CHAINS_neuquen_hje) \
	  --require "$(TAP_RESULTS)" $(ECO_TAP_FILES)

# The same bench on the release 1.1 netlist must fail the five IDCODE
# reads and nothing else.
sim-tap-netlist-eco-fault: $(CELL_MODELS) $(TOP_NETLIST) $(BUILD)/eco/src.copied
	@mkdir -p $(ECO_TOP_BUILD)/faults
	! $(SIM_BENCH) tap_eco_fault --bench tap_top_tb --work $(ECO_TOP_BUILD)/sims/tap_fault --chains $(CHAINS_neuquen_hje) \
	  --require "$(TAP_RESULTS)" $(subst $(ECO_TOP_BUILD)/views/neuquen_hje.v,$(TOP_NETLIST),$(ECO_TAP_FILES)) \
	  | tee $(ECO_TOP_BUILD)/faults/tap.txt
	test $$(grep -c "^FAIL idcode_" $(ECO_TOP_BUILD)/faults/tap.txt) -eq 5
	test $$(grep -c "^FAIL" $(ECO_TOP_BUILD)/faults/tap.txt) -eq 5

# ---------------------------------------------------------------- the top's checks on the patched layout
# The top's own checks run again in a make whose build folder holds the
# release 1.2 layout and synthesis, the release 1.1 partition (the patch
# leaves it as it was), release 1.2's sign-off runs of both levels, and
# whose sources are the patched copy. The chain file is release 1.1's,
# which the scan check shifts through the patched netlist. The top's one
# extraction serves every corner (release 1.1's TT SPEF is the same
# file, byte for byte), so the TT SPEF is the final one. The hand-off
# views are release 1.1's and are not read back again.
ECO_CHECK_BUILD = $(BUILD)/eco/layout_checks
ECO_CHECK_LINKS = neuquen_hje/final.odb:$(abspath $(ECO_TOP_BUILD)/final.odb) \
                  neuquen_hje/final.def:$(abspath $(ECO_TOP_BUILD)/final.def) \
                  neuquen_hje/final.spef:$(abspath $(ECO_TOP_BUILD)/final.spef) \
                  neuquen_hje/synth.v:$(abspath $(ECO_TOP_BUILD)/synth.v) \
                  neuquen_hje/views/neuquen_hje_tt.spef:$(abspath $(ECO_TOP_BUILD)/final.spef) \
                  neuquen_hje/views/neuquen_hje_scan_chains.txt:$(abspath $(TOP_CHAINS)) \
                  table_partition:$(abspath $(BUILD)/table_partition) \
                  signoff/table_partition:$(abspath $(BUILD)/signoff/table_partition_eco) \
                  signoff/neuquen_hje:$(abspath $(BUILD)/signoff/neuquen_hje_eco)
ECO_LAYOUT_CHECKS = $(filter-out handoff-readback handoff-readback-fault,$(OWN_CHECKS_neuquen_hje))

# A link whose target is missing stops the checks before they start.
own-checks-eco-layout:
	@for link in $(ECO_CHECK_LINKS); do \
	  name=$(ECO_CHECK_BUILD)/$${link%%:*}; target=$${link#*:}; \
	  test -e $$target || { echo "release 1.2 checks: $$target is missing"; exit 1; }; \
	  mkdir -p $$(dirname $$name) && ln -sfn $$target $$name || exit 1; \
	done
	$(MAKE) --no-print-directory BUILD=$(ECO_CHECK_BUILD) PARTITION_VIEW=$(PARTITION_VIEW) CHECK_SRC=$(ECO_SOURCES)/ \
	  RTL_SOURCES="$(ECO_RTL_SOURCES)" OWN_CHECKS_neuquen_hje="$(ECO_LAYOUT_CHECKS)" own-checks-neuquen_hje

# ---------------------------------------------------------------- own checks
OWN_CHECKS_eco = check-release-1-1 check-release-1-1-fault check-eco-def check-eco-def-fault sim-tap-netlist-eco sim-tap-netlist-eco-fault \
                 own-checks-eco-layout

own-checks-eco:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS_eco); do \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "OWN CHECK FAILED: $$check"; fi; \
	done; \
	echo "own checks of release 1.2: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
