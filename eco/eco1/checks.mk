# Project checks of ECO eco1

ECO1_CHECKS_DIR ?= build/checks-eco1
ECO1_CHECKS_RTL = $(sort $(wildcard $(ECO1_SRC)/rtl/*_pkg.sv)) \
    $(filter-out %_pkg.sv,$(sort $(wildcard $(ECO1_SRC)/rtl/*.sv)))

# Chain lengths of the ECO layout, chain 0 first
# The four flops of the abort cause join the chain that holds the sequencer's state flops.
ECO1_CHAIN_LENGTHS ?= 1859 1855 1855 1855 1855 1855 1855 1855

.PHONY: own-checks-eco1

# Judge the ECO layout with the patched RTL, bench and cases, also after a check fails
# The RTL list is taken when the recipe runs, after the patched copy has been made.
own-checks-eco1: eco1-src
	@mkdir -p $(ECO1_CHECKS_DIR)
	@echo "check: floorplan of $(ECO1_BUILD)/final.def"
	@status=0; \
	CHECK_DEF=$(ECO1_BUILD)/final.def CHECK_NETLIST=$(ECO1_BUILD)/synth/cgeq.v openroad -exit \
	    scripts/floorplan_check.tcl 2>&1 | grep -v '^\[INFO' | tee $(ECO1_CHECKS_DIR)/floorplan_check.log || status=1; \
	grep -q '^FLOORPLAN CHECK PASS$$' $(ECO1_CHECKS_DIR)/floorplan_check.log \
	    || { echo "floorplan check: failed"; status=1; }; \
	$(MAKE) --no-print-directory own-checks CHECKS_DIR=$(ECO1_CHECKS_DIR) \
	    CHECKS_DEF=$(ECO1_BUILD)/final.def CHECKS_SPEF=$(ECO1_BUILD)/final.spef \
	    CHECKS_RTL="$(ECO1_CHECKS_RTL)" CHECKS_BENCH=$(ECO1_SRC)/tb/cgeq_tb.sv \
	    CHECKS_CASES=$(ECO1_SRC)/tests/cases \
	    CHECKS_CHAIN_LENGTHS="$(ECO1_CHAIN_LENGTHS)" || status=1; \
	if [ $$status -ne 0 ]; then echo "own-checks-eco1: failed, logs in $(ECO1_CHECKS_DIR)"; fi; \
	exit $$status
