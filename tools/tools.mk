# Tools of the flow and their options

THREADS := 4

# Synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
synthesize = $(SYNTH) $(SYNTH_SCRIPT)

# Layout: each stage script runs in a session of its own and exits at its end
PNR := laypnr
layout = $(PNR) -exit -no_splash -threads $(THREADS) -log $(2) $(1)

# Simulator
SIM := poppy
simulate = $(SIM) sim --top $(1) -f $(2)

# Equivalence
EQUIV := eqcheck
prove = $(EQUIV) --config $(1)
include tools/equiv.mk

TOOL_FILES := tools/tools.mk $(SYNTH_SCRIPT)
