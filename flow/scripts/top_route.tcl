# ============================================================================
# top_route.tcl : clock layers and upper reserve of the top
# ============================================================================
# Clock nets that reach no register (the trunk, the H-tree, the spine tree's
# upper levels and its pad chains) take M4 to M7 in the first pass. Limited
# to M6 and M7, the spine's pad chains and upper levels overflowed their
# gcells at the centre more than tenfold. The trunk and H-tree alone are
# routed again on M6 and M7 after this pass.
set_routing_layers -clock M4-M7

# Over the lanes only M6 runs east and west, and the lanes' supply vias to
# M8 take part of its tracks, so the east-edge port nets crossing a lane
# met gcells of three free tracks and were routed in steps between M6 and
# M7. M6 and M7 carry about 5% of their tracks, so their reserve drops from
# the platform's 25% to 10%.
set_global_routing_layer_adjustment M6-M7 0.10
