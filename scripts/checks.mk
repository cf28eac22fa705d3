# The project's own checks of what sign-off does not measure
# Each target prints its reports and fails on any failed check, and on any check that could not run.

CHECKS_ROOT ?= $(BUILD_ROOT)/ownchecks
SIGNOFF_ROOT ?= $(BUILD_ROOT)/signoff
LEVELS := idm_channel markhor_idm
CHECK_LEVELS ?= $(LEVELS)
OWN_CHECKS := sdc-check clock-report em-check ir-share flat-timing squarer-equiv

.PHONY: own-checks $(OWN_CHECKS) clock-slew-check

own-checks:
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# One check script in the layout tool, given its environment, script and report path without extension. It
# prints the report, or the error that stopped the script, and sets status on a failure.
define layout_check
rm -f $(3).txt; \
$(1) $(call layout,$(2),$(3).log) > /dev/null || status=1; \
cat $(3).txt 2> /dev/null || { echo "FAIL $(notdir $(3)): no report, $$(grep -m 1 '^Error' $(3).log)"; status=1; }
endef

# Constraints of both levels and modes
SDC_DIR ?= constraints

# FUNC_SDC_DIR names a folder of each level's functional constraints (LEVEL.func.sdc) for a run at another clock
# than the layout's settings: the clock and flat-timing checks then read them.
FUNC_SDC_DIR ?=
func_sdc = $(if $(FUNC_SDC_DIR),FUNC_SDC_FILE=$(FUNC_SDC_DIR)/$(1).func.sdc)

sdc-check:
	@mkdir -p $(CHECKS_ROOT)/sdc
	@status=0; \
	for level in $(LEVELS); do \
	  for mode in $(MODES); do \
	    $(call layout_check,LEVEL=$$level BUILD=$(BUILD_ROOT)/$$level SDC_CHECK_MODE=$$mode \
	      SDC_CHECK_FILE=$(SDC_DIR)/$$level.$$mode.sdc SDC_CHECK_REPORT=$(CHECKS_ROOT)/sdc/$$level.$$mode.txt, \
	      scripts/sdc_check.tcl,$(CHECKS_ROOT)/sdc/$$level.$$mode); \
	  done; \
	done; \
	exit $$status

# Clock skew and insertion delay of each routed level
CLOCK_CORNERS := slow fast

clock-report:
	@mkdir -p $(CHECKS_ROOT)/clock
	@status=0; \
	for level in $(CHECK_LEVELS); do \
	  for corner in $(CLOCK_CORNERS); do \
	    $(call layout_check,LEVEL=$$level BUILD=$(BUILD_ROOT)/$$level CLOCK_CORNER=$$corner $(call func_sdc,$$level) \
	      CLOCK_SIGNOFF_ROOT=$(SIGNOFF_ROOT) CLOCK_REPORT=$(CHECKS_ROOT)/clock/$$level.$$corner.txt, \
	      scripts/clock_report.tcl,$(CHECKS_ROOT)/clock/$$level.$$corner); \
	  done; \
	done; \
	exit $$status

# Electromigration of the supply grids
# The currents are those of each level's sign-off run, which must have run its ir check on the final layout.
em-check:
	@mkdir -p $(CHECKS_ROOT)/em
	@status=0; \
	for level in $(CHECK_LEVELS); do \
	  $(call layout_check,LEVEL=$$level BUILD=$(BUILD_ROOT)/$$level EM_RUN=$(SIGNOFF_ROOT)/$$level \
	    EM_REPORT=$(CHECKS_ROOT)/em/$$level.txt,scripts/em_check.tcl,$(CHECKS_ROOT)/em/$$level); \
	done; \
	exit $$status

# Static IR drop of both levels against their shares
ir-share:
	@tclsh scripts/ir_share.tcl $(BUILD_ROOT) $(SIGNOFF_ROOT) $(CHECKS_ROOT)/ir_share.txt

# Transition limits with clock paths
# Every pin of each routed level against the constraints' transition limits, the clock-path limit included,
# in both modes at every corner, on the wires and effective constraints of the level's sign-off run, whose
# electrical check leaves the clock-path limit out. It is not among own-checks: the releases before 2.4 miss it
# (release 2.3's partition by 0.13 ns), and 2.4's checks call it.
SLEW_CORNERS := slow typ fast

clock-slew-check:
	@mkdir -p $(CHECKS_ROOT)/slew
	@status=0; \
	for level in $(CHECK_LEVELS); do \
	  for mode in $(MODES); do \
	    for corner in $(SLEW_CORNERS); do \
	      $(call layout_check,LEVEL=$$level BUILD=$(BUILD_ROOT)/$$level SLEW_MODE=$$mode SLEW_CORNER=$$corner \
	        SLEW_RUN=$(SIGNOFF_ROOT)/$$level SLEW_REPORT=$(CHECKS_ROOT)/slew/$$level.$$mode.$$corner.txt, \
	        scripts/clock_slew_check.tcl,$(CHECKS_ROOT)/slew/$$level.$$mode.$$corner); \
	    done; \
	  done; \
	done; \
	exit $$status

# Flat timing across the hierarchy
# The routed top with its four partitions, in both modes at the slow and fast corners. Before the top is routed,
# FLAT_TOP_STAGE can name one of its placed stages (cts, detail_place), whose netlist is then written and timed
# without the top's wires. Such a run reports its figures and fails, since they are no sign-off. The stage is
# taken as it stands and never rebuilt from here.
FLAT_TOP_STAGE ?= final
FLAT_CORNERS := slow fast
FLAT := $(CHECKS_ROOT)/flat/$(FLAT_TOP_STAGE)
FLAT_PLACED_TOP := $(if $(filter final,$(FLAT_TOP_STAGE)),,$(FLAT)/$(TOP_LEVEL).v)

define placed_top_netlist
STAGE_DATABASE=$(BUILD_ROOT)/$(TOP_LEVEL)/$(FLAT_TOP_STAGE).odb STAGE_NETLIST=$(FLAT_PLACED_TOP) \
  $(call layout,scripts/stage_netlist.tcl,$(FLAT)/netlist.log) > /dev/null || \
  { echo "FAIL no netlist of the top's $(FLAT_TOP_STAGE) stage, see $(FLAT)/netlist.log"; exit 1; }
endef

flat-timing:
	@mkdir -p $(FLAT)
	@$(if $(FLAT_PLACED_TOP),$(placed_top_netlist))
	@status=0; \
	for mode in $(MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    $(call layout_check,FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_BUILD_ROOT=$(BUILD_ROOT) \
	      $(call func_sdc,$(TOP_LEVEL)) FLAT_SIGNOFF_ROOT=$(SIGNOFF_ROOT) FLAT_PLACED_TOP=$(FLAT_PLACED_TOP) FLAT_REPORT=$(FLAT)/$$mode.$$corner.txt, \
	      scripts/flat_timing.tcl,$(FLAT)/$$mode.$$corner); \
	  done; \
	done; \
	exit $$status

# Equivalence of the squarer alone
# The top's RTL check leaves the middle bits of the squarer's cross product to random simulation, so the
# squarer is synthesized alone with the levels' settings and proved against its RTL. SQUARER_NETLIST names a
# changed copy of that netlist to prove instead.
SQUARER_RUN ?= $(BUILD_ROOT)/checks/squarer_equiv
SQUARER_NETLIST ?=

squarer-equiv:
	$(call module_equivalence,idm_squarer,scripts/idm_squarer.sdc,clk,rst_n=0,$(SQUARER_RUN),$(SQUARER_NETLIST))
