# Project checks of ECO eco2

ECO2_CHECKS_DIR ?= build/checks-eco2
ECO2_CHECKS_RTL = $(sort $(wildcard $(ECO2_SRC)/rtl/*_pkg.sv)) \
    $(filter-out %_pkg.sv,$(sort $(wildcard $(ECO2_SRC)/rtl/*.sv)))

.PHONY: own-checks-eco2

# Judge the ECO layout with the patched RTL, bench and cases, also after a check fails
# The chains are release 2.0's, since the change adds no flop. The spare-cell check takes the ECO's list of the
# cells that it used. The RTL list is taken when the recipe runs, after the patched copy has been made.
own-checks-eco2: eco2-src
	@mkdir -p $(ECO2_CHECKS_DIR)
	@echo "check: floorplan of $(ECO2_BUILD)/final.def"
	@status=0; \
	CHECK_DEF=$(ECO2_BUILD)/final.def CHECK_NETLIST=$(ECO2_BUILD)/synth/cgeq.v openroad -exit \
	    scripts/floorplan_check.tcl 2>&1 | grep -v '^\[INFO' | tee $(ECO2_CHECKS_DIR)/floorplan_check.log || status=1; \
	grep -q '^FLOORPLAN CHECK PASS$$' $(ECO2_CHECKS_DIR)/floorplan_check.log \
	    || { echo "floorplan check: failed"; status=1; }; \
	$(MAKE) --no-print-directory own-checks CHECKS_DIR=$(ECO2_CHECKS_DIR) \
	    CHECKS_DEF=$(ECO2_BUILD)/final.def CHECKS_SPEF=$(ECO2_BUILD)/final.spef \
	    CHECKS_RTL="$(ECO2_CHECKS_RTL)" CHECKS_BENCH=$(ECO2_SRC)/tb/cgeq_tb.sv \
	    CHECKS_CASES=$(ECO2_SRC)/tests/cases CHECKS_SPARE_USED=$(ECO2_BUILD)/spare_used.txt || status=1; \
	$(MAKE) --no-print-directory reset-window RESET_WINDOW_RTL=$(ECO2_SRC)/rtl \
	    RESET_WINDOW_BENCH=$(ECO2_SRC)/tb/cgeq_reset_window_tb.sv RESET_WINDOW_ARGS=+case_dir=$(ECO2_SRC)/tests/cases \
	    RESET_WINDOW_DIR=$(ECO2_CHECKS_DIR)/reset_window || status=1; \
	$(MAKE) --no-print-directory eco2-cone-check CHECKS_DIR=$(ECO2_CHECKS_DIR) || status=1; \
	if [ $$status -ne 0 ]; then echo "own-checks-eco2: failed, logs in $(ECO2_CHECKS_DIR)"; fi; \
	exit $$status

# Run the patched model's tests and check the patched cases against it, in the patched copy
.PHONY: eco2-model-checks
eco2-model-checks: eco2-src
	@echo "verify: patched model tests and vectors"
	cd $(ECO2_SRC) && $(PYTHON) -m pytest -q model
	cd $(ECO2_SRC) && $(PYTHON) model/make_cases.py --check

# Check that the change reaches only the header flops of bits 24 to 31
ECO2_REGISTERS := u_output\.stored_entry\[(2[4-9]|3[01])\]\$$_DFF_P_
ECO2_CONE_LEFS = $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $(PLATFORM)/lef/fakeram_256x128.lef $(PLATFORM)/lef/fakeram7_128x64.lef
.PHONY: eco2-cone-check
eco2-cone-check:
	$(call run_check,cone_check,10m,$(PYTHON) scripts/cone_check.py --before $(BUILD)/final.v \
	    --after $(ECO2_BUILD)/final.v --expect '$(ECO2_REGISTERS)' --lef $(ECO2_CONE_LEFS))
