# Damavand-CGEQ build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD := build/flow
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
RTL := $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_SETUP := flow/settings.tcl flow/load.tcl
export FLOW_BUILD := $(BUILD)

include tools/tools.mk

.PHONY: ci ci-flow synth floorplan place check-floorplan early picture clean-flow FORCE

ci: ci-flow early

synth: $(BUILD)/synth/cgeq.v
floorplan: $(BUILD)/1_floorplan.odb
place: $(BUILD)/5_place.odb

# Inputs of each stage
SYNTH_INPUTS := $(RTL) tools/synth.tcl constraints/func.sdc
FLOORPLAN_INPUTS := $(BUILD)/synth/cgeq.v flow/floorplan.tcl $(FLOW_SETUP) constraints/func.sdc
SCAN_SWAP_INPUTS := $(BUILD)/1_floorplan.odb flow/scan_swap.tcl $(FLOW_SETUP)
GLOBAL_PLACE_INPUTS := $(BUILD)/2_scan_swap.odb flow/global_place.tcl $(FLOW_SETUP) constraints/func.sdc
SCAN_STITCH_INPUTS := $(BUILD)/3_global_place.odb flow/scan_stitch.tcl $(FLOW_SETUP)
PLACE_INPUTS := $(BUILD)/4_scan_stitch.odb flow/place.tcl $(FLOW_SETUP) constraints/func.sdc

# Renew a stamp only when the checksums of its inputs change
# File dates can't be trusted, because the checkout is laid anew for each session.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(@F) changed"; fi
endef

$(STAMPS)/synth.sum: FORCE
	$(call stamp,$(SYNTH_INPUTS))

$(STAMPS)/floorplan.sum: $(BUILD)/synth/cgeq.v FORCE
	$(call stamp,$(FLOORPLAN_INPUTS))

$(STAMPS)/scan_swap.sum: $(BUILD)/1_floorplan.odb FORCE
	$(call stamp,$(SCAN_SWAP_INPUTS))

$(STAMPS)/global_place.sum: $(BUILD)/2_scan_swap.odb FORCE
	$(call stamp,$(GLOBAL_PLACE_INPUTS))

$(STAMPS)/scan_stitch.sum: $(BUILD)/3_global_place.odb FORCE
	$(call stamp,$(SCAN_STITCH_INPUTS))

$(STAMPS)/place.sum: $(BUILD)/4_scan_stitch.odb FORCE
	$(call stamp,$(PLACE_INPUTS))

# Synthesis
$(BUILD)/synth/cgeq.v: $(STAMPS)/synth.sum
	@mkdir -p $(LOGS) $(@D)
	@echo "flow: synthesis"
	$(SYNTHESIZE) $(@D) constraints/func.sdc $(RTL) 2>&1 | tee $(LOGS)/synth.log

# Layout stages
$(BUILD)/1_floorplan.odb: $(STAMPS)/floorplan.sum
	@echo "flow: floorplan"
	$(LAYOUT) flow/floorplan.tcl 2>&1 | tee $(LOGS)/1_floorplan.log

$(BUILD)/2_scan_swap.odb: $(STAMPS)/scan_swap.sum
	@echo "flow: scan swap"
	$(LAYOUT) flow/scan_swap.tcl 2>&1 | tee $(LOGS)/2_scan_swap.log

$(BUILD)/3_global_place.odb: $(STAMPS)/global_place.sum
	@echo "flow: global placement"
	$(LAYOUT) flow/global_place.tcl 2>&1 | tee $(LOGS)/3_global_place.log

$(BUILD)/4_scan_stitch.odb: $(STAMPS)/scan_stitch.sum
	@echo "flow: scan stitch"
	$(LAYOUT) flow/scan_stitch.tcl 2>&1 | tee $(LOGS)/4_scan_stitch.log

$(BUILD)/5_place.odb: $(STAMPS)/place.sum
	@echo "flow: placement and repair"
	$(LAYOUT) flow/place.tcl 2>&1 | tee $(LOGS)/5_place.log
	CHECK_STAGE=5_place CHECK_MODE=func CHECK_CELLS=1 $(LAYOUT) flow/checks.tcl 2>&1 | tee $(LOGS)/5_place.checks.func.log

# Flow through placement, with its checks
# The keep-out and the pins are judged on the legalized placement, since global placement lets cells overlap the
# keep-out's edge.
ci-flow: $(BUILD)/5_place.odb
	@echo "flow: constraint checks of 5_place"
	CHECK_STAGE=5_place CHECK_MODE=shift CHECK_CELLS=1 $(LAYOUT) flow/checks.tcl 2>&1 | tee $(LOGS)/5_place.checks.shift.log
	$(MAKE) check-floorplan CHECK_DEF=$(BUILD)/5_place.def

# Floorplan and scan targets on a placed layout
CHECK_DEF ?= $(BUILD)/5_place.def
check-floorplan:
	@echo "flow: floorplan check of $(CHECK_DEF)"
	CHECK_DEF=$(CHECK_DEF) CHECK_NETLIST=$(BUILD)/synth/cgeq.v openroad -exit scripts/floorplan_check.tcl 2>&1 \
	    | grep -v '^\[INFO' | tee $(LOGS)/floorplan_check.log

# Sign-off's early checks of constraints and taps
EARLY_DEF ?= $(BUILD)/5_place.def
early: $(EARLY_DEF)
	signoff run signoff/cgeq.toml --early $(EARLY_DEF) --out $(BUILD)/early

$(BUILD)/5_place.def: $(BUILD)/5_place.odb

# Layout picture
PICTURE_DEF ?= $(BUILD)/5_place.def
picture: $(PICTURE_DEF)
	@mkdir -p runs
	PICTURE_DEF=$(PICTURE_DEF) PICTURE_FILE=runs/cgeq_place.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit flow/picture.tcl 2>&1 | tail -3

clean-flow:
	rm -rf $(BUILD)

FORCE:
