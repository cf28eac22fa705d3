# Spare cells: release 1.2, on release 1.0's routed partition and release 1.1's routed top
#
# Release 1.2 lives in its own build root, $(RELEASE_12), with both levels. Each level's stages start from the
# released level's last routed checkpoint and write eco.odb, and the released rules then make the final layout,
# GDS, views and reports, called again with that build root and told that eco.odb is not to be remade. The
# top's stages and final layout read the 1.2 partition's views.

SPARES_DIR := eco/spares
RELEASE_12 := $(BUILD_ROOT)/release-1.2
SPARE_LEVELS := idm_channel markhor_idm
SPARE_START_idm_channel := $(BUILD_ROOT)/idm_channel
SPARE_START_markhor_idm := $(RELEASE_11)/$(TOP_LEVEL)
SPARE_VIEWS := $(addprefix $(RELEASE_12)/idm_channel/views/,idm_channel.lef idm_channel_slow.lib idm_channel_fast.lib)
SPARE_VIEWS_idm_channel :=
SPARE_VIEWS_markhor_idm := $(SPARE_VIEWS)

SPARE_STAMPS := $(RELEASE_12)/stamps
spare_stamped = $(patsubst %,$(SPARE_STAMPS)/%.md5,$(1))

$(SPARE_STAMPS)/%.md5: %
	@mkdir -p $(@D)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

.PHONY: spares-partition spares-top spares-final spares-views spares-timing-reports spares-trunk-reports \
        spares-lists spares-picture

# Scan records of the start levels
# Each is written by its level's stitch or patch stage. make takes a file that no rule names, and that was
# missing when it read the folder, as missing for the whole run, so each record gets a rule of its own.
$(SPARE_START_idm_channel)/reports/scan_chains.txt: $(SPARE_START_idm_channel)/scan_stitch.odb
	@test -s $@

$(SPARE_START_markhor_idm)/reports/scan_chains.txt: $(SPARE_START_markhor_idm)/patch.odb
	@test -s $@

# Layout stages of one level
# place takes the released level's routed checkpoint before fill and its scan record, which stays as it is.
define spare_stages
SPARE_INPUTS_$(1) := $(SPARES_DIR)/settings.tcl $(SPARES_DIR)/feeds.tcl scripts/clock_feeds.tcl flow/common.tcl flow/platform.tcl flow/$(1).tcl \
  constraints/common.tcl constraints/$(1).func.sdc constraints/$(1).shift.sdc tools/tools.mk tools/layout_hooks.tcl
spare_layout_$(1) = LEVEL=$(1) BUILD=$(RELEASE_12)/$(1) $$(2) $$(call layout,$(SPARES_DIR)/$$(1).tcl,$(RELEASE_12)/$(1)/logs/$$(1)$$(4).log,$$(3))

$(RELEASE_12)/$(1)/spares_place.odb: $$(call spare_stamped,$(SPARE_START_$(1))/eco.odb \
    $(SPARE_START_$(1))/reports/scan_chains.txt $(SPARES_DIR)/place.tcl $$(SPARE_INPUTS_$(1)) flow/outline_top.tcl)
	@mkdir -p $(RELEASE_12)/$(1)/logs $(RELEASE_12)/$(1)/reports
	cp $(SPARE_START_$(1))/reports/scan_chains.txt $(RELEASE_12)/$(1)/reports/scan_chains.txt
	$$(call spare_layout_$(1),place,SPARE_START=$(SPARE_START_$(1))/eco.odb) > /dev/null
	grep '^count\|^rows\|^placement\|^routes' $(RELEASE_12)/$(1)/reports/spares_place.txt

$(RELEASE_12)/$(1)/spares_route.odb: $$(call spare_stamped,$(RELEASE_12)/$(1)/spares_place.odb $(SPARES_DIR)/route.tcl \
    $$(SPARE_INPUTS_$(1)) $(SPARE_VIEWS_$(1)))
	$$(call spare_layout_$(1),route,,$(ROUTE_THREADS)) > /dev/null
	head -n 4 $(RELEASE_12)/$(1)/reports/spares_route.txt

$(RELEASE_12)/$(1)/spares_repair.odb: $$(call spare_stamped,$(RELEASE_12)/$(1)/spares_route.odb $(SPARES_DIR)/repair.tcl \
    $$(SPARE_INPUTS_$(1)) $(SPARE_VIEWS_$(1)))
	$$(call spare_layout_$(1),repair,SPARE_MODE=func,$(ROUTE_THREADS),_func) > /dev/null
	cat $(RELEASE_12)/$(1)/reports/spares_repair_func.txt

$(RELEASE_12)/$(1)/eco.odb: $$(call spare_stamped,$(RELEASE_12)/$(1)/spares_repair.odb $(SPARES_DIR)/repair.tcl \
    $$(SPARE_INPUTS_$(1)) $(SPARE_VIEWS_$(1)))
	$$(call spare_layout_$(1),repair,SPARE_MODE=shift,$(ROUTE_THREADS),_shift) > /dev/null
	cat $(RELEASE_12)/$(1)/reports/spares_repair_shift.txt
endef

$(foreach level,$(SPARE_LEVELS),$(eval $(call spare_stages,$(level))))

# Released rules on release 1.2's build root
# Told that eco.odb is old, make would not look at its content stamp either, so the stamp is renewed here and a
# changed eco.odb still makes the final layout again.
release_12 = $(MAKE) --no-print-directory BUILD_ROOT=$(RELEASE_12) LEVEL=$(1) -o $(RELEASE_12)/$(1)/eco.odb
eco_stamp = $(RELEASE_12)/$(1)/stamps/$(RELEASE_12)/$(1)/eco.odb.md5

define renew_eco_stamp
@mkdir -p $(dir $(call eco_stamp,$(1)))
@md5sum $(RELEASE_12)/$(1)/eco.odb | cmp -s - $(call eco_stamp,$(1)) || \
  md5sum $(RELEASE_12)/$(1)/eco.odb > $(call eco_stamp,$(1))
endef

# The top's stages read the 1.2 partition's views, so the partition is finished first.
spares-partition: $(RELEASE_12)/idm_channel/eco.odb
	$(call renew_eco_stamp,idm_channel)
	$(call release_12,idm_channel) final

spares-top: spares-partition
	$(MAKE) --no-print-directory $(RELEASE_12)/$(TOP_LEVEL)/eco.odb
	$(call renew_eco_stamp,$(TOP_LEVEL))
	$(call release_12,$(TOP_LEVEL)) top-final

spares-final: spares-partition spares-top

# The partition's hand-off SDC stamps its synthesized netlist, which 1.2's root reaches through the link that
# spares-synth-links makes; without it make falls back on the rule that builds the partition's views anew.
spares-views: spares-final spares-synth-links
	$(call release_12,idm_channel) handoff-sdc
	$(call release_12,$(TOP_LEVEL)) top-views

# The top's report files are named here, since its timing-reports target makes the partition's final layout in
# a make without the partition's -o, which built the 1.2 partition anew from synthesis with 1.0's flow.
SPARES_TOP_TIMING_REPORTS = $(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(RELEASE_12)/$(TOP_LEVEL)/reports/handoff_$(mode)_$(corner)_summary.txt))

spares-timing-reports: spares-views
	$(call release_12,idm_channel) timing-reports
	$(call release_12,$(TOP_LEVEL)) $(SPARES_TOP_TIMING_REPORTS)

spares-trunk-reports: spares-final
	@status=0; \
	for level in $(SPARE_LEVELS); do \
	  $(call release_12,$$level) trunk-report || status=1; \
	done; \
	exit $$status

# Spare-cell lists
# One line a spare of each level's final layout, with its cluster, place and the clock net that a metal-only
# change would give a spare flop.

spares-lists: spares-final
	@for level in $(SPARE_LEVELS); do \
	  $(MAKE) --no-print-directory $(RELEASE_12)/$$level/reports/spare_cells.txt || exit 1; \
	done

define spare_list
$(RELEASE_12)/$(1)/reports/spare_cells.txt: $(call spare_stamped,$(RELEASE_12)/$(1)/final/$(1).odb \
    $(SPARES_DIR)/spare_list.tcl $(SPARES_DIR)/metal_checks.tcl $(SPARES_DIR)/settings.tcl)
	LEVEL=$(1) BUILD=$(RELEASE_12)/$(1) SPARE_LIST=$$@ \
	  $$(call layout,$(SPARES_DIR)/spare_list.tcl,$(RELEASE_12)/$(1)/logs/spare_list.log) > /dev/null
	head -n 2 $$@
endef

$(foreach level,$(SPARE_LEVELS),$(eval $(call spare_list,$(level))))

# Own checks of 1.2
# The checks of 1.0 and 1.1 on release 1.2's build root, with the spare rule in the floorplan check. Their
# sign-off runs are found through links to the runs of the two 1.2 configurations.
SPARES_SIGNOFF_ROOT := $(RELEASE_12)/signoff
SPARE_CHECK_SETTINGS := SPARE_SETTINGS=$(SPARES_DIR)/settings.tcl

.PHONY: spares-signoff-root spares-synth-links spares-floorplan-check spares-scan-shift spares-xprop spares-own-checks spares-checks

spares-signoff-root:
	@mkdir -p $(SPARES_SIGNOFF_ROOT)
	@ln -sfn ../../signoff/idm_channel_spares $(SPARES_SIGNOFF_ROOT)/idm_channel
	@ln -sfn ../../signoff/markhor_idm_spares $(SPARES_SIGNOFF_ROOT)/$(TOP_LEVEL)

spares-floorplan-check: spares-final
	@status=0; \
	for level in $(SPARE_LEVELS); do \
	  $(call release_12,$$level) $(SPARE_CHECK_SETTINGS) FLOORPLAN_CHECK_STAGE=final/$$level floorplan-check || status=1; \
	done; \
	exit $$status

spares-scan-shift: spares-final
	@status=0; \
	for level in $(SPARE_LEVELS); do \
	  $(call release_12,$$level) GATE_RUN=$(RELEASE_12)/gatesim/$$level SCAN_SHIFT_SPARES="--spare-prefix spare_c" \
	    scan-shift || status=1; \
	done; \
	exit $$status

spares-xprop: spares-final
	$(call release_12,idm_channel) GATE_RUN=$(RELEASE_12)/gatesim/idm_channel xprop
	$(call release_12,$(TOP_LEVEL)) GATE_RUN=$(RELEASE_12)/gatesim/$(TOP_LEVEL) XPROP_REPLACE="$(ECO_REPLACED)" xprop

# The constraint check reads each level's synthesized netlist, which 1.2 takes from 1.0's partition and 1.1's
# top.
spares-synth-links:
	@mkdir -p $(RELEASE_12)/idm_channel $(RELEASE_12)/$(TOP_LEVEL)
	@ln -sfn ../../idm_channel/synth $(RELEASE_12)/idm_channel/synth
	@ln -sfn ../../release-1.1/$(TOP_LEVEL)/synth $(RELEASE_12)/$(TOP_LEVEL)/synth

spares-own-checks: spares-final spares-signoff-root spares-synth-links
	$(MAKE) --no-print-directory BUILD_ROOT=$(RELEASE_12) SIGNOFF_ROOT=$(SPARES_SIGNOFF_ROOT) own-checks

# Every own check of 1.2, each run even when one before failed
spares-checks:
	@status=0; \
	for check in spares-trunk-reports spares-floorplan-check spares-scan-shift spares-xprop spares-own-checks \
	             spares-lists; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# Pictures of the run record: each level with its clusters boxed in red
.PHONY: spares-pictures
spares-pictures: spares-final
	@for level in $(SPARE_LEVELS); do \
	  picture=$(RELEASE_12)/$$level/spares.png; \
	  LEVEL=$$level BUILD=$(RELEASE_12)/$$level SPARE_PICTURE=$$picture QT_QPA_PLATFORM=offscreen $(pin) openroad -exit \
	    -no_splash -threads $(THREADS) -log $(RELEASE_12)/$$level/logs/spares_picture.log $(SPARES_DIR)/picture.tcl \
	    > /dev/null || exit 1; \
	  convert $$picture -draw "$$(cat $$picture.draw)" -resize 800x -colors 64 runs/$${level}_1.2_spares.png || exit 1; \
	done
