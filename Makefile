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

export LEVEL BUILD THREADS NETLIST

.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: all synth floorplan scan_swap macros pins power global_place scan_stitch detail_place views picture \
        flow-check flow-ci netlist equiv equiv-ci early clean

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
SDC_FILES := constraints/common.tcl constraints/$(LEVEL).func.sdc constraints/$(LEVEL).shift.sdc
SETTINGS := flow/platform.tcl flow/$(LEVEL).tcl

# Synthesis
NETLIST := $(BUILD)/synth/$(LEVEL).v

synth: $(NETLIST)

$(NETLIST): $(call stamped,$(RTL_FILES) $(SDC_FILES) $(SETTINGS) $(TOOL_FILES))
	@mkdir -p $(@D) $(LOGS) $(REPORTS)
	DESIGN=$(LEVEL) RTL_FILES="$(RTL_FILES)" NETLIST=$@ REPORTS=$(REPORTS) STAGES=$(BUILD)/synth/stages \
	  $(synthesize) > $(LOGS)/synth.log 2>&1

# Layout stages
# Each stage opens the checkpoint of the one before and writes its own.
LAYOUT_INPUTS := flow/common.tcl $(SETTINGS) $(SDC_FILES) tools/tools.mk

define layout_stage
$(1): $(BUILD)/$(1).odb

$(BUILD)/$(1).odb: $(call stamped,$(2) flow/$(1).tcl $(LAYOUT_INPUTS))
	@mkdir -p $(LOGS) $(REPORTS)
	$(call layout,flow/$(1).tcl,$(LOGS)/$(1).log) > /dev/null
endef

$(eval $(call layout_stage,floorplan,$(NETLIST)))
$(eval $(call layout_stage,scan_swap,$(BUILD)/floorplan.odb))
$(eval $(call layout_stage,macros,$(BUILD)/scan_swap.odb))
$(eval $(call layout_stage,pins,$(BUILD)/macros.odb))
$(eval $(call layout_stage,power,$(BUILD)/pins.odb))
$(eval $(call layout_stage,global_place,$(BUILD)/power.odb))
$(eval $(call layout_stage,scan_stitch,$(BUILD)/global_place.odb))
$(eval $(call layout_stage,detail_place,$(BUILD)/scan_stitch.odb))

# Stages that also write a DEF, for the picture and for tools that can't read the checkpoint
$(BUILD)/global_place.def $(BUILD)/scan_stitch.def $(BUILD)/detail_place.def: $(BUILD)/%.def: $(BUILD)/%.odb
	@test -f $@

# Netlist of the stitched placement
# The functional copy lacks the scan outputs, which the RTL ties low, and is the one compared with the RTL.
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
# The LEF abstract and the slow timing model of the placed partition let the top be synthesized and placed
# before the partition is routed.
VIEWS := $(BUILD)/views/$(LEVEL).lef $(BUILD)/views/$(LEVEL)_slow.lib

views: $(VIEWS)

$(BUILD)/views/$(LEVEL)_slow.lib: $(call stamped,$(BUILD)/detail_place.odb flow/views.tcl $(LAYOUT_INPUTS))
	@mkdir -p $(LOGS)
	$(call layout,flow/views.tcl,$(LOGS)/views.log) > /dev/null

$(BUILD)/views/$(LEVEL).lef: $(BUILD)/views/$(LEVEL)_slow.lib
	@test -f $@

# Flow checks
# They run on the stitched placement, in each mode: before the chains exist every scan data pin is an
# unconstrained endpoint.
MODES := func shift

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
TOP_NETLIST := $(BUILD_ROOT)/markhor_idm/synth/markhor_idm.v

define early_signoff
$(SIGNOFF) run signoff/$(1).toml --early $(2) --out $(BUILD_ROOT)/signoff/$(1).early -j $(THREADS) $(3) \
  > $(BUILD_ROOT)/signoff/$(1).early.log 2>&1; \
  code=$$?; cat $(BUILD_ROOT)/signoff/$(1).early.log; \
  test $$code -eq 0 && tail -n 1 $(BUILD_ROOT)/signoff/$(1).early.log | grep -q '^SIGNOFF PARTIAL'
endef

# The placed partition has only its slow timing view so far. The top's run takes that view at every corner,
# which the sdc check reads as a typical view alone and holds to the larger derate of such a view.
early:
	$(MAKE) LEVEL=idm_channel $(PARTITION_DEF) views
	$(MAKE) LEVEL=markhor_idm synth
	@mkdir -p $(BUILD_ROOT)/signoff
	status=0; \
	$(call early_signoff,idm_channel,$(PARTITION_DEF)) || status=1; \
	$(call early_signoff,markhor_idm,$(TOP_NETLIST),-D build=$(BUILD_ROOT) -D channel_typical=slow -D channel_fast=slow) \
	  || status=1; \
	exit $$status

# Picture
picture: $(BUILD)/placed.png

$(BUILD)/placed.png: $(call stamped,$(BUILD)/detail_place.def flow/picture.tcl $(SETTINGS))
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS) -log $(LOGS)/picture.log \
	  flow/picture.tcl > /dev/null

clean:
	rm -rf $(BUILD)

# The top's own stages
-include flow/markhor_idm.mk
