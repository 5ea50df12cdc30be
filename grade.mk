# Release 2.1: the 1 GHz grade of release 1.1 with the repair, on release 1.0's outline and pins
#
# The grade's RTL is release 1.1's (rtl/ with eco/rtl.patch), the repair in
# grade/rtl.patch and any later grade/rtl*.patch, and its bench is release
# 1.1's (tb/ with eco/tb.patch) and grade/tb.patch, applied in that order to a
# copy. Its flow is the base flow as a variant of its own, with the settings
# of grade/config.mk.

GRADE_GOAL    := $(.DEFAULT_GOAL)
GRADE_VARIANT := grade
GRADE_SOURCE  := $(FLOW_ROOT)/build/grade/source
GRADE_STAMPS  := $(FLOW_WORK)/stamps/release-2.0
GRADE_RESULTS := $(FLOW_WORK)/results/asap7/omolon_l1i/$(GRADE_VARIANT)
GRADE_RTL_PATCHES := $(FLOW_ROOT)/eco/rtl.patch $(sort $(wildcard $(FLOW_ROOT)/grade/rtl*.patch))
GRADE_PATCHES := $(GRADE_RTL_PATCHES) $(FLOW_ROOT)/eco/tb.patch $(sort $(wildcard $(FLOW_ROOT)/grade/tb*.patch))

GRADE_SOURCE_HASH := $(call flow_hash,$(GRADE_PATCHES) $(FLOW_RTL) $(sort $(wildcard $(FLOW_ROOT)/tb/*.sv)),source)
GRADE_SOURCE_STAMP := $(GRADE_STAMPS)/source-$(GRADE_SOURCE_HASH)
$(if $(wildcard $(GRADE_SOURCE)/rtl),,$(shell rm -f $(GRADE_STAMPS)/source-*))

.PHONY: grade-source
grade-source: $(GRADE_SOURCE_STAMP)
$(GRADE_SOURCE_STAMP):
	rm -rf $(GRADE_SOURCE) $(GRADE_STAMPS)/source-*
	mkdir -p $(GRADE_SOURCE) $(GRADE_STAMPS)
	cp -r $(FLOW_ROOT)/rtl $(FLOW_ROOT)/tb $(GRADE_SOURCE)/
	for patch in $(GRADE_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(GRADE_SOURCE) < $$patch || exit 1; done
	touch $@

# The flow's stages and reports on the grade. Synthesis follows the RTL and
# its patches, so a bench change leaves the layout alone. The feed points go
# to a file of the grade's own, held equal to release 1.0's at sign-off.
# The grade's stages run at eight threads, whatever the base flow is given,
# since placement and routing repeat exactly only at a fixed count.
GRADE_CORES := 8
GRADE_POWER_TOML := $(FLOW_ROOT)/build/grade/omolon_l1i.power.toml
GRADE_FLOW = $(MAKE) --no-print-directory FLOW_VARIANT=$(GRADE_VARIANT) FLOW_CORES=$(GRADE_CORES) \
  FLOW_CONFIG=$(FLOW_ROOT)/grade/config.mk FLOW_CONFIG_BASE=$(FLOW_ROOT)/flow/config.mk \
  SDC_FILE=$(FLOW_ROOT)/grade/flow.sdc FLOW_RTL="$(FLOW_RTL) $(GRADE_RTL_PATCHES)" \
  POWER_TOML=$(GRADE_POWER_TOML)
GRADE_TARGETS := $(addprefix grade-,synth floorplan global-place place cts global-route route eco final \
  ci-place check-floorplan power-sources place-report layout-image clock-report)

.PHONY: $(GRADE_TARGETS)
$(GRADE_TARGETS): grade-source
	$(GRADE_FLOW) $(patsubst grade-%,%,$@)


# Release 2.1's hand-off views, in a folder of their own: functional and shift
# models, stand-alone SDCs at 1 GHz, and the grade's own sign-off figures
GRADE_HANDOFF_DIR := $(FLOW_ROOT)/build/handoff-grade
GRADE_SIGNOFF := $(FLOW_ROOT)/build/signoff/omolon_l1i_1ghz
GRADE_HANDOFF_VARS = HANDOFF_DIR=$(GRADE_HANDOFF_DIR) HANDOFF_MODES="func shift" \
  HANDOFF_SDC_func=$(FLOW_ROOT)/grade/func.sdc HANDOFF_SDC_shift=$(FLOW_ROOT)/eco/shift.sdc HANDOFF_SDC_COPIES= \
  TIMING_MODEL_PARASITICS=$(GRADE_SIGNOFF)/parasitics IR_RUN=$(GRADE_SIGNOFF)/ir \
  PORT_BUDGETS_SDC=grade/func.sdc PORT_BUDGETS_RELEASE=2.1 CLOCK_OFFSET_SDC=grade/func.sdc
.PHONY: handoff-grade check-timing-model-grade ir-map-grade port-budgets-grade clock-offset-grade
# The abstract check reads the grade's own feed points, so they come first.
handoff-grade: grade-power-sources
handoff-grade check-timing-model-grade ir-map-grade port-budgets-grade clock-offset-grade: grade-source
	$(GRADE_FLOW) $(patsubst %-grade,%,$@) $(GRADE_HANDOFF_VARS)

.DEFAULT_GOAL := $(GRADE_GOAL)
