# Synthesis and layout tools

THREADS ?= 8

# gatesyn runs tools/synth.tcl with the output folder, the SDC and the sources
SYNTHESIZE = THREADS=$(THREADS) gatesyn tools/synth.tcl

# laypnr runs one flow stage script, which takes its settings from flow/settings.tcl
LAYOUT = laypnr -exit

# laypnr's timer settings that match sign-off's timer, for the project's own timing checks
export TIMER_SETTINGS := tools/timer.tcl

# eqcheck proves a layout netlist equal to the RTL, guided by the stages of synthesis
# It refuses paths through the build link and inputs in its own folder, so it runs in the real build folder with
# its inputs one folder below. Scan is held off and the scan outputs are taken off both designs.
EQUIV_STAGE ?= 5_place
EQUIV_DIR = $(BUILD)/equiv
EQUIV_LIBS = $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach flavour,LVT SLVT, \
    $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_[0-9]*))) \
    $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_128x64.lib
EQUIV_LIST = $(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))
EQUIV_WALL_S ?= 1800
comma := ,
space := $(subst ,, )

$(EQUIV_DIR)/$(EQUIV_STAGE).pass: $(BUILD)/$(EQUIV_STAGE).odb $(BUILD)/synth/cgeq.v $(RTL) flow/netlist.tcl tools/tools.mk
	@echo "flow: equivalence of $(EQUIV_STAGE) with the RTL"
	@rm -rf $(EQUIV_DIR)/$(EQUIV_STAGE) && mkdir -p $(EQUIV_DIR)/$(EQUIV_STAGE) $(LOGS)
	NETLIST_STAGE=$(EQUIV_STAGE) NETLIST_DIR=$(EQUIV_DIR)/$(EQUIV_STAGE) $(LAYOUT) flow/netlist.tcl 2>&1 \
	    | tee $(LOGS)/$(EQUIV_STAGE).netlist.log
	gatesyn ref --top cgeq $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	    --findings $(EQUIV_DIR)/$(EQUIV_STAGE)/findings.txt -o $(EQUIV_DIR)/$(EQUIV_STAGE)/reference.v $(RTL) \
	    2>&1 | tee $(LOGS)/$(EQUIV_STAGE).reference.log
	@{ echo "input_paths:"; \
	   echo "  - ['equiv/$(EQUIV_STAGE)/reference.v', 'equiv/$(EQUIV_STAGE)/reference.v.boxes']"; \
	   echo "  - ['equiv/$(EQUIV_STAGE)/$(EQUIV_STAGE).noscan.v', 'equiv/$(EQUIV_STAGE)/reference.v.boxes']"; \
	   echo "verilog_design1_top: 'cgeq'"; \
	   echo "verilog_design2_top: 'cgeq'"; \
	   echo "liberty_files: [$(EQUIV_LIST)]"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['clk']"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "hints: ['synth/stages']"; \
	   echo "threads: $(THREADS)"; \
	   echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	   echo "report_json: 'equiv/$(EQUIV_STAGE)/report.json'"; \
	   echo "log_file: 'equiv/$(EQUIV_STAGE)/eqcheck.log'"; } > $(EQUIV_DIR)/$(EQUIV_STAGE)/job.yaml
	cd $(realpath $(BUILD)) && eqcheck --config equiv/$(EQUIV_STAGE)/job.yaml 2>&1 | tee $(abspath $(LOGS))/$(EQUIV_STAGE).equiv.log
	@touch $@

# Poppy runs the four-state reset simulations, given the top module and then the sources
# A layout netlist runs with the cell models' specify blocks off, because the check judges values, not timing.
FOUR_STATE_SIM = poppy sim --seed 1 --top
FOUR_STATE_NETLIST_SIM = poppy sim --seed 1 -nospecify --top

# Poppy runs the bench in four states on one thread, with the bench's time scale, assertions included
FOUR_STATE_BENCH_SIM = poppy sim --seed 1 --threads 1 --timescale 1ns/1ps --top
