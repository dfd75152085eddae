# ============================================================================
# lane_pins.tcl : lane ports along the east edge
# ============================================================================
source [file join [file dirname [info script]] pin_rows.tcl]

set block  [ord::get_db_block]
set height [expr {[[$block getDieArea] dy] / double([$block getDbUnitsPerMicron])}]

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
# The H-tree taps every lane at the middle of its port edge, which is the
# same point in all four orientations.
place_port_row clk east [expr {0.49 * $height}] [expr {0.51 * $height}]

# ----------------------------------------------------------------------------
# Data, reset and scan
# ----------------------------------------------------------------------------
# All other ports sit in the outer part of the northern half. At the top that
# part lies away from the horizontal arm in every orientation, and the hold
# SRAM columns (84 um from the channel) stand beside the rest of the edge.
place_port_row [port_names {scan_* rst_n in_*}] east [expr {0.56 * $height}] [expr {0.70 * $height}]
place_port_row [port_names {llr_*}]             east [expr {0.71 * $height}] [expr {0.97 * $height}]
