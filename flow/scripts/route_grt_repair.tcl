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
  # Slack and clock arrivals after each route, so that a loss can be placed
  utl::info FLW 973 "After the route of $report:"
  report_corner_slacks
  report_clock_insertion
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

# Clock cells held in place
# Every incremental route below reroutes the nets whose pins moved, and it
# reroutes them into a lane whose first route ended with no overflow only
# after 27 extra iterations. On the third lane build the legalization after
# the repairs moved bank 5's last branch buffer by one row, and its input
# net, 77 um between pins, was routed again over 290 um of gcells, up and
# round the middle banks on M2 and M3: 254.6 ps at FF on the router's
# estimate, bank 5 clocked 109.8 ps after its registers (lane third build
# record). The clock tree's buffers and gates are therefore held
# FIRM from the first route to the end of this hook, so that their nets
# keep the first route's wires; the mend below places its own copies and
# moves (PLACED), and the status is given back at the end. The registers
# stay free: a trial that also held them FIRM left the legalization after
# the design repair no room near them, and its incremental route stopped
# on congestion (GRT-0232).
proc hold_clock_cells {} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal]} continue
      if {[[$inst getMaster] isBlock]} continue
      if {[$inst getPlacementStatus] ne "PLACED"} continue
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  utl::info FLW 971 "Clock cells held FIRM through the repairs: [llength $held]."
  return $held
}
proc release_clock_cells {held} {
  set released 0
  foreach inst $held {
    if {[$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
      incr released
    }
  }
  utl::info FLW 972 "Clock cells given back to PLACED: $released."
}
set clock_cells_held [hold_clock_cells]


utl::info FLW 973 "After the first route:"
report_corner_slacks
report_clock_insertion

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

# Port budgets
# The ports' reference register was picked at the tree step. After the
# third lane build's first route it stood in bank 2's late group, and the
# hold repair here and the ECO saw the inputs' hold 18 ps better than
# sign-off (lane third build record). The SDC is read again on the routed
# tree, which the holds below keep.
set ::clock_tree_built 1
source $::env(AIC_LANE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# Registers kept as they are
# A register that the timing repair resizes or swaps to another threshold
# voltage marks its clock net for a new route: on the third lane build 79
# registers changed master at global route, and in its trial with the tree's
# drivers held, the flops' latest arrival went from 363 to 485 ps at SS after
# a later route. The registers are therefore left out of the repairs here
# by marking every register master dont_use for the rest of this session:
# the repairs then find no other master for a register, while they may
# still buffer its pins (set_dont_touch on the registers would forbid the
# hold buffers at their inputs, and it stopped the clock mend, ODB-0370).
# The ECO stage after detailed route may still swap their threshold
# voltage, which needs no new route.
set register_masters [get_lib_cells {*/SDF* */DFF* */ASYNC_DFF* */DHL* */DLL*}]
set_dont_use $register_masters
utl::info FLW 974 "Register masters kept out of the repairs: [llength $register_masters]."

# ----------------------------------------------------------------------------
# Slew, capacitance and wire length
# ----------------------------------------------------------------------------
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) \
  -max_wire_length $max_wire_um -verbose
reroute_changed congestion_post_repair_design

# ----------------------------------------------------------------------------
# Setup, hold, and slew on the nets that they change
# ----------------------------------------------------------------------------
# Every incremental route of this lane reroutes its nets round the middle
# bank pairs, where the first route needed 27 extra iterations to clear its
# overflow, and each route after the timing repair ended over capacity
# there (GRT-0115). On the third lane build, rounds of slew repair after
# the timing repair, each with its own route, swung setup at SS from -67.4
# to -268.0 and -92.8 ps and hold at FF to -111.6 ps (lane third build
# record). The design repair for the nets that the timing repair changed
# therefore runs in the same incremental session, before their one route.
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) \
  -max_wire_length $max_wire_um -verbose
reroute_changed congestion_post_repair_timing

# Last setup pass: on the third lane build the route above took a net of
# the design repair's wire buffers round the middle banks (418 ps into its
# load, -96.8 ps at SS, TNS -599 ps on few endpoints). One setup repair of
# the nets that the route left slow, with its own route, took setup to
# +21.0 ps at SS (lane third build record, trial E2).
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -verbose
reroute_changed congestion_setup_last
release_clock_cells $clock_cells_held
utl::info FLW 968 "Clock slew at the end: [llength [slow_clock_nets $clock_slew_limit_ps]] nets over $clock_slew_limit_ps ps."

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
report_check_types -max_slew -max_capacitance -violators
report_lane_timing
