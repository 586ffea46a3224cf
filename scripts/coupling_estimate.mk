# Crosstalk estimate for the hold margin

# Routed layout, sign-off's extracted parasitics at the fast corner, and the hold slack in ps under which a path is
# taken
COUPLING_BUILD ?= build/flow
COUPLING_STAGE ?= 9_eco
COUPLING_SPEF ?= build/signoff/full/parasitics/FF.spef
COUPLING_SLACK ?= 100
COUPLING_DIR ?= build/checks/coupling_estimate

.PHONY: coupling-estimate

# Judge every hold path of the block against the goal after its own estimate
# The check's log goes to its own folder rather than to the project checks' folder.
coupling-estimate: CHECKS_DIR = $(COUPLING_DIR)
coupling-estimate:
	$(if $(value run_check),,$(error coupling-estimate takes run_check from scripts/checks.mk))
	$(call run_check,coupling_estimate,30m,env FLOW_BUILD=$(COUPLING_BUILD) COUPLING_STAGE=$(COUPLING_STAGE) \
	    COUPLING_THREADS=4 $(PYTHON) scripts/coupling_estimate.py --spef $(COUPLING_SPEF) --work $(COUPLING_DIR) \
	    --slack $(COUPLING_SLACK) --goals signoff/cgeq.toml --tool '$(LAYOUT)' --judge)
