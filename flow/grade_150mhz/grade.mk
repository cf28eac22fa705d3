# Release 2.0: the 150 MHz speed grade of release 1.3, both levels from the RTL
#
# Both levels are built from 1.3's patched sources in their own build root, $(R20), with the grade's
# constraints and settings over each level's own (flow/grade_150mhz). The outline and pins are those of the
# released layouts, from the frames in that folder; the spare clusters are put in at detailed placement. Every
# other stage is the level's own script.

# The grade's flow builds release 2.0 from 1.3's sources. Release 2.1 runs the same rules in a make of its
# own with GRADE_RELEASE, GRADE_SOURCE and the lists below set to its patched sources and settings
# (eco/stale_profiles/stale_profiles.mk).
GRADE_RELEASE ?= 2.0
GRADE_SOURCE ?= $(ERASED_SRC)
GRADE_RTL_FILES ?= $(ERASED_RTL_FILES)
GRADE_REPLACED ?= $(ERASED_REPLACED)
GRADE_XPROP_DESIGNS ?=
GRADE_CONFIGS ?= idm_channel_150mhz markhor_idm_150mhz
GRADE_FAULTS ?= tests/faults/release-2.0
GRADE_FAULTS_FROM ?= 1.3
GRADE_FLOW_FILES ?=
GRADE_ENV ?=
# The routed repair stage's script, and files that only it reads (release 2.4 adds repeaters on the SRAM clock
# taps there)
GRADE_ECO_SCRIPT ?= $(GRADE_150)/eco.tcl
GRADE_ECO_FILES ?=
# Design files of the configurations, for the X-propagation check
GRADE_DESIGNS ?= $(GRADE_CONFIGS)
R20 := $(BUILD_ROOT)/release-$(GRADE_RELEASE)
GRADE_150 := flow/grade_150mhz
R20_LEVELS := idm_channel markhor_idm
R20_RTL_FILES = $(GRADE_RTL_FILES)

r20_stamped = $(patsubst %,$(R20)/stamps/%.md5,$(1))

$(R20)/stamps/%.md5: %
	@mkdir -p $(@D)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

r20_env = LEVEL=$(1) BUILD=$(R20)/$(1) NETLIST=$(R20)/$(1)/synth/$(1).v GRADE_DIR=$(GRADE_150) $(GRADE_ENV)

# Inputs of every stage of a level: settings, frame, constraints and the tools' files
R20_SDC_idm_channel := constraints/common.tcl constraints/idm_channel_150mhz.func.sdc constraints/idm_channel.shift.sdc
R20_SDC_markhor_idm := constraints/common.tcl constraints/markhor_idm_150mhz.func.sdc constraints/markhor_idm.shift.sdc
R20_PARTITION_VIEWS := $(addprefix $(R20)/idm_channel/views/,idm_channel.lef idm_channel_slow.lib idm_channel_typ.lib \
                         idm_channel_fast.lib)
R20_VIEWS_idm_channel :=
R20_VIEWS_markhor_idm := $(R20_PARTITION_VIEWS) flow/outline_top.tcl
R20_INPUTS = flow/common.tcl flow/platform.tcl flow/$(1).tcl $(GRADE_150)/$(1).tcl $(GRADE_150)/$(1)_frame.tcl $(GRADE_150)/rc.tcl \
             $(R20_SDC_$(1)) $(GRADE_TOOL_FILES) $(R20_VIEWS_$(1)) $(GRADE_FLOW_FILES)

# Stage scripts that differ between the levels
R20_MACROS_idm_channel := flow/macros.tcl
R20_MACROS_markhor_idm := flow/macros_top.tcl
R20_POWER_idm_channel := flow/power.tcl
R20_POWER_markhor_idm := flow/pdn_top.tcl
R20_SPARE_FILES := eco/spares/settings.tcl eco/spares/rules.tcl
R20_TRUNK_FILES := $(GRADE_150)/trunk_widen.tcl eco/spares/feeds.tcl scripts/clock_feeds.tcl
R20_TIMING_REPORTS = $(foreach level,$(R20_LEVELS),$(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(R20)/$(level)/reports/handoff_$(mode)_$(corner)_summary.txt)))

.PHONY: r20-synth r20-place r20-final r20-views

# Synthesis
# The partition's views come from its own routed layout, so the top is synthesized after it.
define r20_level
$(R20)/$(1)/synth/$(1).v: $(GRADE_SOURCE)/applied $$(call r20_stamped,$$(call R20_INPUTS,$(1)))
	@mkdir -p $$(@D) $(R20)/$(1)/logs $(R20)/$(1)/reports
	$$(call r20_env,$(1)) DESIGN=$(1) RTL_FILES="$$(R20_RTL_FILES)" REPORTS=$(R20)/$(1)/reports \
	  STAGES=$(R20)/$(1)/synth/stages $$(synthesize_grade) > $(R20)/$(1)/logs/synth.log 2>&1

# Layout stages: name, input, script, threads
$$(eval $$(call r20_stage,$(1),floorplan,$(R20)/$(1)/synth/$(1).v,$(GRADE_150)/floorplan.tcl))
$$(eval $$(call r20_stage,$(1),scan_swap,$(R20)/$(1)/floorplan.odb,flow/scan_swap.tcl))
$$(eval $$(call r20_stage,$(1),macros,$(R20)/$(1)/scan_swap.odb,$(R20_MACROS_$(1))))
$$(eval $$(call r20_stage,$(1),pins,$(R20)/$(1)/macros.odb,$(GRADE_150)/pins.tcl))
$$(eval $$(call r20_stage,$(1),power,$(R20)/$(1)/pins.odb,$(R20_POWER_$(1))))
$$(eval $$(call r20_stage,$(1),global_place,$(R20)/$(1)/power.odb,flow/global_place.tcl))
$$(eval $$(call r20_stage,$(1),scan_stitch,$(R20)/$(1)/global_place.odb,flow/scan_stitch.tcl))
$$(eval $$(call r20_stage,$(1),detail_place,$(R20)/$(1)/scan_stitch.odb $(R20_SPARE_FILES) flow/detail_place.tcl,$(GRADE_150)/detail_place.tcl))
$$(eval $$(call r20_stage,$(1),cts,$(R20)/$(1)/detail_place.odb flow/cts.tcl flow/cts_top.tcl $(R20_SPARE_FILES),$(GRADE_150)/cts.tcl))
$$(eval $$(call r20_stage,$(1),global_route,$(R20)/$(1)/cts.odb,flow/global_route.tcl,$(ROUTE_THREADS)))
$$(eval $$(call r20_stage,$(1),detail_route,$(R20)/$(1)/global_route.odb flow/detail_route.tcl $(R20_TRUNK_FILES),$(GRADE_150)/detail_route.tcl,$(ROUTE_THREADS)))
$$(eval $$(call r20_stage,$(1),eco_shift,$(R20)/$(1)/detail_route.odb,flow/eco_shift.tcl,$(ROUTE_THREADS)))
$$(eval $$(call r20_stage,$(1),eco,$(R20)/$(1)/eco_shift.odb flow/eco.tcl $(R20_TRUNK_FILES) $(GRADE_ECO_FILES),$(GRADE_ECO_SCRIPT),$(ROUTE_THREADS)))

$(R20)/$(1)/scan_stitch.def $(R20)/$(1)/detail_place.def: $(R20)/$(1)/%.def: $(R20)/$(1)/%.odb
	@test -f $$@

# Final layout: fill, the database, DEF, netlist and extracted wires
$(R20)/$(1)/final/$(1).odb: $$(call r20_stamped,$(R20)/$(1)/eco.odb flow/final.tcl $$(call R20_INPUTS,$(1)))
	$$(call r20_env,$(1)) $$(call layout,flow/final.tcl,$(R20)/$(1)/logs/final.log,,$(GRADE_HOOKS)) > /dev/null

$(R20)/$(1)/final/$(1).def $(R20)/$(1)/final/$(1).v $(R20)/$(1)/final/$(1).spef: $(R20)/$(1)/final/$(1).odb
	@test -f $$@

# Views: the LEF abstract and a timing model for each corner, one session a corner
$(R20)/$(1)/stamps/views.done: $$(call r20_stamped,$(R20)/$(1)/final/$(1).odb $(R20)/$(1)/final/$(1).spef \
                                 flow/views.tcl flow/scale_spef.py $$(call R20_INPUTS,$(1)))
	@mkdir -p $$(@D)
	for corner in $(VIEW_CORNERS); do \
	  $(PYTHON) flow/scale_spef.py $(R20)/$(1)/final/$(1).spef $(R20)/$(1)/final/$(1)_$$$$corner.spef \
	    --corner $$$$corner || exit 1; \
	  $$(call r20_env,$(1)) VIEW_STAGE=final/$(1) VIEW_CORNER=$$$$corner \
	    $$(call layout,flow/views.tcl,$(R20)/$(1)/logs/views_$$$$corner.log,,$(GRADE_HOOKS)) > /dev/null || exit 1; \
	done
	for mode in $(MODES); do \
	  $$(call r20_env,$(1)) HANDOFF_MODE=$$$$mode \
	    $$(call layout,$(GRADE_150)/handoff_sdc.tcl,$(R20)/$(1)/logs/handoff_sdc_$$$$mode.log,,$(GRADE_HOOKS)) > /dev/null \
	    || exit 1; \
	done
	touch $$@

# Hand-off timing of each mode at the slow and fast corners, each in a session of its own
$(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),$(R20)/$(1)/reports/handoff_$(mode)_$(corner)_summary.txt)): \
    $(R20)/$(1)/stamps/views.done $$(call r20_stamped,$(GRADE_150)/timing_reports.tcl)
	$$(call r20_env,$(1)) TIMING_MODE=$$(word 2,$$(subst _, ,$$(notdir $$@))) TIMING_CORNER=$$(word 3,$$(subst _, ,$$(notdir $$@))) \
	  $$(call layout,$(GRADE_150)/timing_reports.tcl,$(R20)/$(1)/logs/$$(basename $$(notdir $$@)).log,,$(GRADE_HOOKS)) \
	  > /dev/null

# Clock trunk report, kept when it fails; the stamp marks a pass
$(R20)/$(1)/stamps/trunk-report.pass: $$(call r20_stamped,$(R20)/$(1)/final/$(1).odb scripts/trunk_report.tcl scripts/trunk_rules.tcl \
                                        scripts/clock_feeds.tcl $$(call R20_INPUTS,$(1)))
	$$(call r20_env,$(1)) TRUNK_INPUT=$(R20)/$(1)/final/$(1).odb TRUNK_REPORT=$(R20)/$(1)/reports/trunk_report.txt \
	  $$(call layout,scripts/trunk_report.tcl,$(R20)/$(1)/logs/trunk_report.log,,$(GRADE_HOOKS)) > /dev/null; \
	  status=$$$$?; tail -n 1 $(R20)/$(1)/reports/trunk_report.txt; exit $$$$status
	touch $$@

# Spare-cell list of the routed level
$(R20)/$(1)/reports/spare_cells.txt: $$(call r20_stamped,$(R20)/$(1)/final/$(1).odb eco/spares/spare_list.tcl \
                                       eco/spares/metal_checks.tcl eco/spares/settings.tcl)
	$$(call r20_env,$(1)) SPARE_LIST=$$@ \
	  $$(call layout,eco/spares/spare_list.tcl,$(R20)/$(1)/logs/spare_list.log,,$(GRADE_HOOKS)) > /dev/null
	head -n 2 $$@
endef

define r20_stage
$(R20)/$(1)/$(2).odb: $$(call r20_stamped,$(3) $(4) $$(call R20_INPUTS,$(1)))
	@mkdir -p $(R20)/$(1)/logs $(R20)/$(1)/reports
	$$(call r20_env,$(1)) $$(call layout,$(4),$(R20)/$(1)/logs/$(2).log,$(5),$(GRADE_HOOKS)) > /dev/null
endef

$(foreach level,$(R20_LEVELS),$(eval $(call r20_level,$(level))))

# The partition's views for the top
$(R20_PARTITION_VIEWS): $(R20)/idm_channel/stamps/views.done
	@test -f $@

# GDS: KLayout streams each level's DEF with the kit's layer map; the top takes the partition from its GDS.
R20_GDS_ARGS = --map $(KIT)/libs.tech/klayout/tech/sg13g2.map --lef $(KIT_CELLS)/lef/sg13g2_tech.lef \
  --lef $(KIT_CELLS)/lef/sg13g2_stdcell.lef --cells $(KIT_CELLS)/gds/sg13g2_stdcell.gds \
  $(foreach macro,$(1),--lef $(KIT_SRAMS)/lef/$(macro).lef --cells $(KIT_SRAMS)/gds/$(macro).gds)

$(R20)/idm_channel/final/idm_channel.gds: $(call r20_stamped,$(R20)/idm_channel/final/idm_channel.def flow/merge_gds.py)
	$(PYTHON) flow/merge_gds.py --def $(R20)/idm_channel/final/idm_channel.def \
	  $(call R20_GDS_ARGS,RM_IHPSG13_2P_256x32_c2_bm_bist) --out $@ \
	  > $(R20)/idm_channel/logs/gds.log 2>&1

$(R20)/markhor_idm/final/markhor_idm.gds: $(call r20_stamped,$(R20)/markhor_idm/final/markhor_idm.def flow/merge_gds.py \
                                            $(R20)/idm_channel/final/idm_channel.gds $(R20)/idm_channel/views/idm_channel.lef)
	$(PYTHON) flow/merge_gds.py --def $(R20)/markhor_idm/final/markhor_idm.def \
	  $(call R20_GDS_ARGS,RM_IHPSG13_1P_256x32_c2_bm_bist) --lef $(R20)/idm_channel/views/idm_channel.lef \
	  --block $(R20)/idm_channel/final/idm_channel.gds --out $@ > $(R20)/markhor_idm/logs/gds.log 2>&1

# Targets
r20-synth: $(foreach level,$(R20_LEVELS),$(R20)/$(level)/synth/$(level).v)
r20-place: $(foreach level,$(R20_LEVELS),$(R20)/$(level)/detail_place.odb)
r20-final: $(foreach level,$(R20_LEVELS),$(R20)/$(level)/final/$(level).gds)
r20-views: $(foreach level,$(R20_LEVELS),$(R20)/$(level)/stamps/views.done)

# A level's stage by name: make r20-idm_channel-global_place
r20-%:
	$(MAKE) --no-print-directory $(R20)/$(word 1,$(subst -, ,$*))/$(word 2,$(subst -, ,$*)).odb

# Own checks of 2.0
# The checks of the earlier releases on the 2.0 build root, each in a make of its own with the grade's hooks and
# settings and the final layouts taken as they stand.
release_20 = $(MAKE) --no-print-directory BUILD_ROOT=$(R20) LEVEL=$(1) LAYOUT_HOOKS=$(GRADE_HOOKS) GRADE_DIR=$(GRADE_150) \
  $(foreach level,$(R20_LEVELS),-o $(R20)/$(level)/final/$(level).odb -o $(R20)/$(level)/eco.odb \
    $(foreach corner,$(VIEW_CORNERS),-o $(R20)/$(level)/final/$(level)_$(corner).spef))
R20_SPARE_CHECK := SPARE_SETTINGS=eco/spares/settings.tcl

.PHONY: r20-floorplan-check
r20-floorplan-check: r20-final
	@status=0; \
	for level in $(R20_LEVELS); do \
	  $(call release_20,$$level) $(R20_SPARE_CHECK) FLOORPLAN_CHECK_STAGE=final/$$level floorplan-check || status=1; \
	done; \
	exit $$status

.PHONY: r20-trunk-reports r20-scan-shift r20-xprop r20-lists r20-timing-reports r20-signoff-root r20-own-checks \
        r20-frame-check r20-frame-fault r20-faults-check r20-checks

r20-trunk-reports: $(foreach level,$(R20_LEVELS),$(R20)/$(level)/stamps/trunk-report.pass)
r20-lists: $(foreach level,$(R20_LEVELS),$(R20)/$(level)/reports/spare_cells.txt)
r20-timing-reports: $(R20_TIMING_REPORTS)

r20-scan-shift: r20-final
	@status=0; \
	for level in $(R20_LEVELS); do \
	  $(call release_20,$$level) GATE_RUN=$(R20)/gatesim/$$level SCAN_SHIFT_SPARES="--spare-prefix spare_c" \
	    scan-shift || status=1; \
	done; \
	exit $$status

# The release's patched RTL stands in for the project's own: for 2.0 the top's files that 1.3's patches change,
# for 2.1 every file of its design files, which list the files that its patches add.
grade_xprop_rtl = $(if $(GRADE_XPROP_DESIGNS),XPROP_DESIGN=designs/$(word $(1),$(GRADE_DESIGNS)).json,\
  $(if $(filter 2,$(1)),XPROP_REPLACE="$(GRADE_REPLACED)"))
r20-xprop: r20-final $(GRADE_SOURCE)/applied
	@status=0; \
	$(call release_20,idm_channel) GATE_RUN=$(R20)/gatesim/idm_channel $(call grade_xprop_rtl,1) xprop || status=1; \
	$(call release_20,$(TOP_LEVEL)) GATE_RUN=$(R20)/gatesim/$(TOP_LEVEL) $(call grade_xprop_rtl,2) xprop || status=1; \
	exit $$status

# The constraint, clock, electromigration, IR-share and flat-timing checks and the squarer's proof on the 2.0
# root. They read the whole runs of both 2.0 configurations, found through links, and the grade's functional
# constraints under each level's own name.
R20_SIGNOFF_ROOT := $(R20)/signoff
R20_SDC_DIR := $(R20)/constraints

r20-signoff-root:
	@mkdir -p $(R20_SIGNOFF_ROOT) $(R20_SDC_DIR)
	@ln -sfn ../../signoff/$(word 1,$(GRADE_CONFIGS)) $(R20_SIGNOFF_ROOT)/idm_channel
	@ln -sfn ../../signoff/$(word 2,$(GRADE_CONFIGS)) $(R20_SIGNOFF_ROOT)/$(TOP_LEVEL)
	@for level in $(R20_LEVELS); do \
	  ln -sfn $(CURDIR)/constraints/$${level}_150mhz.func.sdc $(R20_SDC_DIR)/$$level.func.sdc; \
	  ln -sfn $(CURDIR)/constraints/$$level.shift.sdc $(R20_SDC_DIR)/$$level.shift.sdc; \
	done

R20_PERIODS := idm_channel,func {clk 6.6666} markhor_idm,func {clk 6.6666 ring_clk 40.0}

r20-own-checks: r20-final r20-signoff-root
	$(MAKE) --no-print-directory BUILD_ROOT=$(R20) SIGNOFF_ROOT=$(R20_SIGNOFF_ROOT) SDC_DIR=$(R20_SDC_DIR) \
	  LAYOUT_HOOKS=$(GRADE_HOOKS) GRADE_DIR=$(GRADE_150) SDC_CHECK_PERIODS="$(R20_PERIODS)" own-checks

# The frames against the released layouts, and the carried faults against 1.3's sources
r20-frame-check: build-releases
	$(PYTHON) scripts/frame_tcl.py --check --def $(RELEASE_12)/idm_channel/final/idm_channel.def \
	  --out $(GRADE_150)/idm_channel_frame.tcl --source-name "release 1.2's routed partition"
	$(PYTHON) scripts/frame_tcl.py --check --def $(RELEASE_13)/$(TOP_LEVEL)/final/$(TOP_LEVEL).def \
	  --out $(GRADE_150)/markhor_idm_frame.tcl --source-name "release 1.3's routed top"

# The frame check on a copy of the top's frame with one pin a track to the east: it must fail.
R20_FAULT := $(R20)/fault
r20-frame-fault: build-releases
	@mkdir -p $(R20_FAULT)
	awk '/^    \{clk INPUT/ { $$5 += 480; $$7 += 480; $$0 = "    " $$0 } { print }' $(GRADE_150)/markhor_idm_frame.tcl \
	  > $(R20_FAULT)/markhor_idm_frame.tcl
	@if $(PYTHON) scripts/frame_tcl.py --check --def $(RELEASE_13)/$(TOP_LEVEL)/final/$(TOP_LEVEL).def \
	    --out $(R20_FAULT)/markhor_idm_frame.tcl --source-name "release 1.3's routed top"; then \
	  echo "FAIL frame fault: the check passed a frame with clk moved"; exit 1; \
	fi
	@echo "frame fault: the check fails on the moved clk pin, as it must"

r20-faults-check: $(GRADE_SOURCE)/applied
	$(PYTHON) scripts/carry_faults.py --check --release $(GRADE_FAULTS_FROM) --source $(GRADE_SOURCE) --out $(GRADE_FAULTS)

# Every own check of 2.0, each run even when one before failed
r20-checks:
	@status=0; \
	for check in r20-frame-check r20-frame-fault r20-faults-check r20-trunk-reports r20-trunk-fault r20-floorplan-check \
	             r20-floorplan-fault r20-scan-shift r20-xprop r20-own-checks r20-lists; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# Bit 6's sweep of the registers case at 6.6666 ns, with the case's periods a given number of cycles apart
# A spacing of 516 cycles cannot sweep the write across the decision at this period and 517 sweeps it. The
# locked case spaces them 527 cycles apart, which sweeps at both grades, so these targets are no longer among
# the checks.
R20_SWEEP := $(R20)/sweep
sweep_check = $(PYTHON) scripts/sweep_check.py --source $(ERASED_SRC) --run $(R20_SWEEP)/$(1) --spacing $(1) \
  --period 6.6666 --simulate '$(simulate_bench)' --timeout $(SIM_TIMEOUT_S)

.PHONY: r20-sweep-check r20-sweep-fault
r20-sweep-check: erased-source
	$(call sweep_check,517)

r20-sweep-fault: erased-source
	@if $(call sweep_check,516); then \
	  echo "FAIL sweep fault: a spacing of 516 cycles swept bit 6 at 6.6666 ns"; exit 1; \
	fi
	@echo "sweep fault: a spacing of 516 cycles fails at 6.6666 ns, as it must"

# The floorplan check on a copy of the routed top with spare clusters taken out until it is one short beyond the
# count that the rule expects within the grade's tolerance of one, which the spare rule must fail.
.PHONY: r20-floorplan-fault
r20-floorplan-fault: r20-final
	@mkdir -p $(R20_FAULT)/markhor_idm/logs
	$(call r20_env,markhor_idm) FAULT_INPUT=$(R20)/markhor_idm/final/markhor_idm.odb \
	  FAULT_OUTPUT=$(R20_FAULT)/markhor_idm/clusters_short.odb \
	  $(call layout,scripts/spare_fault.tcl,$(R20_FAULT)/markhor_idm/logs/spare_fault.log,,$(GRADE_HOOKS)) > /dev/null
	@if $(call r20_env,markhor_idm) BUILD=$(R20_FAULT)/markhor_idm CHECK_INPUT=$(R20_FAULT)/markhor_idm/clusters_short.odb \
	    $(R20_SPARE_CHECK) $(call layout,scripts/check_floorplan.tcl,$(R20_FAULT)/markhor_idm/logs/floorplan_check.log,,$(GRADE_HOOKS)) \
	    > /dev/null; then \
	  echo "FAIL floorplan fault: the check passed a top with spare clusters taken out"; exit 1; \
	fi
	@grep "spare-placement" $(R20_FAULT)/markhor_idm/reports/floorplan_check.txt
	@grep -q "^FAIL spare-placement .* clusters (.*within 1)" $(R20_FAULT)/markhor_idm/reports/floorplan_check.txt || \
	  { echo "FAIL floorplan fault: the check failed, but not on the cluster count"; exit 1; }
	@grep "^fault:" $(R20_FAULT)/markhor_idm/logs/spare_fault.log
	@echo "floorplan fault: the check fails on a top with spare clusters taken out, as it must"

# Pictures of both routed levels for the run records, scaled down with ImageMagick into runs/
.PHONY: r20-pictures
r20-pictures: r20-final
	@status=0; \
	for level in $(R20_LEVELS); do \
	  $(call release_20,$$level) routed-picture || status=1; \
	done; \
	exit $$status
	convert $(R20)/idm_channel/routed.png -resize 450x runs/idm_channel_$(GRADE_RELEASE)_routed.png
	convert $(R20)/$(TOP_LEVEL)/routed.png -resize 900x runs/$(TOP_LEVEL)_$(GRADE_RELEASE)_routed.png

# The trunk report on a copy of the routed partition with another net's wire 0.3 um beside a trunk wire: it must
# fail, on that wire's spacing alone, and its other misses must be those of the layout as routed.
R20_TRUNK_FAULT := $(R20_FAULT)/idm_channel
.PHONY: r20-trunk-fault
r20-trunk-fault: $(R20)/idm_channel/final/idm_channel.odb
	@mkdir -p $(R20_TRUNK_FAULT)/logs $(R20_TRUNK_FAULT)/reports
	$(call r20_env,idm_channel) TRUNK_INPUT=$< TRUNK_FAULT_OUTPUT=$(R20_TRUNK_FAULT)/trunk_spacing.odb \
	  $(call layout,scripts/trunk_fault.tcl,$(R20_TRUNK_FAULT)/logs/trunk_fault.log,,$(GRADE_HOOKS)) > /dev/null
	@grep "^trunk fault:" $(R20_TRUNK_FAULT)/logs/trunk_fault.log
	@$(call r20_env,idm_channel) TRUNK_INPUT=$< TRUNK_REPORT=$(R20_TRUNK_FAULT)/reports/trunk_report_routed.txt \
	  $(call layout,scripts/trunk_report.tcl,$(R20_TRUNK_FAULT)/logs/trunk_report_routed.log,,$(GRADE_HOOKS)) \
	  > /dev/null || true
	@test -s $(R20_TRUNK_FAULT)/reports/trunk_report_routed.txt
	@if $(call r20_env,idm_channel) TRUNK_INPUT=$(R20_TRUNK_FAULT)/trunk_spacing.odb \
	    TRUNK_REPORT=$(R20_TRUNK_FAULT)/reports/trunk_report.txt \
	    $(call layout,scripts/trunk_report.tcl,$(R20_TRUNK_FAULT)/logs/trunk_report.log,,$(GRADE_HOOKS)) \
	    > /dev/null; then \
	  echo "FAIL trunk fault: the report passed a wire 0.3 um beside a trunk"; exit 1; \
	fi
	@tail -n 1 $(R20_TRUNK_FAULT)/reports/trunk_report.txt
	@grep "FAIL spacing: .* to net trunk_spacing_fault," $(R20_TRUNK_FAULT)/reports/trunk_report.txt || \
	  { echo "FAIL trunk fault: the report failed, but not on the added wire's spacing"; exit 1; }
	@grep FAIL $(R20_TRUNK_FAULT)/reports/trunk_report_routed.txt | sort > $(R20_TRUNK_FAULT)/reports/routed_misses.txt || true
	@grep FAIL $(R20_TRUNK_FAULT)/reports/trunk_report.txt | grep -v " to net trunk_spacing_fault," | sort \
	  > $(R20_TRUNK_FAULT)/reports/other_misses.txt || true
	@cmp -s $(R20_TRUNK_FAULT)/reports/routed_misses.txt $(R20_TRUNK_FAULT)/reports/other_misses.txt || \
	  { echo "FAIL trunk fault: the report's other misses differ from those of the layout as routed"; exit 1; }
	@echo "trunk fault: the report fails on the added wire's spacing alone, as it must"

# Landing checks of 2.0: the partition's flow through global placement and scan stitching, and the early
# sign-off of its constraints and taps on that placement
.PHONY: r20-flow-ci r20-early
r20-flow-ci: $(R20)/idm_channel/scan_stitch.def

r20-early: r20-flow-ci
	@mkdir -p $(BUILD_ROOT)/signoff
	$(call early_signoff,$(word 1,$(GRADE_CONFIGS)),$(R20)/idm_channel/scan_stitch.def)

# Baseline of the grade: failing setup endpoints by class at the slow corner on the placed stages of each 2.0
# level (ideal clocks before the tree, propagated after it) and on the routed layouts of 1.2's partition and
# 1.3's top timed at 6.6666 ns with their extracted wires, capacitance scaled as the sign-off scales it
R20_BASELINE := $(R20)/baseline
baseline = $(2) BASELINE_REPORT=$(R20_BASELINE)/$(1).txt \
  $(call layout,scripts/grade_baseline.tcl,$(R20_BASELINE)/$(1).log,,$(GRADE_HOOKS)) > /dev/null || status=1;

.PHONY: r20-baseline
r20-baseline: r20-final erased-final
	@mkdir -p $(R20_BASELINE)
	$(PYTHON) flow/scale_spef.py $(RELEASE_13)/$(TOP_LEVEL)/final/$(TOP_LEVEL).spef $(R20_BASELINE)/markhor_idm_1.3_slow.spef \
	  --corner slow
	$(PYTHON) flow/scale_spef.py $(RELEASE_12)/idm_channel/final/idm_channel.spef $(R20_BASELINE)/idm_channel_1.2_slow.spef \
	  --corner slow
	@status=0; \
	for level in $(R20_LEVELS); do \
	  for stage in global_place scan_stitch detail_place cts; do \
	    $(call baseline,$${level}_$${stage},$(call r20_env,$$level) BASELINE_STAGE=$$stage) \
	  done; \
	done; \
	$(call baseline,idm_channel_1.2_routed,LEVEL=idm_channel BUILD=$(RELEASE_12)/idm_channel GRADE_DIR=$(GRADE_150) \
	  BASELINE_STAGE=routed BASELINE_DATABASE=$(RELEASE_12)/idm_channel/final/idm_channel.odb \
	  BASELINE_SPEF=$(R20_BASELINE)/idm_channel_1.2_slow.spef) \
	$(call baseline,markhor_idm_1.3_routed,LEVEL=$(TOP_LEVEL) BUILD=$(RELEASE_13)/$(TOP_LEVEL) GRADE_DIR=$(GRADE_150) \
	  BASELINE_STAGE=routed BASELINE_DATABASE=$(RELEASE_13)/$(TOP_LEVEL)/final/$(TOP_LEVEL).odb \
	  BASELINE_SPEF=$(R20_BASELINE)/markhor_idm_1.3_slow.spef) \
	for report in $(R20_BASELINE)/*.txt; do cat $$report; echo; done; \
	exit $$status
