# Release 2.2: the range-profile period mend on release 2.1, both levels laid out again by the grade's flow
#
# The sources are 2.1's patched copy with the mend's patches on top, and the model writes the cases anew. The
# grade's rules of flow/grade_150mhz/grade.mk build the release in its own root, $(RELEASE_22), in a make of
# their own: make r22-final runs r20-final there, and so on for every r20 target.

PERIODS_DIR := eco/profile_periods
RELEASE_22 := $(BUILD_ROOT)/release-2.2
PERIODS_SRC := $(RELEASE_22)/src
PERIODS_PATCHES := $(sort $(wildcard $(PERIODS_DIR)/*.patch))
PERIODS_STAMPS := $(RELEASE_22)/stamps
PERIODS_RTL_FILES := $(patsubst $(STALE_SRC)/%,$(PERIODS_SRC)/%,$(STALE_RTL_FILES))

$(PERIODS_STAMPS)/%.md5: %
	@mkdir -p $(@D)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

.PHONY: periods-source

# Patched sources
periods-source: $(PERIODS_SRC)/applied

$(PERIODS_SRC)/applied: $(STALE_SRC)/applied $(patsubst %,$(PERIODS_STAMPS)/%.md5,$(PERIODS_PATCHES) $(PERIODS_DIR)/profile_periods.mk)
	rm -rf $(PERIODS_SRC)
	mkdir -p $(PERIODS_SRC)
	cp -r $(STALE_SRC)/rtl $(STALE_SRC)/tb $(STALE_SRC)/model $(STALE_SRC)/tests $(PERIODS_SRC)/
	for patch in $(PERIODS_PATCHES); do \
	  patch -d $(PERIODS_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	python3 $(PERIODS_SRC)/model/gen_cases.py > $(RELEASE_22)/gen_cases.log
	touch $@

# Every grade target on the 2.2 root: make r22-final, r22-views, r22-checks, r22-idm_channel-cts and so on
PERIODS_GRADE := GRADE_RELEASE=2.2 GRADE_SOURCE=$(PERIODS_SRC) GRADE_RTL_FILES="$(PERIODS_RTL_FILES)" \
  GRADE_XPROP_DESIGNS=1 \
  GRADE_CONFIGS="idm_channel_profile_periods markhor_idm_profile_periods" GRADE_FAULTS=tests/faults/release-2.2 \
  GRADE_FAULTS_FROM=2.2 \
  GRADE_FLOW_FILES="flow/grade_150mhz/trunk_repair.tcl flow/grade_150mhz/trunk_stacks.tcl scripts/trunk_rules.tcl" \
  GRADE_ENV="TRUNK_REPAIR=1 LIMITS_AFTER_SETUP=1 TRUNK_STACKS=1 LIMITS_ROUTED=1"

r22-%: periods-source
	$(MAKE) --no-print-directory $(PERIODS_GRADE) r20-$*

# The runs of 2.2's input cases on 2.1's RTL: each must fail there, as it passes on 2.2's
PERIODS_RUNS := pause_after_hold repeat_after_hold reset_after_hold
PERIODS_ON_21 := $(RELEASE_22)/runs_on_2.1
.PHONY: periods-runs-on-2.1
periods-runs-on-2.1: $(PERIODS_SRC)/applied $(STALE_SRC)/applied
	$(PYTHON) scripts/runs_on_rtl.py --config signoff/idm_channel_profile_periods.toml --rtl $(STALE_SRC)/rtl \
	  --runs $(PERIODS_RUNS) --name rtl_2.1 --out $(PERIODS_ON_21)
	$(SIGNOFF) run $(PERIODS_ON_21)/config.toml --only bench -j $(THREADS) --out $(PERIODS_ON_21)/signoff \
	  > $(PERIODS_ON_21)/signoff.log 2>&1 || true
	@grep -E "^ +fail run/test=" $(PERIODS_ON_21)/signoff.log || true
	@for run in $(PERIODS_RUNS); do \
	  grep -q "^ *fail run/test=$$run: BENCH FAIL" $(PERIODS_ON_21)/signoff.log || \
	    { echo "FAIL runs on 2.1: $$run did not fail on 2.1's RTL with a bench verdict"; exit 1; }; \
	done
	@echo "runs on 2.1: $(PERIODS_RUNS) fail on 2.1's RTL, as they must"
