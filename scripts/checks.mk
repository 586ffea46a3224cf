# Project checks

# Layout to judge, and its extracted parasitics where the flow has written them
CHECKS_DEF ?= $(BUILD)/final.def
CHECKS_SPEF ?= $(wildcard $(BUILD)/final.spef)
CHECKS_DIR ?= build/checks

# Sources that the simulations read
CHECKS_RTL ?= $(RTL)
CHECKS_BENCH ?= tb/cgeq_tb.sv
CHECKS_CASES ?= tests/cases
CHECKS_SRAM_MODELS ?= $(sort $(wildcard rtl/macros/*.sv))
CHECK_SOURCE_ENV = CHECK_BENCH='$(CHECKS_BENCH)' CHECK_CASES='$(CHECKS_CASES)' \
    CHECK_SRAM_MODELS='$(CHECKS_SRAM_MODELS)'

# Spare cells that a metal-only change has used, one a line, none for a release
CHECKS_SPARE_USED ?=

# Chain lengths that the layout must have, chain 0 first, those of the specification unless given
CHECKS_CHAIN_LENGTHS ?= 1857 1857 1855 1855 1855 1855 1855 1855

OWN_CHECKS := check-spare-cells scan-shift reset-xprop reset-netlist xprop-bench vt-mix gated-flops port-skew hold-cells \
    power

.PHONY: own-checks $(OWN_CHECKS)

# Run every check, also after one fails
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks: failed:$$failed"; exit 1; fi; \
	echo "own checks: all passed"

# Run a check under a time limit, and fail it if it stops without a verdict
# Arguments: log name, time limit, command.
define run_check
	@mkdir -p $(CHECKS_DIR)
	@echo "check: $(1)"
	@status=0; timeout $(2) $(3) 2>&1 | tee $(CHECKS_DIR)/$(1).log || status=$$?; \
	if ! grep -Eq '^[A-Z ]+ (PASS|FAIL): ' $(CHECKS_DIR)/$(1).log; then \
	    echo "$(1): FAIL, stopped with status $$status and no verdict"; \
	    status=1; \
	fi; \
	exit $$status
endef

# The layout is not a prerequisite, so that a check never starts the flow; each check fails on a missing input.
scan-shift:
	$(call run_check,scan_shift,30m,env $(CHECK_SOURCE_ENV) CHECK_WORK=$(CHECKS_DIR)/scan_shift \
	    tclsh scripts/scan_shift.tcl $(CHECKS_DEF) \
	    $(if $(strip $(CHECKS_CHAIN_LENGTHS)),'$(strip $(CHECKS_CHAIN_LENGTHS))'))

reset-xprop:
	$(call run_check,reset_xprop,10m,env FOUR_STATE_SIM='$(FOUR_STATE_SIM)' $(CHECK_SOURCE_ENV) \
	    CHECK_WORK=$(CHECKS_DIR)/reset_xprop tclsh scripts/reset_xprop.tcl $(CHECKS_RTL))

reset-netlist:
	$(call run_check,reset_netlist,10m,env FOUR_STATE_NETLIST_SIM='$(FOUR_STATE_NETLIST_SIM)' $(CHECK_SOURCE_ENV) \
	    CHECK_WORK=$(CHECKS_DIR)/reset_netlist tclsh scripts/reset_netlist.tcl $(CHECKS_DEF))

# Run the bench's sigma run on the RTL in four states; it needs no layout
xprop-bench:
	$(call run_check,xprop_bench,10m,env FOUR_STATE_BENCH_SIM='$(FOUR_STATE_BENCH_SIM)' $(CHECK_SOURCE_ENV) \
	    CHECK_WORK=$(CHECKS_DIR)/xprop_bench tclsh scripts/xprop_bench.tcl $(CHECKS_RTL))

# The flow's stage target is spare-cells, so the check takes another name.
check-spare-cells:
	$(call run_check,spare_cells,10m,env CHECK_DEF=$(CHECKS_DEF) SPARE_USED=$(CHECKS_SPARE_USED) \
	    openroad -exit scripts/spare_cells.tcl)

vt-mix:
	$(call run_check,vt_mix,5m,tclsh scripts/vt_mix.tcl $(CHECKS_DEF))

# Hold cells' area, 40% below release 2.0's 873.1 um2
HOLD_CELL_AREA_LIMIT ?= 524
HOLD_CELL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
hold-cells:
	$(call run_check,hold_cells,5m,tclsh scripts/hold_cells.tcl $(CHECKS_DEF) $(HOLD_CELL_AREA_LIMIT) $(HOLD_CELL_LEFS))

gated-flops:
	$(call run_check,gated_flops,10m,env LAYOUT_DEF=$(CHECKS_DEF) openroad -exit scripts/gated_flops.tcl)

port-skew:
	$(call run_check,port_skew,30m,env CHECK_WORK=$(CHECKS_DIR)/port_skew \
	    tclsh scripts/port_skew.tcl $(CHECKS_DEF) $(CHECKS_SPEF))

power:
	$(call run_check,power,80m,env $(CHECK_SOURCE_ENV) CHECK_WORK=$(CHECKS_DIR)/power \
	    tclsh scripts/power.tcl $(CHECKS_DEF) $(CHECKS_SPEF))
