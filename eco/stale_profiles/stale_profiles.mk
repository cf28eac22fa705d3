# Release 2.1: the range-profile age mend on release 2.0, both levels laid out again by the grade's flow
#
# The sources are 1.3's patched copy with the mend's patches on top, and the model writes the cases anew. The
# grade's rules of flow/grade_150mhz/grade.mk build the release in its own root, $(RELEASE_21), in a make of
# their own: make r21-final runs r20-final there, and so on for every r20 target.

STALE_DIR := eco/stale_profiles
RELEASE_21 := $(BUILD_ROOT)/release-2.1
STALE_SRC := $(RELEASE_21)/src
STALE_PATCHES := $(sort $(wildcard $(STALE_DIR)/*.patch))
STALE_STAMPS := $(RELEASE_21)/stamps
STALE_CHANGED := $(sort $(shell sed -n 's/^+++ b\/\(rtl\/.*\.sv\).*/\1/p' $(STALE_DIR)/rtl.patch 2>/dev/null))
STALE_RTL_FILES := $(patsubst rtl/%,$(STALE_SRC)/rtl/%,$(RTL_FILES) $(filter-out $(RTL_FILES),$(STALE_CHANGED)))

$(STALE_STAMPS)/%.md5: %
	@mkdir -p $(@D)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

.PHONY: stale-source

# Patched sources
stale-source: $(STALE_SRC)/applied

$(STALE_SRC)/applied: $(ERASED_SRC)/applied $(patsubst %,$(STALE_STAMPS)/%.md5,$(STALE_PATCHES) $(STALE_DIR)/stale_profiles.mk)
	rm -rf $(STALE_SRC)
	mkdir -p $(STALE_SRC)
	cp -r $(ERASED_SRC)/rtl $(ERASED_SRC)/tb $(ERASED_SRC)/model $(ERASED_SRC)/tests $(STALE_SRC)/
	for patch in $(STALE_PATCHES); do \
	  patch -d $(STALE_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	python3 $(STALE_SRC)/model/gen_cases.py > $(RELEASE_21)/gen_cases.log
	touch $@

# Every grade target on the 2.1 root: make r21-final, r21-views, r21-checks, r21-idm_channel-cts and so on
STALE_GRADE := GRADE_RELEASE=2.1 GRADE_SOURCE=$(STALE_SRC) GRADE_RTL_FILES="$(STALE_RTL_FILES)" \
  GRADE_XPROP_DESIGNS=1 \
  GRADE_CONFIGS="idm_channel_stale_profiles markhor_idm_stale_profiles" GRADE_FAULTS=tests/faults/release-2.1 GRADE_FAULTS_FROM=2.1 \
  GRADE_FLOW_FILES="flow/grade_150mhz/trunk_repair.tcl scripts/trunk_rules.tcl" GRADE_ENV="TRUNK_REPAIR=1 LIMITS_AFTER_SETUP=1"

r21-%: stale-source
	$(MAKE) --no-print-directory $(STALE_GRADE) r20-$*

# The runs of long Doppler holds on 1.3's RTL: each must fail there, as it passes on 2.1's
STALE_ON_13 := $(RELEASE_21)/runs_on_1.3
.PHONY: stale-runs-on-1.3
stale-runs-on-1.3: $(STALE_SRC)/applied $(ERASED_SRC)/applied
	$(PYTHON) scripts/runs_on_rtl.py --config signoff/idm_channel_stale_profiles.toml --rtl $(ERASED_SRC)/rtl \
	  --runs long_hold late_edge hold_past_32 --name rtl_1.3 --out $(STALE_ON_13)
	$(SIGNOFF) run $(STALE_ON_13)/config.toml --only bench -j $(THREADS) --out $(STALE_ON_13)/signoff \
	  > $(STALE_ON_13)/signoff.log 2>&1 || true
	@grep -E "^ +fail run/test=" $(STALE_ON_13)/signoff.log || true
	@for run in long_hold late_edge hold_past_32; do \
	  grep -q "^ *fail run/test=$$run: BENCH FAIL" $(STALE_ON_13)/signoff.log || \
	    { echo "FAIL runs on 1.3: $$run did not fail on 1.3's RTL with a bench verdict"; exit 1; }; \
	done
	@echo "runs on 1.3: long_hold, late_edge and hold_past_32 fail on 1.3's RTL, as they must"
