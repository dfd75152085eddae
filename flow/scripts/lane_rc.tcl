# ============================================================================
# lane_rc.tcl : layer parasitics with clock wires on M4 and M3
# ============================================================================
source $::env(PLATFORM_DIR)/setRC.tcl

# Clock wires are estimated on the router's layers: M4 for horizontal runs
# and M3 for vertical ones. The routed rebuilt lane carried 82% of its
# vertical clock wire on M3 (36 ohm/um), while a tree balanced on M5
# (19 ohm/um) spread its flops from 49.8 to 101.8 ps at the first route; on
# M4 and M3 the spread after the first route was 71.7 ps apart from two nets
# that the route hook mends (lane clock wire estimate record).
set_wire_rc -clock -layers {M4 M3}
