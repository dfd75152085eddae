# ============================================================================
# config.mk : lane partition flow settings
# ============================================================================
include $(dir $(lastword $(MAKEFILE_LIST)))../common/asap7.mk

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export DESIGN_NAME     = aic_lane
export DESIGN_NICKNAME = aic_lane
export VERILOG_FILES  ?= $(call AIC_RTL_FILES,$(AIC_ROOT)/rtl/common.f $(AIC_ROOT)/rtl/lane.f)
export SDC_FILE        = $(AIC_ROOT)/flow/constraints/aic_lane.sdc

export ADDITIONAL_LEFS = $(AIC_PLATFORM)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(AIC_PLATFORM)/lib/NLDM/fakeram_256x64.lib

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export DIE_AREA          = 0 0 183.168 164.160
export CORE_AREA         = 1.080 1.080 182.088 163.080
export FOOTPRINT_TCL     = $(AIC_SCRIPTS)/lane_pins.tcl
export POST_FLOORPLAN_TCL = $(AIC_SCRIPTS)/lane_floorplan.tcl
export MACRO_ROWS_HALO_X = 1.5
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL           = $(AIC_SCRIPTS)/lane_pdn.tcl

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M5
export MIN_CLK_ROUTING_LAYER = M4
export IO_PLACER_H           = M4
export IO_PLACER_V           = M5

# ----------------------------------------------------------------------------
# Placement and scan
# ----------------------------------------------------------------------------
export PLACE_DENSITY   = 0.62
export AIC_SCAN_CHAINS = 0 1 2 3
