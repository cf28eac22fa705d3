# Top level markhor_idm, placed around four hardened copies of idm_channel

TOP := markhor_idm
TOP_BUILD := $(BUILD_ROOT)/$(TOP)
TOP_LOGS := $(TOP_BUILD)/logs
TOP_REPORTS := $(TOP_BUILD)/reports
PARTITION_VIEWS := $(BUILD_ROOT)/idm_channel/views

TOP_SETTINGS := flow/platform.tcl flow/$(TOP).tcl flow/outline_top.tcl
TOP_SDC_FILES := constraints/common.tcl constraints/$(TOP).func.sdc constraints/$(TOP).shift.sdc
TOP_VIEWS := $(PARTITION_VIEWS)/idm_channel.lef $(PARTITION_VIEWS)/idm_channel_slow.lib

TOP_NETLIST := $(TOP_BUILD)/synth/$(TOP).v

# The top's stages run with its own level, build folder and netlist, whatever LEVEL says.
top_env := LEVEL=$(TOP) BUILD=$(TOP_BUILD) NETLIST=$(TOP_NETLIST)

# Content stamps of the top's inputs, kept in its own folder
top_stamped = $(patsubst %,$(TOP_BUILD)/stamps/%.md5,$(1))

$(TOP_BUILD)/stamps/%.md5: %
	@mkdir -p $(@D)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

.PHONY: top-synth top-floorplan top-scan_swap top-macros top-pins top-power top-global_place top-scan_stitch \
        top-detail_place top-cts top-global_route top-detail_route top-eco_shift top-eco top-final top-gds top-trunk-report top-picture \
        top-routed-picture top-floorplan-check floorplan-check top-views

# Synthesis
# The partition is a black box with the timing view of its own layout.
top-synth: $(TOP_NETLIST)

$(TOP_NETLIST): $(call top_stamped,$(RTL_FILES) $(TOP_SDC_FILES) $(TOP_SETTINGS) $(TOOL_FILES) $(TOP_VIEWS))
	@mkdir -p $(@D) $(TOP_LOGS) $(TOP_REPORTS)
	$(top_env) DESIGN=$(TOP) RTL_FILES="$(RTL_FILES)" REPORTS=$(TOP_REPORTS) STAGES=$(TOP_BUILD)/synth/stages \
	  $(synthesize) > $(TOP_LOGS)/synth.log 2>&1

# Layout stages
# The outline, macros, pins and grid are the top's own; scan and placement are the stages of both levels.
define top_stage
top-$(1): $(TOP_BUILD)/$(1).odb

$(TOP_BUILD)/$(1).odb: $(call top_stamped,$(2) $(3) flow/common.tcl $(TOP_SETTINGS) $(TOP_SDC_FILES) $(TOP_VIEWS) tools/tools.mk)
	@mkdir -p $(TOP_LOGS) $(TOP_REPORTS)
	$(top_env) $(call layout,$(3),$(TOP_LOGS)/$(1).log,$(4)) > /dev/null
endef

$(eval $(call top_stage,floorplan,$(TOP_NETLIST),flow/floorplan_top.tcl))
$(eval $(call top_stage,scan_swap,$(TOP_BUILD)/floorplan.odb,flow/scan_swap.tcl))
$(eval $(call top_stage,macros,$(TOP_BUILD)/scan_swap.odb,flow/macros_top.tcl))
$(eval $(call top_stage,pins,$(TOP_BUILD)/macros.odb,flow/pins_top.tcl))
$(eval $(call top_stage,power,$(TOP_BUILD)/pins.odb,flow/pdn_top.tcl))
$(eval $(call top_stage,global_place,$(TOP_BUILD)/power.odb,flow/global_place.tcl))
$(eval $(call top_stage,scan_stitch,$(TOP_BUILD)/global_place.odb,flow/scan_stitch.tcl))
$(eval $(call top_stage,detail_place,$(TOP_BUILD)/scan_stitch.odb,flow/detail_place.tcl))
$(eval $(call top_stage,cts,$(TOP_BUILD)/detail_place.odb,flow/cts_top.tcl))
$(eval $(call top_stage,global_route,$(TOP_BUILD)/cts.odb,flow/global_route.tcl,$(ROUTE_THREADS)))
$(eval $(call top_stage,detail_route,$(TOP_BUILD)/global_route.odb,flow/detail_route.tcl,$(ROUTE_THREADS)))
$(eval $(call top_stage,eco_shift,$(TOP_BUILD)/detail_route.odb,flow/eco_shift.tcl,$(ROUTE_THREADS)))
$(eval $(call top_stage,eco,$(TOP_BUILD)/eco_shift.odb,flow/eco.tcl,$(ROUTE_THREADS)))

$(TOP_BUILD)/detail_place.def: $(TOP_BUILD)/detail_place.odb
	@test -f $@

# Final layout
# Fill and the hand-off files of the routed top, by the partition's own final stage.
TOP_FINAL := $(TOP_BUILD)/final/$(TOP)

top-final: $(TOP_FINAL).gds

$(TOP_FINAL).odb: $(call top_stamped,$(TOP_BUILD)/eco.odb flow/final.tcl flow/common.tcl $(TOP_SETTINGS) \
                    $(TOP_SDC_FILES) $(TOP_VIEWS) tools/tools.mk)
	@mkdir -p $(TOP_LOGS) $(TOP_REPORTS)
	$(top_env) $(call layout,flow/final.tcl,$(TOP_LOGS)/final.log) > /dev/null

$(TOP_FINAL).def $(TOP_FINAL).v $(TOP_FINAL).spef: $(TOP_FINAL).odb
	@test -f $@

# GDS
# Each partition is taken from the GDS of its own final layout, which holds its SRAMs and cells.
PARTITION_GDS := $(BUILD_ROOT)/idm_channel/final/idm_channel.gds
TOP_MACROS = $(shell sed -n 's/^set MACROS {\(.*\)}$$/\1/p' flow/$(TOP).tcl)

top-gds: $(TOP_FINAL).gds

$(TOP_FINAL).gds: $(call top_stamped,$(TOP_FINAL).def flow/merge_gds.py $(PARTITION_GDS) $(PARTITION_VIEWS)/idm_channel.lef)
	$(PYTHON) flow/merge_gds.py --def $(TOP_FINAL).def --map $(KIT)/libs.tech/klayout/tech/sg13g2.map \
	  --lef $(KIT_CELLS)/lef/sg13g2_tech.lef --lef $(KIT_CELLS)/lef/sg13g2_stdcell.lef \
	  $(foreach macro,$(TOP_MACROS),--lef $(KIT_SRAMS)/lef/$(macro).lef) --lef $(PARTITION_VIEWS)/idm_channel.lef \
	  --cells $(KIT_CELLS)/gds/sg13g2_stdcell.gds $(foreach macro,$(TOP_MACROS),--cells $(KIT_SRAMS)/gds/$(macro).gds) \
	  --block $(PARTITION_GDS) --out $@ > $(TOP_LOGS)/gds.log 2>&1

# Views for the chip
# The LEF abstract and a timing model for each corner, one session a corner, and the constraints of each mode
# as the timer holds them on the routed top.
TOP_VIEW_CORNERS := slow typ fast
TOP_MODES := func shift

top-views: $(TOP_BUILD)/stamps/views.done

$(TOP_BUILD)/stamps/views.done: $(call top_stamped,$(TOP_FINAL).odb $(TOP_FINAL).spef flow/views.tcl \
                                  flow/scale_spef.py flow/handoff_sdc.tcl flow/common.tcl $(TOP_SETTINGS) \
                                  $(TOP_SDC_FILES) $(TOP_VIEWS) tools/tools.mk)
	@mkdir -p $(TOP_LOGS)
	for corner in $(TOP_VIEW_CORNERS); do \
	  $(PYTHON) flow/scale_spef.py $(TOP_FINAL).spef $(TOP_FINAL)_$$corner.spef --corner $$corner \
	    || exit 1; \
	  $(top_env) VIEW_STAGE=final/$(TOP) VIEW_CORNER=$$corner \
	    $(call layout,flow/views.tcl,$(TOP_LOGS)/views_$$corner.log) > /dev/null || exit 1; \
	done
	for mode in $(TOP_MODES); do \
	  $(top_env) HANDOFF_MODE=$$mode $(call layout,flow/handoff_sdc.tcl,$(TOP_LOGS)/handoff_sdc_$$mode.log) \
	    > /dev/null || exit 1; \
	done
	touch $@

# Clock trunk report
# The report is kept when it fails; the stamp marks a pass.
top-trunk-report: $(TOP_BUILD)/stamps/trunk-report.pass

$(TOP_BUILD)/stamps/trunk-report.pass: $(call top_stamped,$(TOP_FINAL).odb scripts/trunk_report.tcl flow/common.tcl \
                                         $(TOP_SETTINGS) $(TOP_SDC_FILES) $(TOP_VIEWS))
	@mkdir -p $(TOP_REPORTS)
	$(top_env) TRUNK_INPUT=$(TOP_FINAL).odb TRUNK_REPORT=$(TOP_REPORTS)/trunk_report.txt \
	  $(call layout,scripts/trunk_report.tcl,$(TOP_LOGS)/trunk_report.log) > /dev/null; \
	  status=$$?; tail -n 1 $(TOP_REPORTS)/trunk_report.txt; exit $$status
	touch $@

# Pictures
top-picture: $(TOP_BUILD)/placed.png

top-routed-picture: $(TOP_BUILD)/routed.png

$(TOP_BUILD)/placed.png: $(call top_stamped,$(TOP_BUILD)/detail_place.def flow/picture_top.tcl $(TOP_SETTINGS))
	$(top_env) QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS) \
	  -log $(TOP_LOGS)/picture.log flow/picture_top.tcl > /dev/null

$(TOP_BUILD)/routed.png: $(call top_stamped,$(TOP_FINAL).def flow/picture_routed.tcl $(TOP_SETTINGS))
	$(top_env) QT_QPA_PLATFORM=offscreen $(pin) openroad -exit -no_splash -threads $(THREADS) \
	  -log $(TOP_LOGS)/picture_routed.log flow/picture_routed.tcl > /dev/null

# Floorplan check
# One line a check in reports/floorplan_check.txt; any failure, or a check that could not run, stops make.
FLOORPLAN_CHECK_STAGE ?= detail_place

define floorplan_check
	@mkdir -p $(2)/logs $(2)/reports
	LEVEL=$(1) BUILD=$(2) CHECK_INPUT=$(2)/$(FLOORPLAN_CHECK_STAGE).odb \
	  $(call layout,scripts/check_floorplan.tcl,$(2)/logs/floorplan_check.log) > /dev/null; \
	  status=$$?; cat $(2)/reports/floorplan_check.txt; exit $$status
endef

top-floorplan-check: $(TOP_BUILD)/$(FLOORPLAN_CHECK_STAGE).odb
	$(call floorplan_check,$(TOP),$(TOP_BUILD))

floorplan-check: $(BUILD)/$(FLOORPLAN_CHECK_STAGE).odb
	$(call floorplan_check,$(LEVEL),$(BUILD))
