# ============================================================================
# route_grt_repair.tcl : repair and lane report at global route
# ============================================================================
# The flow's own repair after global route is skipped (SKIP_INCREMENTAL_
# REPAIR) and made here, because its timing repair sizes and moves cells
# with no slew check, and the routed lane had 182 pins over the limit at SS
# on long nets that no later step can buffer. One design repair therefore
# bounds wire length as well, ahead of the timing repair.
source [file join [file dirname [info script]] lane_report.tcl]

set max_wire_um 100

proc reroute_changed {report} {
  detailed_placement
  global_connect
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/$report.rpt
  estimate_parasitics -global_routing
}

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------
# The limit is the specification's 60 ps at TT less 10 ps: the flow times at
# SS, where the rebuilt lane's wire-bound edges were 5 to 10% slower than at
# TT. The mend runs first, so that the repairs below see the final tree.
# It edits the database directly, and the estimator then keeps the nets it
# touched as pending: the design repair after it stopped the third build of
# the rebuilt lane with EST-0104 (inconsistent parasitics state). As in the
# top's hook (htree_route.tcl), a placement estimate empties that list and
# the routes' estimate then replaces it; in a scratch session on the rebuilt
# lane's global route, design and hold repair then ran after the mend.
source [file join [file dirname [info script]] route_clock_slew.tcl]
set clock_slew_limit_ps 50.0
set clock_split_index 0
estimate_parasitics -global_routing
for {set round 1} {$round <= 3} {incr round} {
  set slow [slow_clock_nets $clock_slew_limit_ps]
  utl::info FLW 966 "Clock slew round $round: [llength $slow] nets over $clock_slew_limit_ps ps."
  if {![llength $slow]} break
  global_route -start_incremental
  set touched [mend_clock_slew $slow clock_split_index]
  reroute_changed congestion_clock_$round
  report_mended_clocks $touched
  if {![llength $touched]} break
}
utl::info FLW 968 "Clock slew: [llength [slow_clock_nets $clock_slew_limit_ps]] nets over $clock_slew_limit_ps ps after the rounds."
estimate_parasitics -placement
estimate_parasitics -global_routing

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
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
reroute_changed congestion_post_repair_timing

# ----------------------------------------------------------------------------
# Slew on the last routes
# ----------------------------------------------------------------------------
# The nets that timing repair changed are routed after the design repair.
# On the rebuilt lane 228 pins were over the slew limit on the router's
# estimate here, and 316 at SS in sign-off after detailed route (worst
# 1.149 ns at place12895/A, a BUFx2 on a net of 72 um between pins that
# extracted at 65.8 fF). Design repair therefore runs again on the last
# routes, at most three rounds while the count falls.
set slew_misses [sta::max_slew_violation_count]
for {set round 1} {$round <= 3 && $slew_misses > 0} {incr round} {
  utl::info FLW 947 "Slew repair round $round: $slew_misses violations"
  global_route -start_incremental
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) \
    -max_wire_length $max_wire_um -verbose
  reroute_changed congestion_slew_$round
  set before $slew_misses
  set slew_misses [sta::max_slew_violation_count]
  if {$slew_misses >= $before} break
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
report_check_types -max_slew -max_capacitance -violators
report_lane_timing
