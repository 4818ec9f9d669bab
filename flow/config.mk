# Balmhorn-TOU on ASAP7 with OpenROAD-flow-scripts

export DESIGN_NAME     = tou
export DESIGN_NICKNAME = tou
export PLATFORM        = asap7
export FLOW_VARIANT   ?= base

export TOU_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export TOU_ROOT     := $(abspath $(TOU_FLOW_DIR)/..)

# Sources
# VERILOG_FILES comes from design.json through the top Makefile.
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(TOU_ROOT)/constraints/tou_flow.sdc
export TOU_SDC_DIR        = $(TOU_ROOT)/constraints

# Line buffer macros, used in place from the platform
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Corners
# Synthesis maps at the slow corner and repair sees both. The SRAM has only a
# typical view, which stands in at each corner.
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# LVT first, so flops and clock buffers are LVT
export ASAP7_USE_VT    = LVT RVT SLVT

# Routing layers
# M8 and M9 are left to the power mesh.
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

export SKIP_REPORT_METRICS = 1

include $(TOU_FLOW_DIR)/synth.mk
include $(TOU_FLOW_DIR)/floorplan.mk
include $(TOU_FLOW_DIR)/place.mk
include $(TOU_FLOW_DIR)/cts.mk
include $(TOU_FLOW_DIR)/route.mk
