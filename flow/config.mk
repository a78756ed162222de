PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR := $(PROJECT_ROOT)/flow

export PLATFORM = asap7
export DESIGN_NAME = vdp
export DESIGN_NICKNAME = vdp

# sources and constraints
RTL_DIR ?= $(PROJECT_ROOT)/rtl
export VERILOG_FILES = $(RTL_DIR)/vdp_pkg.sv \
  $(filter-out $(RTL_DIR)/vdp_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc
export FLOW_SDC_FILE = $(SDC_FILE)
export SCAN_EN_FREE = 1

# SRAM views
FAKERAM_MASTERS = fakeram_256x64 fakeram_256x128 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach m,$(FAKERAM_MASTERS),$(PLATFORM_HOME)/asap7/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(FAKERAM_MASTERS),$(PLATFORM_HOME)/asap7/lib/NLDM/$(m).lib)

# flavours, the first of which gives the flops and clock buffers
export ASAP7_USE_VT = LVT RVT SLVT

# slow and fast corners for the layout steps
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# signals on M1 to M7, M8 and M9 for power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

include $(FLOW_DIR)/synth.mk
include $(FLOW_DIR)/floorplan.mk
include $(FLOW_DIR)/place.mk
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
include $(FLOW_DIR)/finish.mk
include $(FLOW_DIR)/targets.mk
