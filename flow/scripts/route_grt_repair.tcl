# ============================================================================
# route_grt_repair.tcl : repair and lane report at global route
# ============================================================================
# The flow's own repair after global route is skipped (SKIP_INCREMENTAL_
# REPAIR) and made here, for two reasons. Its timing repair sizes and moves
# cells with no slew check, and the routed lane had 182 pins over the limit
# at SS on long nets that no later step can buffer, so design repair bounds
# wire length as well. And its hold repair has no pass limit: at a margin of
# 20 ps it ran 260 passes with the worst slack at -39.3 ps on one scan input
# and no fall in TNS. A bound on iterations did not stop it (at 10 ps, 500
# passes at -27.5 ps on another scan input), so the passes are bounded.
source [file join [file dirname [info script]] lane_report.tcl]

set max_wire_um     100
set hold_passes     150

proc reroute_changed {report} {
  detailed_placement
  global_connect
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/$report.rpt
  estimate_parasitics -global_routing
}

# ----------------------------------------------------------------------------
# Slew, capacitance and wire length
# ----------------------------------------------------------------------------
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) \
  -max_wire_length $max_wire_um -verbose
reroute_changed congestion_post_repair_design

# ----------------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------------
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_passes $hold_passes -verbose
reroute_changed congestion_post_repair_timing

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
report_check_types -max_slew -max_capacitance -violators
report_lane_timing
