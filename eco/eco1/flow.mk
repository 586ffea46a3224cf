# Abort cause ECO on release 1.1

ECO1_BUILD := build/eco1
ECO1_SRC := $(ECO1_BUILD)/src
ECO1_STAMPS := $(ECO1_BUILD)/stamps
ECO1_LOGS := $(ECO1_BUILD)/logs
ECO1_STAGE := 1_functional_eco

.PHONY: eco1 eco1-synth eco1-layout eco1-final eco1-signoff

eco1: eco1-synth eco1-final $(ECO1_BUILD)/final.gds
eco1-synth: $(ECO1_BUILD)/synth/cgeq.v
eco1-layout: $(ECO1_BUILD)/$(ECO1_STAGE).odb
eco1-final: $(ECO1_BUILD)/final.def $(ECO1_BUILD)/final.v $(ECO1_BUILD)/final.spef

# Synthesis of the patched RTL, which names the new registers
# The patched copy of the sources is made by a rule of its own, so its files are listed when the recipe runs.
ECO1_RTL_FILES = $$(ls $(ECO1_SRC)/rtl/*_pkg.sv) $$(ls $(ECO1_SRC)/rtl/*.sv | grep -v '_pkg\.sv$$')

$(ECO1_STAMPS)/synth.sum: $(ECO1_SRC)/applied FORCE
	$(call stamp,$(ECO1_RTL_FILES) tools/synth.tcl constraints/func.sdc)

$(ECO1_BUILD)/synth/cgeq.v: $(ECO1_STAMPS)/synth.sum
	@mkdir -p $(ECO1_LOGS) $(@D)
	@echo "eco1: synthesis of the patched RTL"
	$(SYNTHESIZE) $(@D) constraints/func.sdc $(ECO1_RTL_FILES) 2>&1 | tee $(ECO1_LOGS)/synth.log

# Edit, place and route on release 1.1's routed database
ECO1_INPUTS := $(BUILD)/9_eco.odb $(BUILD)/9_eco.spef eco/eco1/functional_eco.tcl $(FLOW_SETUP) \
    constraints/func.sdc constraints/shift.sdc

$(ECO1_STAMPS)/functional_eco.sum: $(BUILD)/9_eco.odb FORCE
	$(call stamp,$(ECO1_INPUTS))

$(ECO1_BUILD)/$(ECO1_STAGE).odb: $(ECO1_STAMPS)/functional_eco.sum
	@mkdir -p $(ECO1_LOGS)
	@echo "eco1: functional ECO on the routed layout"
	FLOW_BUILD=$(ECO1_BUILD) ECO_START=$(BUILD) $(LAYOUT) eco/eco1/functional_eco.tcl 2>&1 \
	    | tee $(ECO1_LOGS)/$(ECO1_STAGE).log

# Hand-off layout, netlist and parasitics
$(ECO1_BUILD)/final.def $(ECO1_BUILD)/final.v $(ECO1_BUILD)/final.spef &: $(ECO1_BUILD)/$(ECO1_STAGE).odb
	@echo "eco1: final views"
	cp $(ECO1_BUILD)/$(ECO1_STAGE).def $(ECO1_BUILD)/final.def
	cp $(ECO1_BUILD)/$(ECO1_STAGE).spef $(ECO1_BUILD)/final.spef
	FLOW_BUILD=$(ECO1_BUILD) NETLIST_STAGE=$(ECO1_STAGE) NETLIST_DIR=$(ECO1_BUILD)/final $(LAYOUT) flow/netlist.tcl 2>&1 \
	    | tee $(ECO1_LOGS)/final.netlist.log
	cp $(ECO1_BUILD)/final/$(ECO1_STAGE).v $(ECO1_BUILD)/final.v

$(ECO1_BUILD)/final.gds: $(ECO1_BUILD)/final.def flow/gds.py
	@echo "eco1: GDS"
	klayout -zz -r flow/gds.py -rd layout_tech=$(PLATFORM)/KLayout/asap7.lyt -rd "lef_files=$(GDS_LEFS)" \
	    -rd def_file=$(ECO1_BUILD)/final.def -rd "cell_gds=$(GDS_CELLS)" -rd gds_file_out=$@ 2>&1 \
	    | grep -v "purpose 'BLK'" | tee $(ECO1_LOGS)/final.gds.log

# Sign-off of the ECO against its own configuration
eco1-signoff: eco1
	signoff run signoff/cgeq_eco1.toml $(SIGNOFF_FLAGS) --out build/signoff/eco1
