# markhor-idm build, one level at a time (LEVEL=idm_channel or markhor_idm)

MAKEFLAGS += --no-builtin-rules
.SUFFIXES:

LEVEL ?= idm_channel
BUILD_ROOT ?= build
BUILD := $(BUILD_ROOT)/$(LEVEL)
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports

include tools/tools.mk
include tools/sim.mk
include tools/module_equiv.mk

export LEVEL BUILD THREADS NETLIST

.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: all synth floorplan scan_swap macros pins power global_place scan_stitch detail_place cts global_route \
        detail_route eco_shift eco final gds views views-placed handoff-sdc trunk-report picture routed-picture \
        flow-check flow-ci netlist equiv equiv-ci early timing-reports clean

all: picture

# Content stamps
# A stamp is rewritten only when the content of its file changes, so targets that depend on stamps are rebuilt
# for a real edit and not for a new date.
stamped = $(patsubst %,$(STAMPS)/%.md5,$(1))

$(STAMPS)/%.md5: %
	@mkdir -p $(@D)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

# Sources and constraints
RTL_PACKAGE := rtl/idm_pkg.sv
RTL_FILES ?= $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard rtl/*.sv)))
MODES := func shift
SDC_FILES := constraints/common.tcl constraints/$(LEVEL).func.sdc constraints/$(LEVEL).shift.sdc
SETTINGS := flow/platform.tcl flow/$(LEVEL).tcl

# Synthesis
NETLIST := $(BUILD)/synth/$(LEVEL).v

# Hand-off files of the routed level, and the kit's layouts that its GDS takes
FINAL := $(BUILD)/final/$(LEVEL)
PYTHON ?= python3
KIT := $(PDK_ROOT)/ihp-sg13g2
KIT_CELLS := $(KIT)/libs.ref/sg13g2_stdcell
KIT_SRAMS := $(KIT)/libs.ref/sg13g2_sram
LEVEL_MACROS = $(shell sed -n 's/^set MACROS {\(.*\)}$$/\1/p' flow/$(LEVEL).tcl)

# The top's synthesis and layout stages are the rules of flow/markhor_idm.mk, which run the top's own scripts
# in its own folder. Named with LEVEL=markhor_idm, a stage of this file runs the top's rule of the same name, so
# that no file has two rules.
TOP_LEVEL := markhor_idm
TOP_STAGES := synth floorplan scan_swap macros pins power global_place scan_stitch detail_place cts global_route \
              detail_route eco_shift eco final gds trunk-report picture routed-picture

# The partition's layout and views, which the top's final layout merges and times, in a make of the
# partition's own
.PHONY: partition-final
partition-final:
	$(MAKE) --no-print-directory LEVEL=idm_channel final

ifeq ($(LEVEL),$(TOP_LEVEL))
$(foreach stage,$(TOP_STAGES),$(eval $(stage): top-$(stage)))
final: partition-final
else

synth: $(NETLIST)

$(NETLIST): $(call stamped,$(RTL_FILES) $(SDC_FILES) $(SETTINGS) $(TOOL_FILES))
	@mkdir -p $(@D) $(LOGS) $(REPORTS)
	DESIGN=$(LEVEL) RTL_FILES="$(RTL_FILES)" NETLIST=$@ REPORTS=$(REPORTS) STAGES=$(BUILD)/synth/stages \
	  $(synthesize) > $(LOGS)/synth.log 2>&1

# Layout stages
# Each stage opens the checkpoint of the one before and writes its own. The router's stages run with more
# threads.
LAYOUT_INPUTS := flow/common.tcl $(SETTINGS) $(SDC_FILES) tools/tools.mk

define layout_stage
$(1): $(BUILD)/$(1).odb

$(BUILD)/$(1).odb: $(call stamped,$(2) flow/$(1).tcl $(LAYOUT_INPUTS))
	@mkdir -p $(LOGS) $(REPORTS)
	$(call layout,flow/$(1).tcl,$(LOGS)/$(1).log,$(3)) > /dev/null
endef

$(eval $(call layout_stage,floorplan,$(NETLIST)))
$(eval $(call layout_stage,scan_swap,$(BUILD)/floorplan.odb))
$(eval $(call layout_stage,macros,$(BUILD)/scan_swap.odb))
$(eval $(call layout_stage,pins,$(BUILD)/macros.odb))
$(eval $(call layout_stage,power,$(BUILD)/pins.odb))
$(eval $(call layout_stage,global_place,$(BUILD)/power.odb))
$(eval $(call layout_stage,scan_stitch,$(BUILD)/global_place.odb))
$(eval $(call layout_stage,detail_place,$(BUILD)/scan_stitch.odb))
$(eval $(call layout_stage,cts,$(BUILD)/detail_place.odb))
$(eval $(call layout_stage,global_route,$(BUILD)/cts.odb,$(ROUTE_THREADS)))
$(eval $(call layout_stage,detail_route,$(BUILD)/global_route.odb,$(ROUTE_THREADS)))
$(eval $(call layout_stage,eco_shift,$(BUILD)/detail_route.odb,$(ROUTE_THREADS)))
$(eval $(call layout_stage,eco,$(BUILD)/eco_shift.odb,$(ROUTE_THREADS)))

# Stages that also write a DEF, for the picture and for tools that can't read the checkpoint
$(BUILD)/global_place.def $(BUILD)/scan_stitch.def $(BUILD)/detail_place.def: $(BUILD)/%.def: $(BUILD)/%.odb
	@test -f $@

# Pictures
picture: $(BUILD)/placed.png

$(BUILD)/placed.png: $(call stamped,$(BUILD)/detail_place.def flow/picture.tcl $(SETTINGS))
	QT_QPA_PLATFORM=offscreen $(pin) openroad -exit -no_splash -threads $(THREADS) -log $(LOGS)/picture.log \
	  flow/picture.tcl > /dev/null

routed-picture: $(BUILD)/routed.png

$(BUILD)/routed.png: $(call stamped,$(FINAL).def flow/picture_routed.tcl $(SETTINGS))
	QT_QPA_PLATFORM=offscreen $(pin) openroad -exit -no_splash -threads $(THREADS) -log $(LOGS)/picture_routed.log \
	  flow/picture_routed.tcl > /dev/null

# Final layout
# Fill and the hand-off files of the routed partition: database, DEF and netlist, then the extracted wires.
final: $(FINAL).gds $(STAMPS)/views-routed.done

$(FINAL).odb: $(call stamped,$(BUILD)/eco.odb flow/final.tcl $(LAYOUT_INPUTS))
	@mkdir -p $(LOGS) $(REPORTS)
	$(call layout,flow/final.tcl,$(LOGS)/final.log) > /dev/null

$(FINAL).def $(FINAL).v $(FINAL).spef: $(FINAL).odb
	@test -f $@

# GDS
# KLayout streams the DEF with the kit's layer map and takes every cell and SRAM from its own GDS.
gds: $(FINAL).gds

$(FINAL).gds: $(call stamped,$(FINAL).def flow/merge_gds.py)
	$(PYTHON) flow/merge_gds.py --def $(FINAL).def --map $(KIT)/libs.tech/klayout/tech/sg13g2.map \
	  --lef $(KIT_CELLS)/lef/sg13g2_tech.lef --lef $(KIT_CELLS)/lef/sg13g2_stdcell.lef \
	  $(foreach macro,$(LEVEL_MACROS),--lef $(KIT_SRAMS)/lef/$(macro).lef) \
	  --cells $(KIT_CELLS)/gds/sg13g2_stdcell.gds $(foreach macro,$(LEVEL_MACROS),--cells $(KIT_SRAMS)/gds/$(macro).gds) \
	  --out $@ > $(LOGS)/gds.log 2>&1

# Clock trunk report
# The report is kept when it fails; the stamp marks a pass.
trunk-report: $(STAMPS)/trunk-report.pass

$(STAMPS)/trunk-report.pass: $(call stamped,$(FINAL).odb scripts/trunk_report.tcl scripts/trunk_rules.tcl scripts/clock_feeds.tcl $(LAYOUT_INPUTS))
	@mkdir -p $(REPORTS)
	TRUNK_INPUT=$(FINAL).odb TRUNK_REPORT=$(REPORTS)/trunk_report.txt \
	  $(call layout,scripts/trunk_report.tcl,$(LOGS)/trunk_report.log) > /dev/null; \
	  status=$$?; tail -n 1 $(REPORTS)/trunk_report.txt; exit $$status
	touch $@

endif

# Netlist of the stitched placement
# The functional copy lacks the scan outputs, which the RTL ties low, and is the copy that equivalence compares.
LAYOUT_NETLIST := $(BUILD)/netlist/$(LEVEL).v
FUNCTIONAL_NETLIST := $(BUILD)/netlist/$(LEVEL)_functional.v

netlist: $(LAYOUT_NETLIST) $(FUNCTIONAL_NETLIST)

$(FUNCTIONAL_NETLIST): $(call stamped,$(BUILD)/scan_stitch.odb flow/netlist.tcl $(LAYOUT_INPUTS))
	@mkdir -p $(LOGS)
	$(call layout,flow/netlist.tcl,$(LOGS)/netlist.log) > /dev/null

$(LAYOUT_NETLIST): $(FUNCTIONAL_NETLIST)
	@test -f $@

# Equivalence with the RTL
# A run folder of its own and another netlist can be given, to try the check on a changed copy.
EQUIV_NETLIST ?= $(FUNCTIONAL_NETLIST)
EQUIV_RUN ?= $(BUILD)/equiv

equiv: $(EQUIV_RUN)/verdict.txt

$(EQUIV_RUN)/verdict.txt: $(call stamped,$(RTL_FILES) $(NETLIST) $(EQUIV_NETLIST) $(SETTINGS) $(EQUIV_FILES))
	$(call check_equivalence,$(EQUIV_RUN),$(EQUIV_NETLIST))

# Views for the level above
# Both targets write the partition's LEF abstract and timing models into $(BUILD)/views, where the top reads
# them. views-placed takes the placed partition and the slow corner, so that the top can be synthesized and
# placed before the partition is routed. views takes the routed partition with its extracted wires, one
# session a corner. The kit's extraction rules are nominal, so each corner's wires are the nominal ones with
# their capacitance scaled as the sign-off command scales it (flow/scale_spef.py). Each target drops the other's
# stamp, so the last one written is the one in force.
VIEW_CORNERS := slow typ fast

views: $(STAMPS)/views-routed.done

$(STAMPS)/views-routed.done: $(call stamped,$(FINAL).odb $(FINAL).spef flow/views.tcl flow/scale_spef.py \
                                $(LAYOUT_INPUTS))
	@mkdir -p $(LOGS)
	for corner in $(VIEW_CORNERS); do \
	  $(PYTHON) flow/scale_spef.py $(FINAL).spef $(FINAL)_$$corner.spef --corner $$corner \
	    || exit 1; \
	  VIEW_STAGE=final/$(LEVEL) VIEW_CORNER=$$corner $(call layout,flow/views.tcl,$(LOGS)/views_$$corner.log) \
	    > /dev/null || exit 1; \
	done
	rm -f $(STAMPS)/views-placed.done
	touch $@

views-placed: $(STAMPS)/views-placed.done

$(STAMPS)/views-placed.done: $(call stamped,$(BUILD)/detail_place.odb flow/views.tcl $(LAYOUT_INPUTS))
	@mkdir -p $(LOGS)
	VIEW_STAGE=detail_place VIEW_CORNER=slow $(call layout,flow/views.tcl,$(LOGS)/views_placed.log) > /dev/null
	rm -f $(STAMPS)/views-routed.done $(foreach corner,$(filter-out slow,$(VIEW_CORNERS)),$(BUILD)/views/$(LEVEL)_$(corner).lib)
	touch $@

# The wires of each corner come with the routed views, the top's from its own rule.
$(foreach corner,$(VIEW_CORNERS),$(FINAL)_$(corner).spef): \
    $(STAMPS)/$(if $(filter $(TOP_LEVEL),$(LEVEL)),views.done,views-routed.done)
	@test -f $@

# Constraints of each mode as the timer holds them on the routed partition, for the hand-off. The top writes its
# own with its views. This target and timing-reports name final first. Reached first through one of their files
# that is missing, the level's stamps are taken as secondary files whose sources' dates count, and after a fresh
# checkout make rebuilt the level from synthesis although nothing had changed.
ifneq ($(LEVEL),$(TOP_LEVEL))
handoff-sdc: final $(foreach mode,$(MODES),$(BUILD)/views/$(LEVEL).$(mode).sdc)

$(BUILD)/views/$(LEVEL).%.sdc: $(call stamped,$(FINAL).odb $(FINAL).spef flow/handoff_sdc.tcl $(LAYOUT_INPUTS))
	@mkdir -p $(LOGS)
	HANDOFF_MODE=$* $(call layout,flow/handoff_sdc.tcl,$(LOGS)/handoff_sdc_$*.log) > /dev/null
endif

# Flow checks
# They run on the stitched placement, in each mode: before the chains exist every scan data pin is an
# unconstrained endpoint.
flow-check: $(foreach mode,$(MODES),$(REPORTS)/checks_scan_stitch_$(mode).txt)

$(REPORTS)/checks_scan_stitch_%.txt: $(call stamped,$(BUILD)/scan_stitch.odb flow/checks.tcl $(LAYOUT_INPUTS))
	CHECK_STAGE=scan_stitch CHECK_MODE=$* $(call layout,flow/checks.tcl,$(LOGS)/checks_$*.log) > /dev/null

flow-ci:
	$(MAKE) LEVEL=idm_channel flow-check

equiv-ci:
	$(MAKE) LEVEL=idm_channel equiv

# Early sign-off
# Constraints and taps of the partition's stitched placement and of the top's netlist, each in a folder of its
# own. PARTIAL is the best verdict of such a run and passes; FAIL and ERROR stop make, after both have run.
SIGNOFF := signoff
PARTITION_DEF := $(BUILD_ROOT)/idm_channel/scan_stitch.def

define early_signoff
$(pin) $(SIGNOFF) run signoff/$(1).toml --early $(2) --out $(BUILD_ROOT)/signoff/$(1).early -j $(THREADS) $(3) \
  > $(BUILD_ROOT)/signoff/$(1).early.log 2>&1; \
  code=$$?; cat $(BUILD_ROOT)/signoff/$(1).early.log; \
  test $$code -eq 0 && tail -n 1 $(BUILD_ROOT)/signoff/$(1).early.log | grep -q '^SIGNOFF PARTIAL'
endef

# The top's run takes the partition's views of all three corners, so the partition is routed first. With the
# placed partition's slow view alone at every corner, the sdc check takes that view for a typical one and asks
# the larger derate of such a view. The top's netlist is the one of flow/markhor_idm.mk.
early:
	$(MAKE) LEVEL=idm_channel $(PARTITION_DEF) views
	$(MAKE) LEVEL=markhor_idm synth
	@mkdir -p $(BUILD_ROOT)/signoff
	status=0; \
	$(call early_signoff,idm_channel,$(PARTITION_DEF)) || status=1; \
	$(call early_signoff,markhor_idm,$(TOP_NETLIST),-D build=$(BUILD_ROOT)) || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)

# Verification
# The model regenerates the committed vectors; the landing checks run every step and count them.
.PHONY: model model-test bench ci

model:
	python3 model/gen_cases.py

model-test:
	python3 -m pytest -q model/

bench:
	signoff run signoff/markhor_idm.toml --only lock,design,bench --out $(BUILD_ROOT)/signoff/markhor_idm.bench

ci:
	BUILD_ROOT=$(BUILD_ROOT) scripts/ci.sh

# Gate-level checks
# scan-shift sends a pattern through every chain of the level's netlist and compares each chain's length with
# the stitch record. xprop resets the level's RTL and netlist from X and fails on any control output that is
# still unknown. Both take the routed netlist, and the top links the routed partition. GATE_STAGE names an
# earlier checkpoint instead, whose netlist is written into the run folder first. GATE_NETLIST, XPROP_REPLACE
# (RTL files that stand in for the design's own) and GATE_RUN try the checks on changed copies.
.PHONY: scan-shift xprop gate-netlist

GATE_STAGE ?= final
GATE_RUN ?= $(BUILD_ROOT)/gatesim/$(LEVEL)
GATE_NETLIST ?= $(if $(filter final,$(GATE_STAGE)),$(BUILD)/final/$(LEVEL).v,$(GATE_RUN)/$(GATE_STAGE).v)
PARTITION_BUILD := $(BUILD_ROOT)/idm_channel
GATE_PARTITION := $(if $(filter $(TOP_LEVEL),$(LEVEL)),--partition-netlist $(PARTITION_BUILD)/final/idm_channel.v)
SCAN_RECORDS := --record $(BUILD)/reports/scan_chains.txt \
  $(if $(filter $(TOP_LEVEL),$(LEVEL)),--partition-record $(PARTITION_BUILD)/reports/scan_chains.txt)
XPROP_REPLACE ?=

gate_check = python3 scripts/$(1).py --level $(LEVEL) --netlist $(GATE_NETLIST) $(GATE_PARTITION) \
  --run $(GATE_RUN)/$(1) --simulate '$(simulate_bench)' --timeout $(SIM_TIMEOUT_S)

# The checkpoint is read as it stands, so that a check never starts a layout stage.
gate-netlist:
	@mkdir -p $(GATE_RUN)
	test -f $(BUILD)/$(GATE_STAGE).odb
	STAGE_DATABASE=$(BUILD)/$(GATE_STAGE).odb STAGE_NETLIST=$(GATE_RUN)/$(GATE_STAGE).v \
	  $(call layout,scripts/stage_netlist.tcl,$(GATE_RUN)/$(GATE_STAGE)_netlist.log) > /dev/null
	test -s $(GATE_RUN)/$(GATE_STAGE).v

scan-shift: $(if $(filter-out final,$(GATE_STAGE)),gate-netlist)
	$(call gate_check,scan_shift) $(SCAN_RECORDS) $(SCAN_SHIFT_SPARES)

xprop: $(if $(filter-out final,$(GATE_STAGE)),gate-netlist)
	$(call gate_check,xprop) $(if $(XPROP_REPLACE),--replace $(XPROP_REPLACE)) $(if $(XPROP_DESIGN),--design $(XPROP_DESIGN))

# The top's own stages
-include flow/markhor_idm.mk

# The partition's views, which the top's stages read, come from a make of the partition's own when one is
# missing, so that the top's targets also run on a build that holds no more than the partition's layout.
# Only the top's makes have it: in the partition's own make it also matched a missing hand-off SDC whose stamps
# were not yet made, and won over that file's own rule, so a hand-off rebuilt the partition from synthesis.
ifeq ($(LEVEL),$(TOP_LEVEL))
$(PARTITION_BUILD)/views/idm_channel%:
	$(MAKE) --no-print-directory LEVEL=idm_channel views
	@test -f $@
endif

# Own checks of the targets that sign-off does not measure
include scripts/checks.mk

# ECOs after release 1.0
include eco/lost_blocks/lost_blocks.mk
include eco/spares/spares.mk
include scripts/decap.mk
include eco/erased_irq/erased_irq.mk

# Whole sign-off
# Both levels of release 1.0 from their sources to GDS, release 1.1's ECO on 1.0's routed top, release 1.2's
# spare cells on both and release 1.3's patched sources, their synthesis (the reference of the equivalence
# check) and the metal-only change on 1.2's top, then a whole run of the sign-off command
# on each level of the release named (the partition first, because the top's levels check reads its verdict)
# and that release's own checks. Every step runs even when an earlier one failed, and make fails at the end if
# any did. The releases of 1.x are built because 2.4's frozen checks start from their layouts and its sources
# from their sources. make signoff builds release 2.4, both levels laid out at 150 MHz from 2.3's patched sources
# with repeaters on the partition's SRAM clock tap, and signs it off at 137.5 MHz and at 150 MHz; make
# signoff-137mhz and signoff-150mhz do one clock each. make signoff-2.3, signoff-2.2, signoff-2.1, signoff-2.0,
# signoff-1.3, signoff-1.2, signoff-1.1 and signoff-1.0 sign off the replaced releases again for their records,
# signoff-2.3 to signoff-2.0 building their own layouts first.
# SIGNOFF_FLAGS=--record writes the runs' figures into runs/signoff.csv.
SIGNOFF_FLAGS ?=
.PHONY: signoff signoff-137mhz signoff-150mhz signoff-2.3 signoff-2.2 signoff-2.1 signoff-2.0 signoff-1.3 signoff-1.2 \
        signoff-1.1 signoff-1.0 build-releases

build-releases:
	@status=0; \
	for level in idm_channel markhor_idm; do \
	  $(MAKE) --no-print-directory LEVEL=$$level final || status=1; \
	done; \
	$(MAKE) --no-print-directory eco-source eco-final || status=1; \
	$(MAKE) --no-print-directory spares-final || status=1; \
	$(MAKE) --no-print-directory erased-source erased-synth erased-final || status=1; \
	exit $$status

# The releases built and the make targets $(3), whole runs of the configurations $(1) in order, then the make
# targets $(2)
define signoff_release
@status=0; \
$(MAKE) --no-print-directory build-releases || status=1; \
for target in $(3); do \
  $(MAKE) --no-print-directory $$target || status=1; \
done; \
for config in $(1); do \
  $(SIGNOFF) run signoff/$$config.toml -j $(ROUTE_THREADS) --out $(BUILD_ROOT)/signoff/$$config $(SIGNOFF_FLAGS) \
    || status=1; \
done; \
for target in $(2); do \
  $(MAKE) --no-print-directory $$target || status=1; \
done; \
exit $$status
endef

R24_SIGNOFF_137 = $(R24_137_CONFIGS)
R24_SIGNOFF_150 = $(R24_CONFIGS)
R23_SIGNOFF_137 := idm_channel_cut_profiles_137mhz markhor_idm_cut_profiles_137mhz
R23_SIGNOFF_150 := idm_channel_cut_profiles markhor_idm_cut_profiles
R23_CHECKS_BOTH := r23-checks r23-137mhz-own-checks r23-137mhz-runs-on-old-rtl cut-runs-on-2.2

signoff:
	$(call signoff_release,$(R24_SIGNOFF_137) $(R24_SIGNOFF_150),r24-all-checks r24-137mhz-own-checks \
	  r24-137mhz-clock-slew-check r23-137mhz-runs-on-old-rtl,r24-final r24-views)

signoff-137mhz:
	$(call signoff_release,$(R24_SIGNOFF_137),r24-137mhz-checks cut-runs-on-2.2,r24-final r24-views)

signoff-150mhz:
	$(call signoff_release,$(R24_SIGNOFF_150),r24-all-checks,r24-final r24-views)

signoff-2.3:
	$(call signoff_release,$(R23_SIGNOFF_137) $(R23_SIGNOFF_150),$(R23_CHECKS_BOTH),r23-final r23-views)

signoff-2.2:
	$(call signoff_release,idm_channel_profile_periods markhor_idm_profile_periods,r22-checks periods-runs-on-2.1,r22-final r22-views)

signoff-2.1:
	$(call signoff_release,idm_channel_stale_profiles markhor_idm_stale_profiles,r21-checks stale-runs-on-1.3,r21-final r21-views)

signoff-2.0:
	$(call signoff_release,idm_channel_150mhz markhor_idm_150mhz,r20-checks,r20-final r20-views)

signoff-1.3:
	$(call signoff_release,idm_channel_spares markhor_idm_erased_irq,erased-checks)

signoff-1.2:
	$(call signoff_release,idm_channel_spares markhor_idm_spares,spares-checks)

signoff-1.1:
	$(call signoff_release,idm_channel markhor_idm_lost_blocks,eco-checks)

signoff-1.0:
	$(call signoff_release,idm_channel markhor_idm,release-1.0-checks)

# Every own check of 1.0
.PHONY: release-1.0-checks
release-1.0-checks:
	@status=0; \
	for level in idm_channel markhor_idm; do \
	  for check in trunk-report floorplan-check scan-shift xprop; do \
	    $(MAKE) --no-print-directory LEVEL=$$level FLOORPLAN_CHECK_STAGE=final/$$level $$check || status=1; \
	  done; \
	done; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# Hand-off timing
# Setup and hold of the routed level in each mode at the slow and fast corners, each in a session of its own on
# that corner's views and wires: paths in handoff_MODE_CORNER_setup.txt and _hold.txt, worst and total negative
# slack by path group in _summary.txt. The top also reads the partition's model of the corner.
HANDOFF_CORNERS := slow fast
LEVEL_BLOCKS = $(shell sed -n 's/^set BLOCKS {\(.*\)}$$/\1/p' flow/$(LEVEL).tcl)
TIMING_INPUTS := flow/timing_reports.tcl flow/common.tcl $(SETTINGS) $(SDC_FILES) tools/tools.mk

define timing_report
$(REPORTS)/handoff_$(1)_$(2)_summary.txt: $(call stamped,$(FINAL).odb $(FINAL)_$(2).spef $(TIMING_INPUTS) \
    $(foreach block,$(LEVEL_BLOCKS),$(BUILD_ROOT)/$(block)/views/$(block)_$(2).lib))
	@mkdir -p $(LOGS) $(REPORTS)
	TIMING_MODE=$(1) TIMING_CORNER=$(2) $(call layout,flow/timing_reports.tcl,$(LOGS)/handoff_$(1)_$(2).log) \
	  > /dev/null

$(REPORTS)/handoff_$(1)_$(2)_setup.txt $(REPORTS)/handoff_$(1)_$(2)_hold.txt: $(REPORTS)/handoff_$(1)_$(2)_summary.txt
	@test -f $$@
endef

$(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call timing_report,$(mode),$(corner)))))

timing-reports: final \
    $(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),$(REPORTS)/handoff_$(mode)_$(corner)_summary.txt))

# Hand-off
# Views of both routed levels of release 2.4 for chip integration, the top's in the folder and the partition's in
# its idm_channel/ subfolder. Each level gives its GDS, abstract and final netlist, a timing model and wires for
# every corner, the constraints of each mode, and in reports/ its hand-off timing, trunk report and spare-cell
# list. make handoff gives them at 137.5 MHz in build/views and make handoff-150mhz at 150 MHz in
# build/views-150mhz: the layouts and views are the same, and the constraints and the hand-off timing are those of
# the clock. Both stop when a level's trunk report fails. Any file that is missing or empty is named, and fails
# the target.
HANDOFF_TIMING = $(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),$(foreach check,setup hold summary, \
                   handoff_$(mode)_$(corner)_$(check).txt)))

# Files of level $(1): its views and layout reports from root $(2), its constraints and hand-off timing from
# root $(3); and the folder that takes them from folder $(2)
handoff_views = $(addprefix $(2)/$(1)/,final/$(1).gds views/$(1).lef final/$(1).v \
  $(foreach corner,$(VIEW_CORNERS),views/$(1)_$(corner).lib final/$(1)_$(corner).spef)) \
  $(foreach mode,$(MODES),$(3)/$(1)/views/$(1).$(mode).sdc)
handoff_reports = $(addprefix $(3)/$(1)/reports/,$(HANDOFF_TIMING)) \
  $(addprefix $(2)/$(1)/reports/,trunk_report.txt spare_cells.txt)
handoff_folder = $(2)$(if $(filter $(TOP_LEVEL),$(1)),,/$(1))

# Copies files into a folder, and names each one that is missing or empty
define gather
mkdir -p $(2); \
for file in $(1); do \
  if test -s $$file; then cp $$file $(2)/; else echo "handoff: $$file is missing or empty"; status=1; fi; \
done;
endef

# Gathers both levels from layout root $(1) and constraint root $(2) into folder $(3)
define handoff_gather
rm -rf $(3)
@status=0; \
$(call gather,$(call handoff_views,idm_channel,$(1),$(2)),$(call handoff_folder,idm_channel,$(3))) \
$(call gather,$(call handoff_reports,idm_channel,$(1),$(2)),$(call handoff_folder,idm_channel,$(3))/reports) \
$(call gather,$(call handoff_views,$(TOP_LEVEL),$(1),$(2)),$(call handoff_folder,$(TOP_LEVEL),$(3))) \
$(call gather,$(call handoff_reports,$(TOP_LEVEL),$(1),$(2)),$(call handoff_folder,$(TOP_LEVEL),$(3))/reports) \
exit $$status
cd $(3) && find . -type f | sort
endef

.PHONY: handoff handoff-150mhz

handoff: r24-views r24-137mhz-timing-reports r24-lists r24-trunk-reports
	$(call handoff_gather,$(RELEASE_24),$(R24_137),$(BUILD_ROOT)/views)

handoff-150mhz: r24-views r24-timing-reports r24-lists r24-trunk-reports
	$(call handoff_gather,$(RELEASE_24),$(RELEASE_24),$(BUILD_ROOT)/views-150mhz)

# Pictures of the run records
# Both levels' placed and routed pictures, scaled down with ImageMagick into runs/.
.PHONY: run-pictures
run-pictures:
	$(MAKE) --no-print-directory LEVEL=idm_channel picture routed-picture
	$(MAKE) --no-print-directory LEVEL=markhor_idm picture routed-picture
	convert $(BUILD_ROOT)/idm_channel/placed.png -resize 500x runs/idm_channel_placed.png
	convert $(BUILD_ROOT)/idm_channel/routed.png -resize 450x runs/idm_channel_routed.png
	convert $(BUILD_ROOT)/markhor_idm/placed.png -resize 900x runs/markhor_idm_placed.png
	convert $(BUILD_ROOT)/markhor_idm/routed.png -resize 900x runs/markhor_idm_routed.png

# Release 2.0, the 150 MHz speed grade, release 2.1, its range-profile age mend, release 2.2, the range-profile
# period mend, release 2.3, the mend of profiles cut by a core reset, and release 2.4, its repeaters on the
# partition's SRAM clock tap
include flow/grade_150mhz/grade.mk
include eco/stale_profiles/stale_profiles.mk
include eco/profile_periods/profile_periods.mk
include eco/cut_profiles/cut_profiles.mk
include eco/cut_profiles/at_137mhz.mk
include eco/clock_slew/clock_slew.mk
