# ============================================================================
# place_legal_repair.tcl : setup repair on the legal placement
# ============================================================================
# Legalization moves the port registers that the top piles up at their pins,
# which cost up to 37 ps after the placement repair had closed. A second
# setup pass on the legal placement recovers it, and only the cells it
# changed move in the following legalization.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
