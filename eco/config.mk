# ORFS synthesis of the patched top (release 1.2): the released top's
# settings, with the RTL from the patched copy
include $(dir $(lastword $(MAKEFILE_LIST)))../flow/gubbio_mbf/config.mk

ECO_RTL ?= $(PROJECT_ROOT)/build/gubbio_mbf_eco1/rtl
export VERILOG_FILES = $(addprefix $(ECO_RTL)/,$(notdir $(gubbio_mbf_rtl)))
