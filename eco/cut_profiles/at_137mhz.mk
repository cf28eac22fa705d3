# Release 2.3 at 137.5 MHz, the clock of the requirements
#
# Release 2.3's layouts, laid out by the grade's flow at 6.6666 ns, serve at 137.5 MHz as they stand: the same
# GDS, abstracts, netlists, timing models and extracted wires, judged against the 137.5 MHz limits with the
# constraints and the bench at 7.2727 ns (signoff/idm_channel_cut_profiles_137mhz.toml and
# signoff/markhor_idm_cut_profiles_137mhz.toml). These rules give what changes with the clock: the own checks
# that read the functional constraints or the whole runs, the runs of the replaced releases' faults on their RTL
# with the 137.5 MHz bench, and the hand-off's constraints and timing reports. Their files go to $(R23_137).
#
# Release 2.4 runs the same rules on its own layouts in a make of its own, with AT137 set to r24, AT137_ROOT to
# its root and AT137_CONFIGS to its configurations (eco/clock_slew/clock_slew.mk).

AT137 ?= r23
AT137_ROOT ?= $(RELEASE_23)
AT137_CONFIGS ?= idm_channel_cut_profiles_137mhz markhor_idm_cut_profiles_137mhz
AT137_MORE_CHECKS ?=
R23_137 := $(AT137_ROOT)/at-137mhz
R23_137_CONFIGS := $(AT137_CONFIGS)
R23_137_LEVELS := idm_channel $(TOP_LEVEL)
R23_137_PERIODS := idm_channel,func {clk 7.2727} markhor_idm,func {clk 7.2727 ring_clk 40.0}

.PHONY: $(AT137)-137mhz-signoff-root $(AT137)-137mhz-own-checks r23-137mhz-runs-on-old-rtl \
        $(AT137)-137mhz-timing-reports $(AT137)-137mhz-checks

# The whole runs of both configurations under the levels' names, and the 137.5 MHz constraints of each level
$(AT137)-137mhz-signoff-root:
	@mkdir -p $(R23_137)/signoff $(R23_137)/constraints
	@ln -sfn ../../../signoff/$(word 1,$(R23_137_CONFIGS)) $(R23_137)/signoff/idm_channel
	@ln -sfn ../../../signoff/$(word 2,$(R23_137_CONFIGS)) $(R23_137)/signoff/$(TOP_LEVEL)
	@for level in $(R23_137_LEVELS); do \
	  for mode in $(MODES); do \
	    ln -sfn $(CURDIR)/constraints/$$level.$$mode.sdc $(R23_137)/constraints/$$level.$$mode.sdc; \
	  done; \
	done

# The constraint, clock, electromigration, IR-share and flat-timing checks and the squarer's proof on the 2.3
# layouts, with the 137.5 MHz constraints and the whole runs at 137.5 MHz
$(AT137)-137mhz-own-checks: $(AT137)-final $(AT137)-137mhz-signoff-root
	$(MAKE) --no-print-directory BUILD_ROOT=$(AT137_ROOT) SIGNOFF_ROOT=$(R23_137)/signoff SDC_DIR=$(R23_137)/constraints \
	  FUNC_SDC_DIR=$(R23_137)/constraints CHECKS_ROOT=$(R23_137)/ownchecks SQUARER_RUN=$(R23_137)/checks/squarer_equiv \
	  LAYOUT_HOOKS=$(GRADE_HOOKS) GRADE_DIR=flow/grade_150mhz SDC_CHECK_PERIODS="$(R23_137_PERIODS)" own-checks

# 2.3's runs of the faults of releases 1.0 to 2.2 with the 137.5 MHz bench, each on the RTL of a release that
# has the fault: each must fail there, as it passes on 2.3's. On 1.3's RTL, the 137.5 MHz product before 2.3,
# late_edge, repeat_after_hold and reset_after_hold (the partition's configuration) and cut_by_reset (the top's)
# fail; pause_after_hold, repeat_after_hold and reset_after_hold fail on 2.1's RTL, and cut_by_reset on 2.2's.
# long_hold and hold_past_32 pass on 1.3's RTL with 2.3's bench, whose compressor raises no first bin later than
# at an age of 15, so they are not among them (the integration notes' weaknesses).
# Entries: RTL folder, release, level of the configuration, runs
R23_137_OLD_RTL := $(ERASED_SRC)/rtl:1.3:idm_channel:late_edge,repeat_after_hold,reset_after_hold \
  $(ERASED_SRC)/rtl:1.3:$(TOP_LEVEL):cut_by_reset \
  $(STALE_SRC)/rtl:2.1:idm_channel:pause_after_hold,repeat_after_hold,reset_after_hold \
  $(PERIODS_SRC)/rtl:2.2:$(TOP_LEVEL):cut_by_reset

r23-137mhz-runs-on-old-rtl: $(ERASED_SRC)/applied $(STALE_SRC)/applied $(PERIODS_SRC)/applied $(CUT_SRC)/applied
	@status=0; \
	for entry in $(R23_137_OLD_RTL); do \
	  rtl=$${entry%%:*}; rest=$${entry#*:}; release=$${rest%%:*}; rest=$${rest#*:}; level=$${rest%%:*}; \
	  runs="$$(echo $${rest#*:} | tr , ' ')"; out=$(R23_137)/runs_on_$$release.$$level; \
	  $(PYTHON) scripts/runs_on_rtl.py --config signoff/$${level}_cut_profiles_137mhz.toml --rtl $$rtl --runs $$runs \
	    --name rtl_$${release}_$${level}_137mhz --out $$out || { status=1; continue; }; \
	  $(SIGNOFF) run $$out/config.toml --only bench -j $(THREADS) --out $$out/signoff > $$out/signoff.log 2>&1; \
	  grep -E "^ +fail run/test=" $$out/signoff.log; \
	  for run in $$runs; do \
	    if grep -q "^ *fail run/test=$$run: BENCH FAIL" $$out/signoff.log; then \
	      echo "runs on $$release at 137.5 MHz: $$run fails on $$release's RTL, as it must"; \
	    else \
	      echo "FAIL runs on $$release at 137.5 MHz: $$run did not fail on $$release's RTL with a bench verdict"; status=1; \
	    fi; \
	  done; \
	done; \
	exit $$status

# Hand-off constraints of each mode and hand-off timing of each mode at the slow and fast corners at 137.5 MHz,
# each in a session of its own on the 2.3 layouts
r23_137_env = LEVEL=$(1) BUILD=$(AT137_ROOT)/$(1) NETLIST=$(AT137_ROOT)/$(1)/synth/$(1).v GRADE_DIR=flow/grade_150mhz \
  FUNC_SDC_FILE=constraints/$(1).func.sdc HANDOFF_VIEWS_DIR=$(R23_137)/$(1)/views HANDOFF_REPORTS_DIR=$(R23_137)/$(1)/reports

$(AT137)-137mhz-timing-reports: $(AT137)-views
	@mkdir -p $(foreach level,$(R23_137_LEVELS),$(R23_137)/$(level)/logs)
	@status=0; \
	for level in $(R23_137_LEVELS); do \
	  for mode in $(MODES); do \
	    $(call r23_137_env,$$level) HANDOFF_MODE=$$mode \
	      $(call layout,flow/grade_150mhz/handoff_sdc.tcl,$(R23_137)/$$level/logs/handoff_sdc_$$mode.log,,$(GRADE_HOOKS)) \
	      > /dev/null || { echo "FAIL $$level $$mode: no hand-off constraints"; status=1; }; \
	    for corner in $(HANDOFF_CORNERS); do \
	      $(call r23_137_env,$$level) TIMING_MODE=$$mode TIMING_CORNER=$$corner \
	        $(call layout,flow/grade_150mhz/timing_reports.tcl,$(R23_137)/$$level/logs/handoff_$${mode}_$$corner.log,,$(GRADE_HOOKS)) \
	        > /dev/null || { echo "FAIL $$level $$mode $$corner: no hand-off timing"; status=1; }; \
	    done; \
	  done; \
	done; \
	exit $$status

# Every own check of 2.3 at 137.5 MHz: those of r23-checks that do not depend on the clock (frames, carried
# faults, trunk reports, floorplan, scan shift, X propagation, spare lists, each with its check on a bad copy),
# and the two above in place of r23-checks' own checks at 150 MHz
R23_CLOCK_FREE_CHECKS := $(addprefix $(AT137)-,frame-check frame-fault faults-check trunk-reports trunk-fault \
  floorplan-check floorplan-fault scan-shift xprop lists) $(AT137_MORE_CHECKS)

$(AT137)-137mhz-checks:
	@status=0; \
	for check in $(R23_CLOCK_FREE_CHECKS) $(AT137)-137mhz-own-checks r23-137mhz-runs-on-old-rtl; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status
