# ECO lost_blocks: release 1.1 of the top, made on release 1.0's routed database
#
# Release 1.1 lives in its own build root, $(RELEASE_11), which holds the ECO's top as markhor_idm and a link
# to 1.0's partition as idm_channel. The top's own rules of 1.0 then serve 1.1 from there as well: make is
# called again with that build root, and told that the ECO's last checkpoint, eco.odb, is not to be remade
# from 1.0's stages.

ECO := lost_blocks
ECO_DIR := eco/$(ECO)
RELEASE_11 := $(BUILD_ROOT)/release-1.1
ECO_BUILD := $(RELEASE_11)/$(TOP_LEVEL)
ECO_SRC := $(ECO_BUILD)/src
ECO_LOGS := $(ECO_BUILD)/logs
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_STAMPS := $(ECO_BUILD)/stamps
eco_stamped = $(patsubst %,$(ECO_STAMPS)/%.md5,$(1))

$(ECO_STAMPS)/%.md5: %
	@mkdir -p $(@D)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

# Patched sources
# A copy of the released RTL, testbench, model and cases takes the ECO's patches, and the model then writes the
# cases anew. The released files are never touched.
ECO_PATCHES := $(sort $(wildcard $(ECO_DIR)/*.patch))
ECO_BENCH_FILES := $(sort $(wildcard $(ECO_DIR)/tb/*.sv))
ECO_BASE_FILES := $(sort $(wildcard rtl/*.sv tb/*.sv model/*.py tests/cases/*/* tests/cases/*.rst))
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))

.PHONY: eco-source eco-synth eco-patch eco-route eco-final eco-views eco-timing-reports eco-trunk-report \
        eco-picture eco-scan-shift eco-xprop

eco-source: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(call eco_stamped,$(ECO_BASE_FILES) $(ECO_PATCHES) $(ECO_BENCH_FILES) $(ECO_DIR)/lost_blocks.mk)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	$(if $(ECO_BENCH_FILES),cp $(ECO_BENCH_FILES) $(ECO_SRC)/tb/)
	python3 $(ECO_SRC)/model/gen_cases.py > $(ECO_BUILD)/gen_cases.log
	touch $@

# Release 1.1's build root, with 1.0's partition
$(RELEASE_11)/idm_channel:
	@mkdir -p $(RELEASE_11)
	ln -sfn ../idm_channel $@

# Synthesis of the patched RTL, with the script and settings of 1.0's top
ECO_NETLIST := $(ECO_BUILD)/synth/$(TOP_LEVEL).v
eco_env := LEVEL=$(TOP_LEVEL) BUILD=$(ECO_BUILD) ECO_BUILD=$(ECO_BUILD)

eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_SRC)/applied $(call eco_stamped,$(TOP_SDC_FILES) $(TOP_SETTINGS) $(TOOL_FILES) $(TOP_VIEWS)) \
                | $(RELEASE_11)/idm_channel
	@mkdir -p $(@D) $(ECO_LOGS) $(ECO_REPORTS)
	$(eco_env) NETLIST=$@ DESIGN=$(TOP_LEVEL) RTL_FILES="$(ECO_RTL_FILES)" REPORTS=$(ECO_REPORTS) \
	  STAGES=$(ECO_BUILD)/synth/stages $(synthesize) > $(ECO_LOGS)/synth.log 2>&1

# Patch
# The changed cones between 1.0's routed netlist and the patched synthesis, as Tcl lists for the layout stages
ECO_PATCH := $(ECO_BUILD)/patch/patch_data.tcl
ECO_LIBERTY := $(KIT_CELLS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(TOP_MACROS),$(KIT_SRAMS)/lib/$(macro)_slow_1p08V_125C.lib) $(PARTITION_VIEWS)/idm_channel_slow.lib

eco-patch: $(ECO_PATCH)

$(ECO_PATCH): $(call eco_stamped,$(TOP_FINAL).v $(ECO_NETLIST) $(ECO_LIBERTY) $(ECO_DIR)/cones.py)
	@mkdir -p $(@D)
	$(PYTHON) $(ECO_DIR)/cones.py --old $(TOP_FINAL).v --new $(ECO_NETLIST) $(addprefix --liberty ,$(ECO_LIBERTY)) \
	  $(foreach macro,$(TOP_MACROS) idm_channel,--macro $(macro)) --out $(@D)/patch.json --tcl $@ \
	  > $(@D)/cones.txt
	head -n 1 $(@D)/cones.txt

# Layout stages
# patch starts from 1.0's routed top before fill, with 1.0's scan record; each later stage opens the one before.
ECO_INPUTS := $(ECO_DIR)/settings.tcl flow/common.tcl $(TOP_SETTINGS) $(TOP_SDC_FILES) $(TOP_VIEWS) tools/tools.mk \
              tools/layout_hooks.tcl
eco_layout = $(eco_env) ECO_PATCH=$(ECO_PATCH) $(2) $(call layout,$(ECO_DIR)/$(1).tcl,$(ECO_LOGS)/$(3).log,$(ROUTE_THREADS))

# 1.0's scan record of the top, written by its stitch stage; a rule of its own lets make see it in a clean run
$(TOP_BUILD)/reports/scan_chains.txt: $(TOP_BUILD)/scan_stitch.odb
	@test -s $@

$(ECO_BUILD)/patch.odb: $(call eco_stamped,$(TOP_BUILD)/eco.odb $(TOP_BUILD)/reports/scan_chains.txt $(ECO_PATCH) \
                          $(ECO_DIR)/patch.tcl $(ECO_INPUTS))
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	$(call eco_layout,patch,ECO_START=$(TOP_BUILD)/eco.odb ECO_SCAN_RECORD=$(TOP_BUILD)/reports/scan_chains.txt,patch) \
	  > /dev/null
	grep -v '^clock: u_\|^scan: \|^placement: [^0-9]' $(ECO_REPORTS)/patch.txt
	$(PYTHON) $(ECO_DIR)/frozen_except.py --patch-report $(ECO_REPORTS)/patch.txt \
	  --removed $(ECO_REPORTS)/removed_cells.txt --out $(ECO_REPORTS)/frozen_except.toml

$(ECO_BUILD)/route.odb: $(call eco_stamped,$(ECO_BUILD)/patch.odb $(ECO_DIR)/route.tcl $(ECO_INPUTS))
	$(call eco_layout,route,,route) > /dev/null

$(ECO_BUILD)/repair.odb: $(call eco_stamped,$(ECO_BUILD)/route.odb $(ECO_DIR)/repair.tcl $(ECO_INPUTS))
	$(call eco_layout,repair,ECO_MODE=func,repair_func) > /dev/null

$(ECO_BUILD)/eco.odb: $(call eco_stamped,$(ECO_BUILD)/repair.odb $(ECO_DIR)/repair.tcl $(ECO_INPUTS))
	$(call eco_layout,repair,ECO_MODE=shift,repair_shift) > /dev/null

eco-route: $(ECO_BUILD)/eco.odb

# 1.0's rules on release 1.1's build root
# From eco.odb on, the top's rules of 1.0 make the final layout, GDS, views and reports of 1.1.
release_11 = $(MAKE) --no-print-directory BUILD_ROOT=$(RELEASE_11) LEVEL=$(TOP_LEVEL) -o $(ECO_BUILD)/eco.odb

eco-final: partition-final $(ECO_BUILD)/eco.odb
	$(release_11) top-final

eco-views: eco-final
	$(release_11) top-views

eco-timing-reports: eco-views
	$(release_11) timing-reports

eco-trunk-report: eco-final
	$(release_11) trunk-report

eco-picture: eco-final
	$(release_11) routed-picture

# Gate-level checks of 1.1: the chains with 1.1's stitch record, and the four-state simulation with the patched
# RTL files in place of the released ones
ECO_REPLACED := $(addprefix $(ECO_SRC)/rtl/,$(notdir $(shell sed -n 's/^+++ b\/\(rtl\/.*\)/\1/p' $(ECO_PATCHES))))

eco-scan-shift: eco-final
	$(release_11) GATE_RUN=$(RELEASE_11)/gatesim/$(TOP_LEVEL) scan-shift

eco-xprop: eco-final
	$(release_11) GATE_RUN=$(RELEASE_11)/gatesim/$(TOP_LEVEL) XPROP_REPLACE="$(ECO_REPLACED)" xprop

# Own checks of 1.1
# The same checks as 1.0's, on release 1.1's build root. Their sign-off runs are found through links: the
# partition's 1.0 run, and the 1.1 run of the top.
ECO_SIGNOFF := $(BUILD_ROOT)/signoff/markhor_idm_lost_blocks

.PHONY: eco-signoff-root eco-own-checks eco-floorplan-check eco-checks

eco-signoff-root:
	@mkdir -p $(RELEASE_11)/signoff
	@ln -sfn ../../signoff/idm_channel $(RELEASE_11)/signoff/idm_channel
	@ln -sfn ../../signoff/markhor_idm_lost_blocks $(RELEASE_11)/signoff/$(TOP_LEVEL)

eco-own-checks: eco-final eco-signoff-root
	$(release_11) SIGNOFF_ROOT=$(RELEASE_11)/signoff own-checks

eco-floorplan-check: eco-final
	$(release_11) FLOORPLAN_CHECK_STAGE=final/$(TOP_LEVEL) floorplan-check

# Every own check of 1.1, each run even when one before failed
eco-checks:
	@status=0; \
	for check in eco-trunk-report eco-floorplan-check eco-scan-shift eco-xprop eco-own-checks; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# Picture of the changed region for the run record: the new cells boxed in red over 1.1's placement
ECO_PICTURE := $(ECO_BUILD)/eco_region.png

.PHONY: eco-region-picture
eco-region-picture: eco-final
	$(eco_env) ECO_PATCH=$(ECO_PATCH) ECO_PICTURE=$(ECO_PICTURE) QT_QPA_PLATFORM=offscreen $(pin) openroad -exit \
	  -no_splash -threads $(THREADS) -log $(ECO_LOGS)/eco_picture.log $(ECO_DIR)/picture.tcl > /dev/null
	convert $(ECO_PICTURE) -draw "$$(cat $(ECO_PICTURE).draw)" -resize 700x -colors 32 runs/markhor_idm_1.1_eco_region.png
