# ======================================================================
# eco.mk : release 1.2 patches on copies of the sources
# ======================================================================

ECO_OUT         = $(BUILD)/eco
ECO_RTL_PATCH   = eco/rtl.patch
ECO_BENCH_PATCH = eco/bench.patch

.PHONY: eco-copies eco-bench eco-bench-fault synth-eco equiv-eco eco-cones

# ---------------------------------------------------------------- copies
# The base copy holds the release 1.1 RTL with the new bench, the src
# copy both patches. The fault copy lacks the configuration hunk.
ECO_TREES      = rtl tb tests
ECO_TREE_FILES = $(sort $(shell find $(ECO_TREES) -type f))

ECO_PATCHES_base  = $(ECO_BENCH_PATCH)
ECO_PATCHES_src   = $(ECO_BENCH_PATCH) $(ECO_RTL_PATCH)
ECO_PATCHES_fault = $(ECO_BENCH_PATCH) $(ECO_OUT)/faults/idcode_only.patch

ECO_COPIES = base src fault

$(ECO_COPIES:%=$(ECO_OUT)/%.stamp): $(ECO_OUT)/%.stamp: FORCE
	$(call write_stamp,$(ECO_TREE_FILES) $(ECO_PATCHES_$*))

$(ECO_OUT)/fault.stamp: $(ECO_OUT)/faults/idcode_only.patch

# A hunk that does not apply exactly stops the copy.
$(ECO_OUT)/%.copied: $(ECO_OUT)/%.stamp
	rm -rf $(ECO_OUT)/$* $@
	mkdir -p $(ECO_OUT)/$*
	cp -r $(ECO_TREES) $(ECO_OUT)/$*/
	for patch_file in $(ECO_PATCHES_$*); do \
	  patch -d $(ECO_OUT)/$* -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch_file || exit 1; \
	done
	touch $@

$(ECO_OUT)/faults/idcode_only.patch: $(ECO_RTL_PATCH)
	mkdir -p $(@D)
	awk '/^diff --git/ { keep = ($$3 !~ /hje_config/) } keep' $< > $@
	grep -q "^+++ b/rtl/hje_tap.sv" $@
	! grep -q "hje_config" $@

eco-copies: $(ECO_OUT)/base.copied $(ECO_OUT)/src.copied

# ---------------------------------------------------------------- bench
# Cases of the revision run that release 1.1 must fail, and those that
# both releases pass.
ECO_CHANGED_CASES = idcode_after_trst idcode_after_tms_reset bit_9_alone
ECO_KEPT_CASES    = bit_9_with_reserved

ECO_DESIGNS = designs/neuquen_hje.json:designs/neuquen_hje_eco.json \
              designs/table_partition.json:designs/table_partition_eco.json

ECO_BENCH = $(PYTHON) eco/eco_bench.py --simulator "$(SIMULATE_THREADS)" --jobs $(SIM_THREADS) \
              --models "$(wildcard models/*.v)" --changed "$(ECO_CHANGED_CASES)" --kept "$(ECO_KEPT_CASES)" \
              --base $(ECO_OUT)/base

eco-bench: $(ECO_OUT)/base.copied $(ECO_OUT)/src.copied
	@mkdir -p $(ECO_OUT)/bench
	$(ECO_BENCH) --patched $(ECO_OUT)/src --work $(ECO_OUT)/bench --designs $(ECO_DESIGNS) \
	  | tee $(ECO_OUT)/bench/result.txt

# With the IDCODE hunk alone, the bit 9 case and its run must fail on
# the patched copy, and no other case.
eco-bench-fault: $(ECO_OUT)/base.copied $(ECO_OUT)/fault.copied
	@mkdir -p $(ECO_OUT)/faults
	! $(ECO_BENCH) --patched $(ECO_OUT)/fault --work $(ECO_OUT)/faults/bench --cases-only \
	  | tee $(ECO_OUT)/faults/bench.txt
	grep -q "^FAIL patched simulator test=revision case bit_9_alone: FAIL, expected PASS" $(ECO_OUT)/faults/bench.txt
	grep -q "^FAIL patched simulator test=revision: " $(ECO_OUT)/faults/bench.txt
	test $$(grep -c "^FAIL" $(ECO_OUT)/faults/bench.txt) -eq 2
	test $$(grep -c "^PASS base simulator test=revision case" $(ECO_OUT)/faults/bench.txt) -eq 4

# ---------------------------------------------------------------- synthesis and equivalence
# The top's own synthesis and equivalence rules run on the src copy, in
# a make whose build folder is the ECO folder, so that the script, the
# settings and the partition view are those of release 1.1.
ECO_RTL_SOURCES = $(addprefix $(ECO_OUT)/src/,$(RTL_SOURCES))

ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_OUT) PARTITION_VIEW=$(PARTITION_VIEW) \
             RTL_SOURCES="$(ECO_RTL_SOURCES)" SYNTH_FILE_LIST=$(ECO_OUT)/files.f

$(ECO_OUT)/files.f: $(ECO_OUT)/src.copied
	printf '%s\n' $(ECO_RTL_SOURCES) > $@

synth-eco: $(ECO_OUT)/files.f
	$(ECO_MAKE) synth-neuquen_hje

equiv-eco: synth-eco
	$(ECO_MAKE) equiv-neuquen_hje

# ---------------------------------------------------------------- cone report
# Registers, macros and ports whose fan-in differs in structure from the
# release 1.1 netlist. The base netlist is named, not made, so that its
# stamp cannot start a synthesis of release 1.1.
ECO_BASE_NETLIST ?= $(BUILD)/neuquen_hje/synth.v

eco-cones: synth-eco
	$(PYTHON) eco/cone_diff.py $(ECO_BASE_NETLIST) $(ECO_OUT)/neuquen_hje/synth.v \
	  $(EQUIV_LIBS_neuquen_hje) $(PARTITION_VIEW) | tee $(ECO_OUT)/cones.txt
