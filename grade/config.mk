# Release 2.0: the flow's settings at 1 GHz, with the RTL that make grade-source writes

GRADE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SDC_FILE ?= $(GRADE_ROOT)/grade/flow.sdc

include $(GRADE_ROOT)/flow/config.mk

GRADE_SOURCE ?= $(OMOLON_ROOT)/build/grade/source
export VERILOG_FILES = $(GRADE_SOURCE)/rtl/omolon_l1i.sv \
  $(filter-out $(GRADE_SOURCE)/rtl/omolon_l1i.sv,$(sort $(wildcard $(GRADE_SOURCE)/rtl/*.sv)))

# Synthesis
export ABC_CLOCK_PERIOD_IN_PS = 1000
