# Hand-off views, outline sizing and the IR map, on top of flow.mk

HANDOFF_DIR ?= $(FLOW_ROOT)/build/handoff
HANDOFF_ODB ?= $(FLOW_RESULTS)/6_final.odb
HANDOFF_GDS ?= $(FLOW_RESULTS)/6_final.gds
HANDOFF_AFTER ?= $(FINAL_STAMP)
HANDOFF_RCX_RULES ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
HANDOFF_CORNERS = slow fast

# Release 1.0's set keeps its views: the functional models and the project's
# own SDCs. Release 1.1's set (handoff-eco) adds the shift models and takes its
# SDCs as the stand-alone ones, written for each mode and corner.
HANDOFF_MODES ?= func
HANDOFF_SDC_func ?= $(FLOW_ROOT)/constraints/func.sdc
HANDOFF_SDC_shift ?= $(FLOW_ROOT)/constraints/shift.sdc
HANDOFF_SDC_COPIES ?= func.sdc shift.sdc
HANDOFF_VIEWS = omolon_l1i.gds omolon_l1i.v omolon_l1i.phys.v omolon_l1i.lef omolon_l1i.spef pin_order.txt \
  scan_chains.txt $(HANDOFF_SDC_COPIES) $(foreach corner,$(HANDOFF_CORNERS),omolon_l1i_$(corner).lib \
  $(foreach mode,$(filter-out func,$(HANDOFF_MODES)),omolon_l1i_$(mode)_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(mode)_$(corner).sdc))

# The chains are traced from the database. The flow's chain file of the same
# database must agree with them, and is handed off as it stands.
HANDOFF_SCAN_CHAINS ?= $(FLOW_RESULTS)/scan_chains.txt

# Like the flow's stages, the views are redone when their scripts, constraints
# or the routed block change, not when a new checkout touches their dates.
HANDOFF_INPUTS = $(addprefix $(FLOW_ROOT)/,flow/handoff_views.tcl flow/handoff_timing_model.tcl \
  flow/handoff_sdc.tcl flow/handoff_gds.py constraints/func.sdc constraints/shift.sdc flow/pin_order.txt \
  scripts/check_abstract.tcl signoff/omolon_l1i.power.toml) $(HANDOFF_SDC_func) $(HANDOFF_SDC_shift)
HANDOFF_HASH := $(call flow_hash,$(HANDOFF_INPUTS),$(FINAL_HASH) $(HANDOFF_ODB) $(HANDOFF_GDS) $(HANDOFF_SCAN_CHAINS) \
  $(HANDOFF_MODES) $(HANDOFF_SDC_COPIES))
HANDOFF_STAMP := $(HANDOFF_DIR)/.stamp-$(HANDOFF_HASH)

.PHONY: handoff check-abstract outline ir-map

# The abstract as a parent reads it: pins against the pin order, and every bump
# feed point on a supply pin of its own net
CHECK_ABSTRACT = ABSTRACT_LEF=$(HANDOFF_DIR)/omolon_l1i.lef PIN_ORDER=$(FLOW_ROOT)/flow/pin_order.txt \
  POWER_TOML=$(FLOW_ROOT)/signoff/omolon_l1i.power.toml \
  $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_abstract.tcl RUN_LOG_NAME_STEM=check_abstract

handoff: $(HANDOFF_STAMP)

$(HANDOFF_STAMP): $(HANDOFF_AFTER)
	rm -rf $(HANDOFF_DIR)/.stamp-* $(HANDOFF_DIR)/work $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS))
	mkdir -p $(HANDOFF_DIR)/work
	python3 $(FLOW_ROOT)/flow/handoff_gds.py $(HANDOFF_GDS) $(HANDOFF_DIR)/omolon_l1i.gds
	cp $(FLOW_ROOT)/flow/pin_order.txt $(addprefix $(FLOW_ROOT)/constraints/,$(HANDOFF_SDC_COPIES)) $(HANDOFF_DIR)/
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_RCX_RULES=$(HANDOFF_RCX_RULES) \
	  HANDOFF_ROOT=$(FLOW_ROOT) HANDOFF_SCAN_CHAINS=$(HANDOFF_SCAN_CHAINS) \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/handoff_views.tcl RUN_LOG_NAME_STEM=handoff_views
	for mode in $(HANDOFF_MODES); do \
	  model=omolon_l1i; sdc=$(HANDOFF_SDC_func); \
	  test $$mode = func || { model=omolon_l1i_$$mode; sdc=$(HANDOFF_SDC_shift); }; \
	  for corner in $(HANDOFF_CORNERS); do \
	    HANDOFF_CORNER=$$corner HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SDC=$$sdc \
	      HANDOFF_SPEF=$(HANDOFF_DIR)/omolon_l1i.spef HANDOFF_WORK=$(HANDOFF_DIR)/work HANDOFF_ROOT=$(FLOW_ROOT) \
	      HANDOFF_SDC_OUT=$(HANDOFF_DIR)/$${mode}_$$corner.sdc HANDOFF_NETLIST=$(HANDOFF_DIR)/omolon_l1i.v \
	      HANDOFF_DESIGN=omolon_l1i \
	      $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$${mode}_$$corner \
	      || exit 1; \
	    HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_ODB=$(HANDOFF_ODB) \
	      HANDOFF_SDC=$$sdc HANDOFF_SPEF=$(HANDOFF_DIR)/omolon_l1i.spef \
	      HANDOFF_WORK=$(HANDOFF_DIR)/work HANDOFF_LIB=$(HANDOFF_DIR)/$${model}_$$corner.lib \
	      $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/handoff_timing_model.tcl \
	      RUN_LOG_NAME_STEM=handoff_model_$${mode}_$$corner || exit 1; \
	  done; \
	done
	$(CHECK_ABSTRACT)
	cd $(HANDOFF_DIR) && for view in $(HANDOFF_VIEWS); do \
	  test -s $$view || { echo "handoff: $$view is missing or empty"; exit 1; }; \
	done
	touch $@

# Release 1.1: the views of the ECO database, in a folder of their own, with
# the shift models, stand-alone SDCs and the ECO's own sign-off figures
HANDOFF_ECO_RESULTS ?= $(FLOW_WORK)/results/asap7/omolon_l1i/eco
HANDOFF_ECO_DIR ?= $(FLOW_ROOT)/build/handoff-eco
HANDOFF_ECO_SIGNOFF ?= $(FLOW_ROOT)/build/signoff/omolon_l1i-eco
HANDOFF_ECO_VARS = HANDOFF_DIR=$(HANDOFF_ECO_DIR) HANDOFF_ODB=$(HANDOFF_ECO_RESULTS)/6_final.odb \
  HANDOFF_GDS=$(HANDOFF_ECO_RESULTS)/6_final.gds HANDOFF_AFTER=$(HANDOFF_ECO_RESULTS)/6_final.odb \
  HANDOFF_SCAN_CHAINS= HANDOFF_MODES="func shift" HANDOFF_SDC_shift=$(FLOW_ROOT)/eco/shift.sdc \
  HANDOFF_SDC_COPIES= TIMING_MODEL_PARASITICS=$(HANDOFF_ECO_SIGNOFF)/parasitics \
  IR_RUN=$(HANDOFF_ECO_SIGNOFF)/ir IR_DEF=$(HANDOFF_ECO_RESULTS)/6_final.def
.PHONY: handoff-eco check-timing-model-eco ir-map-eco
handoff-eco check-timing-model-eco ir-map-eco:
	test -s $(HANDOFF_ECO_RESULTS)/6_final.odb -a -s $(HANDOFF_ECO_RESULTS)/6_final.gds || \
	  { echo "$@: no ECO database and GDS in $(HANDOFF_ECO_RESULTS)"; exit 1; }
	$(MAKE) --no-print-directory $(patsubst %-eco,%,$@) $(HANDOFF_ECO_VARS)

# Every view of a set against its manifest
HANDOFF_MANIFEST ?= $(FLOW_ROOT)/handoff/MANIFEST
.PHONY: check-manifest
check-manifest:
	python3 $(FLOW_ROOT)/scripts/check_manifest.py $(HANDOFF_MANIFEST) --built $(HANDOFF_DIR)

check-abstract: $(HANDOFF_STAMP)
	$(CHECK_ABSTRACT)

# The Liberty models against the routed block's own port timing, with sign-off's parasitics
TIMING_MODEL_PARASITICS ?= $(FLOW_ROOT)/build/signoff/omolon_l1i/parasitics
.PHONY: check-timing-model
check-timing-model: $(HANDOFF_STAMP)
	for mode in $(HANDOFF_MODES); do \
	  model=omolon_l1i; work=timing_model; sdc=$(HANDOFF_SDC_func); \
	  test $$mode = func || { model=omolon_l1i_$$mode; work=timing_model_$$mode; sdc=$(HANDOFF_SDC_shift); }; \
	  TIMING_MODEL_ODB=$(HANDOFF_ODB) TIMING_MODEL_SDC=$$sdc \
	    TIMING_MODEL_SLOW_SPEF=$(TIMING_MODEL_PARASITICS)/SS.spef TIMING_MODEL_FAST_SPEF=$(TIMING_MODEL_PARASITICS)/FF.spef \
	    TIMING_MODEL_SLOW_LIB=$(HANDOFF_DIR)/$${model}_slow.lib TIMING_MODEL_FAST_LIB=$(HANDOFF_DIR)/$${model}_fast.lib \
	    TIMING_MODEL_WORK=$(HANDOFF_DIR)/$$work \
	    $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_timing_model.tcl RUN_LOG_NAME_STEM=check_timing_model_$$mode \
	    || exit 1; \
	done

# Port budgets by interface and the clock insertion, for the integration
# notes, from the figures that check-timing-model measured on the block
PORT_BUDGETS_RELEASE ?= 1.0
PORT_BUDGETS_SDC ?= constraints/func.sdc
.PHONY: port-budgets
port-budgets:
	test $(HANDOFF_DIR)/timing_model/block_slow.tsv -nt $(HANDOFF_STAMP) -a \
	  $(HANDOFF_DIR)/timing_model/block_fast.tsv -nt $(HANDOFF_STAMP) || \
	  { echo "port-budgets: no figures of check-timing-model on the present views"; exit 1; }
	cd $(FLOW_ROOT) && python3 scripts/port_budgets.py --slow $(HANDOFF_DIR)/timing_model/block_slow.tsv \
	  --fast $(HANDOFF_DIR)/timing_model/block_fast.tsv --model $(HANDOFF_DIR)/omolon_l1i_slow.lib \
	  --sdc $(PORT_BUDGETS_SDC) --release $(PORT_BUDGETS_RELEASE) --out $(HANDOFF_DIR)/port_budgets.rst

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

# Window in which cfg_clk may arrive against clk at the pins, from the worst
# setup and hold slack of the paths between the two clocks at SS and FF, on
# the final database with sign-off's parasitics (one session a corner)
CLOCK_OFFSET_SDC ?= constraints/func.sdc
.PHONY: clock-offset
clock-offset:
	mkdir -p $(HANDOFF_DIR)
	for corner in slow fast; do \
	  spef=SS; test $$corner = slow || spef=FF; \
	  OFFSET_CORNER=$$corner OFFSET_ODB=$(HANDOFF_ODB) OFFSET_SDC=$(FLOW_ROOT)/$(CLOCK_OFFSET_SDC) \
	    OFFSET_SPEF=$(TIMING_MODEL_PARASITICS)/$$spef.spef \
	    $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/clock_offset.tcl RUN_LOG_NAME_STEM=clock_offset_$$corner \
	    >$(HANDOFF_DIR)/clock_offset_$$corner.log 2>&1 || { tail -5 $(HANDOFF_DIR)/clock_offset_$$corner.log; exit 1; }; \
	done
	python3 $(FLOW_ROOT)/scripts/clock_offset.py --slow $(HANDOFF_DIR)/clock_offset_slow.log \
	  --fast $(HANDOFF_DIR)/clock_offset_fast.log | tee $(HANDOFF_DIR)/clock_offset.txt; \
	  status=($${PIPESTATUS[@]}); test $${status[0]} -eq 0 -a $${status[1]} -eq 0
