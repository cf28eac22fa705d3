# Release 2.4: release 2.3 with repeaters on the partition's SRAM clock tap
#
# Release 2.3's partition left the net from its SRAM tap buffer to its two SRAM clock buffers over the
# constraints' transition limit of clock paths, 0.45 ns (0.58 ns at the slow corner). Release 2.4 builds both
# levels again in its own root, $(RELEASE_24), from 2.3's sources by 2.3's flow, in a make of its own as
# release 2.3 does: make r24-final runs r20-final there, and so on for every r20 target. Its routed repair stage
# (eco/clock_slew/eco.tcl) runs 2.3's and then puts a repeater on each SRAM tap net that is over
# CLOCK_SLEW_TARGET. The RTL, bench, faults and design files are 2.3's, and so are the runs of the replaced
# releases' faults on their RTL (cut-runs-on-2.2, r23-137mhz-runs-on-old-rtl), which read RTL alone.

SLEW_DIR := eco/clock_slew
RELEASE_24 := $(BUILD_ROOT)/release-2.4
R24_CONFIGS := idm_channel_clock_slew markhor_idm_clock_slew
R24_137_CONFIGS := idm_channel_clock_slew_137mhz markhor_idm_clock_slew_137mhz
R24_137 := $(RELEASE_24)/at-137mhz

# Every grade target on the 2.4 root: make r24-final, r24-views, r24-checks, r24-idm_channel-eco and so on
SLEW_GRADE := $(CUT_GRADE) GRADE_RELEASE=2.4 GRADE_CONFIGS="$(R24_CONFIGS)" \
  GRADE_DESIGNS="idm_channel_cut_profiles markhor_idm_cut_profiles" GRADE_ECO_SCRIPT=$(SLEW_DIR)/eco.tcl \
  GRADE_ECO_FILES="flow/grade_150mhz/eco.tcl flow/detail_route.tcl $(SLEW_DIR)/settings.tcl"

# The 137.5 MHz rules of eco/cut_profiles/at_137mhz.mk on the 2.4 root: r24-137mhz-signoff-root,
# r24-137mhz-own-checks, r24-137mhz-timing-reports and r24-137mhz-checks, the last with the clock-slew check
SLEW_137 := AT137=r24 AT137_ROOT=$(RELEASE_24) AT137_CONFIGS="$(R24_137_CONFIGS)" \
  AT137_MORE_CHECKS="r24-137mhz-clock-slew-check clock-slew-fault"

r24-137mhz-%:
	$(MAKE) --no-print-directory $(SLEW_137) $@

r24-%: cut-source
	$(MAKE) --no-print-directory $(SLEW_GRADE) r20-$*

# Transition limits with clock paths on both 2.4 levels, from the whole runs at each clock
.PHONY: r24-clock-slew-check r24-all-checks clock-slew-fault
r24-clock-slew-check: r24-final r24-signoff-root
	$(MAKE) --no-print-directory BUILD_ROOT=$(RELEASE_24) SIGNOFF_ROOT=$(RELEASE_24)/signoff \
	  CHECKS_ROOT=$(RELEASE_24)/ownchecks clock-slew-check

r24-137mhz-clock-slew-check: r24-final r24-137mhz-signoff-root
	$(MAKE) --no-print-directory BUILD_ROOT=$(RELEASE_24) SIGNOFF_ROOT=$(R24_137)/signoff \
	  CHECKS_ROOT=$(R24_137)/ownchecks clock-slew-check

# The check on release 2.3's partition, which must fail there on the two SRAM clock buffers' inputs and on
# nothing else. It reads a run of the sign-off's parasitics and electrical checks of its own.
SLEW_FAULT := $(RELEASE_24)/fault/clock_slew
clock-slew-fault: r23-final
	@mkdir -p $(SLEW_FAULT)
	@rm -rf $(SLEW_FAULT)/signoff/idm_channel
	$(SIGNOFF) run signoff/idm_channel_cut_profiles.toml --only parasitics,electrical -j $(THREADS) \
	  --out $(SLEW_FAULT)/signoff/idm_channel > $(SLEW_FAULT)/signoff.log 2>&1
	@if $(MAKE) --no-print-directory BUILD_ROOT=$(RELEASE_23) SIGNOFF_ROOT=$(SLEW_FAULT)/signoff \
	    CHECKS_ROOT=$(SLEW_FAULT)/ownchecks CHECK_LEVELS=idm_channel clock-slew-check > $(SLEW_FAULT)/check.log 2>&1; then \
	  echo "FAIL clock-slew fault: the check passed release 2.3's partition"; exit 1; \
	fi
	@grep "^FAIL slew/" $(SLEW_FAULT)/check.log
	@test "$$(grep -c '^FAIL slew/' $(SLEW_FAULT)/check.log)" -eq 4 || \
	  { echo "FAIL clock-slew fault: not four items failed"; exit 1; }
	@test -z "$$(grep '^  [^ ]* [0-9.]* ns, limit' $(SLEW_FAULT)/check.log | grep -v 'sram_clock_buffer757[34]/A .*, clock path$$')" || \
	  { echo "FAIL clock-slew fault: the check failed other pins than the SRAM clock buffers' inputs"; exit 1; }
	@echo "clock-slew fault: the check fails release 2.3's partition on its SRAM clock buffers, as it must"

# Every own check of 2.4 at 150 MHz: those of the grade (r24-checks), the clock-slew check and its fault, and
# the runs of 2.2's RTL
r24-all-checks:
	@status=0; \
	for check in r24-checks r24-clock-slew-check clock-slew-fault cut-runs-on-2.2; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status
