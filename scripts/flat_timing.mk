# Flat timing of several instances of the block

# Routed netlist and the folder of sign-off's parasitics of each corner
FLAT_NETLIST ?= build/flow/final.v
FLAT_PARASITICS ?= build/signoff/full/parasitics
FLAT_INSTANCES ?= 4
FLAT_DIR ?= build/checks/flat_timing

# Bounds on how much worse an internal endpoint may get in the cluster than alone, in ps
# The hold bound is the flat-timing term of the hold margin (specification, section Hold margin). The setup bound
# keeps sign-off's setup at SS above the margin that routed setup repair aims at (routed_setup_margin in the flow's
# settings).
FLAT_HOLD_MOVE_PS ?= 1
FLAT_SETUP_MOVE_PS ?= 5

# Tcl run after the top's constraints, for the top's own timer settings
FLAT_TOP_SETTINGS ?=

FLAT_RUNS := FF_func FF_shift SS_func
export FLAT_NETLIST FLAT_PARASITICS FLAT_INSTANCES FLAT_DIR FLAT_HOLD_MOVE_PS FLAT_SETUP_MOVE_PS FLAT_TOP_SETTINGS \
    FLAT_RUNS

# Time the block alone in each run, build the cluster, time it flat in each run, then judge
FLAT_STEPS = set -o pipefail; \
    for run in $(FLAT_RUNS); do \
        FLAT_STEP=block FLAT_RUN=$$run $(LAYOUT) scripts/flat_timing.tcl | grep -v "^\[INFO" || exit 1; \
    done; \
    tclsh scripts/flat_top.tcl $(FLAT_NETLIST) $(FLAT_DIR) $(FLAT_INSTANCES) $(FLAT_RUNS) || exit 1; \
    for run in $(FLAT_RUNS); do \
        FLAT_STEP=cluster FLAT_RUN=$$run $(LAYOUT) scripts/flat_timing.tcl | grep -v "^\[INFO" || exit 1; \
    done; \
    FLAT_STEP=verdict $(LAYOUT) scripts/flat_timing.tcl | grep -v "^\[INFO"

.PHONY: flat-timing
flat-timing: CHECKS_DIR = $(FLAT_DIR)
flat-timing:
	@$(if $(FLAT_DIR),rm -rf $(addprefix $(FLAT_DIR)/,cluster $(FLAT_RUNS)))
	$(call run_check,flat_timing,30m,bash -c '$(FLAT_STEPS)')
