# ======================================================================
# checks.mk : own checks beside sign-off, and the whole sign-off
# ======================================================================

CHECKS_OUT     ?= $(BUILD)/checks
CHECK_PLATFORM = $(FLOW_HOME)/platforms/asap7
CHECK_SIMULATE ?= $(SIMULATE)
PYTHON         ?= python3

# The folder that holds rtl/, tb/ and tests/, with a closing slash: empty
# for the checkout itself, the patched copy for release 1.2's checks.
CHECK_SRC      ?=

.PHONY: signoff own-checks-table_partition own-checks-neuquen_hje

# ---------------------------------------------------------------- inputs
CHECK_RTL      = $(addprefix $(CHECK_SRC),$(shell sed -e 's://.*::' -e 's:\#.*::' $(CHECK_SRC)rtl/files.f | tr -s ' \t' '\n' | grep -E '\.s?v$$'))
CHECK_MEMORIES = models/ICGx2_ASAP7_75t_L.v models/fakeram_256x64.v models/fakeregfile_128x64.v models/fakeram7_64x256.v

PARTITION_NETLIST = $(BUILD)/table_partition/views/final.v
PARTITION_SPEF    = $(BUILD)/table_partition/final.spef
TOP_NETLIST       = $(CHECKS_OUT)/neuquen_hje/final.v
TOP_SPEF          = $(BUILD)/neuquen_hje/final.spef

CHAINS_table_partition = $(BUILD)/table_partition/views/table_partition_scan_chains.txt
CHAINS_neuquen_hje     = $(BUILD)/neuquen_hje/views/neuquen_hje_scan_chains.txt
BENCH_table_partition  = scan_partition_tb
BENCH_neuquen_hje      = scan_top_tb
SCAN_FILES_table_partition = $(PARTITION_NETLIST)
SCAN_FILES_neuquen_hje     = $(PARTITION_NETLIST) $(TOP_NETLIST)

# Cell models without delays, read from the Liberty files that synthesis
# uses; fill, decap and tap cells get empty modules. The kit's clock gate
# has no readable function, so its model is the project's own.
CELL_MODELS = $(CHECKS_OUT)/models/cells.v

$(CELL_MODELS): private FLAVOURS = $(TOP_FLAVOURS)
$(CELL_MODELS):
	@mkdir -p $(@D)
	TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $(CELL_LIBS); write_verilog -noattr $@.new"
	for flavour in $(FLAVOURS); do \
	  sed -n 's/^MACRO \(\(TAPCELL\|FILLER\|DECAP\)[A-Za-z0-9_]*\)/module \1; endmodule/p' \
	    $(CHECK_PLATFORM)/lef/asap7sc7p5t_28_$${flavour}_1x_220121a.lef; \
	done >> $@.new
	mv $@.new $@

# The checks never start a layout stage: the netlist follows whatever
# final database there is, and a missing input fails the check itself.
TOP_FINAL_DB = $(BUILD)/neuquen_hje/final.odb

$(TOP_NETLIST): FORCE
	@mkdir -p $(@D)
	@if [ ! -e $@ ] || [ $(TOP_FINAL_DB) -nt $@ ]; then \
	  echo "writing $@"; \
	  STAGE_DB=$(TOP_FINAL_DB) NETLIST=$@ $(LAYOUT) flow/write_netlist.tcl > $(@D)/netlist.log 2>&1 || rm -f $@; \
	fi

# ---------------------------------------------------------------- Vt mix
check-vt-%:
	$(PYTHON) checks/vt_mix.py $* $(BUILD)/$*/final.def

# Turning every inverter, buffer, NAND and NOR to SLVT must break the limit.
check-vt-fault:
	@mkdir -p $(CHECKS_OUT)/faults
	sed -E '/ (BUF|INV|HB|NAND|NOR)[^ ]*_ASAP7_75t_L /s/_75t_L /_75t_SL /' $(BUILD)/table_partition/final.def > $(CHECKS_OUT)/faults/slvt.def
	! $(PYTHON) checks/vt_mix.py table_partition $(CHECKS_OUT)/faults/slvt.def | tee $(CHECKS_OUT)/faults/slvt.txt
	grep -q "^CHECK FAIL vt_mix" $(CHECKS_OUT)/faults/slvt.txt

# ---------------------------------------------------------------- reset in four states
check-reset-x-rtl:
	$(PYTHON) checks/reset_x.py rtl --simulator "$(CHECK_SIMULATE)" --work $(CHECKS_OUT)/reset_x/rtl \
	  $(CHECK_RTL) models/BUFx2_ASAP7_75t_L.v $(CHECK_MEMORIES) $(CHECK_SRC)tests/reset_x_tb.sv

check-reset-x-netlist: $(CELL_MODELS)
	$(PYTHON) checks/reset_x.py netlist --simulator "$(CHECK_SIMULATE)" --work $(CHECKS_OUT)/reset_x/netlist \
	  $(CELL_MODELS) $(CHECK_MEMORIES) $(PARTITION_NETLIST) $(BUILD)/neuquen_hje/synth.v $(CHECK_SRC)tests/reset_x_tb.sv

# The output buffer's valid flop keeps its value in reset instead of
# clearing, so m_axis_tvalid must stay unknown.
check-reset-x-fault:
	rm -rf $(CHECKS_OUT)/faults/rtl
	mkdir -p $(CHECKS_OUT)/faults/rtl
	cp $(CHECK_SRC)rtl/*.sv $(CHECKS_OUT)/faults/rtl/
	sed -i -E 's/^( *out_valid +<= )1.b0;/\1out_valid;/' $(CHECKS_OUT)/faults/rtl/hje_output_buffer.sv
	! cmp -s $(CHECK_SRC)rtl/hje_output_buffer.sv $(CHECKS_OUT)/faults/rtl/hje_output_buffer.sv
	! $(PYTHON) checks/reset_x.py rtl_fault --simulator "$(CHECK_SIMULATE)" --work $(CHECKS_OUT)/reset_x/fault \
	  $(patsubst $(CHECK_SRC)rtl/%,$(CHECKS_OUT)/faults/rtl/%,$(CHECK_RTL)) models/BUFx2_ASAP7_75t_L.v $(CHECK_MEMORIES) \
	  $(CHECK_SRC)tests/reset_x_tb.sv | tee $(CHECKS_OUT)/faults/reset_x.txt
	grep -q "^UNKNOWN m_axis_tvalid" $(CHECKS_OUT)/faults/reset_x.txt

# ---------------------------------------------------------------- scan shift
check-scan-table_partition: $(CELL_MODELS)
check-scan-neuquen_hje: $(CELL_MODELS) $(TOP_NETLIST)

check-scan-%:
	$(PYTHON) checks/scan_shift.py $* $(CHAINS_$*) --simulator "$(CHECK_SIMULATE)" --bench $(BENCH_$*) \
	  --work $(CHECKS_OUT)/scan/$* $(CELL_MODELS) $(CHECK_MEMORIES) $(SCAN_FILES_$*) $(CHECK_SRC)tests/$(BENCH_$*).sv

# A chain file that makes chain 3 one flop longer must fail that chain.
check-scan-fault: $(CELL_MODELS)
	@mkdir -p $(CHECKS_OUT)/faults
	awk '/^chain/ { chain = $$2 } chain == 3 && $$1 == "length" { $$2 = $$2 + 1 } { print }' \
	  $(CHAINS_table_partition) > $(CHECKS_OUT)/faults/chains.txt
	! $(PYTHON) checks/scan_shift.py table_partition $(CHECKS_OUT)/faults/chains.txt --simulator "$(CHECK_SIMULATE)" \
	  --bench scan_partition_tb --work $(CHECKS_OUT)/scan/fault $(CELL_MODELS) $(CHECK_MEMORIES) $(PARTITION_NETLIST) \
	  $(CHECK_SRC)tests/scan_partition_tb.sv | tee $(CHECKS_OUT)/faults/scan.txt
	grep -q "^FAIL chain  3" $(CHECKS_OUT)/faults/scan.txt

# ---------------------------------------------------------------- flat timing
CHECK_MODES_table_partition = func shift mbist
CHECK_MODES_neuquen_hje     = func shift mbist tap

PARTITION_TIMING = PARTITION_NETLIST=$(PARTITION_NETLIST) PARTITION_SPEF=$(PARTITION_SPEF)
TOP_TIMING       = $(PARTITION_TIMING) TOP_NETLIST=$(TOP_NETLIST) TOP_SPEF=$(TOP_SPEF)

check-timing-table_partition:
	@mkdir -p $(CHECKS_OUT)
	@failed=0; for mode in $(CHECK_MODES_table_partition); do \
	  MODE=$$mode $(PARTITION_TIMING) $(LAYOUT) checks/flat_timing.tcl > $(CHECKS_OUT)/timing_table_partition_$$mode.log 2>&1 || failed=1; \
	  grep -E "^(error|setup|hold|CHECK)" $(CHECKS_OUT)/timing_table_partition_$$mode.log; \
	done; test $$failed -eq 0

check-timing-neuquen_hje: $(TOP_NETLIST)
	@mkdir -p $(CHECKS_OUT)
	@failed=0; for mode in $(CHECK_MODES_neuquen_hje); do \
	  MODE=$$mode $(TOP_TIMING) $(LAYOUT) checks/flat_timing.tcl > $(CHECKS_OUT)/timing_neuquen_hje_$$mode.log 2>&1 || failed=1; \
	  grep -E "^(error|setup|hold|CHECK)" $(CHECKS_OUT)/timing_neuquen_hje_$$mode.log; \
	done; test $$failed -eq 0

# The top's netlist, linked without its SLVT views, must fail rather than
# time the unlinked cells as empty boxes.
check-link-fault: $(TOP_NETLIST)
	@mkdir -p $(CHECKS_OUT)/faults
	! FLAVOURS=L MODE=func $(TOP_TIMING) $(LAYOUT) checks/flat_timing.tcl > $(CHECKS_OUT)/faults/link.txt 2>&1
	grep "^CHECK FAIL flat_timing_func" $(CHECKS_OUT)/faults/link.txt

# Asking every path for a nanosecond of slack must fail.
check-timing-fault:
	@mkdir -p $(CHECKS_OUT)/faults
	! MODE=func MARGIN_PS=1000 $(PARTITION_TIMING) $(LAYOUT) checks/flat_timing.tcl > $(CHECKS_OUT)/faults/timing.txt 2>&1
	grep "^CHECK FAIL flat_timing_func" $(CHECKS_OUT)/faults/timing.txt

# ---------------------------------------------------------------- clock at the port registers
PORT_CLOCK_table_partition = LEVEL=table_partition DEF=$(BUILD)/table_partition/final.def SPEF=$(PARTITION_SPEF)
PORT_CLOCK_neuquen_hje     = LEVEL=neuquen_hje DEF=$(BUILD)/neuquen_hje/final.def SPEF=$(TOP_SPEF) \
                             PARTITION_LEF=$(BUILD)/table_partition/views/table_partition.lef \
                             PARTITION_LIB=$(BUILD)/table_partition/views/table_partition_ss.lib

check-port-clock-%:
	@mkdir -p $(CHECKS_OUT)
	@$(PORT_CLOCK_$*) $(LAYOUT) checks/port_clock.tcl > $(CHECKS_OUT)/port_clock_$*.log 2>&1; status=$$?; \
	  grep -E "^(error|no clock|earliest|latest|port|insertion|spread|farthest|CHECK)" $(CHECKS_OUT)/port_clock_$*.log; \
	  exit $$status

# A bound of one picosecond on the distance from the mean must fail.
check-port-clock-fault:
	@mkdir -p $(CHECKS_OUT)/faults
	! SKEW_LIMIT_PS=1 $(PORT_CLOCK_table_partition) $(LAYOUT) checks/port_clock.tcl > $(CHECKS_OUT)/faults/port_clock.txt 2>&1
	grep "^CHECK FAIL port_clock" $(CHECKS_OUT)/faults/port_clock.txt

# ---------------------------------------------------------------- clock gate slew
# The clock gates' CLK pins at TT, on each level's TT parasitics and the
# partition's TT view, against the specification's bar (sign-off judges
# the registers').
GATE_SLEW_table_partition = LEVEL=table_partition DEF=$(BUILD)/table_partition/final.def \
                            SPEF=$(BUILD)/table_partition/views/table_partition_tt.spef
GATE_SLEW_neuquen_hje     = LEVEL=neuquen_hje DEF=$(BUILD)/neuquen_hje/final.def \
                            SPEF=$(BUILD)/neuquen_hje/views/neuquen_hje_tt.spef \
                            PARTITION_LEF=$(BUILD)/table_partition/views/table_partition.lef \
                            PARTITION_LIB=$(BUILD)/table_partition/views/table_partition_tt.lib

check-gate-clock-slew-%:
	@mkdir -p $(CHECKS_OUT)
	@$(GATE_SLEW_$*) $(LAYOUT) checks/gate_clock_slew.tcl > $(CHECKS_OUT)/gate_clock_slew_$*.log 2>&1; status=$$?; \
	  grep -E "^(error|gate|CHECK)" $(CHECKS_OUT)/gate_clock_slew_$*.log; \
	  exit $$status

# A bar of 20 ps, under the partition's measured slew, must fail on the
# figure rather than on a missing input.
check-gate-clock-slew-fault:
	@mkdir -p $(CHECKS_OUT)/faults
	! SLEW_LIMIT_PS=20 $(GATE_SLEW_table_partition) $(LAYOUT) checks/gate_clock_slew.tcl > $(CHECKS_OUT)/faults/gate_clock_slew.txt 2>&1
	grep "^CHECK FAIL gate_clock_slew_table_partition gates_" $(CHECKS_OUT)/faults/gate_clock_slew.txt

# ---------------------------------------------------------------- decoupling cells
# The Liberty has no decap cell, so their figures are estimates from the
# device sizes, simulated at TT. The top counts each partition's decaps
# at every instance, as its power figure counts each partition's power.
DECAP_OUT                = $(CHECKS_OUT)/decap
DECAP_BLOCKS_neuquen_hje = --block table_partition=$(BUILD)/table_partition/final.def
decap_level              = $(PYTHON) checks/decap_estimate.py level $(1) $(2) \
                           --report $(BUILD)/signoff/$(1)/report.json $(DECAP_BLOCKS_$(1)) --work $(DECAP_OUT)/$(1)

report-decap-cells:
	$(PYTHON) checks/decap_estimate.py cells --work $(DECAP_OUT)/cells

check-decap-%:
	@mkdir -p $(DECAP_OUT)
	$(call decap_level,$*,$(BUILD)/$*/final.def) --summary $(DECAP_OUT)/$*.txt

# The idle-power check reads this summary, and a failed estimate leaves
# none, so that check fails on the missing input.
$(DECAP_OUT)/%.txt: FORCE
	@mkdir -p $(@D)
	@$(call decap_level,$*,$(BUILD)/$*/final.def) --summary $@ > $(DECAP_OUT)/$*.log 2>&1 \
	  || { rm -f $@; grep -E "^(error|CHECK)" $(DECAP_OUT)/$*.log; }

# The partition's layout with every decap turned into a filler, as in
# release 1.0.1, must fail.
check-decap-fault:
	@mkdir -p $(CHECKS_OUT)/faults
	sed -E 's/ DECAPx[0-9]+_ASAP7_75t_L / FILLER_ASAP7_75t_L /' $(BUILD)/table_partition/final.def \
	  > $(CHECKS_OUT)/faults/no_decap.def
	! $(call decap_level,table_partition,$(CHECKS_OUT)/faults/no_decap.def) | tee $(CHECKS_OUT)/faults/decap.txt
	grep -q "^error: no decap cell" $(CHECKS_OUT)/faults/decap.txt
	grep -q "^CHECK FAIL decap_table_partition" $(CHECKS_OUT)/faults/decap.txt

# ---------------------------------------------------------------- spare cells
SPARES_table_partition = LEVEL=table_partition DB=$(BUILD)/table_partition/final.odb
SPARES_neuquen_hje     = LEVEL=neuquen_hje DB=$(BUILD)/neuquen_hje/final.odb

check-spares-%:
	@mkdir -p $(CHECKS_OUT)
	@$(SPARES_$*) $(LAYOUT) checks/spare_distance.tcl > $(CHECKS_OUT)/spare_distance_$*.log 2>&1; status=$$?; \
	  grep -E "^(error|spare|standard|farthest|CHECK)" $(CHECKS_OUT)/spare_distance_$*.log; \
	  exit $$status

# The partition's floorplan, which has no spares yet, must fail, and so
# must a bar of 1 um on its final layout.
check-spares-fault:
	@mkdir -p $(CHECKS_OUT)/faults
	! LEVEL=table_partition DB=$(BUILD)/table_partition/floorplan.odb $(LAYOUT) checks/spare_distance.tcl \
	  > $(CHECKS_OUT)/faults/spares_none.txt 2>&1
	grep "^error: no spare cell" $(CHECKS_OUT)/faults/spares_none.txt
	! SPARE_DISTANCE_UM=1 $(SPARES_table_partition) $(LAYOUT) checks/spare_distance.tcl > $(CHECKS_OUT)/faults/spares_far.txt 2>&1
	grep "^CHECK FAIL spare_distance_table_partition groups_" $(CHECKS_OUT)/faults/spares_far.txt

# ---------------------------------------------------------------- idle power
POWER_OUT = $(CHECKS_OUT)/power

$(POWER_OUT)/sim.log: $(CELL_MODELS) $(TOP_NETLIST) $(CHECK_SRC)tests/idle_power_tb.sv
	@mkdir -p $(@D)
	$(CHECK_SIMULATE) $(CELL_MODELS) $(CHECK_MEMORIES) $(PARTITION_NETLIST) $(TOP_NETLIST) $(CHECK_SRC)rtl/hje_pkg.sv \
	  $(CHECK_SRC)tb/hje_ref_model.sv $(CHECK_SRC)tests/idle_power_tb.sv --top idle_power_tb --seed 1 +vcd=$(POWER_OUT)/windows.vcd > $@.new 2>&1
	mv $@.new $@

POWER_INPUTS = $(PARTITION_TIMING) TOP_NETLIST=$(TOP_NETLIST) TOP_SPEF=$(TOP_SPEF) VCD=$(POWER_OUT)/windows.vcd \
               DECAP_SUMMARY=$(DECAP_OUT)/neuquen_hje.txt

check-idle-power: $(POWER_OUT)/sim.log $(DECAP_OUT)/neuquen_hje.txt
	@$(POWER_INPUTS) SIM_LOG=$< $(LAYOUT) checks/idle_power.tcl > $(CHECKS_OUT)/idle_power.log 2>&1; status=$$?; \
	  grep -E "^(error|activity|parasitics|full load|idle|decap|CHECK)" $(CHECKS_OUT)/idle_power.log; \
	  exit $$status

# The idle window moved onto the full-load one must fail.
check-idle-power-fault: $(POWER_OUT)/sim.log $(DECAP_OUT)/neuquen_hje.txt
	@mkdir -p $(CHECKS_OUT)/faults
	awk '/^WINDOW full/ { full = $$3 " " $$4 } /^WINDOW idle/ { $$0 = "WINDOW idle " full } { print }' $< \
	  > $(CHECKS_OUT)/faults/power_sim.log
	! $(POWER_INPUTS) SIM_LOG=$(CHECKS_OUT)/faults/power_sim.log $(LAYOUT) checks/idle_power.tcl \
	  > $(CHECKS_OUT)/faults/idle_power.txt 2>&1
	grep "^CHECK FAIL idle_power" $(CHECKS_OUT)/faults/idle_power.txt

# ---------------------------------------------------------------- IR at 1.25 times peak
IR_RUNS = $(BUILD)/signoff/table_partition $(BUILD)/signoff/neuquen_hje

check-ir:
	$(PYTHON) checks/ir_scaled.py $(IR_RUNS)

# A partition run whose VSS figure is missing must fail.
check-ir-fault:
	rm -rf $(CHECKS_OUT)/faults/ir_run
	mkdir -p $(CHECKS_OUT)/faults/ir_run/ir
	cp $(BUILD)/signoff/table_partition/ir/VDD.log $(CHECKS_OUT)/faults/ir_run/ir/
	! $(PYTHON) checks/ir_scaled.py $(CHECKS_OUT)/faults/ir_run $(BUILD)/signoff/table_partition \
	  | tee $(CHECKS_OUT)/faults/ir.txt
	grep -q "no drop of VSS" $(CHECKS_OUT)/faults/ir.txt

# ---------------------------------------------------------------- chain lengths
CHAIN_LEFS_table_partition = '$(CHECK_PLATFORM)/lef/*.lef'
CHAIN_LEFS_neuquen_hje     = '$(CHECK_PLATFORM)/lef/*.lef' $(BUILD)/table_partition/views/table_partition.lef
CHAIN_FLOW_table_partition = flow/rules.tcl
CHAIN_FLOW_neuquen_hje     = flow/neuquen_hje/floorplan.tcl flow/neuquen_hje/place.tcl

check-chains-%:
	$(PYTHON) checks/floorplan_check.py $* $(BUILD)/$*/final.def --lef $(CHAIN_LEFS_$*) --flow $(CHAIN_FLOW_$*)

# The check must fail on the top's layout with the die of its last outline
# (319.4 x 222.2 um, 1.44:1 against 4:3 within 5%).
check-aspect-fault:
	mkdir -p $(CHECKS_OUT)/faults
	sed -E 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 319356 222210 ) ;/' $(BUILD)/neuquen_hje/final.def > $(CHECKS_OUT)/faults/wide_die.def
	! $(PYTHON) checks/floorplan_check.py neuquen_hje $(CHECKS_OUT)/faults/wide_die.def --lef $(CHAIN_LEFS_neuquen_hje) \
	    --flow $(CHAIN_FLOW_neuquen_hje) | tee $(CHECKS_OUT)/faults/wide_die.txt
	grep -q "^FAIL aspect" $(CHECKS_OUT)/faults/wide_die.txt

# The top's checks read the cells of the top's own flavours.
check-timing-neuquen_hje check-port-clock-neuquen_hje check-gate-clock-slew-neuquen_hje check-idle-power check-idle-power-fault $(POWER_OUT)/sim.log: export FLAVOURS = $(TOP_FLAVOURS)

# ---------------------------------------------------------------- per level
OWN_CHECKS_table_partition = check-vt-table_partition check-scan-table_partition check-timing-table_partition \
                             check-port-clock-table_partition check-chains-table_partition \
                             check-gate-clock-slew-table_partition check-spares-table_partition check-decap-table_partition \
                             check-vt-fault check-scan-fault check-timing-fault check-port-clock-fault \
                             check-gate-clock-slew-fault check-spares-fault check-decap-fault
OWN_CHECKS_neuquen_hje     = check-vt-neuquen_hje check-reset-x-rtl check-reset-x-netlist check-scan-neuquen_hje \
                             check-timing-neuquen_hje check-port-clock-neuquen_hje check-idle-power check-ir \
                             check-chains-neuquen_hje check-reset-x-fault check-idle-power-fault check-ir-fault \
                             check-link-fault check-aspect-fault check-gate-clock-slew-neuquen_hje \
                             check-spares-neuquen_hje check-decap-neuquen_hje \
                             sim-mbist-netlist sim-tap-netlist sim-mbist-netlist-fault sim-tap-netlist-fault \
                             handoff-readback handoff-readback-fault

# Every check runs; the closing line counts them.
own-checks-table_partition own-checks-neuquen_hje: own-checks-%:
	@mkdir -p $(CHECKS_OUT)
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS_$*); do \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "OWN CHECK FAILED: $$check"; fi; \
	done; \
	echo "own checks of $*: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ---------------------------------------------------------------- whole sign-off
# Each level in turn: layout to GDS, the whole sign-off run, own checks.
# A failed step is counted and the next one still runs.
SIGNOFF_STEPS_table_partition = layout-table_partition signoff-run-table_partition own-checks-table_partition
SIGNOFF_STEPS_neuquen_hje     = layout-neuquen_hje signoff-run-neuquen_hje own-checks-neuquen_hje

# SIGNOFF_FLAGS passes --record or --release to every sign-off run.
SIGNOFF_FLAGS ?=

signoff-run-%:
	signoff run signoff/$*.toml -j 4 $(SIGNOFF_FLAGS)

.PHONY: signoff

# Both levels, from the sources to GDS.
signoff:
	@passed=0; failed=0; failures=""; \
	for step in $(SIGNOFF_STEPS_table_partition) $(SIGNOFF_STEPS_neuquen_hje); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; echo "SIGNOFF STEP FAILED: $$step"; fi; \
	done; \
	echo "signoff: $$passed steps passed, $$failed failed$${failures:+ ($$failures )}"; \
	test $$failed -eq 0
