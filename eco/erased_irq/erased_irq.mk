# Erased-period interrupt: release 1.3 of the top, a metal-only change on release 1.2's routed top
#
# Release 1.3 lives in its own build root, $(RELEASE_13), which holds the changed top as markhor_idm and a link
# to the 1.2 partition as idm_channel. As for 1.1 and 1.2, the top's released rules make the final layout, GDS,
# views and reports from the change's last checkpoint, eco.odb.

ERASED_DIR := eco/erased_irq
RELEASE_13 := $(BUILD_ROOT)/release-1.3
ERASED_BUILD := $(RELEASE_13)/$(TOP_LEVEL)
ERASED_SRC := $(ERASED_BUILD)/src
ERASED_LOGS := $(ERASED_BUILD)/logs
ERASED_REPORTS := $(ERASED_BUILD)/reports
ERASED_STAMPS := $(RELEASE_13)/stamps
erased_stamped = $(patsubst %,$(ERASED_STAMPS)/%.md5,$(1))

$(ERASED_STAMPS)/%.md5: %
	@mkdir -p $(@D)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

.PHONY: erased-source erased-synth erased-edit erased-route erased-final erased-views erased-timing-reports \
        erased-trunk-report erased-lists

# Patched sources
# A copy of the released RTL, testbench, model and cases takes 1.1's patches, then those of 1.3, and the model
# writes the cases anew.
ERASED_PATCHES := $(sort $(wildcard $(ERASED_DIR)/*.patch))
ERASED_RTL_FILES := $(patsubst rtl/%,$(ERASED_SRC)/rtl/%,$(RTL_FILES))

erased-source: $(ERASED_SRC)/applied

$(ERASED_SRC)/applied: $(call erased_stamped,$(ECO_BASE_FILES) $(ECO_PATCHES) $(ECO_BENCH_FILES) $(ERASED_PATCHES) \
                         $(ERASED_DIR)/erased_irq.mk)
	rm -rf $(ERASED_SRC)
	mkdir -p $(ERASED_SRC)
	cp -r rtl tb model tests $(ERASED_SRC)/
	for patch in $(ECO_PATCHES) $(ERASED_PATCHES); do \
	  patch -d $(ERASED_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	$(if $(ECO_BENCH_FILES),cp $(ECO_BENCH_FILES) $(ERASED_SRC)/tb/)
	python3 $(ERASED_SRC)/model/gen_cases.py > $(ERASED_BUILD)/gen_cases.log
	touch $@

# Release 1.3's build root, with the 1.2 partition
$(RELEASE_13)/idm_channel:
	@mkdir -p $(RELEASE_13)
	ln -sfn ../release-1.2/idm_channel $@

# Synthesis of the 1.3 RTL, with the script and settings of 1.0's top. Its netlist is the reference of the
# equivalence check; the layout takes none of its cells.
ERASED_NETLIST := $(ERASED_BUILD)/synth/$(TOP_LEVEL).v
erased_env := LEVEL=$(TOP_LEVEL) BUILD=$(ERASED_BUILD)

erased-synth: $(ERASED_NETLIST)

$(ERASED_NETLIST): $(ERASED_SRC)/applied $(call erased_stamped,$(TOP_SDC_FILES) $(TOP_SETTINGS) $(TOOL_FILES) \
                     $(SPARE_VIEWS)) | $(RELEASE_13)/idm_channel
	@mkdir -p $(@D) $(ERASED_LOGS) $(ERASED_REPORTS)
	$(erased_env) NETLIST=$@ DESIGN=$(TOP_LEVEL) RTL_FILES="$(ERASED_RTL_FILES)" REPORTS=$(ERASED_REPORTS) \
	  STAGES=$(ERASED_BUILD)/synth/stages $(synthesize) > $(ERASED_LOGS)/synth.log 2>&1

# Layout stages
# edit starts from release 1.2's routed top before fill and its scan record, and writes the record with the
# new flops. route lays the touched nets again in a scratch session where every other net is held, splice puts
# their wires into the edited DEF, and assemble checks the result and writes eco.odb.
ERASED_START := $(RELEASE_12)/$(TOP_LEVEL)/eco.odb

$(RELEASE_12)/$(TOP_LEVEL)/reports/scan_chains.txt: $(RELEASE_12)/$(TOP_LEVEL)/spares_place.odb
	@test -s $@
ERASED_INPUTS := $(ERASED_DIR)/settings.tcl $(SPARES_DIR)/settings.tcl $(SPARES_DIR)/feeds.tcl flow/common.tcl \
  $(TOP_SETTINGS) $(TOP_SDC_FILES) $(SPARE_VIEWS) tools/tools.mk tools/layout_hooks.tcl
erased_layout = $(erased_env) $(2) $(call layout,$(ERASED_DIR)/$(1).tcl,$(ERASED_LOGS)/$(1).log,$(3))

$(ERASED_BUILD)/erased_edit.odb: $(call erased_stamped,$(ERASED_START) $(RELEASE_12)/$(TOP_LEVEL)/reports/scan_chains.txt \
                                   $(ERASED_DIR)/edit.tcl $(SPARES_DIR)/metal_checks.tcl $(ERASED_INPUTS)) | $(RELEASE_13)/idm_channel
	@mkdir -p $(ERASED_LOGS) $(ERASED_REPORTS)
	cp $(RELEASE_12)/$(TOP_LEVEL)/reports/scan_chains.txt $(ERASED_REPORTS)/scan_chains.txt
	$(call erased_layout,edit,ERASED_START=$(ERASED_START)) > /dev/null
	cat $(ERASED_REPORTS)/erased_edit.txt | sed -n '1,3p'

$(ERASED_BUILD)/erased_scratch.def: $(call erased_stamped,$(ERASED_BUILD)/erased_edit.odb $(ERASED_DIR)/route.tcl \
                                      $(ERASED_INPUTS))
	$(call erased_layout,route,,$(ROUTE_THREADS)) > /dev/null

ERASED_RELEASED = '$(shell sed -n 's/^set ERASED_RELEASED {\(.*\)}$$/\1/p' $(ERASED_DIR)/settings.tcl)'

$(ERASED_BUILD)/erased_route.def: $(call erased_stamped,$(ERASED_BUILD)/erased_scratch.def $(ERASED_DIR)/splice.py \
                                    $(ERASED_DIR)/settings.tcl)
	$(PYTHON) $(ERASED_DIR)/splice.py --edited $(ERASED_BUILD)/erased_edit.def --scratch $(ERASED_BUILD)/erased_scratch.def \
	  --touched $(ERASED_BUILD)/erased_touched.txt --released $(ERASED_RELEASED) --out $@

$(ERASED_BUILD)/eco.odb: $(call erased_stamped,$(ERASED_BUILD)/erased_route.def $(ERASED_DIR)/assemble.tcl \
                           $(SPARES_DIR)/metal_checks.tcl $(ERASED_INPUTS))
	$(call erased_layout,assemble,,$(ROUTE_THREADS)) > /dev/null
	sed -n '1,5p' $(ERASED_REPORTS)/erased_route.txt

erased-edit: $(ERASED_BUILD)/erased_edit.odb
erased-route: $(ERASED_BUILD)/eco.odb

# Released rules on release 1.3's build root
# From eco.odb on, the top's rules of 1.0 place the fill, which lands as in 1.2 since no cell moved, and make
# the GDS, views and reports.
release_13 = $(MAKE) --no-print-directory BUILD_ROOT=$(RELEASE_13) LEVEL=$(TOP_LEVEL) -o $(ERASED_BUILD)/eco.odb
erased_eco_stamp = $(ERASED_BUILD)/stamps/$(ERASED_BUILD)/eco.odb.md5

erased-final: spares-partition $(ERASED_BUILD)/eco.odb
	@mkdir -p $(dir $(erased_eco_stamp))
	@md5sum $(ERASED_BUILD)/eco.odb | cmp -s - $(erased_eco_stamp) || md5sum $(ERASED_BUILD)/eco.odb > $(erased_eco_stamp)
	$(release_13) top-final

erased-views: erased-final
	$(release_13) top-views

# The top's report files are named here, since the timing-reports target would make the partition's final layout
# on this root, where the partition is release 1.2's and is never remade.
ERASED_TIMING_REPORTS = $(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(ERASED_REPORTS)/handoff_$(mode)_$(corner)_summary.txt))

erased-timing-reports: erased-views
	$(release_13) $(ERASED_TIMING_REPORTS)

erased-trunk-report: erased-final
	$(release_13) trunk-report

# Spare-cell list of 1.3
# The list of 1.2's top, made again on the 1.3 layout: the spares that the change took are marked with the net
# that each now drives, and the clock points count the places that the new flops took.
ERASED_LIST := $(ERASED_REPORTS)/spare_cells.txt

erased-lists: $(ERASED_LIST)

$(ERASED_LIST): $(call erased_stamped,$(ERASED_BUILD)/final/$(TOP_LEVEL).odb $(SPARES_DIR)/spare_list.tcl \
                  $(SPARES_DIR)/metal_checks.tcl \
                  $(SPARES_DIR)/settings.tcl)
	LEVEL=$(TOP_LEVEL) BUILD=$(ERASED_BUILD) SPARE_LIST=$@ \
	  $(call layout,$(SPARES_DIR)/spare_list.tcl,$(ERASED_LOGS)/spare_list.log) > /dev/null
	head -n 2 $@

# Own checks of 1.3
# The checks of 1.2's top on release 1.3's build root, whose partition is 1.2's. Their sign-off runs are found
# through links to the runs of the 1.2 partition and the 1.3 top.
ERASED_SIGNOFF_ROOT := $(RELEASE_13)/signoff
ERASED_REPLACED = $(addprefix $(ERASED_SRC)/rtl/,$(sort $(notdir $(shell sed -n 's/^+++ b\/\(rtl\/.*\)/\1/p' \
                    $(ECO_PATCHES) $(ERASED_PATCHES)))))

.PHONY: erased-signoff-root erased-floorplan-check erased-floorplan-fault erased-scan-shift erased-xprop \
        erased-own-checks erased-checks

erased-signoff-root:
	@mkdir -p $(ERASED_SIGNOFF_ROOT)
	@ln -sfn ../../signoff/idm_channel_spares $(ERASED_SIGNOFF_ROOT)/idm_channel
	@ln -sfn ../../signoff/markhor_idm_erased_irq $(ERASED_SIGNOFF_ROOT)/$(TOP_LEVEL)

erased-floorplan-check: erased-final
	$(release_13) $(SPARE_CHECK_SETTINGS) FLOORPLAN_CHECK_STAGE=final/$(TOP_LEVEL) floorplan-check

# The floorplan check on a copy of the 1.3 layout whose used nor2 of cluster c11 has lost its output: the spare
# rule must count it as used by its inputs and fail it for the open output.
ERASED_FAULT := $(RELEASE_13)/fault/$(TOP_LEVEL)

erased-floorplan-fault: erased-final
	@mkdir -p $(ERASED_FAULT)/logs
	$(erased_env) ERASED_FAULT=$(ERASED_FAULT)/open_output.odb \
	  $(call layout,$(ERASED_DIR)/floorplan_fault.tcl,$(ERASED_FAULT)/logs/floorplan_fault.log) > /dev/null
	@if LEVEL=$(TOP_LEVEL) BUILD=$(ERASED_FAULT) CHECK_INPUT=$(ERASED_FAULT)/open_output.odb $(SPARE_CHECK_SETTINGS) \
	    $(call layout,scripts/check_floorplan.tcl,$(ERASED_FAULT)/logs/floorplan_check.log) > /dev/null; then \
	  echo "FAIL floorplan fault: the check passed a used spare with an open output"; exit 1; \
	fi
	@grep "spare-ties" $(ERASED_FAULT)/reports/floorplan_check.txt
	@grep -q "spare_c11_nor0 used (inputs A, B) with its output open" $(ERASED_FAULT)/reports/floorplan_check.txt || \
	  { echo "FAIL floorplan fault: the check failed, but not on the open output"; exit 1; }
	@echo "floorplan fault: the check fails on the used spare with an open output, as it must"

erased-scan-shift: erased-final
	$(release_13) GATE_RUN=$(RELEASE_13)/gatesim/$(TOP_LEVEL) SCAN_SHIFT_SPARES="--spare-prefix spare_c" scan-shift

erased-xprop: erased-final erased-source
	$(release_13) GATE_RUN=$(RELEASE_13)/gatesim/$(TOP_LEVEL) XPROP_REPLACE="$(ERASED_REPLACED)" xprop

# The partition of 1.3 is 1.2's, whose synthesized netlist (read by the SDC check) is 1.0's, reached through
# the link that spares-synth-links makes.
erased-own-checks: erased-final erased-synth erased-signoff-root spares-synth-links
	$(MAKE) --no-print-directory BUILD_ROOT=$(RELEASE_13) SIGNOFF_ROOT=$(ERASED_SIGNOFF_ROOT) own-checks

# Every own check of 1.3, each run even when one before failed
erased-checks:
	@status=0; \
	for check in erased-trunk-report erased-floorplan-check erased-floorplan-fault erased-scan-shift erased-xprop \
	             erased-own-checks erased-lists erased-mask-list erased-mask-fault erased-scan-fault; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# Mask-change list
# The masks of 1.3's GDS that differ from 1.2's, for the mask order. The list fails if a mask outside the plan
# changes, and erased-mask-fault shows it doing so on a copy with one Metal5 box more.
ERASED_MASKS := Via1 Metal2 Via2 Metal3 Via3 Metal4
ERASED_MASK_LIST := $(ERASED_REPORTS)/mask_changes.txt
mask_changes = $(pin) $(PYTHON) scripts/mask_changes.py --before $(RELEASE_12)/$(TOP_LEVEL)/final/$(TOP_LEVEL).gds \
  --layers $(KIT)/libs.tech/klayout/tech/sg13g2.lyp --allowed $(ERASED_MASKS)

.PHONY: erased-mask-list erased-mask-fault
erased-mask-list: $(ERASED_MASK_LIST)

$(ERASED_MASK_LIST): erased-final
	$(mask_changes) --after $(ERASED_BUILD)/final/$(TOP_LEVEL).gds --out $@

erased-mask-fault: erased-final
	@mkdir -p $(ERASED_FAULT)
	$(pin) $(PYTHON) $(ERASED_DIR)/mask_fault.py $(ERASED_BUILD)/final/$(TOP_LEVEL).gds $(ERASED_FAULT)/metal5.gds
	@if $(mask_changes) --after $(ERASED_FAULT)/metal5.gds --out $(ERASED_FAULT)/mask_changes.txt; then \
	  echo "FAIL mask fault: the list passed a Metal5 change"; exit 1; \
	fi
	@grep -q "^masks that change: .*Metal5" $(ERASED_FAULT)/mask_changes.txt || \
	  { echo "FAIL mask fault: the list failed, but does not name Metal5"; exit 1; }
	@echo "mask fault: the list fails on the Metal5 change, as it must"

# Picture of the run record: the change's wiring against 1.2's, round clusters c11 and c25
.PHONY: erased-picture
erased-picture: erased-final
	$(pin) $(PYTHON) $(ERASED_DIR)/picture.py --before $(RELEASE_12)/$(TOP_LEVEL)/final/$(TOP_LEVEL).gds \
	  --after $(ERASED_BUILD)/final/$(TOP_LEVEL).gds --window 2400 1350 3100 2000 --out $(ERASED_BUILD)/change.png
	convert $(ERASED_BUILD)/change.png -resize 700x -colors 64 runs/markhor_idm_1.3_change.png

# The scan-shift check on a copy of the scan record with the two new flops swapped: the chain keeps its length,
# so only the check's hop-by-hop comparison with the netlist can fail it.
.PHONY: erased-scan-fault
erased-scan-fault: erased-final
	@mkdir -p $(ERASED_FAULT)
	awk '/spare_c11_flop0/ { held = $$0; next } { print } /spare_c11_flop1/ { print held }' \
	  $(ERASED_REPORTS)/scan_chains.txt > $(ERASED_FAULT)/scan_chains_swapped.txt
	@if $(release_13) GATE_RUN=$(ERASED_FAULT)/gatesim SCAN_SHIFT_SPARES="--spare-prefix spare_c" \
	    SCAN_RECORDS="--record $(ERASED_FAULT)/scan_chains_swapped.txt --partition-record \
	    $(RELEASE_13)/idm_channel/reports/scan_chains.txt" scan-shift > $(ERASED_FAULT)/scan_fault.log 2>&1; then \
	  echo "FAIL scan fault: the check passed a record with the new flops swapped"; exit 1; \
	fi
	@grep -q "chain 17 has u_regfile.cfg_seed_a1\[7\]\$$_DFF_PP0_ before spare_c11_flop1" $(ERASED_FAULT)/scan_fault.log || \
	  { echo "FAIL scan fault: the check failed, but not on the swapped hop"; tail -5 $(ERASED_FAULT)/scan_fault.log; exit 1; }
	@echo "scan fault: the check fails on the swapped flops of chain 17, as it must"
