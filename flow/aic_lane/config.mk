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

# SLVT serves the clock tree and setup repair. LVT stays first, so flops,
# fill and taps keep it.
export ASAP7_USE_VT    = LVT RVT SLVT

export ADDITIONAL_LEFS = $(AIC_PLATFORM)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(AIC_PLATFORM)/lib/NLDM/fakeram_256x64.lib

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export DIE_AREA          = 0 0 192.024 172.530
export CORE_AREA         = 1.080 1.080 190.944 171.450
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
export MIN_CLK_ROUTING_LAYER = M2
export IO_PLACER_H           = M4
export IO_PLACER_V           = M5

# ----------------------------------------------------------------------------
# Placement and scan
# ----------------------------------------------------------------------------
export PLACE_DENSITY   = 0.62
export AIC_SCAN_CHAINS = 0 1 2 3

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The banks leave the clock net before the tree and are hung back on it
# after, ahead of their input registers. The SDC is read again after the
# tree for the port budgets, and the flow has unset SDC_FILE by then.
# The tree and the gates are SLVT, of mixed drive (cts_prepare.tcl gives
# the reason). The gates are clustered within 20 um: in groups of up to 84
# um, one leaf net to four gates of bank 2 was routed 176 um long against
# 77 um estimated, and the bank's flops came 80 ps late.
export LAYER_PARASITICS_FILE = $(AIC_SCRIPTS)/lane_rc.tcl
export PRE_CTS_TCL           = $(AIC_SCRIPTS)/cts_prepare.tcl
export POST_CTS_TCL          = $(AIC_SCRIPTS)/cts_repair.tcl
export AIC_LANE_SDC          = $(AIC_ROOT)/flow/constraints/aic_lane.sdc
export AIC_BANK_LEAD         = 45
export AIC_CLOCK_GATE        = ICGx2_ASAP7_75t_SL
export CTS_ARGS              = -sink_clustering_enable -repair_clock_nets \
                               -buf_list {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
                               -macro_clustering_size 4 -macro_clustering_max_diameter 20
export SKIP_REPORT_METRICS   = 1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# The clock has 2,900 nets, most of them below the 180 clock gates, and on
# M4 and M5 alone they overflowed global routing where the gated branches
# meet in the middle of the lane. They take every signal layer instead.
export PRE_GLOBAL_ROUTE_TCL  = $(AIC_SCRIPTS)/route_clock_rules.tcl
export POST_GLOBAL_ROUTE_TCL = $(AIC_SCRIPTS)/route_grt_repair.tcl

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------
# The bank macro has no layout in the kit and stays an empty cell in the GDS.
export POST_FINAL_REPORT_TCL = $(AIC_SCRIPTS)/lane_final_report.tcl
export GDS_ALLOW_EMPTY       = fakeram_256x64
