# Header mask ECO on release 2.0

ECO2_BUILD := build/eco2
ECO2_STAMPS := $(ECO2_BUILD)/stamps
ECO2_LOGS := $(ECO2_BUILD)/logs
ECO2_STAGE := 3_metal_eco

.PHONY: eco2 eco2-synth eco2-layout eco2-final

eco2: eco2-synth eco2-final $(ECO2_BUILD)/final.gds
eco2-synth: $(ECO2_BUILD)/synth/cgeq.v
eco2-layout: $(ECO2_BUILD)/$(ECO2_STAGE).odb
eco2-final: $(ECO2_BUILD)/final.def $(ECO2_BUILD)/final.v $(ECO2_BUILD)/final.spef

# Synthesis of the patched RTL, which equivalence compares with the layout
# It builds the operators as release 2.0's synthesis did where they still fit, so that the proof against release
# 2.0's layout finds the same arithmetic. The patched copy of the sources is made by a rule of its own, so its
# files are listed when the recipe runs.
ECO2_RTL_FILES = $$(ls $(ECO2_SRC)/rtl/*_pkg.sv) $$(ls $(ECO2_SRC)/rtl/*.sv | grep -v '_pkg\.sv$$')

$(ECO2_STAMPS)/synth.sum: $(ECO2_SRC)/applied $(BUILD)/synth/cgeq.v FORCE
	$(call stamp,$(ECO2_RTL_FILES) tools/synth.tcl constraints/func.sdc $(BUILD)/synth/cgeq.v)

$(ECO2_BUILD)/synth/cgeq.v: $(ECO2_STAMPS)/synth.sum
	@mkdir -p $(ECO2_LOGS) $(@D)
	@echo "eco2: synthesis of the patched RTL"
	SYNTH_EARLIER=$(BUILD)/synth $(SYNTHESIZE) $(@D) constraints/func.sdc $(ECO2_RTL_FILES) 2>&1 \
	    | tee $(ECO2_LOGS)/synth.log

# Edit the netlist of release 2.0's routed layout onto spare cells
ECO2_EDIT_INPUTS := $(BUILD)/final.def eco/eco2/edit.tcl $(FLOW_SETUP) constraints/func.sdc constraints/shift.sdc

$(ECO2_STAMPS)/edit.sum: $(BUILD)/final.def FORCE
	$(call stamp,$(ECO2_EDIT_INPUTS))

$(ECO2_BUILD)/1_edit.def $(ECO2_BUILD)/nets_changed.txt $(ECO2_BUILD)/spare_used.txt &: $(ECO2_STAMPS)/edit.sum
	@mkdir -p $(ECO2_LOGS)
	@echo "eco2: netlist edit on spare cells"
	FLOW_BUILD=$(ECO2_BUILD) ECO_START=$(BUILD)/final.def $(LAYOUT) eco/eco2/edit.tcl 2>&1 | tee $(ECO2_LOGS)/1_edit.log

# Route the changed nets with every other wire held
$(ECO2_BUILD)/2_route.def: $(ECO2_BUILD)/1_edit.def eco/eco2/route.tcl $(FLOW_SETUP)
	@echo "eco2: routing of the changed nets"
	FLOW_BUILD=$(ECO2_BUILD) $(LAYOUT) eco/eco2/route.tcl 2>&1 | tee $(ECO2_LOGS)/2_route.log

$(ECO2_BUILD)/3_splice.def: $(ECO2_BUILD)/2_route.def eco/eco2/splice.py
	@echo "eco2: splice of the new wires into the edited layout"
	python3 eco/eco2/splice.py --start $(BUILD)/final.def --edited $(ECO2_BUILD)/1_edit.def \
	    --routed $(ECO2_BUILD)/2_route.def --changed $(ECO2_BUILD)/nets_changed.txt --out $@ \
	    2>&1 | tee $(ECO2_LOGS)/3_splice.log

# Database, parasitics and timing of the ECO layout
$(ECO2_BUILD)/$(ECO2_STAGE).odb $(ECO2_BUILD)/$(ECO2_STAGE).spef &: $(ECO2_BUILD)/3_splice.def eco/eco2/finish.tcl \
    $(FLOW_SETUP) constraints/func.sdc constraints/shift.sdc
	@echo "eco2: database and timing"
	FLOW_BUILD=$(ECO2_BUILD) $(LAYOUT) eco/eco2/finish.tcl 2>&1 | tee $(ECO2_LOGS)/$(ECO2_STAGE).log

# Hand-off layout, netlist and parasitics
$(ECO2_BUILD)/final.def $(ECO2_BUILD)/final.v $(ECO2_BUILD)/final.spef &: $(ECO2_BUILD)/$(ECO2_STAGE).odb
	@echo "eco2: final views"
	cp $(ECO2_BUILD)/3_splice.def $(ECO2_BUILD)/final.def
	cp $(ECO2_BUILD)/$(ECO2_STAGE).spef $(ECO2_BUILD)/final.spef
	FLOW_BUILD=$(ECO2_BUILD) NETLIST_STAGE=$(ECO2_STAGE) NETLIST_DIR=$(ECO2_BUILD)/final $(LAYOUT) flow/netlist.tcl 2>&1 \
	    | tee $(ECO2_LOGS)/final.netlist.log
	cp $(ECO2_BUILD)/final/$(ECO2_STAGE).v $(ECO2_BUILD)/final.v

$(ECO2_BUILD)/final.gds: $(ECO2_BUILD)/final.def flow/gds.py
	@echo "eco2: GDS"
	klayout -zz -r flow/gds.py -rd layout_tech=$(PLATFORM)/KLayout/asap7.lyt -rd "lef_files=$(GDS_LEFS)" \
	    -rd def_file=$(ECO2_BUILD)/final.def -rd "cell_gds=$(GDS_CELLS)" -rd gds_file_out=$@ 2>&1 \
	    | grep -v "purpose 'BLK'" | tee $(ECO2_LOGS)/final.gds.log

# Picture of the spare cells that the ECO used
.PHONY: eco2-picture
eco2-picture: $(ECO2_BUILD)/final.def
	$(PYTHON) flow/cells_picture.py $(ECO2_BUILD)/final.def runs/eco2_cells.png \
	    "^($$(grep -v '^#' $(ECO2_BUILD)/spare_used.txt | awk '{print $$1}' | paste -sd '|'))$$" \
	    $(PLATFORM)/lef/fakeram_256x128.lef $(PLATFORM)/lef/fakeram7_128x64.lef
