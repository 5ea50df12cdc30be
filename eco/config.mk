# Release 1.1: the flow's settings, with the patched RTL that make eco-source writes

include $(dir $(lastword $(MAKEFILE_LIST)))/../flow/config.mk

ECO_SOURCE ?= $(OMOLON_ROOT)/build/eco/source
export VERILOG_FILES = $(ECO_SOURCE)/rtl/omolon_l1i.sv \
  $(filter-out $(ECO_SOURCE)/rtl/omolon_l1i.sv,$(sort $(wildcard $(ECO_SOURCE)/rtl/*.sv)))
