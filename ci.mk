# ======================================================================
# ci.mk : checks run on every landing
# ======================================================================

CI_OUT      = $(BUILD)/ci
PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef

CI_CHECKS = ci-function-table_partition ci-function-neuquen_hje \
            ci-place-table_partition ci-equiv-table_partition \
            ci-early-table_partition ci-early-neuquen_hje \
            ci-floorplan-table_partition ci-floorplan-fault ci-utilisation-fault \
            ci-constraints-fault

.PHONY: ci $(CI_CHECKS)

# Every check runs; the closing line counts them.
ci:
	@passed=0; failed=0; \
	for check in $(CI_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "CI FAILED: $$check"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ---------------------------------------------------------------- function
ci-function-table_partition ci-function-neuquen_hje: ci-function-%:
	signoff run signoff/$*.toml --only $(CI_FUNCTION) -j $(CI_CORES) --out $(CI_OUT)/$*-function

CI_FUNCTION = lock,design,bench,coverage,mutants
CI_CORES    ?= 12

# ---------------------------------------------------------------- partition flow
# The flow through global placement fails on an untimed end or port, a
# constraint that names nothing, an illegal macro or an unconnected supply.
ci-place-table_partition: place-table_partition scan-table_partition
	mkdir -p $(BUILD)/table_partition/checks
	DESIGN=table_partition MACROS="$(MACROS_table_partition)" BUILD_DIR=$(BUILD)/table_partition STAGE=scan \
	  $(LAYOUT) -log $(BUILD)/table_partition/checks/placed.log flow/placed_checks.tcl
	! grep -E "STA-[0-9]+\].* not found" $(BUILD)/table_partition/checks/placed.log

# The check must fail on the partition's constraints once the credit
# return loses its output delay.
CREDIT_FAULT = $(CI_OUT)/uncredited

ci-constraints-fault: $(BUILD)/table_partition/scan.odb
	mkdir -p $(CREDIT_FAULT)
	sed 's/{req_credit rsp_wake}/rsp_wake/' constraints/table_partition_common.sdc > $(CREDIT_FAULT)/common.sdc
	sed 's:constraints/table_partition_common.sdc:$(CREDIT_FAULT)/common.sdc:' constraints/table_partition_func.sdc \
	  > $(CREDIT_FAULT)/func.sdc
	! DESIGN=table_partition MACROS="$(MACROS_table_partition)" BUILD_DIR=$(BUILD)/table_partition STAGE=scan \
	    SDC=$(CREDIT_FAULT)/func.sdc REPORT_DIR=$(CREDIT_FAULT) \
	    $(LAYOUT) -log $(CREDIT_FAULT)/placed.log flow/placed_checks.tcl
	grep -q "^constraints: output port missing set_output_delay: req_credit$$" $(CREDIT_FAULT)/placed.log

ci-equiv-table_partition: $(BUILD)/table_partition/equiv-place/check.log
	grep -q "Verdict: EQUIVALENT" $<

$(BUILD)/%/place.def: $(BUILD)/%/place.odb ;
$(BUILD)/%/scan.def: $(BUILD)/%/scan.odb ;

# ---------------------------------------------------------------- early sign-off
ci-early-table_partition: $(BUILD)/table_partition/scan.def
	signoff run signoff/table_partition.toml --early $< --out $(CI_OUT)/table_partition-early

ci-early-neuquen_hje: $(BUILD)/neuquen_hje/synth.v
	signoff run signoff/neuquen_hje.toml --early $< --out $(CI_OUT)/neuquen_hje-early

# ---------------------------------------------------------------- floorplan targets
FLOORPLAN_CHECK = python3 checks/floorplan_check.py

ci-floorplan-table_partition: $(BUILD)/table_partition/scan.def
	$(FLOORPLAN_CHECK) table_partition $< --placed --lef '$(PLATFORM_LEF)/*.lef' --flow flow/rules.tcl

# The check must fail on a placed design whose west bank column is turned
# to face away from the compare logic.
ci-floorplan-fault: $(BUILD)/table_partition/scan.def
	mkdir -p $(CI_OUT)
	sed -E '/u_bank_[01]\.u_ram fakeram_256x64/s/\) FN ;/) N ;/' $< > $(CI_OUT)/turned_bank.def
	! $(FLOORPLAN_CHECK) table_partition $(CI_OUT)/turned_bank.def --placed --lef '$(PLATFORM_LEF)/*.lef' \
	    --flow flow/rules.tcl | tee $(CI_OUT)/turned_bank.txt
	grep -q "^FAIL macro orientation" $(CI_OUT)/turned_bank.txt

# The check must fail on a placed design that lacks one of its four banks
# (45.5% placed, against 48 to 53% before the clock tree).
ci-utilisation-fault: $(BUILD)/table_partition/scan.def
	mkdir -p $(CI_OUT)
	sed -E '/^ *- u_bank_3\.u_ram fakeram_256x64/,/;$$/d' $< > $(CI_OUT)/missing_bank.def
	! $(FLOORPLAN_CHECK) table_partition $(CI_OUT)/missing_bank.def --placed --lef '$(PLATFORM_LEF)/*.lef' \
	    --flow flow/rules.tcl | tee $(CI_OUT)/missing_bank.txt
	grep -q "^FAIL utilisation" $(CI_OUT)/missing_bank.txt
