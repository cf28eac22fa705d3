# Tools of the flow and their options

# Threads of each run, and the cores that every run is pinned to. The router's stages take more threads.
THREADS := 4
ROUTE_THREADS := 8
CPUS ?= 0-7
pin := taskset -c $(CPUS)

# Synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
synthesize = $(pin) $(SYNTH) $(SYNTH_SCRIPT)

# A speed grade's synthesis and layout stages read the grade's settings over the level's own, from the folder
# that GRADE_DIR names in their environment
GRADE_SYNTH_SCRIPT := tools/synth_grade.tcl
synthesize_grade = $(pin) $(SYNTH) $(GRADE_SYNTH_SCRIPT)
GRADE_HOOKS := tools/layout_hooks_grade.tcl

# Layout: each stage script runs in a session of its own and exits at its end, with THREADS threads or the
# count given as a third argument, and with the hooks that LAYOUT_HOOKS names or a fourth argument gives
PNR := laypnr
LAYOUT_HOOKS ?= tools/layout_hooks.tcl
layout = LAYOUT_HOOKS=$(or $(4),$(LAYOUT_HOOKS)) THREADS=$(or $(3),$(THREADS)) $(pin) $(PNR) -exit -no_splash -threads $(or $(3),$(THREADS)) -log $(2) $(1)

# Simulator
SIM := poppy
simulate = $(SIM) sim --top $(1) -f $(2)

# Equivalence
EQUIV := eqcheck
prove = $(EQUIV) --config $(1)
include tools/equiv.mk

TOOL_FILES := tools/tools.mk $(SYNTH_SCRIPT)
GRADE_TOOL_FILES := tools/tools.mk $(GRADE_SYNTH_SCRIPT) $(GRADE_HOOKS) tools/layout_hooks.tcl
