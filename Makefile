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
-include scripts/checks.mk
include scripts/flat_timing.mk
include scripts/cone_check.mk
include scripts/coupling_estimate.mk
include verify.mk

.PHONY: views ci ci-flow synth floorplan place spare-cells clock-tree global-route detailed-route eco final handoff signoff \
    check-floorplan early equiv picture clean-flow FORCE

ci: model-tests cases-check function-checks scan-gap lanes-check ci-flow early equiv

synth: $(BUILD)/synth/cgeq.v
floorplan: $(BUILD)/1_floorplan.odb
place: $(BUILD)/5_place.odb
spare-cells: $(BUILD)/5_1_spare_cells.odb
clock-tree: $(BUILD)/6_clock_tree.odb
global-route: $(BUILD)/7_global_route.odb
detailed-route: $(BUILD)/8_detailed_route.odb
eco: $(BUILD)/9_eco.odb
final: $(BUILD)/final.def $(BUILD)/final.gds $(BUILD)/final.v $(BUILD)/final.spef

# Inputs of each stage
SYNTH_INPUTS := $(RTL) tools/synth.tcl tools/unit_borders.txt constraints/func.sdc
FLOORPLAN_INPUTS := $(BUILD)/synth/cgeq.v flow/floorplan.tcl $(FLOW_SETUP) constraints/func.sdc flow/pin_places.txt
SCAN_SWAP_INPUTS := $(BUILD)/1_floorplan.odb flow/scan_swap.tcl $(FLOW_SETUP)
GLOBAL_PLACE_INPUTS := $(BUILD)/2_scan_swap.odb flow/global_place.tcl $(FLOW_SETUP) constraints/func.sdc
SCAN_STITCH_INPUTS := $(BUILD)/3_global_place.odb flow/scan_stitch.tcl $(FLOW_SETUP)
PLACE_INPUTS := $(BUILD)/4_scan_stitch.odb flow/place.tcl $(FLOW_SETUP) constraints/func.sdc
SPARE_CELLS_INPUTS := $(BUILD)/5_place.odb flow/spare_cells.tcl $(FLOW_SETUP) constraints/func.sdc
CLOCK_TREE_INPUTS := $(BUILD)/5_1_spare_cells.odb flow/clock_tree.tcl $(FLOW_SETUP) constraints/func.sdc
GLOBAL_ROUTE_INPUTS := $(BUILD)/6_clock_tree.odb flow/global_route.tcl $(FLOW_SETUP) constraints/func.sdc
DETAILED_ROUTE_INPUTS := $(BUILD)/7_global_route.odb flow/detailed_route.tcl $(FLOW_SETUP) constraints/func.sdc
ECO_INPUTS := $(BUILD)/8_detailed_route.odb flow/eco.tcl flow/extract.tcl $(FLOW_SETUP) constraints/func.sdc \
    scripts/coupling_estimate.py scripts/coupling_estimate.tcl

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

$(STAMPS)/spare_cells.sum: $(BUILD)/5_place.odb FORCE
	$(call stamp,$(SPARE_CELLS_INPUTS))

$(STAMPS)/clock_tree.sum: $(BUILD)/5_1_spare_cells.odb FORCE
	$(call stamp,$(CLOCK_TREE_INPUTS))

$(STAMPS)/global_route.sum: $(BUILD)/6_clock_tree.odb FORCE
	$(call stamp,$(GLOBAL_ROUTE_INPUTS))

$(STAMPS)/detailed_route.sum: $(BUILD)/7_global_route.odb FORCE
	$(call stamp,$(DETAILED_ROUTE_INPUTS))

$(STAMPS)/eco.sum: $(BUILD)/8_detailed_route.odb FORCE
	$(call stamp,$(ECO_INPUTS))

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

$(BUILD)/5_1_spare_cells.odb: $(STAMPS)/spare_cells.sum
	@echo "flow: spare cells"
	$(LAYOUT) flow/spare_cells.tcl 2>&1 | tee $(LOGS)/5_1_spare_cells.log

$(BUILD)/6_clock_tree.odb: $(STAMPS)/clock_tree.sum
	@echo "flow: clock tree and repair"
	$(LAYOUT) flow/clock_tree.tcl 2>&1 | tee $(LOGS)/6_clock_tree.log

$(BUILD)/7_global_route.odb: $(STAMPS)/global_route.sum
	@echo "flow: global route and repair"
	$(LAYOUT) flow/global_route.tcl 2>&1 | tee $(LOGS)/7_global_route.log

$(BUILD)/8_detailed_route.odb: $(STAMPS)/detailed_route.sum
	@echo "flow: detailed route"
	$(LAYOUT) flow/detailed_route.tcl 2>&1 | tee $(LOGS)/8_detailed_route.log

$(BUILD)/9_eco.odb: $(STAMPS)/eco.sum
	@echo "flow: extraction of the routed layout as sign-off extracts it"
	EXTRACT_STAGE=8_detailed_route openroad -exit flow/extract.tcl 2>&1 | grep -v '^\[INFO' \
	    | tee $(LOGS)/8_detailed_route.extract.log
	@echo "flow: crosstalk estimate of the routed layout"
	FLOW_BUILD=$(BUILD) COUPLING_STAGE=8_detailed_route COUPLING_THREADS=4 $(PYTHON) scripts/coupling_estimate.py \
	    --spef $(BUILD)/8_detailed_route.signoff.spef --work $(BUILD)/crosstalk --slack 100 --goals signoff/cgeq.toml \
	    --tool '$(LAYOUT)' 2>&1 | tee $(LOGS)/9_eco.crosstalk.log
	@echo "flow: ECO on the routed layout"
	$(LAYOUT) flow/eco.tcl 2>&1 | tee $(LOGS)/9_eco.log
	CHECK_STAGE=9_eco CHECK_MODE=func CHECK_CELLS=1 $(LAYOUT) flow/checks.tcl 2>&1 | tee $(LOGS)/9_eco.checks.func.log
	CHECK_STAGE=9_eco CHECK_MODE=shift CHECK_CELLS=1 $(LAYOUT) flow/checks.tcl 2>&1 | tee $(LOGS)/9_eco.checks.shift.log

# Hand-off layout, netlist and GDS
# The hand-off SPEF is the extraction that sign-off times, not the one that the ECO stage reads back.
$(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.spef &: $(BUILD)/9_eco.odb flow/extract.tcl
	@echo "flow: final views"
	cp $(BUILD)/9_eco.def $(BUILD)/final.def
	EXTRACT_STAGE=9_eco openroad -exit flow/extract.tcl 2>&1 | grep -v '^\[INFO' | tee $(LOGS)/9_eco.extract.log
	cp $(BUILD)/9_eco.signoff.spef $(BUILD)/final.spef
	NETLIST_STAGE=9_eco NETLIST_DIR=$(BUILD)/final $(LAYOUT) flow/netlist.tcl 2>&1 | tee $(LOGS)/final.netlist.log
	cp $(BUILD)/final/9_eco.v $(BUILD)/final.v

PLATFORM := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM)/lef/fakeram_256x128.lef $(PLATFORM)/lef/fakeram7_128x64.lef
GDS_CELLS := $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds
$(BUILD)/final.gds: $(BUILD)/final.def flow/gds.py
	@echo "flow: GDS"
	klayout -zz -r flow/gds.py -rd layout_tech=$(PLATFORM)/KLayout/asap7.lyt -rd "lef_files=$(GDS_LEFS)" \
	    -rd def_file=$(BUILD)/final.def -rd "cell_gds=$(GDS_CELLS)" -rd gds_file_out=$@ 2>&1 \
	    | grep -v "purpose 'BLK'" | tee $(LOGS)/final.gds.log

# Timing models and abstract for integration, one corner a session
VIEW_BUILD := $(BUILD)
VIEW_STAGE := 9_eco
VIEWS := $(VIEW_BUILD)/views
VIEW_LOGS := $(VIEW_BUILD)/logs
VIEW_ENV := FLOW_BUILD=$(VIEW_BUILD) VIEW_STAGE=$(VIEW_STAGE) VIEW_SPEF=$(VIEW_BUILD)/final.spef
VIEW_INPUTS := $(VIEW_BUILD)/$(VIEW_STAGE).odb $(VIEW_BUILD)/final.spef flow/views.tcl $(FLOW_SETUP) \
    constraints/func.sdc
VIEW_CHECK := $(VIEWS)/check

$(VIEWS)/cgeq_slow.lib $(VIEWS)/cgeq.lef &: $(VIEW_INPUTS)
	@mkdir -p $(VIEW_LOGS)
	@echo "flow: slow view and abstract"
	$(VIEW_ENV) VIEW_CORNER=slow $(LAYOUT) flow/views.tcl 2>&1 | tee $(VIEW_LOGS)/views.slow.log

$(VIEWS)/cgeq_typical.lib $(VIEWS)/cgeq_fast.lib: $(VIEWS)/cgeq_%.lib: $(VIEW_INPUTS)
	@mkdir -p $(VIEW_LOGS)
	@echo "flow: $* view"
	$(VIEW_ENV) VIEW_CORNER=$* $(LAYOUT) flow/views.tcl 2>&1 | tee $(VIEW_LOGS)/views.$*.log

# Constraints of each mode as the timer holds them on the final layout
$(VIEWS)/cgeq_func.sdc $(VIEWS)/cgeq_shift.sdc: $(VIEWS)/cgeq_%.sdc: $(VIEW_BUILD)/$(VIEW_STAGE).odb \
    $(VIEW_BUILD)/final.spef flow/views_sdc.tcl $(FLOW_SETUP) constraints/%.sdc
	@mkdir -p $(VIEW_LOGS)
	@echo "flow: $* constraints"
	$(VIEW_ENV) VIEW_MODE=$* $(LAYOUT) flow/views_sdc.tcl 2>&1 | tee $(VIEW_LOGS)/views.$*.sdc.log

# Read the abstract back, with the kit's technology and with a run-time copy that defines the overlap layer
# The kit's technology file has its overlap layer commented out, so only the copy shows the footprint.
$(VIEW_CHECK)/tech_overlap.lef: $(PLATFORM)/lef/asap7_tech_1x_201209.lef
	@mkdir -p $(@D)
	sed -e 's/^#LAYER OVERLAP/LAYER OVERLAP/' -e 's/^#  TYPE OVERLAP ;/  TYPE OVERLAP ;/' -e 's/^#END OVERLAP/END OVERLAP/' \
	    $< > $@
	grep -q '^LAYER OVERLAP' $@

$(VIEWS)/cgeq.lef.pass: $(VIEWS)/cgeq.lef $(VIEW_CHECK)/tech_overlap.lef flow/views_check.tcl flow/settings.tcl
	@echo "flow: abstract check with the kit's technology"
	CHECK_LEF=$< openroad -threads 1 -exit flow/views_check.tcl 2>&1 | grep -v '^\[INFO' | tee $(VIEW_LOGS)/views.check.log
	@echo "flow: abstract check with an overlap layer"
	CHECK_LEF=$< CHECK_TECH_LEF=$(VIEW_CHECK)/tech_overlap.lef openroad -threads 1 -exit flow/views_check.tcl 2>&1 \
	    | grep -v '^\[INFO' | tee $(VIEW_LOGS)/views.check.overlap.log
	@touch $@

# Extract the delivered layout again as sign-off does, and compare the delivered SPEF with it net by net
$(VIEWS)/final.spef.pass: $(VIEW_BUILD)/final.spef $(VIEW_BUILD)/final.def flow/extract.tcl flow/views_spef_check.py
	@echo "flow: parasitics check"
	@rm -rf $(VIEW_CHECK)/spef && mkdir -p $(VIEW_CHECK)/spef
	cp $(VIEW_BUILD)/final.def $(VIEW_CHECK)/spef/final.def
	FLOW_BUILD=$(VIEW_CHECK)/spef EXTRACT_STAGE=final openroad -exit flow/extract.tcl 2>&1 | grep -v '^\[INFO' \
	    | tee $(VIEW_LOGS)/views.spef.extract.log
	$(PYTHON) flow/views_spef_check.py --delivered $(VIEW_BUILD)/final.spef \
	    --reference $(VIEW_CHECK)/spef/final.signoff.spef 2>&1 | tee $(VIEW_LOGS)/views.spef.check.log
	@touch $@

# Hand-off set: GDS, LEF, Liberty, netlist, SPEF and SDC
HANDOFF_FILES := $(VIEW_BUILD)/final.gds $(VIEWS)/cgeq.lef $(VIEWS)/cgeq_slow.lib $(VIEWS)/cgeq_typical.lib \
    $(VIEWS)/cgeq_fast.lib $(VIEW_BUILD)/final.v $(VIEW_BUILD)/final.spef $(VIEWS)/cgeq_func.sdc \
    $(VIEWS)/cgeq_shift.sdc
handoff: $(HANDOFF_FILES) $(VIEWS)/cgeq.lef.pass $(VIEWS)/final.spef.pass

# Hand-off views under their customary name
views: handoff
	@mkdir -p $(VIEW_BUILD)/handoff
	cp $(HANDOFF_FILES) $(VIEW_BUILD)/handoff/
	cmp $(VIEW_BUILD)/final.gds $(VIEW_BUILD)/handoff/final.gds
	@echo "flow: hand-off views in $(VIEW_BUILD)/handoff"

# Trial of the hand-off set as an integrator takes it, one corner a session
# The fast corner compares its clock-to-output with the slow one's, so the slow corner runs first.
.PHONY: views-trial
views-trial: views
	@mkdir -p $(VIEWS)/trial
	rm -f $(VIEWS)/trial/*.dmap
	for corner in slow typical fast; do \
	    echo "flow: integration trial at the $$corner corner"; \
	    VIEW_CORNER=$$corner HANDOFF_DIR=$(VIEW_BUILD)/handoff TRIAL_DIR=$(VIEWS)/trial openroad -threads 1 -exit \
	        flow/views_trial.tcl 2>&1 | grep -v '^\[INFO' | tee $(VIEW_LOGS)/views.trial.$$corner.log || exit 1; \
	done

# Whole sign-off from a clean build
# The project's checks run in the background while sign-off judges the layout, and run also when sign-off fails.
# Flat timing and the crosstalk estimate read sign-off's parasitics, so they run after sign-off.
# Any failure fails the target. SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures.
SIGNOFF_FLAGS ?=
signoff:
	rm -rf $(BUILD) build/checks
	$(MAKE) final
	@mkdir -p build/checks
	{ status=0; \
	  $(MAKE) check-floorplan CHECK_DEF=$(BUILD)/final.def || status=1; \
	  $(MAKE) own-checks || status=1; \
	  $(MAKE) reset-window || status=1; \
	  $(MAKE) scan-gap || status=1; \
	  $(MAKE) lanes-check || status=1; \
	  echo $$status > build/checks/all.status; } > build/checks/all.log 2>&1 & \
	checks=$$!; status=0; \
	signoff run signoff/cgeq.toml $(SIGNOFF_FLAGS) --out build/signoff/full || status=1; \
	$(MAKE) flat-timing || status=1; \
	$(MAKE) coupling-estimate || status=1; \
	echo "signoff: waiting for the project's checks (build/checks/all.log)"; \
	wait $$checks; cat build/checks/all.log; \
	[ "$$(cat build/checks/all.status 2>/dev/null)" = 0 ] || { echo "signoff: a project check failed"; status=1; }; \
	exit $$status

# Flow through placement, with its checks
# The keep-out and the pins are judged on the legalized placement, since global placement lets cells overlap the
# keep-out's edge.
ci-flow: $(BUILD)/5_place.odb $(BUILD)/5_1_spare_cells.odb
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

# Equivalence of the scan-stitched, placed netlist with the RTL
equiv: $(EQUIV_DIR)/$(EQUIV_STAGE).pass

# Layout picture
PICTURE_DEF ?= $(BUILD)/final.def
picture: $(PICTURE_DEF)
	@mkdir -p runs
	PICTURE_DEF=$(PICTURE_DEF) PICTURE_FILE=runs/cgeq_layout.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit flow/picture.tcl 2>&1 | tail -3

# Picture of the cells whose names match CELLS_PATTERN, drawn from a DEF
CELLS_DEF ?= $(BUILD)/final.def
CELLS_PATTERN ?= ^spare_
CELLS_PICTURE ?= runs/spare_cells.png
.PHONY: cells-picture
cells-picture:
	$(PYTHON) flow/cells_picture.py $(CELLS_DEF) $(CELLS_PICTURE) '$(CELLS_PATTERN)' \
	    $(PLATFORM)/lef/fakeram_256x128.lef $(PLATFORM)/lef/fakeram7_128x64.lef

# Mapping of ECO eco1's cells onto the spare cells of the layout
# ECO1_DEF is release 1.2's ECO layout, built at its commit by 'make eco1' into build/eco1/final.def.
ECO1_DEF ?= build/eco1/final.def
.PHONY: spare-mapping
spare-mapping:
	$(PYTHON) scripts/spare_mapping.py $(ECO1_DEF) $(BUILD)/final.def '^eco1_|^u_sequencer[.]g_slot.*[.]cause' \
	    $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	    $(PLATFORM)/lef/fakeram_256x128.lef $(PLATFORM)/lef/fakeram7_128x64.lef

# Hold at FF against the load on the clock pin, and the port paths' hold, one mode a session
.PHONY: clock-pin-hold
clock-pin-hold:
	for mode in func shift; do \
	    HOLD_MODE=$$mode $(LAYOUT) scripts/clock_pin_hold.tcl 2>&1 | grep -v '^\[INFO' \
	        | tee $(LOGS)/clock_pin_hold.$$mode.log || exit 1; \
	done

clean-flow:
	rm -rf $(BUILD)

FORCE:

