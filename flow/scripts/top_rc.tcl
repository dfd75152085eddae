# ============================================================================
# top_rc.tcl : layer parasitics of the top, signal and clock
# ============================================================================
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the grid's drop
# analysis (PSM-0021). These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ----------------------------------------------------------------------------
# Clock wires
# ----------------------------------------------------------------------------
# Capacitance of the top's clock wires in fF/um, fitted by least squares
# over the 346 clock nets of the routed top on the routed lane's views: the
# extracted total of each net against its global-route guide length on each
# layer. Clock nets keep wider spacing and run in emptier tracks than the
# signals, which the platform's values fit to within 4% in total. The
# resistance stays the platform's, because the estimate adds the vias on
# its own and a fitted resistance, which takes them in, put the clock later
# still.
#
# On that top's global route, the fit moved the lane clock pins from 26 to
# 5 ps and the spine's root from 29 to 9 ps after their extracted arrival
# at the slow corner. The ring branches still read 12 ps early (north, up
# the crowded arm) to 14 ps late (east, along the empty channel).
set ::clock_layer_rc {
  M2 0.0462311 0.134
  M3 0.0363251 0.158
  M4 0.0203083 0.112
  M5 0.0193005 0.151
  M6 0.0118619 0.090
  M7 0.0125311 0.161
}

# The platform's values of the same layers, read back from its file.
set ::signal_layer_rc {}
set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $stream] \n] {
  if {[regexp {^set_layer_rc -layer (M[2-7]) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
    lappend ::signal_layer_rc $layer $resistance $capacitance
  }
}
close $stream

# Switches the layer values between the clock fit and the platform's. Each
# estimate of the global route takes the values set at the time.
proc use_layer_rc {kind} {
  foreach {layer resistance capacitance} [set ::${kind}_layer_rc] {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
}

# Clock wires at placement, on the spine's layers and on the trunk's, from
# the clock fit.
proc clock_wire_rc {layers} {
  use_layer_rc clock
  set_wire_rc -clock -layers $layers
  use_layer_rc signal
}

clock_wire_rc {M6 M7}
