# ============================================================================
# place_repair.tcl : setup repair after placement buffering
# ============================================================================
# Hold waits for the clock tree, since ideal clocks would give it the wrong
# latencies. Detailed placement then legalizes the repaired cells.
estimate_parasitics -placement
repair_timing_helper -setup
global_connect
report_worst_slack -max -digits 1
