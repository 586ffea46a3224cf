# Synthesis and layout tools

THREADS ?= 8

# gatesyn runs tools/synth.tcl with the output folder, the SDC and the sources
SYNTHESIZE = THREADS=$(THREADS) gatesyn tools/synth.tcl

# laypnr runs one flow stage script, which takes its settings from flow/settings.tcl
LAYOUT = laypnr -exit
