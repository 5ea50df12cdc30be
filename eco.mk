# Release 1.1: the parity error log, added by functional ECO on release 1.0's routed block
#
# The patches in eco/ go onto a copy of rtl/ and tb/. The copy is synthesized
# with the flow's own script, and the ECO stage brings the changed cones into
# release 1.0's final database.

ECO_GOAL     := $(.DEFAULT_GOAL)
ECO_SOURCE   := $(FLOW_ROOT)/build/eco/source
ECO_VARIANT  := eco
ECO_RESULTS  := $(FLOW_WORK)/results/asap7/omolon_l1i/$(ECO_VARIANT)
ECO_LOGS     := $(FLOW_WORK)/logs/asap7/omolon_l1i/$(ECO_VARIANT)
ECO_REPORTS  := $(FLOW_WORK)/reports/asap7/omolon_l1i/$(ECO_VARIANT)
ECO_STAMPS   := $(FLOW_WORK)/stamps/release-1.1
ECO_PATCHES  := $(sort $(wildcard $(FLOW_ROOT)/eco/*.patch))

ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/eco/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(ECO_VARIANT) \
  NUM_CORES=$(FLOW_CORES) FQ_DEPTH=$(FQ_DEPTH) DONT_USE_CELLS='$(FLOW_DONT_USE)' ECO_SOURCE=$(ECO_SOURCE)

# The patched copy is written afresh on every call; its stamp follows content.
# Synthesis follows the RTL patch only, so a bench change leaves the layout alone.
ECO_SOURCE_HASH := $(call flow_hash,$(ECO_PATCHES) $(FLOW_RTL) $(sort $(wildcard $(FLOW_ROOT)/tb/*.sv)),source)
ECO_SYNTH_HASH  := $(call flow_hash,$(FLOW_ROOT)/eco/rtl.patch $(FLOW_RTL) $(FLOW_CONFIG) $(FLOW_ROOT)/eco/config.mk \
  $(FLOW_SDC),$(FLOW_HOME))
ECO_SOURCE_STAMP := $(ECO_STAMPS)/source-$(ECO_SOURCE_HASH)
ECO_SYNTH_STAMP  := $(ECO_STAMPS)/synth-$(ECO_SYNTH_HASH)
$(if $(wildcard $(ECO_RESULTS)/1_2_yosys.v),,$(shell rm -f $(ECO_STAMPS)/synth-*))
$(if $(wildcard $(ECO_SOURCE)/rtl),,$(shell rm -f $(ECO_STAMPS)/source-*))

.PHONY: eco-source eco-synth

eco-source: $(ECO_SOURCE_STAMP)
$(ECO_SOURCE_STAMP):
	rm -rf $(ECO_SOURCE) $(ECO_STAMPS)/source-*
	mkdir -p $(ECO_SOURCE) $(ECO_STAMPS)
	cp -r $(FLOW_ROOT)/rtl $(FLOW_ROOT)/tb $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || exit 1; done
	touch $@

eco-synth: $(ECO_SYNTH_STAMP)
$(ECO_SYNTH_STAMP): | $(ECO_SOURCE_STAMP)
	rm -f $(ECO_STAMPS)/synth-*
	$(ECO_ORFS) do-yosys-canonicalize do-yosys
	touch $@

# Patch between the two netlists
ECO_LIBS = $(wildcard $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,LVT RVT SLVT,\
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz))) \
  $(foreach vt,LVT RVT SLVT,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_128x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
ECO_PATCH := $(FLOW_ROOT)/build/eco/patch
ECO_STAGE_HASH := $(call flow_hash,$(addprefix $(FLOW_ROOT)/eco/,netlist_patch.py apply.tcl scan_chains.tcl),$(ECO_SYNTH_HASH) $(FINAL_HASH))
ECO_STAGE_STAMP := $(ECO_STAMPS)/stage-$(ECO_STAGE_HASH)
ECO_FINAL_STAMP := $(ECO_STAMPS)/final-$(ECO_STAGE_HASH)
$(if $(wildcard $(ECO_RESULTS)/5_route.odb),,$(shell rm -f $(ECO_STAMPS)/stage-*))
$(if $(wildcard $(ECO_RESULTS)/6_final.gds),,$(shell rm -f $(ECO_STAMPS)/final-*))

.PHONY: eco-patch eco-stage eco-final
eco-patch: $(ECO_PATCH).tcl
$(ECO_PATCH).tcl: $(ECO_SYNTH_STAMP) $(FLOW_ROOT)/eco/netlist_patch.py | $(SYNTH_STAMP)
	mkdir -p $(dir $@)
	python3 $(FLOW_ROOT)/eco/netlist_patch.py $(FLOW_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v \
	  $(ECO_PATCH).json --tcl $@ --liberty $(ECO_LIBS) | tee $(ECO_PATCH).log

# The ECO stage on release 1.0's final database, then the flow's final steps
eco-stage: $(ECO_STAGE_STAMP)
$(ECO_STAGE_STAMP): $(ECO_PATCH).tcl | $(FINAL_STAMP)
	rm -f $(ECO_STAMPS)/stage-* $(ECO_STAMPS)/final-* $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/6_*
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/eco_start.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/eco_start.sdc
	ECO_STEP=extract ECO_PATCH_TCL=$(ECO_PATCH).tcl $(ECO_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/eco/apply.tcl RUN_LOG_NAME_STEM=5_5_eco_extract
	ECO_STEP=apply ECO_PATCH_TCL=$(ECO_PATCH).tcl ECO_BASE_CHAINS=$(FLOW_RESULTS)/scan_chains.txt $(FLOW_ROUTE_LOCK) $(ECO_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/eco/apply.tcl RUN_LOG_NAME_STEM=5_5_eco_apply
	cp $(ECO_RESULTS)/eco_start.sdc $(ECO_RESULTS)/5_route.sdc
	ECO_BASE_CHAINS=$(FLOW_RESULTS)/scan_chains.txt $(ECO_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/eco/scan_chains.tcl RUN_LOG_NAME_STEM=5_6_eco_scan_chains
	touch $@

eco-final: $(ECO_FINAL_STAMP)
$(ECO_FINAL_STAMP): | $(ECO_STAGE_STAMP)
	rm -f $(ECO_STAMPS)/final-*
	$(ECO_ORFS) do-finish do-gds
	touch $@

# The equiv check's undecided points, proved cone by cone in functional mode
CONE_EQUIV_FINAL  ?= $(ECO_RESULTS)/6_final.v
CONE_EQUIV_POINTS ?= $(FLOW_ROOT)/build/signoff/omolon_l1i-eco/equiv/points.txt

.PHONY: cone-equiv-eco
cone-equiv-eco:
	python3 $(FLOW_ROOT)/scripts/cone_equiv.py $(ECO_RESULTS)/1_2_yosys.v $(CONE_EQUIV_FINAL) $(CONE_EQUIV_POINTS) \
	  --hold scan_en=0

.DEFAULT_GOAL := $(ECO_GOAL)
