# Hand-off views, outline sizing and the IR map, on top of flow.mk

HANDOFF_DIR ?= $(FLOW_ROOT)/build/handoff
HANDOFF_ODB ?= $(FLOW_RESULTS)/6_final.odb
HANDOFF_GDS ?= $(FLOW_RESULTS)/6_final.gds
HANDOFF_RCX_RULES ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
HANDOFF_CORNERS = slow fast
HANDOFF_VIEWS = omolon_l1i.gds omolon_l1i.v omolon_l1i.phys.v omolon_l1i.lef omolon_l1i.spef \
  $(foreach corner,$(HANDOFF_CORNERS),omolon_l1i_$(corner).lib) func.sdc shift.sdc pin_order.txt scan_chains.txt

# Like the flow's stages, the views are redone when their scripts, constraints
# or the routed block change, not when a new checkout touches their dates.
HANDOFF_INPUTS = $(addprefix $(FLOW_ROOT)/,flow/handoff_views.tcl flow/handoff_timing_model.tcl \
  constraints/func.sdc constraints/shift.sdc flow/pin_order.txt \
  scripts/check_abstract.tcl signoff/omolon_l1i.power.toml)
HANDOFF_HASH := $(call flow_hash,$(HANDOFF_INPUTS),$(FINAL_HASH) $(HANDOFF_ODB) $(HANDOFF_GDS))
HANDOFF_STAMP := $(HANDOFF_DIR)/.stamp-$(HANDOFF_HASH)

.PHONY: handoff check-abstract outline ir-map

# The abstract as a parent reads it: pins against the pin order, and every bump
# feed point on a supply pin of its own net
CHECK_ABSTRACT = ABSTRACT_LEF=$(HANDOFF_DIR)/omolon_l1i.lef PIN_ORDER=$(FLOW_ROOT)/flow/pin_order.txt \
  POWER_TOML=$(FLOW_ROOT)/signoff/omolon_l1i.power.toml \
  $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_abstract.tcl RUN_LOG_NAME_STEM=check_abstract

handoff: $(HANDOFF_STAMP)

$(HANDOFF_STAMP): $(FINAL_STAMP)
	rm -rf $(HANDOFF_DIR)/.stamp-* $(HANDOFF_DIR)/work $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS))
	mkdir -p $(HANDOFF_DIR)/work
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/omolon_l1i.gds
	cp $(FLOW_RESULTS)/scan_chains.txt $(HANDOFF_DIR)/
	cp $(FLOW_ROOT)/constraints/func.sdc $(FLOW_ROOT)/constraints/shift.sdc $(FLOW_ROOT)/flow/pin_order.txt $(HANDOFF_DIR)/
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_RCX_RULES=$(HANDOFF_RCX_RULES) \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/handoff_views.tcl RUN_LOG_NAME_STEM=handoff_views
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_CORNER=$$corner HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SDC=$(FLOW_ROOT)/constraints/func.sdc \
	    HANDOFF_SPEF=$(HANDOFF_DIR)/omolon_l1i.spef HANDOFF_WORK=$(HANDOFF_DIR)/work \
	    HANDOFF_LIB=$(HANDOFF_DIR)/omolon_l1i_$$corner.lib \
	    $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/handoff_timing_model.tcl RUN_LOG_NAME_STEM=handoff_model_$$corner \
	    || exit 1; \
	done
	$(CHECK_ABSTRACT)
	cd $(HANDOFF_DIR) && for view in $(HANDOFF_VIEWS); do \
	  test -s $$view || { echo "handoff: $$view is missing or empty"; exit 1; }; \
	done
	touch $@

check-abstract: $(HANDOFF_STAMP)
	$(CHECK_ABSTRACT)

# The Liberty models against the routed block's own port timing, with sign-off's parasitics
TIMING_MODEL_PARASITICS ?= $(FLOW_ROOT)/build/signoff/omolon_l1i/parasitics
.PHONY: check-timing-model
check-timing-model: $(HANDOFF_STAMP)
	TIMING_MODEL_ODB=$(HANDOFF_ODB) TIMING_MODEL_SDC=$(FLOW_ROOT)/constraints/func.sdc \
	  TIMING_MODEL_SLOW_SPEF=$(TIMING_MODEL_PARASITICS)/SS.spef TIMING_MODEL_FAST_SPEF=$(TIMING_MODEL_PARASITICS)/FF.spef \
	  TIMING_MODEL_SLOW_LIB=$(HANDOFF_DIR)/omolon_l1i_slow.lib TIMING_MODEL_FAST_LIB=$(HANDOFF_DIR)/omolon_l1i_fast.lib \
	  TIMING_MODEL_WORK=$(HANDOFF_DIR)/timing_model \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_timing_model.tcl RUN_LOG_NAME_STEM=check_timing_model

# Port budgets by interface and the clock insertion, for the integration
# notes, from the figures that check-timing-model measured on the block
PORT_BUDGETS_RUN ?= $(FLOW_VARIANT)
.PHONY: port-budgets
port-budgets:
	test $(HANDOFF_DIR)/timing_model/block_slow.tsv -nt $(HANDOFF_STAMP) -a \
	  $(HANDOFF_DIR)/timing_model/block_fast.tsv -nt $(HANDOFF_STAMP) || \
	  { echo "port-budgets: no figures of check-timing-model on the present views"; exit 1; }
	cd $(FLOW_ROOT) && python3 scripts/port_budgets.py --slow $(HANDOFF_DIR)/timing_model/block_slow.tsv \
	  --fast $(HANDOFF_DIR)/timing_model/block_fast.tsv --model $(HANDOFF_DIR)/omolon_l1i_slow.lib \
	  --sdc constraints/func.sdc --run $(PORT_BUDGETS_RUN) --out $(HANDOFF_DIR)/port_budgets.rst

# Die outline for 54% utilization, from the latest placed database of the variant
OUTLINE_PLACED = $(wildcard $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_RESULTS)/3_place.odb)
OUTLINE_ODB ?= $(if $(OUTLINE_PLACED),$(shell ls -t $(OUTLINE_PLACED) | head -1),$(FLOW_RESULTS)/3_place.odb)
OUTLINE_MARGIN ?= $(shell awk '$$1 == "CORE_MARGIN" { print $$3 }' $(FLOW_CONFIG))
outline:
	OUTLINE_ODB=$(OUTLINE_ODB) OUTLINE_MARGIN=$(OUTLINE_MARGIN) \
	  openroad -exit -no_init -no_splash -threads $(FLOW_CORES) $(FLOW_ROOT)/scripts/outline.tcl

# Heat map of sign-off's static IR drop, one picture a supply net, beside the views
# The supply is the typical corner's 0.7 V, at which sign-off judges the drop
# unless its power settings name another corner.
IR_RUN ?= $(FLOW_ROOT)/build/signoff/omolon_l1i/ir
IR_DEF ?= $(FLOW_RESULTS)/6_final.def
IR_SUPPLY_VOLTS ?= 0.7
# The north band lies above the predecode macros (y 139.2 um) and holds the
# fetch queue, refill buffers and snoop unit; the data row ends at y 86.16 um.
IR_REGIONS ?= --region north_band 0 139.2 232.848 174.96 --region data_row 0 0 232.848 86.16
ir-map:
	mkdir -p $(HANDOFF_DIR)/ir
	python3 $(FLOW_ROOT)/scripts/ir_map.py --def $(IR_DEF) --volts $(IR_SUPPLY_VOLTS) $(IR_REGIONS) \
	  --out $(HANDOFF_DIR)/ir $(IR_RUN)/VDD.voltage.csv $(IR_RUN)/VSS.voltage.csv \
	  | tee $(HANDOFF_DIR)/ir/summary.txt; status=($${PIPESTATUS[@]}); test $${status[0]} -eq 0 -a $${status[1]} -eq 0
