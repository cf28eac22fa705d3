# Trial of a metal-only change on the 1.2 partition, with one cluster's spares
#
# No current build or check needs the trial, so the Makefile no longer includes this file. make
# spares-metal-trial runs it at commit 0454886.
#
# The stage opens the partition's final layout and writes its own in trial/, so nothing of release 1.2 is made
# again. Timing is read on the extracted wires before and after the change, one mode and corner a session.

TRIAL := $(RELEASE_12)/idm_channel/trial
TRIAL_REPORTS := $(RELEASE_12)/idm_channel/reports
TRIAL_SPARE_LIST := $(TRIAL_REPORTS)/spare_cells.txt
TRIAL_INPUT_before := $(RELEASE_12)/idm_channel/final/idm_channel.odb
TRIAL_INPUT_after := $(TRIAL)/trial.odb
TRIAL_SIGNOFF := signoff/idm_channel_metal_trial.toml
TRIAL_SIGNOFF_OUT ?= $(TRIAL)/signoff

.PHONY: spares-metal-trial spares-metal-trial-timing

$(TRIAL)/trial.odb: $(call spare_stamped,$(TRIAL_INPUT_before) $(TRIAL_SPARE_LIST) $(SPARES_DIR)/trial.tcl $(SPARES_DIR)/metal_checks.tcl \
    $(SPARE_INPUTS_idm_channel))
	$(call spare_layout_idm_channel,trial,SPARE_LIST=$(TRIAL_SPARE_LIST),$(ROUTE_THREADS)) > /dev/null
	grep '^trial\|^route\|^cells' $(TRIAL_REPORTS)/spares_trial.txt

define trial_timing
$(TRIAL_REPORTS)/spares_trial_$(1)_$(2)_$(3).txt: $(call spare_stamped,$(TRIAL_INPUT_$(1)) $(TRIAL)/trial.odb \
    $(SPARES_DIR)/trial_timing.tcl $(SPARE_INPUTS_idm_channel))
	$$(call spare_layout_idm_channel,trial_timing,TRIAL_INPUT=$(TRIAL_INPUT_$(1)) TRIAL_MODE=$(2) TRIAL_CORNER=$(3) \
	  TRIAL_REPORT=$$@,,_$(1)_$(2)_$(3)) > /dev/null
endef

TRIAL_TIMING := $(foreach input,before after,$(foreach mode,$(MODES),$(foreach corner,slow fast,\
  $(TRIAL_REPORTS)/spares_trial_$(input)_$(mode)_$(corner).txt)))
$(foreach input,before after,$(foreach mode,$(MODES),$(foreach corner,slow fast,\
  $(eval $(call trial_timing,$(input),$(mode),$(corner))))))

spares-metal-trial-timing: $(TRIAL_TIMING)
	@cat $(TRIAL_TIMING)

# The floorplan check counts the used spares as used and holds the rule for the rest. The sign-off run takes
# only the frozen, routing and antenna groups.
spares-metal-trial: spares-metal-trial-timing
	@status=0; \
	$(call release_12,idm_channel) $(SPARE_CHECK_SETTINGS) FLOORPLAN_CHECK_STAGE=trial/trial floorplan-check \
	  || status=1; \
	cp $(TRIAL_REPORTS)/floorplan_check.txt $(TRIAL)/floorplan_check.txt; \
	$(pin) signoff run $(TRIAL_SIGNOFF) --only frozen,routing,antenna -j 4 --out $(TRIAL_SIGNOFF_OUT) || status=1; \
	exit $$status
