# ======================================================================
# netlist_sims.mk : test modes simulated on the routed netlists
# ======================================================================

SIMS_OUT  = $(CHECKS_OUT)/netlist_sims
SIM_JOBS ?= 4
SIM_MAKE  = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: sim-scan-netlist sim-mbist-netlist sim-tap-netlist \
        sim-scan-netlist-fault sim-mbist-netlist-fault sim-tap-netlist-fault

# ---------------------------------------------------------------- inputs
# Zero-delay cell models, the memory models with their fault plusargs,
# and the routed netlists of both levels, as the scan check takes them.
SIM_NETLISTS = $(CELL_MODELS) $(CHECK_MEMORIES) $(PARTITION_NETLIST) $(TOP_NETLIST)
SIM_BENCH    = $(PYTHON) checks/netlist_sim.py --simulator "$(SIMULATE_THREADS)"

# ---------------------------------------------------------------- scan
# The chain checks of checks.mk: the partition's eight chains on its
# netlist alone, and the top's 32 chains through both netlists.
SCAN_SIMS = check-scan-table_partition check-scan-neuquen_hje

sim-scan-netlist: $(CELL_MODELS) $(TOP_NETLIST)
	@passed=0; failed=0; \
	for check in $(SCAN_SIMS); do \
	  if $(SIM_MAKE) $$check CHECK_SIMULATE="$(SIMULATE_THREADS)"; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); fi; \
	done; \
	echo "CHECK $$(test $$failed -eq 0 && echo PASS || echo FAIL) sim_scan_netlist $$passed/$$((passed + failed))_runs"; \
	test $$failed -eq 0

# A top chain file that makes chain 17 one flop longer must fail that
# chain and no other.
sim-scan-netlist-fault: $(CELL_MODELS) $(TOP_NETLIST)
	@mkdir -p $(SIMS_OUT)/faults
	awk '/^chain/ { chain = $$2 } chain == 17 && $$1 == "length" { $$2 = $$2 + 1 } { print }' \
	  $(CHAINS_neuquen_hje) > $(SIMS_OUT)/faults/top_chains.txt
	! cmp -s $(CHAINS_neuquen_hje) $(SIMS_OUT)/faults/top_chains.txt
	! $(PYTHON) checks/scan_shift.py neuquen_hje $(SIMS_OUT)/faults/top_chains.txt --simulator "$(SIMULATE_THREADS)" \
	  --bench scan_top_tb --work $(SIMS_OUT)/scan_fault $(SIM_NETLISTS) $(CHECK_SRC)tests/scan_top_tb.sv \
	  | tee $(SIMS_OUT)/faults/scan.txt
	grep -q "^FAIL chain 17 " $(SIMS_OUT)/faults/scan.txt
	test $$(grep -c "^FAIL chain" $(SIMS_OUT)/faults/scan.txt) -eq 1

# ---------------------------------------------------------------- MBIST
# One run without a fault, and one run for each of the 20 macros with a
# stuck bit in that macro alone. Three more runs take a coupling fault
# that only the descending March elements find, a rising coupling fault
# that only the first ascending read finds, and bank 0 of every
# partition at once. The expected flags follow the fail bit map in
# section 8.3 of the interface specification: bit 4p + w for bank w of
# partition p, 16 and 17 for the context memories, 18 and 19 for the
# output buffer banks. Each entry is case:fault:flags.
MBIST_MACRO_CASES = \
  bank_0_0:u_partition_0.u_bank_0:00001 bank_0_1:u_partition_0.u_bank_1:00002 \
  bank_0_2:u_partition_0.u_bank_2:00004 bank_0_3:u_partition_0.u_bank_3:00008 \
  bank_1_0:u_partition_1.u_bank_0:00010 bank_1_1:u_partition_1.u_bank_1:00020 \
  bank_1_2:u_partition_1.u_bank_2:00040 bank_1_3:u_partition_1.u_bank_3:00080 \
  bank_2_0:u_partition_2.u_bank_0:00100 bank_2_1:u_partition_2.u_bank_1:00200 \
  bank_2_2:u_partition_2.u_bank_2:00400 bank_2_3:u_partition_2.u_bank_3:00800 \
  bank_3_0:u_partition_3.u_bank_0:01000 bank_3_1:u_partition_3.u_bank_1:02000 \
  bank_3_2:u_partition_3.u_bank_2:04000 bank_3_3:u_partition_3.u_bank_3:08000 \
  context_0:u_context_0:10000 context_1:u_context_1:20000 \
  outbuf_0:u_outbuf_0:40000 outbuf_1:u_outbuf_1:80000

case_field = $(word $(2),$(subst :, ,$(1)))
$(foreach entry,$(MBIST_MACRO_CASES), \
  $(eval MBIST_FAULT_$(call case_field,$(entry),1)  = +ram_fault=$(call case_field,$(entry),2)) \
  $(eval MBIST_EXPECT_$(call case_field,$(entry),1) = $(call case_field,$(entry),3)))

MBIST_CASES = clean $(foreach entry,$(MBIST_MACRO_CASES),$(call case_field,$(entry),1)) coupled rise banks_0

MBIST_FAULT_clean    =
MBIST_FAULT_coupled  = +ram_couple=u_partition_1.u_bank_3
MBIST_FAULT_rise     = +ram_rise=u_context_0
MBIST_FAULT_banks_0  = +ram_fault=u_bank_0

MBIST_EXPECT_clean   = 00000
MBIST_EXPECT_coupled = 00080
MBIST_EXPECT_rise    = 10000
MBIST_EXPECT_banks_0 = 01111

MBIST_RESULTS = ready_after_reset capture_ir_mbist_run mbist_busy mbist_done mbist_fail_flags \
                mbist_input_held mbist_exit_core_reset mbist_exit_ready

# Runs go side by side, one thread each. A run's lines are printed when
# it ends, so that they stay together.
sim-mbist-case-%: SIM_THREADS = 1
sim-mbist-case-%:
	@mkdir -p $(SIMS_OUT)/mbist
	@$(SIM_BENCH) mbist_$* --bench mbist_top_tb --work $(SIMS_OUT)/mbist/$* --require "$(MBIST_RESULTS)" \
	  --plusarg +expect_fail=$(MBIST_EXPECT_$*) $(addprefix --plusarg ,$(MBIST_FAULT_$*)) \
	  $(SIM_NETLISTS) $(CHECK_SRC)tests/mbist_top_tb.sv > $(SIMS_OUT)/mbist/$*.txt 2>&1; \
	  status=$$?; echo "---- $* $(MBIST_FAULT_$*)"; cat $(SIMS_OUT)/mbist/$*.txt; exit $$status

sim-mbist-netlist: $(CELL_MODELS) $(TOP_NETLIST)
	@rm -f $(MBIST_CASES:%=$(SIMS_OUT)/mbist/%.txt)
	@$(SIM_MAKE) -k -j $(SIM_JOBS) $(MBIST_CASES:%=sim-mbist-case-%); \
	passed=$$(cat $(MBIST_CASES:%=$(SIMS_OUT)/mbist/%.txt) 2>/dev/null | grep -c "^CHECK PASS"); \
	echo "CHECK $$(test $$passed -eq $(words $(MBIST_CASES)) && echo PASS || echo FAIL) sim_mbist_netlist" \
	  "$$passed/$(words $(MBIST_CASES))_runs"; \
	test $$passed -eq $(words $(MBIST_CASES))

# The fault of run bank_2_1 with the fail bit of its neighbour (bank 2
# of the same partition) expected must fail on the flags alone.
sim-mbist-netlist-fault: $(CELL_MODELS) $(TOP_NETLIST)
	@mkdir -p $(SIMS_OUT)/faults
	! $(SIM_BENCH) mbist_fault --bench mbist_top_tb --work $(SIMS_OUT)/mbist_fault --require "$(MBIST_RESULTS)" \
	  --plusarg +expect_fail=00400 --plusarg $(MBIST_FAULT_bank_2_1) $(SIM_NETLISTS) $(CHECK_SRC)tests/mbist_top_tb.sv \
	  | tee $(SIMS_OUT)/faults/mbist.txt
	grep -q "^FAIL mbist_fail_flags .*flags 00200, expected 00400" $(SIMS_OUT)/faults/mbist.txt
	test $$(grep -c "^FAIL" $(SIMS_OUT)/faults/mbist.txt) -eq 1

# ---------------------------------------------------------------- TAP
# Instructions, their modes at the ports, and traffic after each return
# to functional mode, checked against the reference model.
TAP_FILES   = $(SIM_NETLISTS) $(CHECK_SRC)rtl/hje_pkg.sv $(CHECK_SRC)tb/hje_ref_model.sv $(CHECK_SRC)tests/tap_top_tb.sv
TAP_RESULTS = ready_after_reset idcode_after_trst capture_ir_bypass bypass idcode_after_tms_reset \
              capture_ir_unlisted bypass_unlisted_code capture_ir_idcode idcode_loaded \
              capture_ir_bypass_again idcode_after_trst_pulse core_kept_by_tap \
              traffic_functional capture_ir_scan_mode scan_mode_chains scan_mode_exit_core_reset \
              scan_mode_exit_ready traffic_after_scan_mode capture_ir_mbist_run mbist_busy mbist_done \
              mbist_fail_flags mbist_input_held mbist_exit_trst_core_reset mbist_exit_trst_ready \
              idcode_after_mbist_trst traffic_after_mbist scan_out_outside_scan_mode

sim-tap-netlist: $(CELL_MODELS) $(TOP_NETLIST)
	@$(SIM_BENCH) tap --bench tap_top_tb --work $(SIMS_OUT)/tap --chains $(CHAINS_neuquen_hje) \
	  --require "$(TAP_RESULTS)" $(TAP_FILES)

# An expected IDCODE with the version changed to 3 must fail the five
# IDCODE reads and nothing else.
sim-tap-netlist-fault: $(CELL_MODELS) $(TOP_NETLIST)
	@mkdir -p $(SIMS_OUT)/faults
	! $(SIM_BENCH) tap_fault --bench tap_top_tb --work $(SIMS_OUT)/tap_fault --chains $(CHAINS_neuquen_hje) \
	  --require "$(TAP_RESULTS)" --plusarg +idcode=34A45001 $(TAP_FILES) | tee $(SIMS_OUT)/faults/tap.txt
	test $$(grep -c "^FAIL idcode_" $(SIMS_OUT)/faults/tap.txt) -eq 5
	test $$(grep -c "^FAIL" $(SIMS_OUT)/faults/tap.txt) -eq 5
