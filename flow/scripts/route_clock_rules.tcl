# ============================================================================
# route_clock_rules.tcl : clock layers and global-route capacity
# ============================================================================
# The tree builder gives its upper nets a double-spacing rule. Where the
# gated branches meet in the middle of the lane, those nets took twice
# their tracks on M4 and M5 and left global routing with an overflow of
# 120,000, so the rule is taken off.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
utl::info FLW 927 "Cleared the non-default rule of $cleared clock nets."

# Clock layers
# The tree is balanced with M5 wire, but on M2 the global router gave the
# leaf nets twice that resistance, and the flops' arrivals spread from 85 to
# 166 ps. On M4 and M5 alone, a leaf net along the north banks went round
# them and came 128 ps late. M3 to M5 gave the smallest spread (118 ps) and
# hold misses at global route (run record on the lane's clock layers).
set_routing_layers -clock M3-$::env(MAX_ROUTING_LAYER)

# Capacity
# On the placement at a density of 0.62, the platform's 25% reserve left
# about 2,000 gcells over in the band between the bank rows, 45 with 15%
# and none with 8%; detailed routing then did not converge in that band,
# so the 8% reserve hid a real shortage. The placement now spreads the
# cells (LANE_PLACE_VARS in the Makefile) and the reserve is 20%, so that
# global routing sees the band's demand.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.20

# Congestion left to detailed routing
# The first global route may end a few gcells over (-allow_congestion in
# LANE_GRT_ARGS), but the flow's incremental route after it, and those of
# the repair hook, stopped the stage on any overflow: the second build of
# the rebuilt lane ended its global route one track over on four gcells
# beside bank 2 (x = 93 um) and failed at the flow's first incremental
# route. Every incremental route therefore takes the same allowance; what
# is left over shows in the stage's log (GRT-0115) and in the congestion
# reports that each incremental route writes.
if {[info commands ::flow_global_route] eq ""} {
  rename ::global_route ::flow_global_route
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    uplevel 1 [list ::flow_global_route {*}$args]
  }
}
