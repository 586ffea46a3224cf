# Locality of synthesis

# Release to synthesize anew, and the units whose text changed since
LOCALITY_RELEASE ?= 06474f5
LOCALITY_CHANGED ?= u_output top
LOCALITY_DIR ?= build/locality
LOCALITY_UNITS := u_ingress u_sequencer u_prior u_matvec u_scalar u_output
LOCALITY_LEFS = $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $(PLATFORM)/lef/fakeram_256x128.lef $(PLATFORM)/lef/fakeram7_128x64.lef

.PHONY: synth-locality

# Synthesize the release's RTL, then compare its cones with the build's netlist of the current RTL
# The build's synthesis is not a prerequisite, so that the check never starts the flow and fails on a missing netlist.
synth-locality:
	@echo "check: synthesis of the RTL of $(LOCALITY_RELEASE) into $(LOCALITY_DIR)"
	rm -rf $(LOCALITY_DIR) && mkdir -p $(LOCALITY_DIR)
	git archive $(LOCALITY_RELEASE) rtl | tar -x -C $(LOCALITY_DIR)
	sources="$$(LC_ALL=C ls $(LOCALITY_DIR)/rtl/*_pkg.sv) \
	    $$(LC_ALL=C ls $(LOCALITY_DIR)/rtl/*.sv | grep -v '_pkg\.sv$$')"; \
	$(SYNTHESIZE) $(LOCALITY_DIR)/synth constraints/func.sdc $$sources 2>&1 | tee $(LOCALITY_DIR)/synth.log
	$(call run_check,cone_check,10m,$(PYTHON) scripts/cone_check.py --before $(LOCALITY_DIR)/synth/cgeq.v \
	    --after $(BUILD)/synth/cgeq.v --units $(LOCALITY_UNITS) --changed $(LOCALITY_CHANGED) \
	    --lef $(LOCALITY_LEFS) --list $(LOCALITY_DIR)/differ.txt)
