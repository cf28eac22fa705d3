# Supply droop round the spare clusters of release 1.2, against the layouts it started from
#
# Each level's windows are its clusters' boxes grown by the first of DECAP_MARGINS (um), on the start layout
# (1.0's partition, 1.1's top) and on 1.2's. The other margins get summary lines, because no one window size
# stands for how far the grid shares charge. The charge per cycle comes from the power tables of the sign-off
# runs that judged those layouts, and the capacitance of decap and idle cells from ngspice on the kit's cell
# netlist. The report goes to $(RELEASE_12)/<level>/reports/decap_windows.txt.

DECAP_LEVELS ?= idm_channel $(TOP_LEVEL)
DECAP_MARGINS ?= 50 25 10
DECAP_SIGNOFF_ROOT ?= $(SIGNOFF_ROOT)
DECAP_CELL_DECK := scripts/decap_cells.sp

DECAP_BEFORE_idm_channel = $(BUILD_ROOT)/idm_channel/final/idm_channel
DECAP_BEFORE_$(TOP_LEVEL) = $(RELEASE_11)/$(TOP_LEVEL)/final/$(TOP_LEVEL)
DECAP_BEFORE_RUN_idm_channel = $(DECAP_SIGNOFF_ROOT)/idm_channel
DECAP_BEFORE_RUN_$(TOP_LEVEL) = $(DECAP_SIGNOFF_ROOT)/markhor_idm_lost_blocks
DECAP_AFTER_RUN_idm_channel = $(DECAP_SIGNOFF_ROOT)/idm_channel_spares
DECAP_AFTER_RUN_$(TOP_LEVEL) = $(DECAP_SIGNOFF_ROOT)/markhor_idm_spares

DECAP_WORK = $(RELEASE_12)/$(DECAP_LEVEL)/decap
DECAP_BEFORE = $(DECAP_BEFORE_$(DECAP_LEVEL))
DECAP_AFTER = $(RELEASE_12)/$(DECAP_LEVEL)/final/$(DECAP_LEVEL)
DECAP_REPORT = $(RELEASE_12)/$(DECAP_LEVEL)/reports/decap_windows.txt

DECAP_TARGETS := $(addprefix decap-windows-,$(DECAP_LEVELS))

.PHONY: decap-windows $(DECAP_TARGETS)

decap-windows: $(DECAP_TARGETS)

# One layout's cells with their boxes: level, layout without extension, sign-off run, table
define decap_cells
LEVEL=$(1) BUILD=$(RELEASE_12)/$(1) DECAP_LAYOUT=$(2) DECAP_SIGNOFF_RUN=$(3) DECAP_CELLS=$(4) \
  $(call layout,scripts/decap_windows.tcl,$(basename $(4)).log,1) > /dev/null || \
  { echo "FAIL decap windows: no cell table of $(2), $$(grep -m 1 '^Error' $(basename $(4)).log)"; exit 1; }
endef

$(DECAP_TARGETS): DECAP_LEVEL = $*
$(DECAP_TARGETS): decap-windows-%:
	@rm -rf $(DECAP_WORK) $(DECAP_REPORT)
	@mkdir -p $(DECAP_WORK) $(dir $(DECAP_REPORT))
	@$(call decap_cells,$(DECAP_LEVEL),$(DECAP_BEFORE),$(DECAP_BEFORE_RUN_$(DECAP_LEVEL)),$(DECAP_WORK)/before.tsv)
	@$(call decap_cells,$(DECAP_LEVEL),$(DECAP_AFTER),$(DECAP_AFTER_RUN_$(DECAP_LEVEL)),$(DECAP_WORK)/after.tsv)
	@$(pin) $(PYTHON) scripts/decap_windows.py --level $(DECAP_LEVEL) --margin $(DECAP_MARGINS) \
	  --spares $(RELEASE_12)/$(DECAP_LEVEL)/reports/spare_cells.txt \
	  --before $(DECAP_WORK)/before.tsv --after $(DECAP_WORK)/after.tsv \
	  --sdc $(SDC_DIR)/$(DECAP_LEVEL).func.sdc --liberty $(KIT_CELLS)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	  --lef $(KIT_CELLS)/lef/sg13g2_stdcell.lef --netlist $(KIT_CELLS)/spice/sg13g2_stdcell.spice \
	  --deck $(DECAP_CELL_DECK) --work $(DECAP_WORK) --report $(DECAP_REPORT)
