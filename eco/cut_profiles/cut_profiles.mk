# Release 2.3: the mend of range profiles cut by a core reset on release 2.2, both levels laid out again by the
# grade's flow
#
# The sources are 2.2's patched copy with the mend's patches on top, and the model writes the cases anew. Only
# the top's RTL changes. The grade's rules of flow/grade_150mhz/grade.mk build the release in its own root,
# $(RELEASE_23), in a make of their own: make r23-final runs r20-final there, and so on for every r20 target.

CUT_DIR := eco/cut_profiles
RELEASE_23 := $(BUILD_ROOT)/release-2.3
CUT_SRC := $(RELEASE_23)/src
CUT_PATCHES := $(sort $(wildcard $(CUT_DIR)/*.patch))
CUT_STAMPS := $(RELEASE_23)/stamps
CUT_RTL_FILES := $(patsubst $(PERIODS_SRC)/%,$(CUT_SRC)/%,$(PERIODS_RTL_FILES))

$(CUT_STAMPS)/%.md5: %
	@mkdir -p $(@D)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

.PHONY: cut-source

# Patched sources
cut-source: $(CUT_SRC)/applied

$(CUT_SRC)/applied: $(PERIODS_SRC)/applied $(patsubst %,$(CUT_STAMPS)/%.md5,$(CUT_PATCHES) $(CUT_DIR)/cut_profiles.mk)
	rm -rf $(CUT_SRC)
	mkdir -p $(CUT_SRC)
	cp -r $(PERIODS_SRC)/rtl $(PERIODS_SRC)/tb $(PERIODS_SRC)/model $(PERIODS_SRC)/tests $(CUT_SRC)/
	for patch in $(CUT_PATCHES); do \
	  patch -d $(CUT_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	python3 $(CUT_SRC)/model/gen_cases.py > $(RELEASE_23)/gen_cases.log
	touch $@

# Every grade target on the 2.3 root: make r23-final, r23-views, r23-checks, r23-idm_channel-cts and so on
CUT_GRADE := GRADE_RELEASE=2.3 GRADE_SOURCE=$(CUT_SRC) GRADE_RTL_FILES="$(CUT_RTL_FILES)" \
  GRADE_XPROP_DESIGNS=1 \
  GRADE_CONFIGS="idm_channel_cut_profiles markhor_idm_cut_profiles" GRADE_FAULTS=tests/faults/release-2.3 \
  GRADE_FAULTS_FROM=2.3 \
  GRADE_FLOW_FILES="flow/grade_150mhz/trunk_repair.tcl flow/grade_150mhz/trunk_stacks.tcl scripts/trunk_rules.tcl" \
  GRADE_ENV="TRUNK_REPAIR=1 LIMITS_AFTER_SETUP=1 TRUNK_STACKS=1 LIMITS_ROUTED=1"

r23-%: cut-source
	$(MAKE) --no-print-directory $(CUT_GRADE) r20-$*

# The run of 2.3's input case on 2.2's RTL: it must fail there, as it passes on 2.3's
CUT_RUNS := cut_by_reset
CUT_ON_22 := $(RELEASE_23)/runs_on_2.2
.PHONY: cut-runs-on-2.2
cut-runs-on-2.2: $(CUT_SRC)/applied $(PERIODS_SRC)/applied
	$(PYTHON) scripts/runs_on_rtl.py --config signoff/markhor_idm_cut_profiles.toml --rtl $(PERIODS_SRC)/rtl \
	  --runs $(CUT_RUNS) --name rtl_2.2 --out $(CUT_ON_22)
	$(SIGNOFF) run $(CUT_ON_22)/config.toml --only bench -j $(THREADS) --out $(CUT_ON_22)/signoff \
	  > $(CUT_ON_22)/signoff.log 2>&1 || true
	@grep -E "^ +fail run/test=" $(CUT_ON_22)/signoff.log || true
	@for run in $(CUT_RUNS); do \
	  grep -q "^ *fail run/test=$$run: BENCH FAIL" $(CUT_ON_22)/signoff.log || \
	    { echo "FAIL runs on 2.2: $$run did not fail on 2.2's RTL with a bench verdict"; exit 1; }; \
	done
	@echo "runs on 2.2: $(CUT_RUNS) fail on 2.2's RTL, as they must"
