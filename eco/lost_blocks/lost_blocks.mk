# ECO lost_blocks: release 1.1 of the top, made on release 1.0's routed database

ECO := lost_blocks
ECO_DIR := eco/$(ECO)
ECO_BUILD := $(BUILD_ROOT)/$(ECO)
ECO_SRC := $(ECO_BUILD)/src

# Patched sources
# A copy of the released RTL, testbench, model and cases takes the ECO's patches, and the model then writes the
# cases anew. The released files are never touched.
ECO_PATCHES := $(sort $(wildcard $(ECO_DIR)/*.patch))
ECO_BENCH_FILES := $(sort $(wildcard $(ECO_DIR)/tb/*.sv))
ECO_BASE_FILES := $(sort $(wildcard rtl/*.sv tb/*.sv model/*.py tests/cases/*/* tests/cases/*.rst))
ECO_RTL_FILES = $(ECO_SRC)/rtl/idm_pkg.sv $(filter-out $(ECO_SRC)/rtl/idm_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))

.PHONY: eco-source
eco-source: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(call stamped,$(ECO_BASE_FILES) $(ECO_PATCHES) $(ECO_BENCH_FILES) $(ECO_DIR)/lost_blocks.mk)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	$(if $(ECO_BENCH_FILES),cp $(ECO_BENCH_FILES) $(ECO_SRC)/tb/)
	python3 $(ECO_SRC)/model/gen_cases.py > $(ECO_BUILD)/gen_cases.log
	touch $@
