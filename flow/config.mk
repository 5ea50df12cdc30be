# Omolon-L1I settings for OpenROAD-flow-scripts, by stage

OMOLON_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
OMOLON_FLOW := $(OMOLON_ROOT)/flow

export PLATFORM        = asap7
export DESIGN_NAME     = omolon_l1i
export DESIGN_NICKNAME = omolon_l1i
export NUM_CORES      ?= 4

# Design
OMOLON_TOP ?= $(OMOLON_ROOT)/rtl/omolon_l1i.sv
export VERILOG_FILES = $(OMOLON_TOP) \
  $(filter-out $(OMOLON_ROOT)/rtl/omolon_l1i.sv,$(sort $(wildcard $(OMOLON_ROOT)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang

FQ_DEPTH ?= 12
export VERILOG_TOP_PARAMS = FQ_DEPTH $(FQ_DEPTH)

# The flow reads its own copy of the functional constraints, in which scan_en
# stays free so that repair also sees the shift paths.
export SDC_FILE ?= $(firstword $(wildcard $(OMOLON_ROOT)/constraints/flow.sdc) $(OMOLON_ROOT)/constraints/func.sdc)
export ABC_CLOCK_PERIOD_IN_PS = 1176

# Memories
OMOLON_MACROS = fakeram_256x128 fakeram_256x64 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(OMOLON_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(OMOLON_MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

# Libraries and corners
# LVT comes first so that it gives the flip-flops and clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(OMOLON_FLOW)/set_rc.tcl

# Synthesis
# The kit's adder map (FAx1, HAxp5) and ABC's own pass inside synth give slow
# arithmetic at this clock; ORFS still runs its ABC mapping afterwards.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export SYNTH_HIERARCHICAL = 0

# Floorplan
# Die about 4:3 with the long edge north, sized by scripts/outline.tcl for 54%
# utilization of the placed twelve-entry netlist. The core margin of 2.16 um is
# 8 rows and 40 sites, so that macro and row grids stay on the M4 and M5 tracks.
DIE_WIDTH   ?= 232.848
DIE_HEIGHT  ?= 174.96
CORE_MARGIN  = 2.16
export DIE_AREA  = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = $(CORE_MARGIN) $(CORE_MARGIN) \
  $(shell awk 'BEGIN { print $(DIE_WIDTH) - $(CORE_MARGIN), $(DIE_HEIGHT) - $(CORE_MARGIN) }')

export MACRO_PLACEMENT_TCL = $(OMOLON_FLOW)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(OMOLON_FLOW)/macro_halos.tcl
# Rows stop 2.16 um short of a macro's pin edge (and its back), so that the
# router reaches every M4 pin, and 1.08 um short of its top and bottom.
export MACRO_ROWS_HALO_X   = 2.16
export MACRO_ROWS_HALO_Y   = 1.08
export IO_CONSTRAINTS      = $(OMOLON_FLOW)/place_pins.tcl
export OMOLON_PIN_ORDER   ?= $(OMOLON_FLOW)/pin_order.txt
export PDN_TCL             = $(OMOLON_FLOW)/pdn.tcl

# Scan flops replace plain ones once the floorplan exists.
OMOLON_SCAN_REPLACE = $(OMOLON_FLOW)/scan_replace.tcl
export POST_FLOORPLAN_TCL = $(shell test -s $(OMOLON_SCAN_REPLACE) && echo $(OMOLON_SCAN_REPLACE))

# Placement
# Pins are fixed in the floorplan, so the placement without pins is skipped
# and chains are stitched after the placement with pins.
export POST_GLOBAL_PLACE_TCL = $(OMOLON_FLOW)/post_global_place.tcl

export PLACE_DENSITY     = 0.60
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
export MAX_ROUTING_LAYER = M7
export MIN_ROUTING_LAYER = M2

# Clock tree
# Repair after the tree runs in the post-tree hook, once the SDC has been read
# again with propagated clocks; the flow has dropped SDC_FILE by then.
export PRE_CTS_TCL  = $(OMOLON_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(OMOLON_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export OMOLON_FLOW_SDC := $(SDC_FILE)
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(OMOLON_FLOW)/global_route_pre.tcl
export PRE_DETAIL_ROUTE_TCL = $(wildcard $(OMOLON_FLOW)/detail_route_pre.tcl)

# Static IR drop is judged at sign-off with the bump feed points, so the flow's
# own drop analysis in the final report is skipped.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =

# Reports
export SKIP_REPORT_METRICS = 1
