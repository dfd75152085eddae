# ============================================================================
# synth_blackbox.tcl : strip parameters from black-box instances
# ============================================================================
# The lane is instanced with no override, yet the SystemVerilog frontend
# copies its parameter and genvars onto each black-box cell, and OpenSTA's
# Verilog reader rejects a parameterized leaf cell. A hardened block has no
# parameters, so they are removed.
foreach module $::env(SYNTH_BLACKBOXES) {
  set dump  [tee -q -s result.string dump t:$module]
  set names {}
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
    lappend names $name
  }
  foreach name [lsort -unique $names] {
    setparam -unset $name t:$module
  }
}
