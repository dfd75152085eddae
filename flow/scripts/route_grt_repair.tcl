# ============================================================================
# route_grt_repair.tcl : slew repair and lane report at global route
# ============================================================================
source [file join [file dirname [info script]] lane_report.tcl]

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------
# The flow's timing repair after global route sizes and moves cells with no
# slew check, and the routed lane had 182 pins over the limit at SS, on long
# nets that no later step can buffer. A last design repair with the margins
# and a bound on wire length leaves no such net to the router.
set max_wire_um 100
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) \
  -max_wire_length $max_wire_um -verbose
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_repair.rpt

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
report_lane_timing
