# Implementation flow of omolon_l1i through placement, on OpenROAD-flow-scripts
#
# A stage is redone when the content of its inputs changes, not their dates:
# the checkout is laid anew each session while build/ stays. Each stage leaves
# a stamp named by a hash of its inputs and of the stage before it.

FLOW_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_GOAL    := $(.DEFAULT_GOAL)
FLOW_VARIANT ?= base
FQ_DEPTH     ?= 12
FLOW_WORK    := $(FLOW_ROOT)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/omolon_l1i/$(FLOW_VARIANT)
FLOW_STAMPS  := $(FLOW_WORK)/stamps/$(FLOW_VARIANT)
FLOW_CONFIG  ?= $(FLOW_ROOT)/flow/config.mk
# A variant's settings file that includes the base one names it here.
FLOW_CONFIG_BASE ?=
FLOW_CORES   ?= 8

# Detailed routing of this block peaks near 30 GB, so two flows side by side
# (make signoff) would run out of memory together: they take turns at it.
FLOW_ROUTE_LOCK = flock $(FLOW_WORK)/detailed_route.lock

# The platform overwrites DONT_USE_CELLS unless it comes from the command
# line. DFFHQx4 has no scan twin, so flops must map to DFFHQN.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(FLOW_CORES) FQ_DEPTH=$(FQ_DEPTH) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  $(if $(OMOLON_TOP),OMOLON_TOP=$(abspath $(OMOLON_TOP))) $(if $(SDC_FILE),SDC_FILE=$(SDC_FILE))

# Stage inputs
FLOW_RTL = $(or $(OMOLON_TOP),$(FLOW_ROOT)/rtl/omolon_l1i.sv) \
  $(filter-out $(FLOW_ROOT)/rtl/omolon_l1i.sv,$(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv)))
FLOW_SDC = $(or $(SDC_FILE),$(firstword $(wildcard $(FLOW_ROOT)/constraints/flow.sdc) \
  $(FLOW_ROOT)/constraints/func.sdc))
SYNTH_INPUTS = $(FLOW_RTL) $(FLOW_SDC) $(FLOW_CONFIG) $(FLOW_CONFIG_BASE) $(FLOW_ROOT)/flow/set_rc.tcl
FLOORPLAN_INPUTS = $(addprefix $(FLOW_ROOT)/flow/,macro_place.tcl macro_halos.tcl place_pins.tcl pin_order.txt \
  pdn.tcl) $(wildcard $(FLOW_ROOT)/flow/scan_replace.tcl)
GLOBAL_PLACE_INPUTS = $(FLOW_ROOT)/flow/post_global_place.tcl $(wildcard $(FLOW_ROOT)/flow/scan_stitch.tcl)
CTS_INPUTS = $(addprefix $(FLOW_ROOT)/flow/,cts_pre.tcl cts_post.tcl clock_arrivals.tcl scan_reorder.tcl)
GLOBAL_ROUTE_INPUTS = $(wildcard $(FLOW_ROOT)/flow/global_route_pre.tcl)
ROUTE_INPUTS = $(wildcard $(FLOW_ROOT)/flow/detail_route_pre.tcl)
ECO_INPUTS = $(addprefix $(FLOW_ROOT)/flow/,eco.tcl clock_arrivals.tcl eco_reroute.tcl)
FINAL_INPUTS =

# Hash of a list of files (their names within the checkout and their
# content) and of the settings, chained to the stage before
flow_hash = $(shell (echo '$(2) $(patsubst $(FLOW_ROOT)/%,%,$(1))'; \
  echo '$(FLOW_DONT_USE) $(FQ_DEPTH) $(DIE_WIDTH) $(DIE_HEIGHT)'; \
  cat $(1) /dev/null) | sha1sum | cut -c1-16)
SYNTH_HASH        := $(call flow_hash,$(SYNTH_INPUTS),$(FLOW_HOME))
FLOORPLAN_HASH    := $(call flow_hash,$(FLOORPLAN_INPUTS),$(SYNTH_HASH))
GLOBAL_PLACE_HASH := $(call flow_hash,$(GLOBAL_PLACE_INPUTS),$(FLOORPLAN_HASH))
PLACE_HASH        := $(call flow_hash,,$(GLOBAL_PLACE_HASH))
CTS_HASH          := $(call flow_hash,$(CTS_INPUTS),$(PLACE_HASH))
GLOBAL_ROUTE_HASH := $(call flow_hash,$(GLOBAL_ROUTE_INPUTS),$(CTS_HASH))
ROUTE_HASH        := $(call flow_hash,$(ROUTE_INPUTS),$(GLOBAL_ROUTE_HASH))
ECO_HASH          := $(call flow_hash,$(ECO_INPUTS),$(ROUTE_HASH))
FINAL_HASH        := $(call flow_hash,$(FINAL_INPUTS),$(ECO_HASH))

SYNTH_STAMP        := $(FLOW_STAMPS)/synth-$(SYNTH_HASH)
FLOORPLAN_STAMP    := $(FLOW_STAMPS)/floorplan-$(FLOORPLAN_HASH)
GLOBAL_PLACE_STAMP := $(FLOW_STAMPS)/global_place-$(GLOBAL_PLACE_HASH)
PLACE_STAMP        := $(FLOW_STAMPS)/place-$(PLACE_HASH)
CTS_STAMP          := $(FLOW_STAMPS)/cts-$(CTS_HASH)
GLOBAL_ROUTE_STAMP := $(FLOW_STAMPS)/global_route-$(GLOBAL_ROUTE_HASH)
ROUTE_STAMP        := $(FLOW_STAMPS)/route-$(ROUTE_HASH)
ECO_STAMP          := $(FLOW_STAMPS)/eco-$(ECO_HASH)
FINAL_STAMP        := $(FLOW_STAMPS)/final-$(FINAL_HASH)

# A stamp whose database is gone counts for nothing.
flow_drop_stamp = $(if $(wildcard $(FLOW_RESULTS)/$(2)),,$(shell rm -f $(FLOW_STAMPS)/$(1)-*))
$(call flow_drop_stamp,synth,1_synth.odb)
$(call flow_drop_stamp,floorplan,2_floorplan.odb)
$(call flow_drop_stamp,global_place,3_3_place_gp.odb)
$(call flow_drop_stamp,place,3_place.odb)
$(call flow_drop_stamp,cts,4_cts.odb)
$(call flow_drop_stamp,global_route,5_1_grt.odb)
$(call flow_drop_stamp,route,5_route.odb)
$(call flow_drop_stamp,eco,5_4_eco.odb)
$(call flow_drop_stamp,final,6_final.gds)

.PHONY: reroute-case synth floorplan global-place place cts global-route route eco final ci-place check-floorplan power-sources place-report layout-image ir-estimate clock-report

synth: $(SYNTH_STAMP)
floorplan: $(FLOORPLAN_STAMP)
global-place: $(GLOBAL_PLACE_STAMP)
place: $(PLACE_STAMP)
cts: $(CTS_STAMP)
global-route: $(GLOBAL_ROUTE_STAMP)
route: $(ROUTE_STAMP)
eco: $(ECO_STAMP)
final: $(FINAL_STAMP)

$(SYNTH_STAMP):
	rm -f $(FLOW_STAMPS)/synth-*
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	mkdir -p $(FLOW_STAMPS) && touch $@

$(FLOORPLAN_STAMP): | $(SYNTH_STAMP)
	rm -f $(FLOW_STAMPS)/floorplan-*
	$(ORFS) do-floorplan
	mkdir -p $(FLOW_STAMPS) && touch $@

$(GLOBAL_PLACE_STAMP): | $(FLOORPLAN_STAMP)
	rm -f $(FLOW_STAMPS)/global_place-*
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	mkdir -p $(FLOW_STAMPS) && touch $@

$(PLACE_STAMP): | $(GLOBAL_PLACE_STAMP)
	rm -f $(FLOW_STAMPS)/place-*
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	mkdir -p $(FLOW_STAMPS) && touch $@

$(CTS_STAMP): | $(PLACE_STAMP)
	rm -f $(FLOW_STAMPS)/cts-*
	$(ORFS) do-cts
	mkdir -p $(FLOW_STAMPS) && touch $@

$(GLOBAL_ROUTE_STAMP): | $(CTS_STAMP)
	rm -f $(FLOW_STAMPS)/global_route-*
	$(ORFS) do-5_1_grt
	mkdir -p $(FLOW_STAMPS) && touch $@

$(ROUTE_STAMP): | $(GLOBAL_ROUTE_STAMP)
	rm -f $(FLOW_STAMPS)/route-*
	mkdir -p $(FLOW_WORK)
	$(FLOW_ROUTE_LOCK) $(ORFS) do-5_2_route
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	mkdir -p $(FLOW_STAMPS) && touch $@

# ECO on the routed database before fill; final reads 5_route.odb, so the ECO's result
# takes its place, while a new route stage writes it afresh.
$(ECO_STAMP): | $(ROUTE_STAMP)
	rm -f $(FLOW_STAMPS)/eco-*
	ECO_STEP=extract $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	ECO_STEP=swap $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(FLOW_ROUTE_LOCK) $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_reroute.tcl RUN_LOG_NAME_STEM=5_4_eco_reroute
	cp $(FLOW_RESULTS)/5_4_eco_rerouted.odb $(FLOW_RESULTS)/5_route.odb
	mkdir -p $(FLOW_STAMPS) && touch $@

$(FINAL_STAMP): | $(ECO_STAMP)
	rm -f $(FLOW_STAMPS)/final-*
	$(ORFS) do-finish do-gds
	mkdir -p $(FLOW_STAMPS) && touch $@

# CI: through global placement, then the flow's own checks on that database
CI_SDC ?= $(FLOW_SDC)
ci-place: $(GLOBAL_PLACE_STAMP)
	FLOW_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb FLOW_SDC=$(abspath $(CI_SDC)) \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks

# Floorplan and scan targets on the latest placed database that is up to date
CHECK_ODB ?= $(FLOW_RESULTS)/$(if $(wildcard $(PLACE_STAMP)),3_place.odb,$(if \
  $(wildcard $(GLOBAL_PLACE_STAMP)),3_3_place_gp.odb,3_place_is_not_up_to_date.odb))
check-floorplan:
	FLOW_ODB=$(CHECK_ODB) FLOW_CONFIG=$(FLOW_CONFIG) PIN_ORDER=$(FLOW_ROOT)/flow/pin_order.txt \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# Bump feed points for IR analysis, from the floorplan's M8 and M9 straps
POWER_TOML ?= $(FLOW_ROOT)/signoff/omolon_l1i.power.toml
power-sources: $(POWER_TOML)
$(POWER_TOML): $(FLOORPLAN_STAMP) $(FLOW_ROOT)/flow/bump_sources.tcl
	FLOW_ODB=$(FLOW_RESULTS)/2_floorplan.odb POWER_TOML=$@ \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/bump_sources.tcl RUN_LOG_NAME_STEM=bump_sources

# Slow-corner setup after placement, worst path by group
# (REPORT_STAGE=5_1_grt for the globally routed database, once it exists)
REPORT_STAGE ?= 3_place
place-report: $(PLACE_STAMP)
	REPORT_STAGE=$(REPORT_STAGE) $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/report_paths.tcl RUN_LOG_NAME_STEM=$(REPORT_STAGE)_paths

# Clock insertion delay and skew against the clock plan
CLOCK_STAGE ?= $(if $(wildcard $(FINAL_STAMP)),6_final,4_cts)
clock-report:
	CLOCK_STAGE=$(CLOCK_STAGE) $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report

# Picture of the layout, of the final database once it exists
IMAGE_STAGE ?= $(if $(wildcard $(FINAL_STAMP)),6_final,3_place)
layout-image: $(if $(filter 3_place,$(IMAGE_STAGE)),$(PLACE_STAMP))
	QT_QPA_PLATFORM=offscreen FLOW_ODB=$(FLOW_RESULTS)/$(IMAGE_STAGE).odb \
	  FLOW_IMAGE=$(FLOW_WORK)/$(FLOW_VARIANT)_$(IMAGE_STAGE).png \
	  FLOW_IMAGE_RESOLUTION=$(or $(IMAGE_RESOLUTION),0.1) \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/layout_image.tcl RUN_LOG_NAME_STEM=layout_image

# Static IR estimate on the placed database, at a power-virus guess
ir-estimate: $(PLACE_STAMP)
	mkdir -p $(FLOW_WORK)/ir/$(FLOW_VARIANT)
	IR_ODB=$(FLOW_RESULTS)/3_place.odb IR_SDC=$(FLOW_RESULTS)/3_place.sdc IR_SCALE=1.0 \
	  IR_SOURCES=$(FLOW_ROOT)/signoff/omolon_l1i.power.toml IR_OUT=$(FLOW_WORK)/ir/$(FLOW_VARIANT) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -exit -no_init -threads $(FLOW_CORES) $(FLOW_ROOT)/flow/ir_estimate.tcl \
	  | tee $(FLOW_WORK)/ir/$(FLOW_VARIANT)/ir_estimate.log

# The ECO reroute session on a planted case: a copy of the routed block with
# the wires of four nets taken out (tests/cases/reroute_planted.tcl)
REROUTE_CASE := reroute_case
REROUTE_RESULTS := $(FLOW_WORK)/results/asap7/omolon_l1i/$(REROUTE_CASE)
REROUTE_REPORTS := $(FLOW_WORK)/reports/asap7/omolon_l1i/$(REROUTE_CASE)
REROUTE_LOG := $(FLOW_WORK)/logs/asap7/omolon_l1i/$(REROUTE_CASE)/5_4_eco_reroute.log
REROUTE_FROM ?= $(FLOW_RESULTS)
REROUTE_DRC ?= $(FLOW_WORK)/reports/asap7/omolon_l1i/$(FLOW_VARIANT)/5_route_drc.rpt
reroute-case:
	rm -rf $(REROUTE_RESULTS) $(REROUTE_REPORTS) $(dir $(REROUTE_LOG))
	mkdir -p $(REROUTE_RESULTS) $(REROUTE_REPORTS)
	cp $(REROUTE_FROM)/5_1_grt.sdc $(REROUTE_RESULTS)/
	cp $(REROUTE_DRC) $(REROUTE_REPORTS)/5_route_drc.rpt
	CASE_IN=$(REROUTE_FROM)/5_route.odb CASE_OUT=$(REROUTE_RESULTS)/5_4_eco.odb \
	  openroad -exit -no_init -no_splash $(FLOW_ROOT)/tests/cases/reroute_planted.tcl
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) \
	  FLOW_VARIANT=$(REROUTE_CASE) NUM_CORES=$(FLOW_CORES) FQ_DEPTH=$(FQ_DEPTH) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	  run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_reroute.tcl RUN_LOG_NAME_STEM=5_4_eco_reroute
	grep -q '^the reroute stands' $(REROUTE_LOG)
	grep -Eq '^router markers: [0-9]+ before the reroute, 0 after it' $(REROUTE_LOG)

# Leave the including makefile's default target as it was.
.DEFAULT_GOAL := $(FLOW_GOAL)
