# Hand-offs of the replaced releases 1.0 to 2.2, outside the build
#
# Releases 1.0 to 2.2 carry the range-profile faults of the README's table of faults and are replaced by release
# 2.3, at 137.5 MHz and at 150 MHz. Their hand-offs are no longer offered, and the Makefile does not include this
# file. These are the rules as they ran, in the Makefile of commit 0454886, where make handoff-1.0 to handoff-2.2
# give those releases' views (there make handoff gave 2.3's at 150 MHz). Their layouts still rebuild exactly from
# the committed files: 1.0 to 1.3 are built by every make signoff, and 2.0 to 2.2 by make r20-final, r21-final
# and r22-final.

# Hand-off
# Views of both routed levels for chip integration, the top's in build/views and the partition's in
# build/views/idm_channel. Each level gives its GDS, abstract and final netlist, a timing model and wires for
# every corner, the constraints of each mode, and in reports/ its hand-off timing and trunk report. The trunk
# reports go with the views whether or not the rule holds, since make signoff is where the rule is judged. Any
# file that is missing or empty is named, and fails the target. make handoff-2.2 to handoff-1.0 give releases
# 2.2 to 1.0 in build/views-2.2 to build/views-1.0.
HANDOFF_REPORTS = $(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),$(foreach check,setup hold summary, \
                    handoff_$(mode)_$(corner)_$(check).txt))) trunk_report.txt

# Files of level $(1) in build root $(2), and the folder $(3) that takes them
handoff_folder = $(3)$(if $(filter $(TOP_LEVEL),$(1)),,/$(1))
handoff_views = $(addprefix $(2)/$(1)/,final/$(1).gds views/$(1).lef final/$(1).v \
  $(foreach corner,$(VIEW_CORNERS),views/$(1)_$(corner).lib final/$(1)_$(corner).spef) \
  $(foreach mode,$(MODES),views/$(1).$(mode).sdc))
handoff_reports = $(addprefix $(2)/$(1)/reports/,$(HANDOFF_REPORTS))

# gather, which copies files into a folder and names each one that is missing or empty, is the Makefile's.

# Gathers the partition from root $(1) and the top from root $(2) into folder $(3)
define handoff_gather
rm -rf $(3)
@status=0; \
$(call gather,$(call handoff_views,idm_channel,$(1)),$(call handoff_folder,idm_channel,$(1),$(3))) \
$(call gather,$(call handoff_reports,idm_channel,$(1)),$(call handoff_folder,idm_channel,$(1),$(3))/reports) \
$(call gather,$(call handoff_views,$(TOP_LEVEL),$(2)),$(call handoff_folder,$(TOP_LEVEL),$(2),$(3))) \
$(call gather,$(call handoff_reports,$(TOP_LEVEL),$(2)),$(call handoff_folder,$(TOP_LEVEL),$(2),$(3))/reports) \
exit $$status
cd $(3) && find . -type f | sort
endef

.PHONY: handoff-1.2 handoff-1.1 handoff-1.0 handoff-partition
handoff-partition:
	$(MAKE) --no-print-directory LEVEL=idm_channel final handoff-sdc timing-reports
	-$(MAKE) --no-print-directory LEVEL=idm_channel trunk-report

handoff-1.0: handoff-partition
	$(MAKE) --no-print-directory LEVEL=markhor_idm final top-views timing-reports
	-$(MAKE) --no-print-directory LEVEL=markhor_idm trunk-report
	$(call handoff_gather,$(BUILD_ROOT),$(BUILD_ROOT),$(BUILD_ROOT)/views-1.0)

handoff-1.1: handoff-partition eco-timing-reports
	-$(MAKE) --no-print-directory eco-trunk-report
	$(call handoff_gather,$(BUILD_ROOT),$(RELEASE_11),$(BUILD_ROOT)/views-1.1)

# Release 1.2 also hands over each level's spare-cell list, in build/views-1.2.
handoff-1.2: spares-timing-reports spares-lists
	-$(MAKE) --no-print-directory spares-trunk-reports
	$(call handoff_gather,$(RELEASE_12),$(RELEASE_12),$(BUILD_ROOT)/views-1.2)
	@status=0; \
	$(call gather,$(RELEASE_12)/idm_channel/reports/spare_cells.txt,$(BUILD_ROOT)/views-1.2/idm_channel/reports) \
	$(call gather,$(RELEASE_12)/$(TOP_LEVEL)/reports/spare_cells.txt,$(BUILD_ROOT)/views-1.2/reports) \
	exit $$status

# Release 1.3 takes 1.2's partition with its spare-cell list, and its top brings its own list, which marks the
# spares it used, and the mask-change list against 1.2 for the mask order.
.PHONY: handoff-1.3
handoff-1.3: spares-timing-reports spares-lists erased-timing-reports erased-lists erased-mask-list
	-$(MAKE) --no-print-directory spares-trunk-reports erased-trunk-report
	$(call handoff_gather,$(RELEASE_12),$(RELEASE_13),$(BUILD_ROOT)/views-1.3)
	@status=0; \
	$(call gather,$(RELEASE_12)/idm_channel/reports/spare_cells.txt,$(BUILD_ROOT)/views-1.3/idm_channel/reports) \
	$(call gather,$(RELEASE_13)/$(TOP_LEVEL)/reports/spare_cells.txt $(ERASED_MASK_LIST),$(BUILD_ROOT)/views-1.3/reports) \
	exit $$status

# Releases 2.2 to 2.0 hand over both levels of their own build roots with their spare-cell lists. The hand-offs
# of 2.2 and 2.1 stop when a level's trunk report fails. Those of the released layouts, 1.0 to 2.0, hand
# over each level's trunk report as it stands, failed or not (the pending list gives their misses).
define grade_handoff
$(call handoff_gather,$(1),$(1),$(2))
@status=0; \
$(call gather,$(1)/idm_channel/reports/spare_cells.txt,$(2)/idm_channel/reports) \
$(call gather,$(1)/$(TOP_LEVEL)/reports/spare_cells.txt,$(2)/reports) \
exit $$status
endef

.PHONY: handoff-2.2 handoff-2.1 handoff-2.0

handoff-2.2: r22-views r22-timing-reports r22-lists r22-trunk-reports
	$(call grade_handoff,$(RELEASE_22),$(BUILD_ROOT)/views-2.2)

handoff-2.1: r21-views r21-timing-reports r21-lists r21-trunk-reports
	$(call grade_handoff,$(RELEASE_21),$(BUILD_ROOT)/views-2.1)

handoff-2.0: r20-views r20-timing-reports r20-lists
	-$(MAKE) --no-print-directory r20-trunk-reports
	$(call grade_handoff,$(R20),$(BUILD_ROOT)/views-2.0)

